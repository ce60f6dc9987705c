# Earliest and latest core_clk sinks at SS and FF, with the tree branch that leads to each
source [file dirname [info script]]/layout_checks.tcl

proc add_to {name key value} {
  upvar 1 $name sums
  if {[dict exists $sums $key]} {
    set value [expr {[dict get $sums $key] + $value}]
  }
  dict set sums $key $value
}

# Routed wire of a net, in um by layer
proc wire_by_layer {net} {
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set length [expr {double(max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY])) / $dbu}]
    add_to lengths [[$shape getTechLayer] getName] $length
  }
  return $lengths
}

proc layers_text {lengths} {
  set parts {}
  set total 0.0
  foreach layer [lsort [dict keys $lengths]] {
    set total [expr {$total + [dict get $lengths $layer]}]
    lappend parts [format "%s %.1f" $layer [dict get $lengths $layer]]
  }
  return [format "%.1f um (%s)" $total [join $parts ", "]]
}

proc arrival_at {scene pin} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> arrival]} {
    error "no arrival of core_clk at [get_full_name $pin] ($scene)"
  }
  return $arrival
}

# Branch from the port down to a sink, as a list of {instance master x y net}
proc clock_branch {sink_iterm} {
  set branch {}
  set iterm $sink_iterm
  while 1 {
    set net [$iterm getNet]
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return [linsert $branch 0 [list port core_clk - - - $net]]
    }
    set inst [$driver getInst]
    lassign [$inst getLocation] x y
    set branch [linsert $branch 0 [list [$inst getName] [[$inst getMaster] getName] $x $y [$driver getMTerm] $net]]
    set iterm NULL
    foreach name {A CLK} {
      set candidate [$inst findITerm $name]
      if {$candidate ne "NULL" && [$candidate getNet] ne "NULL"} {
        set iterm $candidate
      }
    }
    if {$iterm eq "NULL"} {
      error "no input on [$inst getName] on the way back from a clock sink"
    }
  }
}

run_check clock_trace {
  open_layout
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ::clock_tree_built 1
  lappend check_details "parasitics: [read_timing]"

  # Sinks
  set sinks [all_registers -rise_clock core_clk -clock_pins]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {[get_property $pin is_clock] && ![get_property $pin is_register_clock]
            && "core_clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
          lappend sinks $pin
        }
      }
    }
  }

  foreach {scene corner} {slow SS fast FF} {
    set origin [arrival_at $scene [get_ports core_clk]]
    set latencies {}
    foreach pin $sinks {
      lappend latencies [list [expr {[arrival_at $scene $pin] - $origin}] [get_full_name $pin]]
    }
    set latencies [lsort -real -index 0 $latencies]
    set count [llength $latencies]
    set macro_latencies {}
    set flop_latencies {}
    foreach entry $latencies {
      lassign $entry latency name
      set inst [$block findInst [get_full_name [get_cells -of_objects [get_pins $name]]]]
      if {[[$inst getMaster] isBlock]} {
        lappend macro_latencies $latency
      } else {
        lappend flop_latencies $latency
      }
    }
    check_line INFO "latency $corner" [format "all %d sinks %.1f to %.1f ps (skew %.1f), registers %.1f to %.1f ps (skew %.1f), macro pins %.1f to %.1f ps" \
      $count [lindex $latencies 0 0] [lindex $latencies end 0] [expr {[lindex $latencies end 0] - [lindex $latencies 0 0]}] \
      [lindex $flop_latencies 0] [lindex $flop_latencies end] [expr {[lindex $flop_latencies end] - [lindex $flop_latencies 0]}] \
      [tcl::mathfunc::min {*}$macro_latencies] [tcl::mathfunc::max {*}$macro_latencies]]

    # Spread of the register latencies
    set steps {}
    foreach share {0.001 0.01 0.1 0.5 0.9 0.99 0.999} {
      lappend steps [format "%.1f%% %.1f" [expr {100 * $share}] [lindex $flop_latencies [expr {int($share * ([llength $flop_latencies] - 1))}]]]
    }
    check_line INFO "spread $corner" "registers at [join $steps {, }] ps"

    if {$corner ne "SS"} {
      continue
    }

    # Branches of the five earliest and five latest sinks
    foreach {label entries} [list earliest [lrange $latencies 0 4] latest [lrange $latencies end-4 end]] {
      foreach entry $entries {
        lassign $entry latency name
        set pin [get_pins $name]
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        lassign [$inst getLocation] x y
        lappend check_details [format "%s %.1f ps  %s at (%.1f, %.1f)" $label $latency $name \
          [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        foreach step [clock_branch $iterm] {
          lassign $step name master x y mterm net
          set loads [expr {[llength [$net getITerms]] - 1}]
          set rule [expr {[$net getNonDefaultRule] eq "NULL" ? "" : " [[$net getNonDefaultRule] getName]"}]
          if {$name eq "port"} {
            lappend check_details [format "    port core_clk, net %s, %d loads%s, wire %s" [$net getName] $loads $rule \
              [layers_text [wire_by_layer $net]]]
          } else {
            set output [get_pins $name/[$mterm getName]]
            lappend check_details [format "    %-34s %-22s (%6.1f, %6.1f) out %6.1f ps, %3d loads%s, wire %s" $name $master \
              [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {[arrival_at slow $output] - $origin}] \
              $loads $rule [layers_text [wire_by_layer $net]]]
          }
        }
      }
    }
  }

  # Tree wire by layer and kind of net
  # A trunk net drives tree buffers alone, a leaf net drives registers, gates or macros. The
  # nets behind the clock gates count as leaves.
  set totals [dict create]
  set nets [dict create trunk 0 leaf 0]
  set level [list [[$block findBTerm core_clk] getNet]]
  while {[llength $level] > 0} {
    set next {}
    foreach net $level {
      set kind trunk
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$master in [concat $clock_buffers $clock_root_buffer]} {
          lappend next [[$inst findITerm Y] getNet]
        } else {
          set kind leaf
          if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend next [[$inst findITerm GCLK] getNet]
          }
        }
      }
      dict incr nets $kind
      dict for {layer length} [wire_by_layer $net] {
        add_to totals $kind,$layer $length
      }
    }
    set level $next
  }
  foreach kind {trunk leaf} {
    set lengths [dict create]
    dict for {key length} $totals {
      lassign [split $key ,] owner layer
      if {$owner eq $kind} {
        dict set lengths $layer $length
      }
    }
    check_line INFO "$kind wire" "[dict get $nets $kind] nets, [layers_text $lengths]"
  }
}
