ECO eco1: ring period and revision on the routed release 1.0 database
=====================================================================

Release 1.1 changes two things in the RTL: the core's reset flag is
stretched by 127 core cycles instead of 31, so a ring clock of up to 40 ns
still sees a short core reset (runs/ring_period.rst), and the low byte of
``ID`` reads ``8'h02``. The change is ``eco/ring_period_revision.patch``,
applied to a copy of the RTL and bench; rtl/ and tb/ stay those of release
1.0, and ``make`` still rebuilds the 1.0 database (DEF ``fe81e2f6...``).

The ECO was built with ``make eco-gds`` from the flow files of commit
63f95fc and judged by the
whole sign-off of the ECO configuration (``signoff run
signoff/pipal_tja_eco.toml -j 8 --record --out build/signoff/eco1``), which
gave SIGNOFF PASS with 29 checks passed, the frozen check and the ECO's
goals among them (runs/eco1_report.txt). The ECO's final DEF is
``41ebe2f8...`` and its GDS ``20b2af2d...``.

The patch
---------

The patched copy synthesizes to 44,434 cells against 44,212, with the same
script and settings. Synthesis restructures logic well away from the change,
so the two netlists are compared root by root (every register, clock-gate
and macro input, and every output port), with registers matched by name:

::

    roots 32216: 29561 with equal cone shapes, 4 new
    roots of other shape: 6 unequal on 512 random inputs, 2647 proved equal by the solver, 2 not proved
    registers added 2, removed 0, sized otherwise by synthesis 113 (kept as routed)
    changed roots 12
    routed nets taken into the copy 25 (candidates the solver refused: 5)
    routed cells behind the changed roots, the most that can be swept: 78
    cells copied 33

The 12 changed roots are ``D`` of ``u_cdc.reset_hold[0]`` to ``[6]`` and of
``u_cdc.in_reset``, ``CLK`` of the two new stretch registers
``reset_hold[5]`` and ``[6]``, and ``D`` of ``u_ring.frame[16]`` and
``[17]``, where the revision byte enters the read frame. The two not proved
by the solver are the frame bits: they differ only when the frame reads
``ID``, which random words did not reach. The copy is 33 gates: eight
``OA332x1``, six ``INVx1``, three each of ``AO21x1`` and ``NOR2x1``, two
each of ``AND2x2``, ``AND3x1`` and ``AO221x1``, and one each of seven
others.

=======================================  ======
ECO stage (``reports/eco_patch.txt``)     count
=======================================  ======
cells added (2 registers, 33 gates)      35
cells removed by the sweep               22
start cells resized or moved             0
fill removed under the new cells         159
nets whose pins changed                  95
nets removed with the swept cells        22
repair buffers or resized cells          0
=======================================  ======

The new registers are ``SDFHx1`` scan flops on the leaf net of their
neighbour ``reset_hold[0]``, with its scan enable. Both sit in chain 10 right
after ``reset_hold[0]`` (stages 736 and 737), so chain 10 grows from 1,005 to
1,007 stages and the other 15 chains keep their lengths and orders; the
stage rewrote the scan report. The new cells were placed in the fill nearest
the mean of the pins they connect, with every start cell locked, and the
router rewired the 95 nets with no violation and no antenna fault.

The first try failed
--------------------

The first ECO layout took old nets into the copy where the synthesis netlist
of release 1.0 had a net of the same cone shape. Sign-off's equivalence check
then failed:

::

    FAIL  equiv  5 of 6 items passed
          fail registers: 4 of 15468 registers' next states differ from the
          synthesised netlist: u_cdc.reset_hold[0], u_cdc.reset_hold[1],
          u_cdc.reset_hold[3], u_cdc.reset_hold[5]

The reused net ``_16411_`` carries in the routed database the complement of
what it carries in the synthesis netlist, because the layout's repair had
replaced an inverter of the core reset tree. The stage now matches candidates
against the routed netlist itself, and the solver must prove each equal
before the copy stops there. That try also moved six start cells, because
the repair legalized a register it had upsized; the start cells are now
locked from the repair on.

The ECO's goals
---------------

The goals in ``signoff/pipal_tja_eco.toml`` come from the patch, before the
layout is judged:

- ``cells_added`` at most 49: the 33 copied gates and 2 registers, and one
  repair buffer for each of the 12 changed roots and each of the 2 new scan
  hops.
- ``cells_removed`` at most 78, the routed cells behind the changed roots.
- ``cells_resized`` and ``cells_moved`` 0, since the repair may touch only
  new cells and nets whose pins changed, and the start cells are locked.
- ``nets_rerouted`` at most 142, one and a half times the 95 nets whose pins
  the patch changes, for the neighbours that the router may rip up.

::

    PASS  goals        7 of 7 items passed
          cells_added 35 (at most 49), cells_removed 22 (at most 78),
          cells_resized 0, cells_moved 0, nets_rerouted 129 (at most 142)
    PASS  frozen       11 of 11 items passed
          note: placement: frozen.except allows 22 changes
          note: clock_tree: frozen.except allows 2 changes

