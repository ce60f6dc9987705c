Release 1.4, whole sign-off and the project's scripts (run metal2)
==================================================================

Commit af0170c for ``make all`` and the sign-off run, and e5c9ee7, which
adds a make target of the views check and nothing else, for the project's
scripts; on a machine whose build folder was empty at the start:
``make all`` rebuilt the five layouts, and releases 1.0 to 1.3 came out
with their final DEFs ``fe81e2f6...``, ``41ebe2f8...``, ``7916503c...`` and
``03b7dbd7...``; release 1.4's ECO stage wrote final DEF ``db1c5816...``
and a GDS whose layer comparison with release 1.3's is the one of run
metal1 (runs/metal_layers.txt unchanged). ``make metal-synth`` wrote the
twice-patched reference synthesis. The bench is the patch's current one,
which draws each job's operator in a statement of its own.

Sign-off
--------

``signoff run signoff/pipal_tja_metal.toml -j 8 --record --out
build/signoff/pipal_tja_metal``: SIGNOFF PASS, 29 passed, not applicable
antenna, rebuilt, levels, faults and record (runs/metal2_report.txt). The
figures are those of run metal1; runs/signoff.csv did not change.

==========================================  ===============================  ===============================
figure                                      release 1.4 (metal2)             release 1.3 (compact_signoff2)
==========================================  ===============================  ===============================
setup, func, SS                             +48.9 ps                         +48.9 ps
setup, shift, SS                            +538.4 ps                        +539.2 ps
hold, FF, func and shift                    +13.1 ps                         +13.1 ps
hold, SS                                    +36.9 ps                         +36.9 ps
power on the workload, TT (estimate)        63.18 mW, leakage 0.855 mW       63.18 mW, leakage 0.855 mW
SRAM part of that power                     46.65 mW (20 mW of estimates     46.65 mW
                                            and 26.65 mW of the macros'
                                            own Liberty)
static IR drop, VDD and VSS (estimate)      1.19%, 0.85%                     1.19%, 0.85%
wire length                                 259,209 um                       259,100 um
placed cells                                49,748                           49,748
frozen: base layers, ports, pins, pin       0 changes each                   (not a check of 1.3)
order, outline, clock tree, M8, M9, V7, V8
goals                                       nets_rerouted 21 (at most 31),   bench_pair_cycles 1055.9,
                                            bench_pair_cycles 1055.9         die area, aspect
DRC, default draw                           0 markers, 38 of 187 windows     0 markers, 38 of 187 windows
LVS, routing                                clean, 0 violations              clean
equivalence to the synthesis and the RTL    proved: 159 outputs, 15,493      proved
                                            registers, 464 macro inputs
coverage, lines and branches                100%, 100%                       100%, 100%
mutants, first draw and control             29 of 30, 20 of 20               29 of 30, 20 of 20
==========================================  ===============================  ===============================

The equivalence proofs hold the routed netlist against the twice-patched
synthesis (``equiv``) and against the twice-patched RTL (``rtl``). The
power of the two layouts differs by 0.0003 mW (63.1808 against 63.1805 mW
in runs/signoff.csv); the parts of that difference were not traced.

Gate simulation of the routed netlist: 12 of 12 runs passed from the four
starts. The ANY job of ``+test=egress_half,any`` printed the same figures
on the routed netlist, from each start, as on the RTL: ``any_cycles``
33,882, ``any_stall_duty_pct`` 92.58, 0 lost and 0 duplicate pairs; the
run's egress_half job 30.81% stall duty, 0 lost, 0 duplicate
(build/signoff/pipal_tja_metal/gatesim/final/run.test=egress_half,any.*.log).

The project's scripts
---------------------

``make signoff-scripts-1.4`` with this run's parasitics passed every item
(runs/metal2_scripts.txt):

- scan shift through all 16 chains (15,558 scan flops, the 90 spare scan
  flops among them on their release 1.3 places in the chains);
- reset state: 0 unknown samples on every output, RTL and netlist;
- clock figures: ``core_clk`` insertion 234.7 ps and skew 11.0 ps at SS
  (limits 350 and 80 ps), SLVT 3,031 of 49,748 cells, 6.1% (limit 25%);
- fixed paths with no exception: key broadcast +404.8 ps setup at SS over
  288 endpoints, stall enables +71.5 ps over 385;
- hold handed over at FF: 13.1 ps in func and in shift (at least 10 ps);
- the clock trace: sinks 223.7 to 234.7 ps at SS, 146.1 to 157.6 ps at FF;
- the floorplan check on the routed layout (pins, pin order, halos, scan
  chains, no net above M7);
- the spare map, the change list and the GDS layer comparison.

Every path through the changed logic, worst per endpoint, at SS and FF
(``make metal-paths``, func mode; shift gives the same hold figures):

================================================  ============  ============  ============  ============
from ``QN`` to ``D``                              setup SS      hold SS       setup FF      hold FF
================================================  ============  ============  ============  ============
``u_cdc.cfg_op`` to ``u_grid.op_lt_q``            +525.6 ps     +136.5 ps     +674.5 ps     +60.9 ps
``u_cdc.cfg_op`` to ``u_grid.op_eq_q``            +413.8 ps     +143.0 ps     +621.5 ps     +60.2 ps
``u_cdc.cfg_op`` to ``u_grid.op_gt_q``            +493.4 ps     +129.3 ps     +657.8 ps     +58.0 ps
``u_ring.frame`` to ``u_ring.frame[16]``          +3,082.3 ps   +159.6 ps     +3,499.1 ps   +70.8 ps
================================================  ============  ============  ============  ============

The ``u_ring.frame[16]`` endpoint is in the ``ring_clk`` domain (4 ns).
