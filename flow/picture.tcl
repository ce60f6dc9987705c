# Picture of the routed block, drawn by OpenROAD's viewer from the DEF
source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $flow_dir/final.def

set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "$flow_dir/layout.png"}]
# Supply straps would hide the cells, so only the signal side is drawn.
save_image -width 720 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  [file normalize $picture]
