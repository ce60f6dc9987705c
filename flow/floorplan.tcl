# Floorplan: die, rows, macros, pins and taps
source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $liberty_files {
  read_liberty $lib
}
read_verilog $netlist
link_design $top
read_sdc $sdc_file

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return [lsort -unique -dictionary $names]
}

proc snap {value grid direction} {
  set steps [expr {$value / $grid}]
  switch $direction {
    up      { set steps [expr {ceil($steps - 1e-9)}] }
    down    { set steps [expr {floor($steps + 1e-9)}] }
    default { set steps [expr {round($steps)}] }
  }
  return [expr {$steps * $grid}]
}

# Cell and macro area
# Every DFFHQNx* is counted at the area of its SDFHx* twin, because the
# scan swap after the power grid makes the flops 25% larger.
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regsub {^DFFHQN} [$master getName] SDFH twin_name]} {
    set twin [$db findMaster $twin_name]
    set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
    incr flops
  }
  set cell_area [expr {$cell_area + $area}]
}

# Core and die
# The outline handed to the chip is the die, so the die gets the 1.6 aspect
# ratio and the core is what is left inside the margins. With the core width
# 1.6 H + 1.2 m for a core height H and margin m, the height that gives the
# target area solves 1.6 H^2 + 1.2 m H - A = 0.
# A frozen outline keeps the die of its DEF and the same margins, and so
# does a die that the settings give as die_outline {width height}.
if {$frozen_def eq "" && [info exists die_outline]} {
  lassign $die_outline die_ux die_uy
  set core_height [snap [expr {$die_uy - 2 * $die_margin}] $row_height down]
  if {abs($core_height + 2 * $die_margin - $die_uy) > 1e-6} {
    error "floorplan: the die's height $die_uy leaves no whole number of rows inside the margins"
  }
  puts "floorplan: die from the settings"
} elseif {$frozen_def eq ""} {
  set core_area [expr {($cell_area + $macro_area) / $utilization}]
  set exact_height [expr {(-1.2 * $die_margin + sqrt(1.44 * $die_margin ** 2 + 6.4 * $core_area)) / 3.2}]
  set core_height [snap $exact_height $row_height nearest]
  set die_uy [expr {$core_height + 2 * $die_margin}]
  set die_ux [snap [expr {$die_uy * $aspect_ratio}] 0.001 nearest]
} else {
  set channel [open $frozen_def]
  set frozen_text [read $channel]
  close $channel
  if {![regexp -line {^UNITS DISTANCE MICRONS (\d+) ;} $frozen_text -> frozen_dbu]
      || ![regexp -line {^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $frozen_text -> frozen_ux frozen_uy]} {
    error "floorplan: $frozen_def has no units or no die from the origin"
  }
  set die_ux [expr {double($frozen_ux) / $frozen_dbu}]
  set die_uy [expr {double($frozen_uy) / $frozen_dbu}]
  set core_height [snap [expr {$die_uy - 2 * $die_margin}] $row_height down]
  if {abs($core_height + 2 * $die_margin - $die_uy) > 1e-6} {
    error "floorplan: the frozen die's height $die_uy leaves no whole number of rows inside the margins"
  }
  puts "floorplan: die and signal pins from $frozen_def"
}
set core_width [snap [expr {$die_ux - 2 * $die_margin}] $site_width down]
set core_lx $die_margin
set core_ly $die_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]

puts [format "floorplan: %d flops to swap, cells %.1f um2 with scan, macros %.1f um2" $flops $cell_area $macro_area]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.2f%%" $die_ux $die_uy $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform/openRoad/make_tracks.tcl

# Macros by role
set banks [dict create]
set pair_buffer [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master_name eq "fakeram7_256x32" && [regexp {(outer|inner)([01])} $name -> kind index]} {
    dict set banks $kind$index $inst
  } elseif {$master_name eq "fakeregfile_128x64" && [regexp {u_(low|high)} $name -> half]} {
    dict set pair_buffer $half $inst
  }
}
if {[dict size $banks] != 4 || [dict size $pair_buffer] != 2} {
  error "floorplan: expected four key banks and two pair buffer macros, found [dict keys $banks] [dict keys $pair_buffer]"
}

