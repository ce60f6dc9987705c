# Worst setup and hold paths through the cells that an ECO added, at SS and FF
# A report that fails only when it cannot run or finds no such path. The patch that ECO_PATCH
# names gives the copied cells' prefix and the new registers.
source [file dirname [info script]]/layout_checks.tcl

run_check eco_paths {
  open_layout
  set mode [expr {[info exists ::env(CHECK_MODE)] && $::env(CHECK_MODE) ne "" ? $::env(CHECK_MODE) : "func"}]
  set sdc_file constraints/$mode.sdc
  set source [read_timing]
  lappend check_details "mode $mode, $source"

  source $::env(ECO_PATCH)
  set copied [get_cells ${eco_prefix}*]
  set registers {}
  foreach entry $eco_new_registers {
    set name [string map {[ \\[ ] \\]} [lindex $entry 0]]
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      error "no new register [lindex $entry 0] in the database"
    }
    lappend registers [get_cells [$inst getName]]
  }
  if {[llength $copied] == 0 || [llength $registers] != [llength $eco_new_registers]} {
    error "the patch's cells match nothing: ${eco_prefix}* gives [llength $copied], the registers [llength $registers]"
  }
  set through [get_pins -of_objects $copied -filter "direction == output"]
  set register_pins [concat [get_pins -of_objects $registers -filter "direction == input"] \
                            [get_pins -of_objects $registers -filter "direction == output"]]
  check_line INFO "patch cells" "[llength $copied] copied cells, [llength $registers] new registers"

  foreach {scene corner} {slow SS fast FF} {
    foreach {delay check} {max setup min hold} {
      foreach {group pins} [list "through the copy" $through "at the new registers" $register_pins] {
        set ends [find_timing_paths -through $pins -path_delay $delay -scenes $scene -group_path_count 3 \
          -endpoint_path_count 1]
        if {[llength $ends] == 0} {
          check_line FAIL "$check $corner" "no path $group"
          continue
        }
        set worst [lindex $ends 0]
        check_line INFO "$check $corner" [format "%s: %.1f ps from %s to %s" $group [get_property $worst slack] \
          [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
        foreach end [lrange $ends 1 end] {
          lappend check_details [format "%s %s %s: %.1f ps from %s to %s" $check $corner $group \
            [get_property $end slack] [get_full_name [get_property $end startpoint]] \
            [get_full_name [get_property $end endpoint]]]
        }
      }
    }
  }
}
