# pipal_tja scan shift mode of the 1.4 GHz speed grade (ps, fF)

# The functional core period enters here once: it bounds the reset pins and the
# crossings, whose wires are the same in both modes.
set core_period 714.285

# core_clk
create_clock -name core_clk -period 5000 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# ring_clk
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 120 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# The flow reads this file again once the tree is built, and the clocks it has just
# made must then be propagated again.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode
# Every flop shifts, and the synchronised resets are held off so that the reset pins
# can't disturb the chains.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so they get twice the margin of the cells.
foreach macro {fakeram7_256x32 fakeregfile_128x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Port budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set ring_edge [at_mean_arrival ring_clk]

# The functional ports keep the budgets of the functional mode.

# Ingress
set ingress_inputs [get_ports {in_tvalid in_tdata[*] in_tkeep[*] in_tlast in_tuser}]
set_input_delay {*}$core_edge -max 400 $ingress_inputs
set_input_delay {*}$core_edge -min 0 $ingress_inputs
set_output_delay {*}$core_edge -max 400 [get_ports in_tready]
set_output_delay {*}$core_edge -min 0 [get_ports in_tready]

# Egress
set egress_outputs [get_ports {out_tvalid out_tdata[*] out_tkeep[*] out_tlast}]
set_output_delay {*}$core_edge -max 375 $egress_outputs
set_output_delay {*}$core_edge -min 0 $egress_outputs
set_input_delay {*}$core_edge -max 375 [get_ports out_tready]
set_input_delay {*}$core_edge -min 0 [get_ports out_tready]

# Ring
# The 3.4 ns outside an input leave 0.48 ns inside after the 120 ps uncertainty.
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_in_first ring_in_last ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data[*] ring_out_first ring_out_last}]
set_input_delay {*}$ring_edge -max 3400 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_output_delay {*}$ring_edge -max 1800 $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# Resets
# Both reset pins are asynchronous and go only to the first flop of their synchroniser.
# Bound the wire to that flop to one core_clk period and leave hold to the synchroniser.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Scan
# Chains 0 to 14 run on core_clk and chain 15 on ring_clk. The tester gets a fifth of the period.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_edge -max 1000 [get_ports $core_scan_in]
set_input_delay {*}$core_edge -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_edge -max 1000 [get_ports $core_scan_out]
set_output_delay {*}$core_edge -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring_edge -max 1000 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_edge -max 1000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {scan_out[15]}]

# Crossings
# From the ring into the core, the start request and the snapshot echo enter a tja_sync, and the
# configuration is captured under an enable that follows from the synchronised request while it
# holds still. Only the wire length needs a bound, and hold has no meaning between the two clocks.
# The bound is the functional core_clk period, because the wires are the same in both modes.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# From the core into the ring, the acknowledge, the status bits and the snapshot toggle enter a
# tja_sync, and the counters are copied under an enable that follows from the synchronised toggle.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
