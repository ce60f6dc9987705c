# Clock trees, timing repair at both corners and legal placement
source [file dirname [info script]]/settings.tcl

read_db $flow_dir/3_place.odb
read_corners
read_sdc $sdc_file

set block [ord::get_db_block]

# Wires
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
flow_hook cts_start

# Port buffers
# Every port that switches gets a buffer of its own at the pin, so that no
# pin meets logic or a register straight. scan_en and scan_mode are held by
# case analysis in every mode and keep their nets.
buffer_ports -buffer_cell $port_buffer
detailed_placement
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getName] in {core_clk ring_clk} || [$net getSigType] in {POWER GROUND}
      || [sta::pin_case_logic_value [sta::get_port_pin [get_ports [$bterm getName]]]] ne "X"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set cell [get_lib_cells -of_objects [get_cells [[$iterm getInst] getName]]]
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
      error "cts: [$bterm getName] meets [[$iterm getInst] getName] with no buffer between"
    }
  }
}

# Trees
# The SRAM clock pins stay on the register tree. The tree builder gives each
# of them a leaf buffer of its own there, balanced with the registers, and the
# report below holds every macro pin to the same skew limit as the flops.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -apply_ndr none

# Every clock must now start on a tree buffer, or it has no tree at all.
foreach clock {core_clk ring_clk} {
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ni [concat $clock_buffers $clock_root_buffer]} {
      error "cts: $clock drives [[$iterm getInst] getName] straight from its port"
    }
  }
}

# Trunk rule
# Nets whose loads are tree buffers alone form the trunk, from the port down
# to the last level above the leaves, gates and macros. They get twice the
# spacing at the least width, because the kit's width tables allow no width
# between one and five times the least, and the router writes wider rules on
# M2 to M7 as tapers without their spacing.
create_ndr -name clock_trunk -spacing *2
set trunk_nets 0
foreach clock {core_clk ring_clk} {
  set level [list [[$block findBTerm $clock] getNet]]
  while {[llength $level] > 0} {
    set next {}
    foreach net $level {
      set outputs {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ni [concat $clock_buffers $clock_root_buffer]} {
          set outputs {}
          break
        }
        lappend outputs [[$inst findITerm Y] getNet]
      }
      if {[llength $outputs] > 0} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk_nets
        lappend next {*}$outputs
      }
    }
    set level $next
  }
}
puts "cts: $trunk_nets trunk nets at double spacing"

# Constraints again
# The port budgets now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

set report [open $flow_dir/reports/cts_timing.txt w]
puts $report "Clock tree before repair, placement estimates"
report_clock_arrivals $report
report_corner_slacks $report

# Repair
if {![flow_hook cts_repair]} {
  repair_timing -setup
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
flow_hook cts_legal
check_placement
estimate_parasitics -placement

# Reports
puts $report ""
puts $report "Clock tree after setup and hold repair at both corners, placement estimates"
report_clock_arrivals $report
report_slvt_share $report
report_corner_slacks $report
close $report
report_cts -out_file $flow_dir/reports/cts.txt
report_clock_latency -digits 1
report_design_area

write_db $flow_dir/4_cts.odb
write_def $flow_dir/4_cts.def
