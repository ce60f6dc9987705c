# Functional ECO on the routed database: patch, placement, repair and global route
# The routed start database is only read. The patch comes from
# scripts/eco_cones.py and names cells of the new netlist, registers of the
# old one and leaves of the copy; every object here is found by query.
source [file dirname [info script]]/settings.tcl

set start_db $::env(ECO_START)
set patch_file $::env(ECO_PATCH)
set start_scan_report $::env(ECO_SCAN_REPORT)
source $patch_file

read_db $start_db
read_corners
set ::clock_tree_built 1
read_sdc $sdc_file

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# Cells and nets before the patch
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [[$inst getMaster] getName]
}
set touched_nets [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched_nets [$net getName] 1
  }
}
proc attach {iterm net} {
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}
# The database keeps the brackets of a flat name escaped, as read from the
# netlist, while the patch and the scan report write them plain.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}
proc plain_name {name} {
  return [string map {\\ ""} $name]
}
proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the routed database"
  }
  return $inst
}
proc pin_net {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: $inst_name/$pin has no net"
  }
  return [$iterm getNet]
}

global_route -start_incremental

# Leaves of the copy
# An input port is taken behind its port buffer, as every cell inside is.
set copy_nets [dict create]
proc copy_net {name} {
  if {![dict exists $::copy_nets $name]} {
    if {[$::block findNet $name] ne "NULL"} {
      error "eco: net $name exists already"
    }
    dict set ::copy_nets $name [odb::dbNet_create $::block $name]
  }
  return [dict get $::copy_nets $name]
}
set tie_count 0
proc leaf_net {reference} {
  lassign $reference kind first second
  switch $kind {
    net { return [copy_net $first] }
    pin { return [pin_net $first $second] }
    driver { return [pin_net $first $second] }
    port {
      set net [[$::block findBTerm $first] getNet]
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] == 1} {
        set load [lindex $loads 0]
        if {[[[$load getInst] getMaster] getType] eq "CORE" && [string match BUF* [[[$load getInst] getMaster] getName]]} {
          return [[[$load getInst] findITerm Y] getNet]
        }
      }
      return $net
    }
    const {
      set master [$::db findMaster [expr {$first ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]]
      set name "${::eco_prefix}tie_$::tie_count"
      incr ::tie_count
      set tie [odb::dbInst_create $::block $master $name]
      lappend ::new_cells $tie
      set net [copy_net "${name}_net"]
      [$tie findITerm [expr {$first ? "H" : "L"}]] connect $net
      return $net
    }
  }
  error "eco: unknown leaf $reference"
}

# New registers
# Each takes its clock and scan enable from its neighbour, the register that
# the patch names on the same clock, so it hangs on the same clock tree leaf.
set new_cells {}
set new_flops {}
foreach entry $eco_new_registers {
  lassign $entry name master neighbour outputs
  if {![regsub {^DFFHQN} $master SDFH twin_name]} {
    error "eco: no scan twin for $master"
  }
  set flop [odb::dbInst_create $block [$db findMaster $twin_name] [db_name $name]]
  attach [$flop findITerm CLK] [pin_net $neighbour CLK]
  attach [$flop findITerm SE] [pin_net $neighbour SE]
  foreach output $outputs {
    lassign $output pin net_name
    attach [$flop findITerm $pin] [copy_net $net_name]
  }
  lappend new_cells $flop
  lappend new_flops [list $flop $neighbour]
}

# Copied gates
foreach entry $eco_gates {
  lassign $entry name master connections
  set master_object [$db findMaster $master]
  if {$master_object eq "NULL"} {
    error "eco: no master $master"
  }
  set inst [odb::dbInst_create $block $master_object $name]
  foreach connection $connections {
    lassign $connection pin reference
    attach [$inst findITerm $pin] [leaf_net $reference]
  }
  lappend new_cells $inst
}

# Roots
# Each changed register, clock gate or macro input leaves its old cone for
# the copy. A new register's clock comes from its neighbour above.
set old_drivers {}
set new_names [lmap entry $eco_new_registers {lindex $entry 0}]
foreach entry $eco_roots {
  lassign $entry kind name pin reference
  if {$kind eq "port"} {
    error "eco: output port $name changed, which this stage does not handle"
  }
  if {$pin eq "CLK"} {
    if {$name in $new_names} {
      continue
    }
    error "eco: $name moved to another clock, which this stage does not handle"
  }
  set iterm [[find_inst $name] findITerm $pin]
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    foreach driver [$old_net getITerms] {
      if {[$driver isOutputSignal]} {
        lappend old_drivers [$driver getInst]
      }
    }
  }
  attach $iterm [leaf_net $reference]
}

