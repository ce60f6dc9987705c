# Power of a layout stage on the workload's activity, at the typical corner
#
# POWER_STEP=netlist writes the stage's netlist for the workload run; POWER_STEP=power reads the
# window's dump and writes each standard cell's power with its part of the design:
# clock_buffer (a buffer or inverter whose output is in a clock network), clock_gate, flop,
# hold_buffer (inserted by hold repair), spare, or logic (the rest, port and repair buffers
# included). Macros are left out: their power is the estimates plus their own Liberty.
# Parasitics come from POWER_SPEF where given, else from placement estimates as in the flow.
source flow/settings.tcl

set db $::env(POWER_DB)
set out $::env(POWER_OUT)
file mkdir $out
read_db $db

if {$::env(POWER_STEP) eq "netlist"} {
  write_verilog -remove_cells [concat $tap_cell $filler_cells] $out/netlist.v
  puts "netlist $out/netlist.v"
  exit
}

# Typical corner, TT 0.70 V 25 C, one file a group and flavour
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_$date
  }
}
foreach lib $macro_libs {
  read_liberty $lib
}
read_sdc $sdc_file
# After the tree the clocks are propagated through it.
set block [ord::get_db_block]
set has_tree 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set has_tree 1
    break
  }
}
if {$has_tree} {
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  set parasitics "extracted, $::env(POWER_SPEF)"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  set parasitics "placement estimates"
}

set from_ps [expr {round($::env(POWER_FROM_NS) * 1000)}]
set to_ps [expr {round($::env(POWER_TO_NS) * 1000)}]
read_vcd -scope $::env(POWER_SCOPE) -begin_time $from_ps -end_time $to_ps -nets $::env(POWER_VCD)

# Clock network: from each clock port through buffers, inverters and clock gates
set clock_cells {}
set level {}
foreach clock {core_clk ring_clk} {
  lappend level [[$block findBTerm $clock] getNet]
}
while {[llength $level] > 0} {
  set next {}
  foreach net $level {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [dict exists $clock_cells [$inst getName]]} {
        continue
      }
      set cell [get_lib_cells -of_objects [get_cells [$inst getName]]]
      if {[string match ICG* [$master getName]] || [get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        dict set clock_cells [$inst getName] 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
  }
  set level $next
}

set table [open $out/instances.tsv w]
puts $table "instance\tcell\tpart\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set pins 0
set annotated 0
set scene [sta::cmd_scene]
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set odb_inst [$block findInst $name]
  if {$odb_inst eq "NULL" || [[$odb_inst getMaster] isBlock]} {
    continue
  }
  set master [[$odb_inst getMaster] getName]
  if {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} {
    continue
  }
  set cell [get_lib_cells -of_objects $inst]
  set part logic
  if {[string match ICG* $master]} {
    set part clock_gate
  } elseif {[get_property $cell is_sequential]} {
    set part flop
  } elseif {[string match spare_* $name] && ![dict exists $clock_cells $name]} {
    set part spare
  } elseif {[string match hold* $name]} {
    set part hold_buffer
  } elseif {[dict exists $clock_cells $name]} {
    set part clock_buffer
  }
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] in {input output} && [$pin net] ne "NULL"} {
      incr pins
      if {[lindex [get_property $pin activity] 2] in {vcd user}} {
        incr annotated
      }
    }
  }
  puts $table [join [list $name $master $part {*}[sta::instance_power $inst $scene]] \t]
}
close $table
set summary [open $out/summary.txt w]
puts $summary "stage $db"
puts $summary "parasitics $parasitics"
puts $summary [format "window %s to %s ns of %s" $::env(POWER_FROM_NS) $::env(POWER_TO_NS) $::env(POWER_VCD)]
puts $summary [format "annotated %d of %d signal pins (%.2f%%)" $annotated $pins [expr {100.0 * $annotated / $pins}]]
close $summary
puts "power table $out/instances.tsv"