set bank_master [[dict get $banks outer0] getMaster]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set buffer_master [[dict get $pair_buffer low] getMaster]
set buffer_width [microns [$buffer_master getWidth]]
set buffer_height [microns [$buffer_master getHeight]]

# The kit's macros have their pins on the west edge, so MY turns the key
# banks' pins east toward the grid and R0 leaves the pair buffer facing west.
# Stacked banks keep their halos inside the core at the top and bottom
# edges, so no row is left over between a halo and the edge.
if {$core_height >= $stacked_banks_height} {
  set upper_y [snap [expr {$core_uy - $macro_halo - $bank_height}] $macro_grid_y down]
  set lower_y [snap [expr {$core_ly + $macro_halo}] $macro_grid_y up]
  set inner_x [snap [expr {$core_lx + $bank_width + 2 * $macro_halo + $ingress_channel}] $macro_grid_x up]
  set bank_places [dict create \
    outer0 [list $core_lx $upper_y] outer1 [list $core_lx $lower_y] \
    inner0 [list $inner_x $upper_y] inner1 [list $inner_x $lower_y]]
  puts "floorplan: key banks stacked, two high"
} else {
  set row_y [snap [expr {$core_ly + ($core_height - $bank_height) / 2.0}] $macro_grid_y nearest]
  set x $core_lx
  set bank_places [dict create]
  foreach role {outer0 outer1 inner0 inner1} {
    dict set bank_places $role [list $x $row_y]
    set gap [expr {$role eq "outer1" ? 2 * $macro_halo + $ingress_channel : 2 * $macro_halo}]
    set x [snap [expr {$x + $bank_width + $gap}] $macro_grid_x up]
  }
  puts "floorplan: core under $stacked_banks_height um tall, key banks in one row"
}
dict for {role place} $bank_places {
  place_macro -macro_name [[dict get $banks $role] getName] -location $place -orientation MY -exact
}

set buffer_x [expr {$core_ux - $buffer_width}]
set high_y [snap [expr {$core_uy - $macro_halo - $buffer_height}] $macro_grid_y down]
set low_y [snap [expr {$high_y - 2 * $macro_halo - $buffer_height}] $macro_grid_y down]

# The halo edge under the lower macro is moved off the rails, or the rail
# just below it loses its vias to the M5 straps next to the macro grid.
proc rail_offset {y} {
  global core_ly row_height
  return [expr {fmod($y - $core_ly, $row_height)}]
}
while {[rail_offset [expr {$low_y - $macro_halo}]] < 0.3 * $row_height
    || [rail_offset [expr {$low_y - $macro_halo}]] > 0.7 * $row_height} {
  set low_y [expr {$low_y - $macro_grid_y}]
}
place_macro -macro_name [[dict get $pair_buffer high] getName] -location [list $buffer_x $high_y] -orientation R0 -exact
place_macro -macro_name [[dict get $pair_buffer low] getName] -location [list $buffer_x $low_y] -orientation R0 -exact
if {$low_y - $macro_halo < $core_ly + 2 * $core_clock_corner_offset} {
  puts "WARNING floorplan: the pair buffer reaches down to the clock corner"
}

# Halos
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst $halo $halo $halo $halo
    $inst setPlacementStatus FIRM
  }
}

# Narrow channels
# Rows left between two halos stacked above each other, or between a halo
# and the core edge, only collect stray cells. They get a soft blockage,
# because a hard one would also cover the end caps of those rows.
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list \
      [expr {[microns [$box xMin]] - $macro_halo}] [expr {[microns [$box yMin]] - $macro_halo}] \
      [expr {[microns [$box xMax]] + $macro_halo}] [expr {[microns [$box yMax]] + $macro_halo}]]
  }
}
foreach keepout $keepouts {
  lassign $keepout lx ly ux uy
  set above $core_uy
  foreach other $keepouts {
    lassign $other other_lx other_ly other_ux other_uy
    if {$other_lx < $ux && $other_ux > $lx && $other_ly >= $uy && $other_ly < $above} {
      set above $other_ly
    }
  }
  if {$above - $uy >= $row_height && $above - $uy < $channel_limit} {
    create_blockage -soft -region [list $lx $uy $ux $above]
    puts [format "floorplan: blockage over the %.2f um channel above (%.2f %.2f)" [expr {$above - $uy}] $lx $uy]
  }
  if {$ly - $core_ly >= $row_height && $ly - $core_ly < $channel_limit} {
    create_blockage -soft -region [list $lx $core_ly $ux $ly]
    puts [format "floorplan: blockage over the %.2f um channel below (%.2f %.2f)" [expr {$ly - $core_ly}] $lx $ly]
  }
}