The frozen check held ports, pins, pin order, outline, placement, the clock
tree and the M8 and M9 supply layers with V7 and V8 to the routed 1.0 DEF.
The 129 nets rerouted are the 107 whose wiring changed and the 22 removed.

Before and after
----------------

=============================  ===============================  ===============================
figure                         release 1.0 (close2, clean1)     release 1.1 (eco1)
=============================  ===============================  ===============================
setup, func, SS                +43.1 ps                         +43.1 ps, the same grid path
setup, shift, SS               +528.2 ps                        +527.3 ps
hold, FF, both modes           +13.5 ps                         +13.5 ps, the same scan hop
hold, SS                       +36.6 ps                         +36.6 ps
core_clk insertion, skew, SS   238.9 ps, 13.9 ps                238.9 ps, 13.9 ps
core_clk insertion, skew, FF   156.7 ps, 11.1 ps                156.7 ps, 11.1 ps
clock sinks                    15,082                           15,084
SLVT share                     2,441 of 48,594, 5.0%            2,441 of 48,607, 5.0%
placed cells, cell area        48,594, 8,923.4 um2              48,607, 8,924.9 um2
wire length, vias              269,020 um, 485,924              269,422 um, 486,276
IR drop VDD, VSS               1.31%, 0.73%                     1.31%, 0.73%
power on the workload          62.97 mW                         62.98 mW
DRC, default draw              0 (42,696 stock markers)         0 (42,698 stock markers)
scan registers, chain 10       15,466, 1,005 stages             15,468, 1,007 stages
pair_cycles, stall duty        1,055.9, 30.81%                  1,055.9, 30.81%
=============================  ===============================  ===============================

The worst paths through the changed logic, from ``make eco-paths`` on the
eco1 parasitics (func mode):

::

    INFO setup SS   through the copy: 90.2 ps from u_cdc.reset_hold[0]$_DFFE_PP_/QN to u_cdc.reset_hold[5]$_DFFE_PP_/D
    INFO setup SS   through the copy: 3170.5 ps from u_ring.frame[11]$_DFFE_PP_/QN to u_ring.frame[16]$_DFFE_PP_/D
    INFO hold FF    through the copy: 48.4 ps from u_cdc.reset_hold[1]$_DFFE_PP_/QN to u_cdc.reset_hold[1]$_DFFE_PP_/D
    INFO hold FF    through the copy: 50.9 ps from u_ring.frame[17]$_DFFE_PP_/QN to u_ring.frame[17]$_DFFE_PP_/D
    INFO hold FF    at the new registers: 30.0 ps from u_cdc.reset_hold[5]$_DFFE_PP_/QN to u_cdc.reset_hold[2]$_DFFE_PP_/SI

The project's scripts passed on the ECO layout with the eco1 parasitics: the
scan shift through all 16 chains (chain 10 with 1,007 stages), the reset
state on the patched RTL and the ECO's netlist, the clock figures (238.9 ps,
13.9 ps, SLVT 5.0%), both fixed one-cycle paths with no exception (key
broadcast +478.0 ps, stall +58.2 ps over 385 endpoints), the hold endpoints
at FF (+13.5 ps in both modes, 0 under 10 ps) and the clock trace.

Windows the ECO touched
-----------------------

``scripts/drc_windows.py --touched build/flow/final.def
build/eco/flow/final.def`` places every added cell and every routing point of
the 129 rerouted nets in the deck's 19 x 12 grid of windows. The ECO touched
31 windows, from x 66.7 to 171.5 um and y 37.7 to 113.1 um, most of them in
the band y 84.8 to 103.7 um between the reset logic (x 119 to 137 um) and the
ring's read path (x 109 to 114 um), and some rerouted nets reach down to
y 37.7 um. A seed draws the same windows on both layouts (seed 5 drew the
same 46 on the 1.0 and the ECO layout), so the draws of run drc_seeds show
which seeds reach them: the default draw holds 6 of the 31, and seeds 5, 10,
8, 11 and 18 hold 24 more. Those five seeds ran on the ECO layout (runs/drc_seeds.rst,
section Release 1.1). The window at x 104.8 to 114.3 um, y 84.8 to 94.3 um
was drawn by none of the 17 draws of release 1.0, nor by seeds 23 to 33 run
later on the ECO layout (run eco_drc_seeds2), and it was not checked.

What was not checked
--------------------

- One touched DRC window, above, and the 42 windows that no draw reached on
  release 1.0 outside the ECO's reach (first counted as 47; runs/drc_seeds.rst).
- The ECO layout's views were checked by ``make check-views`` (run clean2);
  chip-level timing with them was not run.
- The SRAMs keep their typical views, so the SRAM timing and the power and
  IR figures remain estimates, as in release 1.0.
