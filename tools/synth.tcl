# Synthesis of pipal_tja: gatesyn tools/synth.tcl RTL_FILES..

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set grid_rows [setting GRID_ROWS ""]
set out_dir [setting SYNTH_DIR build/synth]
set sdc_file [setting SYNTH_SDC constraints/func.sdc]
set_thread_count [setting SYNTH_THREADS 8]

# Libraries, slow corner
# The cells go first so that the session works in ps and fF. The macros' Liberty is in ns and pF.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT} {
    read_liberty [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]
}
read_liberty [list $lib_dir/fakeram7_256x32.lib $lib_dir/fakeregfile_128x64.lib]

# Barred cells
# Every register must become a DFFHQNx*, which the flow swaps for an SDFHx*. DFFHQx4 and the
# other flops below have no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# Design
# GRID_ROWS is given only for a trial size. Unset, the top module keeps its own value, the
# frozen size.
if {$grid_rows eq ""} {
    read_rtl -top pipal_tja $argv
} else {
    read_rtl -top pipal_tja -parameter GRID_ROWS=$grid_rows $argv
}

# Registers
# Equal registers must not be merged, because the almost-full flag has three regional copies.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints
read_sdc -read_dir /opt/signoff $sdc_file
set core_period [get_property [get_clocks core_clk] period]

# Port budgets
# The constraints count port delays from the mean clock arrival at the registers. Synthesis counts
# a delay on a real clock from the clock's source, which would give inputs the depth of the clock
# tree and take it from outputs, so the same budgets are put on virtual clocks here, the core's
# at the period of the constraints.
create_clock -name core_ports -period $core_period
create_clock -name ring_ports -period 4000
set_clock_uncertainty -setup 25 [get_clocks core_ports]
set_clock_uncertainty -setup 120 [get_clocks ring_ports]
set_input_delay -clock core_ports 400 [get_ports {in_tvalid in_tdata[*] in_tkeep[*] in_tlast in_tuser}]
set_output_delay -clock core_ports 400 [get_ports in_tready]
set_output_delay -clock core_ports 375 [get_ports {out_tvalid out_tdata[*] out_tkeep[*] out_tlast}]
set_input_delay -clock core_ports 375 [get_ports out_tready]
set_input_delay -clock ring_ports 3400 [get_ports {ring_in_valid ring_in_data[*] ring_in_first ring_in_last ring_out_ready}]
set_output_delay -clock ring_ports 1800 [get_ports {ring_in_ready ring_out_valid ring_out_data[*] ring_out_first ring_out_last}]

# Settings of a derivative, such as release 1.5's power settings, read last before synthesis
set extra_settings [setting SYNTH_SETTINGS ""]
if {$extra_settings ne ""} {
    source $extra_settings
}

synthesize -stages $out_dir/stages

# Results
write_netlist $out_dir/pipal_tja.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 50 -format end > $out_dir/endpoints.txt
report_checks -path_count 10 > $out_dir/paths.txt
