Compact derivative compact1: release 1.1 at 65% starting utilization
====================================================================

The compact derivative is release 1.1's design and netlist laid out anew in
an outline at 65% starting utilization, with release 1.1's ports and pin
order and 45 clusters of spare cells. This record covers its placement, its
two layouts and their whole sign-offs. Both layouts were built with ``make
compact-gds`` (thread counts pinned by the make include) and judged by whole
runs of ``signoff/pipal_tja_compact.toml``:

=====================  ========  ================  ===================  =====================
layout                 commit    final DEF         GDS                  whole run
=====================  ========  ================  ===================  =====================
first                  b472da1   ``4c696944...``   ``9a63da4d...``      compact_signoff1
second (hold ECO)      c5e37b5   ``03b7dbd7...``   ``588d9b4a...``      compact_signoff2
=====================  ========  ================  ===================  =====================

Before the first whole run, a run of the groups lock, design, frozen, slack,
electrical, clocks and sdc on the first layout (run compact_quick1) gave the
same slacks, and the project's scripts read its parasitics.

Floorplan
---------

``make compact-floorplan`` (flow/floorplan.tcl with flow/compact.tcl) on
release 1.1's netlist (build/eco/synth, 44,428 cells after synthesis):

::

    floorplan: 15468 flops to swap, cells 8394.0 um2 with scan, macros 1966.3 um2
    floorplan: die 165.456 x 103.410 um, core 161.136 x 99.090 um, utilization 64.89%
    floorplan: key banks stacked, two high
    floorplan: 357 signal pins placed in rank from flow/pins_1.1.csv

The floorplan check (``make compact-check-floorplan``) passed on the
floorplan and on the placement: utilization 64.89% against 65% +- 1, aspect
1.6000, 148 west, 147 east and 61 north pins on their layers, the pin order
of the table for all 357 pins, ``core_clk`` 5.14 um from the south edge,
banks stacked with their pins toward the logic, and 16 chains over all
15,558 scan flops. Its free-row line read 64.2% at the start (8,394.0 um2 of
cells in 13,078.9 um2 of rows) against release 1.1's 51.4% (8,398.0 in
16,340.2 um2).

First placement at 65%
----------------------

Beside release 1.1's placement (release 1.0's, ``build/flow/3_place.odb``,
which the ECO kept), both on placement estimates with ideal clocks, SS, the
functional constraints.

The placer's density lines (tools/logs/compact1.txt keeps them): the
compact's target density 0.7200 against a least feasible density, cell area
over free area, of 0.6717; release 1.1's 0.6200 against 0.5249.

The compact's feasible density counts the free site kept right of each
scan flop: the placer without timing on the same database read 0.6449
without the padding and 0.6623 with it, 0.0174 apart, about the 227 um2 of
the padding over the 13,079 um2 of rows. The timing-driven run of the flow
reads more, since it sizes and buffers as it places.

Timing by class, every endpoint under +50 ps (``scripts/timing_classes.tcl``
with ``CLASS_SLACK_PS=50`` on each ``3_place.odb``):

========================================  ===================  ===================
class                                     compact              release 1.1
========================================  ===================  ===================
all endpoints under +50 ps                14, worst +24.0      16, worst +37.5
grid compare into the row vectors         9, worst +24.0       5, worst +41.2
the stall flags to their enables and D    2, worst +32.3       2, worst +43.0
pins
grid to grid (row flags)                  2, worst +47.1       --
``u_pairbuf`` to ``u_pairbuf``            1, worst +48.3       --
row FIFO to row FIFO                      --                   5, worst +40.8
row FIFO to merge                         --                   2, worst +37.5
merge to row FIFO, merge to merge         --                   1 and 1, worst
                                                               +40.5
``out_tready`` into the egress beat       0                    0
logic, the reset stretch counter
========================================  ===================  ===================

No class failed. The compact's worst ends are the same kind as release
1.1's, the grid compare into the row vectors, 13.5 ps closer in the denser
rows.