# Dead logic
# Cells of the old cones, repair buffers included, that now drive nothing
# are removed, back to the registers.
set removed_cells {}
set candidates $old_drivers
while {[llength $candidates] > 0} {
  set inst [lindex $candidates 0]
  set candidates [lrange $candidates 1 end]
  if {[catch {$inst getName} name] || ![dict exists $start_cells $name]} {
    continue
  }
  set master [$inst getMaster]
  if {[$master isBlock] || [string match {*DFF*} [$master getName]] || [string match {SDF*} [$master getName]]
      || [string match {ICG*} [$master getName]]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getBTerms]] > 0} {
        set used 1
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          set used 1
        }
      }
    }
  }
  if {$used} {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    touch $net
    if {![$iterm isOutputSignal]} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [$driver getInst] ne $inst} {
          lappend candidates [$driver getInst]
        }
      }
    }
  }
  lappend removed_cells [list $name [$master getName]]
  odb::dbInst_destroy $inst
}
set removed_nets 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched_nets $name
    odb::dbNet_destroy $net
    incr removed_nets
  }
}

# Scan chains
# A new register goes into its neighbour's chain, right after it, or just
# ahead of it when the neighbour ends the chain, so that no chain end moves.
set channel [open $start_scan_report]
set report_lines [split [read $channel] "\n"]
close $channel
set chains {}
set chain_clocks {}
foreach line $report_lines {
  if {[regexp {^chain (\d+) \((\w+)\):} $line -> index clock]} {
    lappend chains {}
    lappend chain_clocks $clock
  } elseif {[llength $chains] > 0 && [regexp {^\s+(\d+) (\S+)$} $line -> position member]} {
    lset chains end [concat [lindex $chains end] [list $member]]
  }
}
if {[llength $chains] == 0} {
  error "eco: no chains in $start_scan_report"
}
set scan_moves {}
foreach entry $new_flops {
  lassign $entry flop neighbour
  set found 0
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set members [lindex $chains $chain]
    set position [lsearch -exact $members $neighbour]
    if {$position < 0} {
      continue
    }
    set found 1
    if {$position < [llength $members] - 1} {
      set next [find_inst [lindex $members [expr {$position + 1}]]]
      set insert [expr {$position + 1}]
    } else {
      set next [find_inst $neighbour]
      set insert $position
    }
    set shift_in [[$next findITerm SI] getNet]
    attach [$flop findITerm SI] $shift_in
    attach [$next findITerm SI] [[$flop findITerm QN] getNet]
    lset chains $chain [linsert $members $insert [plain_name [$flop getName]]]
    lappend scan_moves [format "chain %d: %s at stage %d, before %s" $chain [plain_name [$flop getName]] $insert \
      [plain_name [$next getName]]]
    break
  }
  if {!$found} {
    error "eco: neighbour $neighbour is on no chain"
  }
}

