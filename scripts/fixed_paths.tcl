# Worst slack of the two fixed one-cycle paths at SS and FF, and proof that no exception covers them
source [file dirname [info script]]/layout_checks.tcl

# Exceptions are found path by path. An endpoint is covered when its path is unconstrained
# (a false path), under set_max_delay or set_min_delay, or captured on an edge other than one
# period after launch for setup and the launch edge for hold (a multicycle path).
proc report_fixed_path {title sources targets} {
  set covered {}
  set endpoints {}
  foreach {scene corner} {slow SS fast FF} {
    foreach {delay check} {max setup min hold} {
      set ends [find_timing_paths -from $sources -to $targets -path_delay $delay -scenes $scene \
        -unconstrained -group_path_count 1000000 -endpoint_path_count 1]
      if {[llength $ends] == 0} {
        check_line FAIL "$title $check $corner" "matches no path"
        continue
      }
      set worst {}
      foreach end $ends {
        set endpoint [get_full_name [get_property $end endpoint]]
        lappend endpoints $endpoint
        if {[sta::PathEnd_is_unconstrained $end]} {
          lappend covered "$endpoint: unconstrained ($check $corner)"
          continue
        }
        if {[sta::PathEnd_is_path_delay $end]} {
          lappend covered "$endpoint: set_${delay}_delay ($check $corner)"
        }
        set period [get_property [get_property $end endpoint_clock] period]
        set expected [expr {$check eq "setup" ? $period : 0.0}]
        set capture [to_ps [sta::PathEnd_target_clk_time $end]]
        if {abs($capture - $expected) > 0.01} {
          lappend covered [format "%s: captured at %.3f ps, not %.3f ps (%s %s)" $endpoint $capture $expected $check $corner]
        }
        if {$worst eq {} || [get_property $end slack] < [get_property $worst slack]} {
          set worst $end
        }
      }
      if {$worst eq {}} {
        check_line FAIL "$title $check $corner" "[llength $ends] endpoints, all unconstrained"
        continue
      }
      set slack [get_property $worst slack]
      check_line [verdict [expr {$slack >= 0}]] "$title $check $corner" [format "worst slack %.1f ps over %d endpoints" \
        $slack [llength $ends]]
      lappend ::check_details [format "%s %s %s: %.1f ps from %s to %s, required %.1f ps" $title $check $corner $slack \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]] \
        [get_property $worst required]]
    }
  }
  set endpoints [lsort -unique $endpoints]
  if {[llength $covered] > 0} {
    check_line FAIL "$title exceptions" "[llength $covered] endpoint checks covered, such as [lindex $covered 0]"
    lappend ::check_details {*}[lmap line $covered {string cat "  " $line}]
  } else {
    check_line PASS "$title exceptions" "none: every setup captured one period after launch, every hold on the launch edge, none under set_max_delay or unconstrained"
  }
  return $endpoints
}

run_check fixed_paths {
  open_layout
  lassign [clock_port_loads core_clk] tree_loads direct_loads
  set ::clock_tree_built [expr {$tree_loads > 0 && $direct_loads == 0}]
  set parasitics [read_timing]
  set clocks [expr {$::clock_tree_built ? "propagated clocks" : "ideal clocks (no clock tree yet)"}]
  puts "parasitics: $parasitics; $clocks"
  lappend check_details "parasitics: $parasitics" "clocks: $clocks"
  if {[info exists ::env(CHECK_EXTRA_SDC)] && $::env(CHECK_EXTRA_SDC) ne ""} {
    read_sdc -echo $::env(CHECK_EXTRA_SDC)
    lappend check_details "extra constraints: $::env(CHECK_EXTRA_SDC)"
  }

  # Key broadcast
  # From u_bcast.key_q to the inner key register of column 0 in every row.
  set key_registers [get_cells $broadcast_sources]
  set column_zero [get_cells $broadcast_targets]
  set key_inputs [get_pins -of_objects $column_zero -filter "name == D"]
  if {[llength $key_registers] == 0 || [llength $key_inputs] == 0} {
    error "no key_q registers or column-0 inner key registers"
  }
  set rows [lsort -unique [lmap cell $column_zero {regsub {^u_grid\.g_row\[(\d+)\].*} [get_full_name $cell] {\1}}]]
  set reached [report_fixed_path "key broadcast" $key_registers $key_inputs]
  set reached_rows [lsort -unique [lmap pin $reached {regsub {^u_grid\.g_row\[(\d+)\].*} $pin {\1}}]]
  check_line [verdict [expr {[llength $reached] == [llength $key_inputs] && $reached_rows eq $rows}]] "key broadcast reach" \
    "[llength $key_registers] key_q registers reach [llength $reached] of [llength $key_inputs] column-0 inputs in [llength $reached_rows] of [llength $rows] rows"

  # Stall enables
  # From the regional copies of every row's almost-full flag to each clock-gate enable,
  # register data input and SRAM input pin (enables, addresses and data) they reach.
  set flags [get_cells $stall_flag_sources]
  set flag_kinds [lsort -unique [lmap cell $flags {regsub {.*\.(af_[a-z]+_q).*} [get_full_name $cell] {\1}}]]
  if {$flag_kinds ne {af_east_q af_grid_q af_west_q}} {
    error "almost-full flag copies found: $flag_kinds"
  }
  set gate_enables [get_pins $stall_enable_targets]
  set data_inputs [get_pins -of_objects [all_registers -cells] -filter "name == D"]
  set macro_inputs {}
  set macro_names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macro_names [$inst getName]
      foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {![get_property $pin is_clock]} {
          lappend macro_inputs $pin
        }
      }
    }
  }
  if {[llength $macro_inputs] == 0} {
    error "no SRAM input pins"
  }
  set reached [report_fixed_path "stall enables" $flags [concat $gate_enables $data_inputs $macro_inputs]]
  set gates [llength [lsearch -all -glob $reached */ENA]]
  set macro_reached {}
  foreach pin $reached {
    if {[lsearch -exact $macro_names [file dirname $pin]] >= 0} {
      lappend macro_reached $pin
    }
  }
  set macro_pins [llength $macro_reached]
  check_line [verdict [expr {$gates > 0}]] "stall enables reach" \
    "[llength $flags] flag copies reach $gates clock-gate enables, [expr {[llength $reached] - $gates - $macro_pins}] register D pins and $macro_pins SRAM input pins"
  lappend check_details "SRAM input pins searched: [llength $macro_inputs] on [llength $macro_names] macros" \
    "SRAM input pins reached: [join $macro_reached { }]"
}