Density map (``scripts/density_map.py --bin 5`` on each placed DEF; bins at
least half in rows):

==================  ====================================================  ==================
layout              density of the bins at 10%, 50%, 90%, 99%, max        bins over 80%
==================  ====================================================  ==================
compact             56.3%, 69.6%, 73.9%, 80.4%, 92.2%                     6 of 518
release 1.1         18.9%, 60.5%, 63.6%, 66.3%, 76.5%                     0 of 649
==================  ====================================================  ==================

.. image:: compact1_density.png

.. image:: compact1_density_1.1.png

The pictures (compact above, release 1.1 below; blue empty, green about
half, yellow about three quarters, red full; grey bins hold no row) show the
compact's rows evenly filled to about 70%, without the empty strips that
release 1.1 left along the north edge and in the southeast corner. Of the
six bins over 80%, five are part bins beside a macro's halo (in the ingress
channel at x 10 to 30 um and at the pair buffer's west side at x 150 um),
where a bin holds only 9 to 15 um2 of rows, and one lies wholly in rows
(x 115 to 120 um, y 30 to 35 um, 85.3%).

Congestion at the first global route (the usage table of the route
stage's log, before repair):

======  =========================  =========================
layer   compact, usage             release 1.1, usage
======  =========================  =========================
M2      14.8%                      12.5%
M3      24.2%                      20.9%
M4      29.8%                      25.8%
M5      14.2%                      11.8%
M6      25.1%                      20.9%
M7      13.2%                      11.3%
total   20.7% of 2,169,818         17.7% of 2,653,473
======  =========================  =========================

The global router ended with no gcell edge short of tracks (14 tracks of
overflow on 14 edges, 0 edges short, and 0 in the usage table's congestion
columns), against release 1.1's 5 and then 1 track, also with none short
(tools/logs/compact1.txt). Its wire came to 358,970 um against 370,730 um. The
die has 18% fewer resources for 3% less wire, and M4, the fullest layer,
stays under 30%. The router writes its congestion report only for gcell
edges left short of tracks, so neither layout has a
``reports/congestion.rpt``. The route stage now says so in its own log
(``Congestion: no gcell edge short of tracks after global routing, so no
report was written``), after the overflow line and usage table that give the
figures, and the density map above stands for the placement.

Clock tree, repair and routes
-----------------------------

On placement estimates, SS and FF in one session:

::

    Clock tree before repair, placement estimates
    PASS core_clk  15174 sinks (8 macro pins), insertion 246.5 ps, earliest 236.3 ps, skew 10.2 ps
    slow setup 7.1 ps (TNS 0.0), hold -35.8 ps (TNS -1709.2)
    fast setup 208.3 ps (TNS 0.0), hold -32.6 ps (TNS -3657.7)
    Clock tree after setup and hold repair at both corners, placement estimates
    slow setup 31.9 ps (TNS 0.0), hold 37.8 ps (TNS 0.0)
    fast setup 222.6 ps (TNS 0.0), hold 16.0 ps (TNS 0.0)

The tree stage's hold repair put in 1,468 hold buffers, and legalization
moved cells by 0.1 um on average (11.3 um at most). The route stage's repair
on global routes added 460 more, and detailed routing ended with 0
violations. The flow's extraction of the first layout read +39.5 ps of
setup at SS and +10.4 ps of hold at FF.

The first layout, and the cause of the second
---------------------------------------------

Run compact_signoff1 (whole, ``--record``) gave SIGNOFF PASS with 29 checks
on the first layout (runs/compact_signoff1_report.txt): setup +48.9 ps at
SS, hold +10.3 ps at FF, every other check passing. ``make hold-endpoints``
on its parasitics read 10.3 ps in func and in shift, passing the 10 ps that
the block hands over, but only by 0.3 ps. The end is the key bank write data
pin ``u_outer1.u_macro/wd_in[27]`` from ``u_ingress.write_key[27]``:

::

    launch  core_clk through u_ingress.u_write_gate to the flop's CLK     130.0 ps
            QN and one INVx4 to wd_in[27]                                 210.6 ps
    capture core_clk through clkbuf_leaf_89 to u_outer1.u_macro/clk      151.1 ps
            + 10 ps uncertainty - 10.7 ps pessimism + 50 ps hold time     200.4 ps
    slack                                                                 +10.3 ps

The SRAM's clock arrives 21 ps after the launching flop's, and its library
hold time is 50 ps. The repair on global routes had left this end at 16 ps;
the extraction took 5.7 ps of it. The next ends read 13.1 ps (a grid shadow
register and another key bank data pin).

An attempt to raise the repair's margin from 16 to 20 ps (stopped after the
clock tree stage) added 3,986 hold buffers there instead of 1,468, because
3,077 scan hops lie between 10 and 20 ps on sign-off's parasitics. The
margin buys hold on ends that have it already; it was not kept.