# Placement of the new cells
# Each cell goes to the mean place of the pins that it connects, found over
# three passes so that chains of new cells settle. It then takes the nearest
# run of fill in a row that is wide enough, and that fill is removed.
proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set targets [dict create]
foreach inst $new_cells {
  dict set targets [$inst getName] {}
}
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        set other_name [$other_inst getName]
        if {[dict exists $targets $other_name]} {
          set place [dict get $targets $other_name]
          if {$place eq ""} {
            continue
          }
        } else {
          set place [pin_centre $other]
        }
        lappend xs [lindex $place 0]
        lappend ys [lindex $place 1]
      }
    }
    if {[llength $xs] > 0} {
      dict set targets [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                             [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}

# Fill runs by row
set filler_masters $filler_cells
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $filler_masters} {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
set row_orients [dict create]
foreach row [$block getRows] {
  dict set row_orients [[$row getBBox] yMin] [$row getOrient]
}
set removed_fill {}
foreach inst $new_cells {
  set name [$inst getName]
  set place [dict get $targets $name]
  if {$place eq ""} {
    error "eco: no connected pin places $name"
  }
  lassign $place target_x target_y
  set width [[$inst getMaster] getWidth]
  set best {}
  dict for {row_y fill} $rows {
    set dy [expr {abs($row_y + 0.5 * $row_height * $dbu - $target_y)}]
    if {$best ne "" && $dy > [lindex $best 0]} {
      continue
    }
    set runs {}
    set fill [lsort -integer -index 0 $fill]
    set run_start -1
    set run_end -1
    set run_cells {}
    foreach piece [concat $fill [list {-1 -1 {}}]] {
      lassign $piece x0 x1 cell
      if {$run_start >= 0 && $x0 == $run_end} {
        set run_end $x1
        lappend run_cells $piece
        continue
      }
      if {$run_start >= 0 && $run_end - $run_start >= $width} {
        lappend runs [list $run_start $run_end $run_cells]
      }
      set run_start $x0
      set run_end $x1
      set run_cells [list $piece]
    }
    foreach run $runs {
      lassign $run x0 x1 run_cells
      set x [expr {round(($target_x - $width / 2.0 - $x0) / ($site_width * $dbu)) * round($site_width * $dbu) + $x0}]
      set x [expr {max($x0, min($x, $x1 - $width))}]
      set cost [expr {$dy + abs($x + $width / 2.0 - $target_x)}]
      if {$best eq "" || $cost < [lindex $best 1]} {
        set best [list $dy $cost $row_y $x $run_cells]
      }
    }
  }
  if {$best eq ""} {
    error "eco: no fill wide enough for $name"
  }
  lassign $best dy cost row_y x run_cells
  set kept {}
  foreach piece [dict get $rows $row_y] {
    lassign $piece x0 x1 cell
    if {$x1 > $x && $x0 < $x + $width} {
      lappend removed_fill [list [$cell getName] [[$cell getMaster] getName]]
      odb::dbInst_destroy $cell
    } else {
      lappend kept $piece
    }
  }
  dict set rows $row_y $kept
  $inst setOrient [dict get $row_orients $row_y]
  $inst setLocation $x $row_y
  $inst setPlacementStatus PLACED
}
global_connect

# Legality with every start cell locked
proc lock_start_cells {} {
  set ::held_status [dict create]
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_cells [$inst getName]]} {
      dict set ::held_status [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
}
proc release_start_cells {} {
  dict for {name status} $::held_status {
    set inst [$::block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus $status
    }
  }
}
lock_start_cells
detailed_placement
release_start_cells
check_placement

# Global routes of the patch
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -verbose -congestion_report_file $flow_dir/reports/eco_congestion.rpt

write_db $flow_dir/eco_1_patch.odb

# Patch report
set report [open $flow_dir/reports/eco_patch.txt w]
puts $report [format "start database %s, patch %s" $start_db $patch_file]
puts $report [format "cells added %d (%d registers), removed %d, fill removed %d, nets touched %d, nets removed %d" \
  [llength $new_cells] [llength $new_flops] [llength $removed_cells] [llength $removed_fill] [dict size $touched_nets] \
  $removed_nets]
foreach inst $new_cells {
  set box [$inst getBBox]
  puts $report [format "  added   %-44s %-24s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
foreach entry $removed_cells {
  puts $report [format "  removed %-44s %s" {*}$entry]
}
foreach line $scan_moves {
  puts $report "  scan    $line"
}
foreach entry $removed_fill {
  puts $report [format "  fill    %-44s %s" {*}$entry]
}
close $report

# Scan report of the patched chains
set scan_flops 0
foreach members $chains {
  incr scan_flops [llength $members]
}
set header [lindex $report_lines 0]
if {![regexp {^\d+ chains, \d+ scan flops, (\d+) chain ends moved off crossing captures} $header -> moved_ends]} {
  error "eco: unexpected scan report header '$header'"
}
set channel [open $flow_dir/reports/scan_chains.txt w]
puts $channel [format "%d chains, %d scan flops, %d chain ends moved off crossing captures" \
  [llength $chains] $scan_flops $moved_ends]
puts $channel ""
puts $channel [format "%-6s %-9s %7s  %-40s %s" chain clock length first last]
for {set index 0} {$index < [llength $chains]} {incr index} {
  set members [lindex $chains $index]
  puts $channel [format "%-6d %-9s %7d  %-40s %s" $index [lindex $chain_clocks $index] [llength $members] \
    [lindex $members 0] [lindex $members end]]
}
for {set index 0} {$index < [llength $chains]} {incr index} {
  set members [lindex $chains $index]
  puts $channel ""
  puts $channel "chain $index ([lindex $chain_clocks $index]): scan_in\[$index\] to scan_out\[$index\], every stage inverts"
  set position 0
  foreach member $members {
    puts $channel [format "%6d %s" $position $member]
    incr position
  }
}
close $channel

# Timing of the patch before repair
estimate_parasitics -global_routing
set timing [open $flow_dir/reports/eco_timing.txt w]
puts $timing "Patched block on global routes, before repair"
report_corner_slacks $timing
close $timing
set paths $flow_dir/reports/eco_paths.txt
file delete $paths
report_checks -scenes slow -path_delay max -group_path_count 5 -format end -digits 1 >> $paths
report_checks -scenes fast -path_delay min -group_path_count 5 -format end -digits 1 >> $paths
report_checks -scenes slow -path_delay max -fields {fanout cap slew} -digits 1 >> $paths

# Repair on the touched nets
# Everything that the patch left alone is marked dont_touch, so the repair
# can size and buffer only the new cells and the nets whose pins changed.
set new_names [dict create]
foreach inst $new_cells {
  dict set new_names [$inst getName] [[$inst getMaster] getName]
}
set fenced_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]]} {
    lappend fenced_cells [$inst getName]
  }
}
set fenced_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![dict exists $touched_nets [$net getName]]} {
    lappend fenced_nets [$net getName]
  }
}
set_dont_touch [get_cells $fenced_cells]
set_dont_touch [get_nets $fenced_nets]

