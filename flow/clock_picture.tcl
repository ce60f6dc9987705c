# Picture of the clock tree: the clock nets' wires over the placed cells, drawn from the DEF
source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $flow_dir/final.def

set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "$flow_dir/clock_tree.png"}]
save_image -width 720 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock true} \
  [file normalize $picture]
