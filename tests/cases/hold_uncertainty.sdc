# Eight more ps of hold uncertainty on core_clk, read after the functional
# constraints, so that the hold hand-over check must fail
set_clock_uncertainty -hold 18 [get_clocks core_clk]