The change: a hold ECO stage on the routed database (tools/hold_eco.tcl,
``5_1_hold``; flow/hold_eco.tcl at the release commit, moved after it into
tools/ because it calls a repair command that only the team's place and
route tool has), before fill. It extracts the layout, repairs hold on
extracted wires only at the ends that miss 14 ps (the hand-over figure plus
4 ps), leaving the ends that meet it alone, and routes the touched nets
again:

::

    Routed block on its own extraction, before the hold ECO
    slow setup 39.5 ps (TNS 0.0), hold 37.5 ps (TNS 0.0)
    fast setup 222.0 ps (TNS 0.0), hold 10.4 ps (TNS 0.0)
    Routed block on its own extraction, after the hold ECO to 14.0 ps
    slow setup 39.5 ps (TNS 0.0), hold 37.5 ps (TNS 0.0)
    fast setup 222.0 ps (TNS 0.0), hold 14.1 ps (TNS 0.0)
    cells added 1, removed 0: hold6324

One buffer, no other cell touched, setup unchanged. Releases 1.0, 1.1 and
1.2 rebuilt with the changed finish stage to the same final DEFs
(``fe81e2f6...``, ``41ebe2f8...``, ``7916503c...``). The second layout is
the release.

Paths read on the final layout
------------------------------

``scripts/timing_classes.tcl`` on the second layout's database with
sign-off's parasitics of run compact_signoff2, SS, under +60 ps: 19
endpoints, worst +47.5 ps.

========================================  =========  ===========
class                                     endpoints  worst, ps
========================================  =========  ===========
grid compare into the row vectors         9          +47.5
row FIFO to row FIFO                      2          +48.4
merge to the row FIFOs                    3          +53.1
merge to merge                            3          +54.8
grid to grid (row flags)                  2          +57.9
``out_tready``, the stall flags, the      0          --
reset stretch counter
========================================  =========  ===========

The layout picture (doc/layout_1.3.png, ``make compact-picture``) shows
the stacked key banks at the west with the ingress channel between them,
the pair buffer at the east above the clock corner, and standard cells over
every free row, with no empty region left along the edges.

Spare cells
-----------

The 45 clusters hold 810 spare cells: 585 gates, 90 ``SDFHx1`` flops, and
135 ``TIELOx1`` cells (one tie for each cluster's gates, one for its flops,
and one that repair split off each cluster's flop tie, named after the
flop). ``make compact-spare-map-check`` on the final DEF:

::

    PASS spare count    810 spare cells in 45 clusters, 1.63% of 49748 standard cells (limit 2%)
    PASS spare area     95.1 um2, 1.05% of 9030.7 um2 of standard cells (limit 2%)
    PASS spare reach    every standard cell within 14.4 um of a cluster centre (limit 15 um), farthest _44573_

