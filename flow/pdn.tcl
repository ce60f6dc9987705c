# Power grid: rails, straps from M5 to M9 and the macros' M5 grid
source [file dirname [info script]]/settings.tcl

read_db $flow_dir/1_floorplan.odb

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc add_straps {grid layer strap} {
  add_pdn_stripe -grid $grid -layer $layer \
    -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}

# Core grid
# From M5 up each strap layer connects only to its neighbours. A via stack
# from M5 to M8 would leave M6 landing pads as tall as the M8 strap is wide,
# which is over the M6 width limit of the kit's deck.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_straps core M5 $m5_strap
add_straps core M6 $m6_strap
add_straps core M7 $m7_strap
add_straps core M8 $m8_strap
add_straps core M9 $m9_strap
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 and V8 arrays break the spacing rules of the kit's deck,
# so these two connections get wider cut pitches.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Macro grid
# The core straps from M6 up run on over the macros, which draw most of the
# block's current, so each macro is fed from above and not from its edges.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_straps macros M5 $macro_m5_strap
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Checks
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $flow_dir/2_pdn.odb
write_def $flow_dir/2_pdn.def