# The repair legalizes the cells that it resizes, which would push the start
# cells aside, so they are locked from here until the placement below.
lock_start_cells
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $route_slew_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
unset_dont_touch [get_cells $fenced_cells]
unset_dont_touch [get_nets $fenced_nets]

# Cells that the repair added or resized are placed with the start cells
# locked, in fill that is taken out around them.
set moved_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $new_names $name]} {
    if {[dict get $new_names $name] ne $master} {
      lappend moved_cells $inst
    }
    continue
  }
  if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne $master} {
    lappend moved_cells $inst
  }
}
set repair_fill {}
foreach inst $moved_cells {
  set box [$inst getBBox]
  set margin [expr {4 * round($site_width * $dbu)}]
  foreach fill [$block getInsts] {
    if {[[$fill getMaster] getName] ni $filler_masters} {
      continue
    }
    set fill_box [$fill getBBox]
    if {[$fill_box yMin] < [$box yMax] && [$fill_box yMax] > [$box yMin]
        && [$fill_box xMin] < [$box xMax] + $margin && [$fill_box xMax] > [$box xMin] - $margin} {
      lappend repair_fill [list [$fill getName] [[$fill getMaster] getName]]
      odb::dbInst_destroy $fill
    }
  }
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
foreach inst $moved_cells {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
release_start_cells
check_placement
global_connect

foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -verbose -congestion_report_file $flow_dir/reports/eco_congestion_repair.rpt
estimate_parasitics -global_routing

report_checks -scenes slow -path_delay max -group_path_count 5 -format end -digits 1 >> $paths
report_checks -scenes fast -path_delay min -group_path_count 5 -format end -digits 1 >> $paths

set timing [open $flow_dir/reports/eco_timing.txt a]
puts $timing ""
puts $timing "Patched block on global routes, after repair"
report_corner_slacks $timing
report_clock_arrivals $timing
report_slvt_share $timing
close $timing

set report [open $flow_dir/reports/eco_patch.txt a]
puts $report [format "repair: %d cells added or resized, fill removed %d, nets touched %d" \
  [llength $moved_cells] [llength $repair_fill] [dict size $touched_nets]]
foreach inst $moved_cells {
  set box [$inst getBBox]
  puts $report [format "  repair  %-44s %-24s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
foreach entry $repair_fill {
  puts $report [format "  fill    %-44s %s" {*}$entry]
}
close $report

write_db $flow_dir/eco_2_repair.odb