# Rows and taps
tapcell -distance $tap_distance \
  -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
# A frozen layout's signal pins are copied shape by shape, and nothing else
# moves them.
proc copy_frozen_pins {text} {
  global frozen_def
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  if {![regexp {\nPINS \d+ ;\n(.*?)\nEND PINS} $text -> section]} {
    error "floorplan: $frozen_def has no PINS section"
  }
  set copied 0
  foreach entry [regexp -all -inline {\n\s*- [^;]*;} "\n$section"] {
    if {[string match {*+ SPECIAL*} $entry]} {
      continue
    }
    if {![regexp {^\s*- (\S+) } [string trimleft $entry "\n"] -> name]
        || ![regexp {\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $entry -> x y orientation]} {
      error "floorplan: unreadable pin in $frozen_def: $entry"
    }
    if {$orientation ne "N"} {
      error "floorplan: pin $name of $frozen_def is turned $orientation"
    }
    set bterm [$block findBTerm [string map {\\ ""} $name]]
    if {$bterm eq "NULL"} {
      error "floorplan: $frozen_def has a pin $name that the netlist lacks"
    }
    set boxes [regexp -all -inline {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry]
    if {[llength $boxes] == 0} {
      error "floorplan: pin $name of $frozen_def has no shape"
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach {all layer_name lx ly ux uy} $boxes {
      set layer [$tech findLayer $layer_name]
      if {$layer eq "NULL"} {
        error "floorplan: pin $name of $frozen_def is on an unknown layer $layer_name"
      }
      odb::dbBox_create $bpin $layer [expr {$x + $lx}] [expr {$y + $ly}] [expr {$x + $ux}] [expr {$y + $uy}]
    }
    $bpin setPlacementStatus FIRM
    incr copied
  }
  set signal_ports 0
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
      incr signal_ports
      if {[llength [$bterm getBPins]] == 0} {
        error "floorplan: port [$bterm getName] has no pin in $frozen_def"
      }
    }
  }
  puts "floorplan: $copied of $signal_ports signal pins copied"
}

# A pin table gives each signal pin its edge, layer and rank from another
# layout. The pins keep their shapes and their order along each edge, and
# each moves in scale with its edge to the nearest track of its layer, no
# closer to its neighbour on the same layer than that layout's least
# spacing and always past the pin before it. core_clk keeps the corner rule.
proc place_table_pins {} {
  global pin_table die_ux die_uy core_ly core_clock_corner_offset die_margin
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set channel [open $pin_table]
  set lines [split [read $channel] "\n"]
  close $channel
  set by_edge [dict create]
  set header_seen 0
  foreach line $lines {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {!$header_seen} {
      if {$line ne "port,edge,layer,rank,centre_um,edge_um,lx,ly,ux,uy"} {
        error "floorplan: $pin_table starts with an unknown header: $line"
      }
      set header_seen 1
      continue
    }
    set fields [split $line ,]
    if {[llength $fields] != 10 || [lindex $fields 1] ni {west east north south}} {
      error "floorplan: unreadable line in $pin_table: $line"
    }
    dict lappend by_edge [lindex $fields 1] $fields
  }
  set min_tracks {M5 2 M6 2 M7 4}
  set placed 0
  dict for {edge pins} $by_edge {
    set upright [expr {$edge in {west east}}]
    set new_length [expr {$upright ? $die_uy : $die_ux}]
    set previous -1
    set last_on_layer [dict create]
    set expected_rank 0
    foreach fields [lsort -integer -index 3 $pins] {
      lassign $fields port edge layer_name rank centre edge_length lx ly ux uy
      if {$rank != $expected_rank} {
        error "floorplan: $pin_table has no rank $expected_rank on the $edge edge"
      }
      incr expected_rank
      set layer [$tech findLayer $layer_name]
      set bterm [$block findBTerm $port]
      if {$layer eq "NULL" || $bterm eq "NULL" || ![dict exists $min_tracks $layer_name]} {
        error "floorplan: pin $port of $pin_table names a port or layer that the design lacks"
      }
      set grid [$block findTrackGrid $layer]
      set tracks [expr {$upright ? [$grid getGridY] : [$grid getGridX]}]
      set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
      if {$port eq "core_clk"} {
        set target [expr {round(($core_ly + $core_clock_corner_offset) * $dbu)}]
      } else {
        set target [expr {round($centre * $new_length / $edge_length * $dbu)}]
      }
      set least [expr {$previous + 1}]
      if {[dict exists $last_on_layer $layer_name]} {
        set least [expr {max($least, [dict get $last_on_layer $layer_name] + [dict get $min_tracks $layer_name] * $pitch)}]
      }
      set track [expr {max(round(double($target - [lindex $tracks 0]) / $pitch),
                           int(ceil(double($least - [lindex $tracks 0]) / $pitch)))}]
      set position [expr {[lindex $tracks 0] + $track * $pitch}]
      if {$position > round(($new_length - $die_margin) * $dbu)} {
        error "floorplan: pin $port runs past the $edge edge's margin at [expr {double($position) / $dbu}] um"
      }
      set previous $position
      dict set last_on_layer $layer_name $position
      switch $edge {
        west  { set x [expr {-$lx}]; set y [expr {$position - ($ly + $uy) / 2}] }
        east  { set x [expr {round($die_ux * $dbu) - $ux}]; set y [expr {$position - ($ly + $uy) / 2}] }
        north { set x [expr {$position - ($lx + $ux) / 2}]; set y [expr {round($die_uy * $dbu) - $uy}] }
        south { set x [expr {$position - ($lx + $ux) / 2}]; set y [expr {-$ly}] }
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer [expr {$x + $lx}] [expr {$y + $ly}] [expr {$x + $ux}] [expr {$y + $uy}]
      $bpin setPlacementStatus FIRM
      incr placed
    }
  }
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
      error "floorplan: port [$bterm getName] has no line in $pin_table"
    }
  }
  puts "floorplan: $placed signal pins placed in rank from $pin_table"
}

