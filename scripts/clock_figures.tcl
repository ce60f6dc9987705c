# core_clk insertion delay and skew at SS and FF, SLVT share and utilization of a layout
source [file dirname [info script]]/layout_checks.tcl

run_check clock_figures {
  open_layout
  set block [ord::get_db_block]

  # Clock tree
  lassign [clock_port_loads core_clk] tree_loads direct_loads
  if {$tree_loads == 0 || $direct_loads > 0} {
    check_line FAIL "clock tree" "none in $check_db: the core_clk port net drives $direct_loads sinks directly and $tree_loads buffers"
    return
  }
  check_line PASS "clock tree" "the core_clk port drives tree buffers alone ($tree_loads)"

  set ::clock_tree_built 1
  set parasitics [read_timing]
  puts "parasitics: $parasitics"
  lappend check_details "parasitics: $parasitics"

  # Sinks
  # A macro clock pin without timing checks of its own (the pair buffer's write clock) is no
  # register clock pin to the timer, so every macro clock pin on core_clk is added by hand.
  set sinks [all_registers -rise_clock core_clk -clock_pins]
  set falling [llength [all_registers -fall_clock core_clk -cells]]
  if {$falling > 0} {
    error "$falling registers on the falling edge of core_clk, which this check does not measure"
  }
  set macro_pins 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[get_property $pin is_clock]
          && "core_clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
        incr macro_pins
        if {![get_property $pin is_register_clock]} {
          lappend sinks $pin
        }
      }
    }
  }
  set register_pins [expr {[llength $sinks] - $macro_pins}]
  lappend check_details "sinks: $register_pins register clock pins and $macro_pins macro clock pins"

  # Insertion and skew
  # Late arrivals with the derates of the constraints, counted from the clock port.
  foreach {scene corner} {slow SS fast FF} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_ports core_clk]]
    if {![regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> port_arrival]} {
      error "no arrival of core_clk at its port ($scene)"
    }
    set latencies {}
    set earliest {}
    set latest {}
    foreach pin $sinks {
      with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
      if {![regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> arrival]} {
        error "no arrival of core_clk at [get_full_name $pin] ($scene)"
      }
      set latency [expr {$arrival - $port_arrival}]
      lappend latencies $latency
      if {$earliest eq "" || $latency < [lindex $earliest 0]} {
        set earliest [list $latency [get_full_name $pin]]
      }
      if {$latest eq "" || $latency > [lindex $latest 0]} {
        set latest [list $latency [get_full_name $pin]]
      }
    }
    set insertion [lindex $latest 0]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set skew [expr {$insertion - [lindex $earliest 0]}]
    set insertion_text [format "max %.1f ps, mean %.1f ps over %d pins" $insertion $mean [llength $latencies]]
    set skew_text [format "%.1f ps, earliest %.1f ps" $skew [lindex $earliest 0]]
    if {$corner eq "SS"} {
      check_line [verdict [expr {$insertion <= $insertion_limit}]] "insertion $corner" "$insertion_text (limit $insertion_limit ps)"
      check_line [verdict [expr {$skew <= $skew_limit}]] "skew $corner" "$skew_text (limit $skew_limit ps)"
    } else {
      check_line INFO "insertion $corner" $insertion_text
      check_line INFO "skew $corner" $skew_text
    }
    lappend check_details [format "%s: port arrival %.1f ps taken off, latest %.1f ps at %s, earliest %.1f ps at %s" \
      $corner $port_arrival {*}$latest {*}$earliest]
  }

  # Threshold voltage and utilization
  set cells 0
  set slvt 0
  set cell_area 0.0
  set macro_area 0.0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}
        || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] || ![$inst isPlaced]} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  if {$cells == 0} {
    error "no placed standard cells"
  }
  set share [expr {100.0 * $slvt / $cells}]
  check_line [verdict [expr {$share <= 100.0 * $slvt_limit}]] "SLVT share" \
    [format "%d of %d placed cells, %.1f%% (limit %.0f%%)" $slvt $cells $share [expr {100.0 * $slvt_limit}]]

  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  check_line INFO utilization [format "%.1f%%: cells %.0f um2 and macros %.0f um2 in a core of %.0f um2" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]
}