The 90 spare flops stand in the chains (91 lines of the scan report name a
spare flop, one of them as a chain's last register), and every chain shifts
in ``make scan-shift``.

Sign-off of the release layout
------------------------------

Run compact_signoff2 (whole, ``--record``) gave SIGNOFF PASS with 29 checks
on the second layout (runs/compact_signoff2_report.txt), the goals and the
frozen table included. Its figures equal the first run's except hold at FF,
which rose from +10.3 to +13.1 ps:

=========================================  ==============================  ==============================
item                                       compact (compact_signoff2)      release 1.1 (eco1, clean2)
=========================================  ==============================  ==============================
setup, func, SS                            +48.9 ps                        +43.1 ps
setup, shift, SS                           +539.2 ps                       +527 ps
hold, FF, func and shift                   +13.1 ps                        +13.5 ps
hold, SS                                   +36.9 ps                        +36.6 ps
frozen ``ports``, ``pin_order``            0 changes                       --
goals                                      pair cycles 1,055.9; die        --
                                           17,110 um2; aspect 1.6
cell area (taps and fill aside)            9,030.7 um2                     8,925 um2
placed cells (project script)              49,748, 810 of them spares      48,607
wire length                                259,100 um                      269,422 um
power on the workload, TT (estimate)       63.18 mW, 46.65 mW in the       63.0 mW, 46.6 mW in the SRAMs
                                           SRAMs, leakage 0.855 mW         leakage 0.853 mW
static IR drop, VDD and VSS (estimate)     1.19%, 0.85%                    1.31%, 0.73%
DRC, default draw                          0 markers, 38 of 187 windows    0 markers
LVS, routing                               clean, 0 violations             clean
equivalence to synthesis and RTL           proved (15,493 registers'       proved
                                           next states each)
bench and gate simulation                  12 runs on the RTL, 12 on each  the same
                                           netlist; pair cycles 1,055.9;
                                           ``egress_half`` stall duty
                                           30.81%, 0 lost, 0 duplicate
coverage, mutants                          100%, 100%; 29 of 30, 20 of 20  the same
=========================================  ==============================  ==============================

The SRAMs draw 46.6 mW of the 63.2 mW (20 mW of the specification's estimates
added to 26.6 mW of the macros' own Liberty), and the compact's total is 0.2 mW
over release 1.1's; the parts of that difference were not traced. The VDD
drop came out lower than the plan's estimate of about 1.6%, with its worst
point at the upper pair buffer macro (release 1.1's was at the lower one);
why the estimate was high was not studied.

The project's scripts on the second layout with sign-off's parasitics of
run compact_signoff2:

::

    make scan-shift       16 chains, 15,558 scan flops (90 spares among them), every chain shifts
    make reset-state      no unknown sample on any output for 300 ring_clk cycles after both resets, RTL and routed netlist
    make clock-figures    insertion SS 234.7 ps max, 229.4 ps mean; skew SS 11.0 ps; SLVT 3,031 of 49,748 (6.1%)
    make fixed-paths      key broadcast setup +404.8 ps over 288 endpoints; stall enables +71.5 ps over 385,
                          no exception
    make hold-endpoints   FF 13.1 ps in func and in shift
    make clock-trace      core_clk 223.7 to 234.7 ps at SS, 146.1 to 157.6 ps at FF over 15,174 sinks

The free rows end at 69.0% (the floorplan check's density line on the
final DEF: 9,030.6 um2 of standard cells in 13,078.9 um2 of rows), against
release 1.1's 54.6%, and the utilization over the core at 68.9% (cells and
macros). On the routed DEF the check first stopped at its layer item, which
asked a net's wire for a list of shapes, a method that the wire object does
not have; the check had been written for floorplans and placements. It now
walks each wire shape by shape, passes on the final DEF with every item
(``make compact-check-floorplan-routed``, which ``make signoff`` now runs
after release 1.3's scripts), and fails on a
copy with one M7 wire moved to M8 (``make
compact-check-floorplan-layer-fail``).

The die-area goal was met on the first attempt (17,110 um2 against 17,200),
so no further floorplan attempt was made.
