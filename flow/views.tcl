# Hand-off views of the routed block, one view a session
source [file dirname [info script]]/settings.tcl

set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set view [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : ""}]
if {$view ni {lef ss ff}} {
  error "views: VIEW must be lef, ss or ff, not '$view'"
}
file mkdir $views_dir/run

if {$view eq "lef"} {
  read_db $flow_dir/final.odb

  # Abstract
  # Every layer in use is blocked over the whole die. M9 carries nothing but
  # the supply pins, and a blockage there would keep the chip's grid off them,
  # so M9 is taken out of the obstructions again.
  set abstract $views_dir/run/abstract.lef
  write_abstract_lef -bloat_occupied_layers $abstract

  set channel [open $abstract]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  set kept {}
  set in_obstructions 0
  set dropping 0
  set dropped 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstructions 1
    } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
      set in_obstructions 0
      set dropping 0
    } elseif {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set dropping [expr {$layer eq $supply_pin_layer}]
      incr dropped $dropping
    }
    if {!$dropping} {
      lappend kept $line
    }
  }
  if {$dropped != 1} {
    error "views: expected one $supply_pin_layer obstruction in $abstract, found $dropped"
  }
  set channel [open $views_dir/pipal_tja.lef w]
  puts $channel [join $kept \n]
  close $channel

} else {
  # Timing model of one corner
  # A session holds one corner alone. With both loaded, the fast model kept
  # the slow corner's minimum periods.
  define_corners $view
  foreach lib [expr {$view eq "ss" ? $liberty_files : $fast_liberty_files}] {
    read_liberty -corner $view $lib
  }
  read_db $flow_dir/final.odb

  # The kit has one set of extraction rules, so the same parasitics serve both corners.
  read_spef -corner $view $flow_dir/final.spef

  # Constraints without drivers
  # A timing model may count an input's driving cell into every arc, the
  # clock port's included, and the chip adds its own drivers on top. The copy
  # therefore leaves out the set_driving_cell lines.
  set channel [open $sdc_file]
  set lines [split [read $channel] \n]
  close $channel
  set kept {}
  foreach line $lines {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
      if {[string match {*\\} [string trimright $line]]} {
        error "views: a set_driving_cell line of $sdc_file goes on to the next line"
      }
      continue
    }
    lappend kept $line
  }
  if {[string match *set_driving_cell* [join $kept \n]]} {
    error "views: $sdc_file sets a driving cell in a form that the copy cannot leave out"
  }
  set model_sdc $views_dir/run/func_no_drivers_$view.sdc
  set channel [open $model_sdc w]
  puts -nonewline $channel [join $kept \n]
  close $channel

  set ::clock_tree_built 1
  read_sdc $model_sdc

  # Slack of the session
  puts "views $view: setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

  # Model
  # Exceptions that name -to are left out of the model. Here those are the
  # clock-to-clock bounds of the crossings, which start and end on registers
  # inside the block and so shape no arc at a port.
  write_timing_model -corner $view -library_name pipal_tja_$view -cell_name pipal_tja \
    $views_dir/pipal_tja_$view.lib
}
