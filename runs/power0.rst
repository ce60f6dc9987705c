Release 1.4's power over the join window (power0)
=================================================

Before any change we measured release 1.4 (final DEF ``db1c5816...``,
commit ad466bc's build) over the window that the low-power limits lock:
func mode, TT, ``+test=workload``, 2,000 to 7,000 ns. Sign-off read it
through release 1.5's configuration with release 1.4's files:

::

    signoff run signoff/pipal_tja_lowpower.toml -D src=build/metal/src -D synth=build/metal/synth \
      -D flow=build/metal/flow -j 8 --only power --out build/signoff/lowpower_base

    figures: power_mw=64.305  macro_power_mw=46.658  (cell power 17.647 mW)
             clock_power_mw=6.167  sequential_power_mw=8.716  combinational_power_mw=2.764

Sign-off's table of instances has no parts or units, so the project's power
report (``make power-report-final POWER_FLOW_DIR=build/metal/flow``, here
with sign-off's TT parasitics of run metal2) gave each cell its part, and
scripts/power_breakdown.py took the power of each cell from sign-off's
table and the register activity from the report's dump of the window
(runs/power0_breakdown.txt). The report on its own reads 17.613 mW, 0.2%
under sign-off, with 99.19% of the signal pins annotated from the dump.

=================================  ======  ==========  ==========
part                               cells   mW          share
=================================  ======  ==========  ==========
clock tree buffers (all SLVT)      518     5.552       31.5%
clock gates                        215     0.614       3.5%
flops                              15,558  8.716       49.4%
other logic, ports, repair         30,631  2.672       15.1%
hold buffers                       2,106   0.092       0.5%
all                                49,748  17.647
=================================  ======  ==========  ==========

By unit, the grid draws 8.99 mW (5.22 mW in flops, 2.39 mW of tree), the row
FIFOs 3.41 mW (1.40 mW of tree) and the inner banks 1.36 mW, of which
0.75 mW is the 512 filter flops. In an average cycle of the window 4,792
flops are clocked and 663 load a new value. The inner key pipeline is 2,304
flops clocked in every cycle (4.30 mW), by design. The filter flops are
clocked in every cycle and load nothing, because each bit has its own write
enable. The row FIFOs' pointers and counts, the ingress lengths and block
registers are enable registers clocked in every cycle too.

The tree is 414 BUFx12f, 77 BUFx16f, 14 BUFx8 and 13 BUFx4, all SLVT. Its
186 buffers above the clock gates switch in every cycle and draw 3.20 mW;
the 332 below draw 2.35 mW. 186 of the 215 clock gates are DC gates, whose
clock pin is 5.94 fF at TT against 2.19 fF for every gate without DC.

For a like-for-like start of the attempts, the clock tree stage of release
1.3 (release 1.4's placement and tree) reads 17.903 mW on placement
estimates (clock buffers 5.729, gates 0.634, flops 8.754, logic 2.703, hold
0.083), ``make power-report-4_cts POWER_FLOW_DIR=build/compact/flow
POWER_DESIGN=build/eco/src/design.json``. That report's workload ran
10,353 core cycles with BENCH PASS on release 1.3's netlist.

The levers, with the expected saving from these figures, are in
doc/plan.rst, section Power recovery: the tree (1.5 to 2.0 mW), clock
gates for the enable registers (0.9 to 1.2 mW), the leaves' slew and
clustering (0.2 to 0.4 mW) and sizing (0.1 to 0.2 mW).
