# Pipal-TJA layout settings, read by every stage and by the floorplan check

# Run folders and inputs
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/synth/pipal_tja.v"}]
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/func.sdc"}]
set top pipal_tja
file mkdir $flow_dir/reports

# Kit
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavor {L R SL} {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set macro_masters {fakeram7_256x32 fakeregfile_128x64}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform/lef/$master.lef
  lappend macro_libs $platform/lib/NLDM/$master.lib
}

# Slow corner only, at SS 0.63 V 100 C
set liberty_files {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend liberty_files {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
  }
}
lappend liberty_files {*}$macro_libs

set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_R
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}

# Floorplan
# The margin is a whole number of rows and of M4 tracks, so the core origin
# sits on both grids. Macros move in sites across and in M4 tracks up and
# down, which keeps their M4 pins on track.
set utilization 0.54
set utilization_band 0.01
set aspect_ratio 1.6
set die_margin 2.16
set macro_halo 2.0
set macro_grid_x 0.054
set macro_grid_y 0.048
set ingress_channel 15.0
set stacked_banks_height 92.0
set channel_limit 5.0
set tap_distance 25

# Pins
set side_pin_layer M6
set north_pin_layer M5
set scan_pin_layer M7
set core_clock_corner_offset 3.0

# Power grid
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m8_strap {width 1.6 spacing 3.8 pitch 10.8 offset 2.4}
set m9_strap {width 1.6 spacing 1.0 pitch 10.8 offset 2.0}
set macro_m5_strap {width 0.12 spacing 0.072 pitch 2.16 offset 0.5}
set stack_cut_pitch {0.34 0.114}
set top_cut_pitch 0.114
set supply_pin_layer M9

# Placement and repair
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.62
set core_chains 15
set scan_buffer BUFx4_ASAP7_75t_R
set clock_wire_layer M5

# Fixed one-cycle paths, by flat name
set broadcast_sources {u_bcast.key_q*}
set broadcast_targets {u_grid.g_row*.g_column?0?.u_cell.inner_q*}
set stall_flag_sources {u_fifo*.u_row.af_*_q*}
set stall_enable_targets {*/ENA}