if {$frozen_def ne ""} {
  copy_frozen_pins $frozen_text
} elseif {$pin_table ne ""} {
  place_table_pins
} else {
  set core_clock_y [expr {$core_ly + $core_clock_corner_offset}]
  place_pin -pin_name core_clk -layer $side_pin_layer -location [list $die_ux $core_clock_y] -force_to_die_boundary

  # Scan pins sit on their own layer so that stitching can move them along the
  # north edge to the ends of each chain without meeting the other pins.
  set scan_ports [port_names {scan_in[*] scan_out[*]}]
  set scan_step [expr {$core_width / ([llength $scan_ports] + 1)}]
  set x [expr {$core_lx + $scan_step}]
  foreach port $scan_ports {
    place_pin -pin_name $port -layer $scan_pin_layer -location [list $x $die_uy] -force_to_die_boundary
    set x [expr {$x + $scan_step}]
  }

  set west_ports [port_names in_*]
  set east_ports [port_names out_*]
  set north_ports [port_names {ring_* *_rst_n scan_en scan_mode}]
  set_io_pin_constraint -pin_names $west_ports -region left:*
  set_io_pin_constraint -pin_names $east_ports -region right:*
  set_io_pin_constraint -pin_names $north_ports -region top:*
  place_pins -hor_layers $side_pin_layer -ver_layers $north_pin_layer \
    -corner_avoidance $die_margin -min_distance 2 -min_distance_in_tracks
}

# Database
report_design_area
write_db $flow_dir/1_floorplan.odb
write_def $flow_dir/1_floorplan.def
