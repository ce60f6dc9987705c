# SS setup endpoints under a slack threshold, by class of path
# A report that fails only when it cannot run. CLASS_SLACK_PS sets the threshold (0 unless given),
# SDC_FILE the constraints, CHECK_DB the database and CHECK_SPEF its parasitics, as in the other
# layout checks; a placed database is timed on placement estimates with ideal clocks.
source [file dirname [info script]]/layout_checks.tcl

# Classes by start and end, first match wins
set classes {
  {grid_compare   {u_grid.*}          {u_grid.g_row*.vector_q*}  "grid compare into the row vectors"}
  {egress_ready   {out_tready}        {*}                        "out_tready into the egress beat logic"}
  {stall_enables  {u_fifo*.u_row.af_*} {*}                       "the stall flags to their enables and D pins"}
  {reset_stretch  {*}                 {u_cdc.reset_hold*}        "the reset stretch counter"}
}

proc class_of {start end} {
  foreach class $::classes {
    lassign $class name start_pattern end_pattern
    if {[string match $start_pattern $start] && [string match $end_pattern $end]} {
      return $name
    }
  }
  # Any other path is named by the first part of its start and end
  set from [regsub -all {\[\d+\]} [lindex [split $start ./] 0] ""]
  set to [regsub -all {\[\d+\]} [lindex [split $end ./] 0] ""]
  return "other $from -> $to"
}

run_check timing_classes {
  open_layout
  set threshold [expr {[info exists ::env(CLASS_SLACK_PS)] && $::env(CLASS_SLACK_PS) ne "" ? double($::env(CLASS_SLACK_PS)) : 0.0}]
  set ::clock_tree_built [expr {[llength [spef_files]] > 0 || [file tail $check_db] ne "3_place.odb"}]
  set source [read_timing]
  lappend check_details "constraints $sdc_file, $source, threshold $threshold ps"

  set ends [find_timing_paths -path_delay max -scenes slow -slack_max $threshold \
    -group_path_count 10000000 -endpoint_path_count 1]
  set counts [dict create]
  set worst [dict create]
  set example [dict create]
  foreach end $ends {
    set start [get_full_name [get_property $end startpoint]]
    set endpoint [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    set name [class_of $start $endpoint]
    dict incr counts $name
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
      dict set worst $name $slack
      dict set example $name "$start -> $endpoint"
    }
  }
  check_line INFO "endpoints" [format "%d SS setup endpoints under %.1f ps, worst %.1f ps" [llength $ends] $threshold \
    [expr {[llength $ends] ? [sta::worst_slack -scene slow -max] : 0.0}]]
  foreach class $classes {
    set name [lindex $class 0]
    set count [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
    set detail [format "%5d endpoints" $count]
    if {$count} {
      append detail [format ", worst %.1f ps (%s)" [dict get $worst $name] [dict get $example $name]]
    }
    check_line INFO $name "$detail: [lindex $class 3]"
    dict unset counts $name
  }
  foreach name [lsort [dict keys $counts]] {
    check_line INFO $name [format "%5d endpoints, worst %.1f ps (%s)" [dict get $counts $name] [dict get $worst $name] \
      [dict get $example $name]]
  }
}
