# Worst hold endpoints at FF of one mode, by class
source [file dirname [info script]]/layout_checks.tcl

set mode [expr {[info exists ::env(HOLD_MODE)] ? $::env(HOLD_MODE) : "func"}]
set worst_count 10
set class_count 5000

# Class of a hold path
# A scan hop ends on a scan input and a crossing changes clock. Of the rest, a path from or to
# a port or a macro pin is named by that, and all others run register to register.
proc path_class {path_end} {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set start_clock [get_property $path_end startpoint_clock]
  set end_clock [get_property $path_end endpoint_clock]
  if {[get_property $end lib_pin_name] eq "SI"} {
    return "scan chain"
  }
  if {$start_clock ne "" && $end_clock ne "" && [get_name $start_clock] ne [get_name $end_clock]} {
    return crossing
  }
  foreach pin [list $start $end] {
    if {[get_property $pin is_port]} {
      return port
    }
  }
  foreach pin [list $start $end] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock]} {
      return macro
    }
  }
  return "register to register"
}

run_check hold_endpoints_$mode {
  # FF alone
  # With both corners in one session the fast corner can take slow clock delays, so this
  # session loads FF only, as sign-off does.
  set check_db [expr {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne "" ? $::env(CHECK_DB) : "$flow_dir/final.odb"}]
  define_corners fast
  foreach lib $fast_liberty_files {
    read_liberty -corner fast $lib
  }
  read_db $check_db
  set ::clock_tree_built 1
  set sdc [expr {$mode eq "func" ? $sdc_file : $shift_sdc_file}]
  read_sdc $sdc
  if {[info exists ::env(CHECK_EXTRA_SDC)] && $::env(CHECK_EXTRA_SDC) ne ""} {
    read_sdc -echo $::env(CHECK_EXTRA_SDC)
    lappend check_details "extra constraints: $::env(CHECK_EXTRA_SDC)"
  }
  set spefs [spef_files]
  if {[llength $spefs] == 0} {
    error "no extracted parasitics for $check_db"
  }
  read_spef -corner fast [dict get $spefs fast]
  lappend check_details "database $check_db, constraints $sdc, parasitics [dict get $spefs fast]"

  # Worst endpoints over every path group
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count $class_count -endpoint_path_count 1 -sort_by_slack] {
    lappend ends [list [get_property $path_end slack] [path_class $path_end] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
  if {[llength $ends] == 0} {
    error "no hold path found"
  }
  set ends [lsort -real -index 0 $ends]

  set rank 0
  foreach entry [lrange $ends 0 [expr {$worst_count - 1}]] {
    lassign $entry slack class start end
    incr rank
    check_line INFO "worst $rank" [format "%6.1f ps  %-20s %s -> %s" $slack $class $start $end]
  }

  # Classes
  # Each class with its worst slack and its endpoints under 10 and 20 ps, among the worst
  # endpoints of each path group.
  set classes [dict create]
  foreach entry $ends {
    dict lappend classes [lindex $entry 1] [lindex $entry 0]
  }
  dict for {class slacks} $classes {
    set under_10 0
    set under_20 0
    foreach slack $slacks {
      incr under_10 [expr {$slack < 10.0}]
      incr under_20 [expr {$slack < 20.0}]
    }
    check_line INFO "class" [format "%-20s worst %6.1f ps, %5d endpoints under 10 ps, %5d under 20 ps" $class \
      [tcl::mathfunc::min {*}$slacks] $under_10 $under_20]
  }
  lappend check_details "classes counted over the $class_count worst endpoints of each path group ([llength $ends] endpoints)"
  check_line [verdict [expr {[lindex $ends 0 0] >= $hold_handover}]] "hold FF $mode" \
    [format "worst %.1f ps (the block hands over at least %s ps)" [lindex $ends 0 0] $hold_handover]
}
