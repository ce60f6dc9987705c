# Placement: global placement, scan stitching, repair and legal placement
source [file dirname [info script]]/settings.tcl

read_db $flow_dir/3_1_scan.odb
foreach lib $liberty_files {
  read_liberty $lib
}
read_sdc $sdc_file

set block [ord::get_db_block]

# Wires
# The platform estimates clock wires at the average of all layers; the
# trunk runs on M5 and above, where the resistance is less than half.
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
flow_hook place_start

# Global placement
# Timing-driven placement resizes as it goes and can fail to converge on a
# crowded core, in which case the plain placer takes over.
if {![flow_hook place_global]} {
  if {[catch {global_placement -timing_driven -density $place_density} message]} {
    puts "place: timing-driven placement failed ($message), placing for wire length"
    global_placement -density $place_density
  }
}

# Scan chains
source [file dirname [info script]]/scan_stitch.tcl

# Repair
# scan_en is held at 0 by the constraints, and a constant net keeps all its
# loads. It is freed for the repair so that it gets a buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
if {![flow_hook place_repair]} {
  repair_timing -setup
}
detailed_placement
flow_hook place_legal
check_placement
estimate_parasitics -placement

# Scan enable tree
# Walk from the port through every buffer and inverter of the tree, and
# count the levels, the cells and the largest fanout that any net drives.
set level_nets [list [[$block findBTerm scan_en] getNet]]
set tree_cells 0
set sinks 0
set largest_fanout 0
set levels 0
while {[llength $level_nets] > 0} {
  incr levels
  set next_nets {}
  foreach net $level_nets {
    set fanout 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr fanout
      set inst [$iterm getInst]
      set cell [get_lib_cells -of_objects [get_cells [$inst getName]]]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        incr tree_cells
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next_nets [$output getNet]
          }
        }
      } else {
        incr sinks
      }
    }
    set largest_fanout [expr {max($largest_fanout, $fanout)}]
  }
  set level_nets $next_nets
}
set scan_enable_tree [format "scan_en tree: %d levels, %d buffers, %d sinks, largest fanout %d" \
  [expr {$levels - 1}] $tree_cells $sinks $largest_fanout]
puts $scan_enable_tree

# Reports
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1

set report $flow_dir/reports/place_timing.txt
set channel [open $report w]
puts $channel "Placement timing at SS 0.63 V 100 C, ideal clocks, with the derates and uncertainties of $sdc_file"
puts $channel [format "worst slack %.1f ps, TNS %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $channel $scan_enable_tree
puts $channel ""
set worst_ends [lrange [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] 0 19]
puts $channel [format "%8s  %-60s %s" slack startpoint endpoint]
foreach end $worst_ends {
  puts $channel [format "%8.1f  %-60s %s" [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
close $channel
foreach end $worst_ends {
  report_checks -path_delay max -to [get_property $end endpoint] -fields {fanout cap slew} -digits 1 >> $report
}

# Fixed one-cycle paths
# Both must meet one core_clk period with no exception, so the report shows
# the worst of each with the required time it was held to.
proc report_fixed_paths {channel title from to} {
  set ends [find_timing_paths -from $from -to $to -path_delay max -unconstrained \
    -group_path_count 100000 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    error "place: no path for $title"
  }
  set worst {}
  set path_delays 0
  set multicycles 0
  set untimed 0
  foreach end $ends {
    if {[sta::PathEnd_is_unconstrained $end]} {
      incr untimed
      continue
    }
    if {[sta::PathEnd_is_path_delay $end]} {
      incr path_delays
    }
    set period [get_property [get_property $end endpoint_clock] period]
    if {[get_property $end required] > $period} {
      incr multicycles
    }
    if {$worst eq {} || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  puts $channel [format "%s: %d endpoints, worst slack %.1f ps from %s to %s" $title [llength $ends] \
    [get_property $worst slack] [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  puts $channel [format "%s: %s (%d under set_max_delay, %d held beyond one %.3f ps period, %d unconstrained)" $title \
    [expr {$path_delays + $multicycles + $untimed ? "EXCEPTIONS FOUND" : "no exception covers them"}] \
    $path_delays $multicycles [get_property [get_property $worst endpoint_clock] period] $untimed]
}
set channel [open $flow_dir/reports/fixed_paths.txt w]
report_fixed_paths $channel "key broadcast" [get_cells $broadcast_sources] [get_cells $broadcast_targets]
report_fixed_paths $channel "stall enables" [get_cells $stall_flag_sources] [get_pins $stall_enable_targets]
close $channel

# Landing gates
# The first stage of each reset synchroniser is bounded only by the
# set_max_delay from its pin, which the timer's own check counts as
# unconstrained; every other endpoint must be timed.
check_setup -verbose -unconstrained_endpoints -no_clock > $flow_dir/reports/check_setup.txt
set untimed {}
set channel [open $flow_dir/reports/check_setup.txt]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> pin] && ![string match {u_*_reset_sync.pin_sample*} $pin]} {
    lappend untimed $pin
  }
}
close $channel
if {[llength $untimed] > 0} {
  error "place: [llength $untimed] endpoints without a constraint, first [lindex $untimed 0]"
}

set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating > 0} {
  error "place: $floating supply pins are not on a supply net"
}

set die [$block getDieArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    error "place: macro [$inst getName] lies outside the die"
  }
  foreach other $macro_boxes {
    lassign $other name lx ly ux uy
    if {[$box xMin] < $ux && [$box xMax] > $lx && [$box yMin] < $uy && [$box yMax] > $ly} {
      error "place: macros [$inst getName] and $name overlap"
    }
  }
  lappend macro_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "place: every endpoint timed, every supply pin connected, [llength $macro_boxes] macros legal"

write_db $flow_dir/3_place.odb
write_def $flow_dir/3_place.def
write_verilog -remove_cells [list $tap_cell] $flow_dir/3_place.v
