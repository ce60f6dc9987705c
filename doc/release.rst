Pipal-TJA releases
==================

Each release of the ``pipal_tja`` hard macro is named by its commit, and it
is built and judged as a whole. Release 1.6 is the current one: release 1.5,
the power recovery of release 1.4, with the job counters kept across a core
reset, in a new layout in release 1.4's die, pins and supply grid. Release
1.5 stays the power recovery without that repair, built at commit f156562.
Release 1.4 stays the metal-only revision of release 1.3 that gives
``OPERATOR`` code 6 the meaning ANY; release 1.3 the compact derivative of
release 1.1, with spare cells; release 1.2 the 1.4 GHz speed grade, release
1.1 the 1.2 GHz part in the larger outline, and release 1.0 stays buildable,
because release 1.1 is an ECO on its routed database and ``make`` rebuilds
that database from the frozen RTL. ``make signoff`` builds and judges
releases 1.0 to 1.4 and 1.6. *Pipal-TJA integration* tells the chip how to place, clock, power and
constrain the block, and *Pipal-TJA interface* describes its ports and
registers.

Release 1.6
-----------

Release 1.6 is commit 0b3d942: its design, flow and sign-off files and the
records of run repair1; later commits add documents and run records alone.
It is release 1.5 with the counter repair:
``REVISION`` reads ``8'h04``, and a core reset that closely follows a job end
leaves ``PAIR_COUNT``, ``CYCLE_COUNT`` and ``STALL_COUNT`` with that job's
figures or the earlier ones, at every ring period from 4 to 40 ns, where
release 1.5 could leave them at 0. Everything else at the ports is release
1.5's, and so are its die (165.456 x 103.410 um), ports, pins, pin order and
M8 and M9 grid; its LEF is release 1.4's, line for line. Everything below M8
is new again.

- RTL: ``eco/counter_copy.patch``, held to the RTL like the power patch and
  applied after it to the copy under ``build/lowpower/src``, takes the core
  reset out of the clear and the clock-gate enables of the three job
  counters in ``tja_cdc`` and sets ``REVISION``. Its synthesis is proved
  equal to release 1.4's RTL with the repair alone at every register and
  output (``make lowpower-equiv-1.4``).
- Bench: ``eco/counter_copy_bench.patch`` adds ``copy_reset``, chained after
  ``core_reset`` at 4, 16 and 40 ns: 35, 92 and 208 four-cycle core resets
  around a job's last beat, each followed by a read of the three copies.
  The same runs fail on release 1.5's RTL (``make
  lowpower-copy-reset-1.5``), and CI runs both that and sign-off's bench on
  release 1.6 (``make lowpower-bench``).
- Layout: release 1.5's flow (flow/lowpower.tcl) and settings on the new
  synthesis, with the same 45 spare clusters (doc/spare_map_1.6.csv).
- Sign-off: ``signoff/pipal_tja_lowpower.toml`` under release 1.5's locked
  limits, power goal and frozen table unchanged.

Targets and measured figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Figures from run repair1 (whole sign-off, final DEF ``42893aa2...``) and
the project's scripts on it with that run's parasitics (runs/repair1.rst),
beside release 1.5's from run lowpower1. The DRC row counts the default
draw of repair1 and 33 seeded draws (runs/repair_drc_seeds.rst).
The SRAMs have typical views only, so every figure that involves their timing or power is an
estimate.

=========================================  =====================  ==============================  ==============================
target                                     limit                  release 1.6 (repair1)           release 1.5 (lowpower1)
=========================================  =====================  ==============================  ==============================
counter copies after a four-cycle core     the job's or the       held in 35, 92 and 208 resets   0 at resets 5, 29 and 67
reset near a job end, 4, 16 and 40 ns      earlier figures        (RTL and both netlists)         cycles after the last beat
standard cells' power, join window, TT     <= 15.0 mW             14.49 mW                        14.47 mW
power over the window, SRAMs included      none                   61.15 mW, SRAMs 46.66 mW        61.13 mW, SRAMs 46.66 mW
setup, func, SS 0.63 V 100 C, 833.333 ps   slack >= 0             +42.9 ps                        +40.6 ps
setup, shift, SS                           slack >= 0             +594.9 ps                       +543.1 ps
hold, FF 0.77 V 0 C, both modes            slack >= 0             +13.4 ps                        +13.7 ps
hold, SS                                   slack >= 0             +37.2 ps                        +39.0 ps
frozen against release 1.4: ports, pins,   0 changes              0 changes each                  0 changes each
pin order, outline, M8, V7, V8, M9
LEF against release 1.4 (views check)      equal                  equal, 2,944 lines              equal, 2,944 lines
core_clk insertion, SS, late               <= 350 ps              268.0 ps                        281.6 ps
core_clk skew, SS                          <= 80 ps               34.2 ps                         29.2 ps
core_clk latency at FF                     none                   139.6 to 159.7 ps               149.0 to 170.1 ps
clock slew at the registers, TT            <= 60 ps               49.6 ps                         47.1 ps
SLVT share of cells                        <= 25%                 4.0% (1,969 of 48,878)          2.1% (1,033 of 48,587)
hold handed over at FF, func and shift     >= 10 ps               13.4 ps                         13.7 ps
clock gates, test enable on scan_en        every gate             325 of 325                      325 of 325
spare cells                                under 2%, within       810 (1.66%), 95.1 um2 (1.08%),  810 (1.67%), 95.1 um2 (1.08%),
                                           15 um                  within 14.4 um                  within 14.4 um
static IR drop, VDD and VSS (estimate)     <= 3%                  1.19%, 0.85%                    1.19%, 0.85%
DRC                                        no rule beyond stock   0 markers in 34 draws, 166 of   0 markers in 11 draws, 153 of
                                                                  187 windows                     187 windows
LVS, routing                               clean                  clean, 0 router violations      clean, 0 router violations
equivalence to synthesis and RTL           proved                 proved; synthesis also to       proved; synthesis also to
                                                                  release 1.4's RTL with the      release 1.4's RTL
                                                                  repair
throughput, 256 x 256 block pair           <= 1,056 cycles        1,055.9                         1,055.9
workload core cycles                       10,353                 10,353                          10,353
bench coverage, lines and branches         >= 90%                 100%, 100%                      100%, 100%
mutants, first draw and control            26 of 30, 14 of 20     29 of 30, 20 of 20              29 of 30, 20 of 20
placed cells                               about 50,000           48,878, 810 of them spares      48,587, 810 of them spares
wire length                                none                   255,868 um                      255,521 um
=========================================  =====================  ==============================  ==============================

``make -j2 signoff`` on a fresh clone of commit 0b3d942, with an empty
build folder and the locked limits beside it, rebuilt releases 1.0 to 1.4
and 1.6, ran the six configurations in two lanes and the project's scripts
on the six layouts, and ended with exit 0 in 118 minutes (run clean8). All
six configurations gave SIGNOFF PASS with the lock and record checks,
releases 1.0 to 1.4 came out with the same final DEFs as before and release
1.6 with that of run repair1, and every project script passed
(runs/clean8.rst). CI on a fresh clone of the same commit with an empty
HOME passed its 30 steps in 691 s. The release run, ``signoff run
signoff/pipal_tja_lowpower.toml --release``, gave SIGNOFF PASS with nothing
open on the same layout (run repair_release, runs/repair1.rst).

What the release holds
~~~~~~~~~~~~~~~~~~~~~~

``make views RELEASE=1.6`` writes into ``build/views_1.6/``: GDS, the LEF
abstract (release 1.4's, line for line), Liberty at SS and at FF, the
routed netlist, SPEF, the SDC of both modes, the scan chain description,
the spare map (``pipal_tja_spares.csv``) and a manifest naming release 1.6
and the commit. ``make check-views RELEASE=1.6`` checks it and compares its
abstract with release 1.4's, so release 1.4's views are written first. The
pictures are doc/layout_1.6.png and doc/clock_tree_1.6.png (``make
lowpower-picture lowpower-clock-picture``, copied by hand). The drop-in and
clock notes are in *Pipal-TJA integration*, section Power recovery.

Known limits
~~~~~~~~~~~~

- The SRAMs have typical views only, and their clocks and enables are
  release 1.4's, so their 46.66 mW is unchanged.
- The clock latency differs from releases 1.4 and 1.5, so a chip that takes
  release 1.6 balances its clock against release 1.6's models.
- The bench runs ``copy_reset`` at ring periods of 4, 16 and 40 ns and at
  ``GRID_ROWS`` 9; the runs at 5, 8, 12, 20, 25, 33 and 37 ns and at 8 and
  10 rows were scratch runs (runs/repair1.rst).
- The DRC draws reached 166 of the 187 windows; the other 21, all over
  the SRAMs, were not checked (runs/repair_drc_seeds.rst).
- Sizing of the logic, the plan's fourth power lever, was not tried.

Release 1.5
-----------

Release 1.5 is commit d5a93d2, and the tree builds it up to commit f156562;
from then on ``build/lowpower`` holds release 1.6. In releases 1.0 to 1.5 a
core reset shortly after a job end can leave the counter copies at 0, which
release 1.6 repairs. Its function, registers and ``REVISION``
(``8'h03``) are release 1.4's, cycle for cycle at the ports, and so are its
die (165.456 x 103.410 um), ports, pins, pin order and M8 and M9 grid; its
LEF is release 1.4's, line for line. Everything below M8 is new.

- RTL: ``eco/power.patch``, applied after release 1.4's two patches to a
  copy under ``build/lowpower/src``, gives each inner bank's 256 filter bits
  a clock gate on that bank's write enable. The patch may touch rtl/ alone,
  and the build refuses any other hunk (``make lowpower-patch-check-fail``
  shows it refusing a bench hunk). No register changes its value, so the
  patch lists none; release 1.5's synthesis is proved equal to release 1.4's
  RTL at every register and output (``make lowpower-equiv-1.4``).
- Synthesis: the same script at 833.333 ps, with tools/synth_lowpower.tcl
  converting register enables of four bits or more into clock gates (108
  gates for 574 bits). The placement stage moves their test enables from the
  tie cell that synthesis gives them to ``scan_en``, and the scan check fails
  on any clock gate whose test enable is on another net.
- Layout: flow/lowpower.tcl on the compact's settings: release 1.4's die
  and pin table, the same 45 spare clusters and cell mix
  (doc/spare_map_1.5.csv), no DC clock gates, an LVT tree of BUFx4 to
  BUFx12f with a 40 ps skew bound, and leaves of up to 45 pins within 50 um
  at a slew aim of 76 ps (SS).
- Sign-off: ``signoff/pipal_tja_lowpower.toml``, whose locked limits fix the
  power window and the goal ``cell_power_mw`` at most 15.0 mW and hold the
  ports, pins, pin order, outline and M8, V7, V8 and M9 against release
  1.4's final DEF.

The power was cut in three attempts, each judged at the clock tree stage
on the workload's activity before it was routed (doc/plan.rst, section Power
recovery; runs/power0.rst to runs/power3.rst): the tree (17.90 to 16.07 mW
at the tree stage), clock gates for the enable registers (to 15.17 mW) and
the tree's leaves in release 1.4's die (to 14.72 mW). Sign-off reads
14.47 mW on the routed layout. The release run,
``signoff run signoff/pipal_tja_lowpower.toml --release``, gave SIGNOFF
PASS with nothing open on the same layout (run lowpower_release).

Targets and measured figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Figures from run lowpower1 (whole sign-off, final DEF ``18f52de5...``) and
the project's scripts on it with that run's parasitics (runs/lowpower1.rst),
beside release 1.4's from run metal2 and, for the window, run power0; the
DRC row counts the default draw of lowpower1 and the draws of seeds 1 to 10
(runs/lowpower_release.rst). The SRAMs have typical views only, so every figure that involves their timing or
power is an estimate.

=========================================  =====================  ==============================  ==============================
target                                     limit                  release 1.5 (lowpower1)         release 1.4 (metal2)
=========================================  =====================  ==============================  ==============================
standard cells' power, join window, TT     <= 15.0 mW             14.47 mW                        17.65 mW (power0)
power over the window, SRAMs included      none                   61.13 mW, SRAMs 46.66 mW        64.30 mW, SRAMs 46.66 mW
standard cells over the whole run          none                   13.35 mW (project's report)     16.53 mW (sign-off),
                                                                                                  16.49 mW (project's report)
setup, func, SS 0.63 V 100 C, 833.333 ps   slack >= 0             +40.6 ps                        +48.9 ps
setup, shift, SS                           slack >= 0             +543.1 ps                       +538.4 ps
hold, FF 0.77 V 0 C, both modes            slack >= 0             +13.7 ps                        +13.1 ps
hold, SS                                   slack >= 0             +39.0 ps                        +36.9 ps
frozen against release 1.4: ports, pins,   0 changes              0 changes each                  --
pin order, outline, M8, V7, V8, M9
LEF against release 1.4 (views check)      equal                  equal, 2,944 lines              --
core_clk insertion, SS, late               <= 350 ps              281.6 ps                        234.7 ps
core_clk skew, SS                          <= 80 ps               29.2 ps                         11.0 ps
core_clk latency at FF                     none                   149.0 to 170.1 ps               146.1 to 157.6 ps
clock slew at the registers, TT            <= 60 ps               47.1 ps                         --
SLVT share of cells                        <= 25%                 2.1% (1,033 of 48,587)          6.1% (3,031 of 49,748)
hold handed over at FF, func and shift     >= 10 ps               13.7 ps (sign-off)              13.1 ps, 13.1 ps
clock gates, test enable on scan_en        every gate             325 of 325                      215 of 215
spare cells                                under 2%, within       810 (1.67%), 95.1 um2 (1.08%),  9 of 810 used
                                           15 um                  within 14.4 um
static IR drop, VDD and VSS (estimate)     <= 3%                  1.19%, 0.85%                    1.19%, 0.85%
DRC                                        no rule beyond stock   0 markers in 11 draws, 153 of   0 markers in 9 draws
                                                                  187 windows
LVS, routing                               clean                  clean, 0 router violations      clean
equivalence to synthesis and RTL           proved                 proved; synthesis also to       proved
                                                                  release 1.4's RTL
throughput, 256 x 256 block pair           <= 1,056 cycles        1,055.9                         1,055.9
workload core cycles                       10,353                 10,353                          10,353
bench coverage, lines and branches         >= 90%                 100%, 100%                      100%, 100%
mutants, first draw and control            26 of 30, 14 of 20     29 of 30, 20 of 20              29 of 30, 20 of 20
placed cells                               about 50,000           48,587, 810 of them spares      49,748
wire length                                none                   255,521 um                      259,209 um
=========================================  =====================  ==============================  ==============================

``make signoff`` on a fresh clone of commit d5a93d2, with an empty build
folder, rebuilt releases 1.0 to 1.5 and ran the six configurations and the
project's scripts on the six layouts in 140 minutes (run clean6). Releases
1.0 to 1.4 came out with the same final DEFs as before and release 1.5 with
that of run lowpower1. Every script passed, and four configurations gave
SIGNOFF PASS; in releases 1.0 and 1.2 the kernel killed one tile process of
the routing check for memory, and that check passed when it ran again alone
(runs/clean6.rst). ``make signoff`` now runs two lanes of three
configurations at three jobs each (commit 0c44875). Run as ``make -j2
signoff`` on a fresh clone of 6bb2e4d (release 1.5's design, flow and
scripts), with an empty build folder and the locked limits beside it, it
ended with exit 0 in 204 minutes (run clean7): all six configurations gave
SIGNOFF PASS with the lock check, releases 1.0 to 1.4 came out with the
same final DEFs and release 1.5 with lowpower1's, and every project script
passed on the six layouts (runs/clean7.rst).

What the release holds
~~~~~~~~~~~~~~~~~~~~~~

At commit f156562, ``make views RELEASE=1.5`` writes into ``build/views_1.5/``: GDS, the LEF
abstract (release 1.4's, line for line), Liberty at SS and at FF, the
routed netlist, SPEF, the SDC of both modes, the scan chain description,
the spare map (``pipal_tja_spares.csv``) and a manifest naming release 1.5
and the commit. ``make check-views RELEASE=1.5`` checks it and compares its
abstract with release 1.4's, so release 1.4's views are written first. The
pictures are doc/layout_1.5.png and doc/clock_tree_1.5.png (``make
lowpower-picture lowpower-clock-picture``, copied by hand). The drop-in and
clock notes are in *Pipal-TJA integration*, section Power recovery.

Known limits
~~~~~~~~~~~~

- The SRAMs have typical views only, as for release 1.4, and their clocks
  and enables are release 1.4's, so their 46.66 mW is unchanged.
- The clock latency differs from release 1.4's, so a chip that takes
  release 1.5 balances its clock against release 1.5's models.
- Sizing of the logic, the plan's fourth lever, was not tried.
- ``make signoff`` as committed in the release did not pass from a clean
  checkout with other runs on the machine (memory, run clean6); its two-lane
  form of commit 0c44875 passed (run clean7).
- The DRC deck checks 38 of the 187 windows a draw. The default draw and
  seeds 1 to 10 were clean and reached 153 windows; the other 34, 27 of
  them in the three columns that hold the SRAMs, were not checked on
  release 1.5 (runs/lowpower_release.rst).
- The surviving mutant of the merge and the ring periods that were not
  simulated are as in release 1.1. Hold at the chip's flat timing was not
  measured; the block hands over at least 10 ps at FF for it.

Release 1.4
-----------

Release 1.4 is commit 1de3212. It is release 1.3's routed layout with its
wiring changed: ``OPERATOR`` code 6 is ANY (every valid outer key pairs with
every inner key that passes the filter) where it matched nothing, and
``REVISION`` reads ``8'h03``. Codes 0 to 5 and 7, the ports, the pins, the
outline, the placement, the clock tree and the supply grid are release
1.3's, and its LEF is release 1.3's, line for line.

- RTL: ``eco/operator_any.patch``, applied after release 1.1's patch to a
  copy under ``build/metal/src``: the grid's operator decode takes code 6
  into its LT, EQ and GT terms, and the ring's ``ID`` value ends in
  ``8'h03``. The same patch gives the model code 6 and the bench codes 6
  and 7 in its random draws and the run ``+test=egress_half,any`` with a
  256 x 256 ANY job at half egress readiness.
- Layout: the ECO stage ``flow/metal_eco.tcl`` on release 1.3's final
  database, from the change list ``eco/operator_any_changes.csv``: 9 spare
  gates in clusters c5r3 and c5r4, the D pins of ``u_grid.op_lt_q``,
  ``op_eq_q``, ``op_gt_q`` and ``u_ring.frame[16]`` moved to the new nets,
  21 nets touched and routed again with 0 router violations. No cell was
  added, moved or resized (sign-off's ``cells_added``, ``cells_moved`` and
  ``cells_resized`` are 0).
- Sign-off: ``signoff/pipal_tja_metal.toml``, whose locked limits hold the
  base layers, V7 to M9, the ports, pins, pin order, outline and clock tree
  against release 1.3's final DEF (``frozen``), and bound the rerouted nets
  (goal ``nets_rerouted`` at most 31).

The first try of the change list gated the ``ID`` term without ``execute``
and failed sign-off's gate simulation and RTL equivalence; the second,
with one more spare NOR2, is the release (runs/metal1.rst, review row M6).

``make signoff`` on a fresh clone of commit 1de3212, with an empty build
folder, rebuilt releases 1.0 to 1.4, ran the five sign-off configurations
and ran the project's scripts on the five layouts (run clean5): all passed,
releases 1.0 to 1.3 came out with the same final DEFs as before
(``fe81e2f6...``, ``41ebe2f8...``, ``7916503c...``, ``03b7dbd7...``) and
release 1.4 with the DEF of its whole run (``db1c5816...``). The release
run, ``signoff run signoff/pipal_tja_metal.toml --release``, gave SIGNOFF
PASS with nothing open on the same layout (run metal_release). The 1.4
bench fails on release 1.3's routed netlist and passes on release 1.4's
(runs/metal_bench.rst).

Targets and measured figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Figures from run metal2 (whole sign-off, final DEF ``db1c5816...``) and the
project's scripts on it with that run's parasitics (runs/metal2.rst),
beside release 1.3's from run compact_signoff2. The SRAMs have typical
views only, so every figure that involves their timing or power is an
estimate.

=========================================  =====================  ==============================  ==============================
target                                     limit                  release 1.4 (metal2)            release 1.3 (compact_signoff2)
=========================================  =====================  ==============================  ==============================
setup, func, SS 0.63 V 100 C, 833.333 ps   slack >= 0             +48.9 ps                        +48.9 ps
setup, shift, SS                           slack >= 0             +538.4 ps                       +539.2 ps
hold, FF 0.77 V 0 C, both modes            slack >= 0             +13.1 ps                        +13.1 ps
hold, SS                                   slack >= 0             +36.9 ps                        +36.9 ps
paths through the changed logic            slack >= 0             setup >= +413.8 ps (SS),        --
                                                                  hold >= +58.0 ps (FF)
frozen against release 1.3: base layers,   0 changes              0 changes each                  --
V7 to M9, ports, pins, pin order,
outline, clock tree
rerouted nets (goal)                       <= 31                  21                              --
LEF against release 1.3 (views check)      equal                  equal, 2,944 lines              --
core_clk insertion, SS, late               <= 350 ps              234.7 ps                        234.7 ps
core_clk skew, SS                          <= 80 ps               11.0 ps                         11.0 ps
SLVT share of cells                        <= 25%                 6.1% (3,031 of 49,748)          6.1% (3,031 of 49,748)
hold handed over at FF, func and shift     >= 10 ps               13.1 ps, 13.1 ps                13.1 ps, 13.1 ps
spare cells used                           from the spare map     9 of 810                        0 of 810
static IR drop, VDD and VSS (estimate)     <= 3%                  1.19%, 0.85%                    1.19%, 0.85%
DRC                                        no rule beyond stock   0 markers in 9 draws, all 6     0 markers, 163 of 187 windows
                                                                  touched windows, 145 of 187     in 19 draws
LVS, routing                               clean                  clean, 0 router violations      clean
equivalence to synthesis and RTL           proved                 proved, to the twice-patched    proved
                                                                  synthesis and RTL
throughput, 256 x 256 block pair           <= 1,056 cycles        1,055.9                         1,055.9
egress ready half the time                 no pair lost or        0 lost, 0 duplicate,            0 lost, 0 duplicate,
                                           duplicated             stall duty 30.81%               stall duty 30.81%
ANY job, 256 x 256, egress half ready      no pair lost or        33,882 cycles, stall duty       code 6 gives no pair
                                           duplicated             92.58%, 0 lost, 0 duplicate     (runs/metal_bench.rst)
                                                                  (RTL and both netlists)
bench coverage, lines and branches         >= 90%                 100%, 100%                      100%, 100%
mutants, first draw and control            26 of 30, 14 of 20     29 of 30, 20 of 20              29 of 30, 20 of 20
mutants of the changed lines (project)     all killed             13 of 13                        --
placed cells                               about 50,000           49,748, 810 of them spares      49,748
wire length                                none                   259,209 um                      259,100 um
power on the workload (estimate)           none                   63.18 mW, leakage 0.855 mW;     63.18 mW, leakage 0.855 mW
                                                                  SRAMs 46.65 mW (20 mW of
                                                                  estimates added to 26.65 mW
                                                                  of their own Liberty)
=========================================  =====================  ==============================  ==============================

What the release holds
~~~~~~~~~~~~~~~~~~~~~~

``make views RELEASE=1.4`` writes into ``build/views_1.4/``: GDS, the LEF
abstract (release 1.3's, line for line), Liberty at SS and at FF, the
routed netlist, SPEF, the SDC of both modes, the scan chain description,
the spare map with the 9 used spares marked (``pipal_tja_spares.csv``),
the changed-layer list (``pipal_tja_changed_layers.txt``: M1 V1 M2 V2 M3
V3 M4 V4 M5 V5 M6) and a manifest naming release 1.4 and the commit.
``make check-views RELEASE=1.4`` checks it and compares its abstract with
release 1.3's; the broken-copy checks fail on it as on the earlier
releases, and ``make check-views-lef-fail RELEASE=1.4`` shows the
comparison failing on an abstract without ``out_tlast``. ``make
gds-layers`` compares the two releases' GDS layer by layer
(runs/metal_layers.txt): 11 routed layers differ, every cell placement
(198,264) and every base, supply and pin layer is equal. The drop-in notes
are in *Pipal-TJA integration*, section Metal-only revision.

Rebuilding and checking
~~~~~~~~~~~~~~~~~~~~~~~

From a clean checkout, with ``build/`` empty or a link to an empty folder:

::

    make signoff                          # the five releases to GDS, five sign-offs, the project's checks
    make views check-views RELEASE=1.4    # release 1.4's views and their check
    make any-fault-rtl any-fault-1.3      # the 1.4 bench on release 1.1's RTL and 1.3's routed netlist

On eight cores ``make signoff`` took 154 minutes in run clean5, beside other
runs of the machine, most of it in the five whole sign-off runs.

Known limits
~~~~~~~~~~~~

- The SRAMs have typical views only, as for release 1.3.
- The DRC deck checks 38 of the 187 windows a draw. The default draw and
  seeds 1 to 8 were clean, drew all six windows that hold a changed wire and
  reached 145 windows; the other 42 were not checked on release 1.4
  (runs/metal_drc_seeds.rst).
- The surviving mutant of the merge and the ring periods that were not
  simulated are as in release 1.1.
- Hold at the chip's flat timing was not measured. The block hands over at
  least 10 ps at FF for it.

Release 1.3
-----------

Release 1.3 is commit 19164ff. It has release 1.1's function, RTL, netlist and ``REVISION`` byte
(``8'h02``) at 1.2 GHz, in a new layout whose outline comes from 65% starting
utilization: 165.456 x 103.410 um (17,110 um2) against 181.008 x 113.130 um
(20,477 um2). Its ports, and the edge, layer and order of every pin, are
release 1.1's. It is the first layout of the block with spare cells.

- Outline and pins: the floorplan script's rule at 65%, and each pin's edge,
  layer and rank from release 1.1's final DEF through the committed table
  flow/pins_1.1.csv, in scale on its edge (*Pipal-TJA specification*,
  section Compact outline at 65% starting utilization).
- Layout: release 1.1's synthesis of the patched RTL, laid out by the
  project's flow with flow/compact.tcl: placement density 0.72 with a free
  site beside each scan flop, 45 spare clusters, and the hold ECO stage on
  the routed database. It met every target at its first placement and
  route; its second layout added the hold ECO stage, one buffer
  (runs/compact1.rst).
- Sign-off: ``signoff/pipal_tja_compact.toml``, whose locked limits add goals
  on the die area (17,200 um2) and the aspect (1.599 to 1.601) and hold the
  ports and the pin order against release 1.1's final DEF.

``make signoff`` on a clean clone of commit 19164ff, with an empty build
folder, rebuilt releases 1.0 to 1.3, ran the four sign-off configurations
and ran the project's scripts on the four layouts (run clean4): all passed,
releases 1.0 to 1.2 came out with the same final DEFs as before
(``fe81e2f6...``, ``41ebe2f8...``, ``7916503c...``) and release 1.3 with the
DEF of its whole run. The release run, ``signoff run
signoff/pipal_tja_compact.toml --release``, gave SIGNOFF PASS with nothing
open on the same layout (run release4). The figures below come from the
whole sign-off of the release layout (run compact_signoff2, final DEF
``03b7dbd7...``) and the project's scripts on it with that run's
parasitics; clean4 gave the same.

Targets and measured figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAMs have typical views only, so every figure that involves their
timing or power is an estimate.

=========================================  =====================  ==============================  ================
target                                     limit                  measured                        run
=========================================  =====================  ==============================  ================
setup, func, SS 0.63 V 100 C, 833.333 ps   slack >= 0             +48.9 ps                        compact_signoff2
setup, shift, SS                           slack >= 0             +539.2 ps                       compact_signoff2
hold, FF 0.77 V 0 C, both modes            slack >= 0             +13.1 ps                        compact_signoff2
hold, SS                                   slack >= 0             +36.9 ps                        compact_signoff2
ring clock period                          4 to 40 ns             ``core_reset`` passes at 4,     compact_signoff2
                                                                  12, 16 and 40 ns
port budgets                               sign-off sdc check     21 of 21 items                  compact_signoff2
ports and pin order                        frozen against         0 changes                       compact_signoff2
                                           release 1.1
die area                                   <= 17,200 um2          17,110 um2 (165.456 x 103.410)  compact_signoff2
die aspect, width over height              1.599 to 1.601         1.6                             compact_signoff2
starting utilization                       65% +- 1               64.89%                          floorplan check
core_clk insertion, SS, late               <= 350 ps              234.7 ps                        compact_signoff2
core_clk skew, SS                          <= 80 ps               11.0 ps                         compact_signoff2
SLVT share of cells                        <= 25%                 6.1% (3,031 of 49,748)          compact_signoff2
hold handed over at FF, func and shift     >= 10 ps               13.1 ps, 13.1 ps                compact_signoff2
spare cells, count and area                under 2% each          810 (1.63%), 95.1 um2 (1.05%)   spare map
spare reach                                about 15 um            14.4 um at most                 spare map
static IR drop, VDD and VSS (estimate)     <= 3%                  1.19%, 0.85%                    compact_signoff2
DRC                                        no rule beyond stock   0 markers, 163 of 187 windows   compact_signoff2,
                                                                  in 19 draws                     compact_drc_seeds
LVS, routing                               clean                  clean                           compact_signoff2
equivalence to synthesis and RTL           proved                 proved, spares in               compact_signoff2
placed cells                               about 50,000           49,748, 810 of them spares      compact_signoff2
throughput, 256 x 256 block pair           <= 1,056 cycles        1,055.9                         compact_signoff2
egress ready half the time                 no pair lost or        0 lost, 0 duplicate,            compact_signoff2
                                           duplicated             stall duty 30.81%
bench coverage, lines and branches         >= 90%                 100%, 100%                      compact_signoff2
mutants, first draw and control            26 of 30, 14 of 20     29 of 30, 20 of 20              compact_signoff2
wire length                                none                   259,100 um (1.1: 269,422)       compact_signoff2
power on the workload (estimate)           none                   63.2 mW, leakage 0.855 mW       compact_signoff2
                                                                  (release 1.1: 63.0, 0.853 mW)
=========================================  =====================  ==============================  ================

The two fixed one-cycle paths meet at 833.333 ps with no timing exception:
the key broadcast with +404.8 ps of setup slack at SS over 288 endpoints,
and the almost-full flags with +71.5 ps over 191 clock-gate enables, 158
register D pins and 36 key bank input pins (project script, parasitics of
run compact_signoff2).

What the release holds
~~~~~~~~~~~~~~~~~~~~~~

``make views RELEASE=1.3`` writes the derivative's hand-off set into
``build/views_1.3/``: GDS, LEF abstract with the new outline and pin shapes,
Liberty at SS and at FF, the routed netlist, SPEF, the SDC of both modes,
the scan chain description, the spare map (``pipal_tja_spares.csv``) and a
manifest naming release 1.3 and the commit. ``make check-views RELEASE=1.3``
checks it. The new outline, pin places and clock-tree paths are in
*Pipal-TJA integration*, section Compact derivative.

Rebuilding and checking
~~~~~~~~~~~~~~~~~~~~~~~

From a clean checkout, with ``build/`` empty or a link to an empty folder:

::

    make signoff                          # the four releases to GDS, four sign-offs, the project's checks
    make views check-views RELEASE=1.3    # the compact's views and their check

On eight cores ``make signoff`` took 142 minutes in run clean4, beside other
runs of the machine, most of it in the four whole sign-off runs.

Known limits
~~~~~~~~~~~~

- The SRAMs have typical views only. Their timing carries a 10% derate, and
  their power is the specification's estimates (3 and 4 mW a macro, 20 mW
  for the six) added by sign-off to the macros' own Liberty power (26.6 mW
  on the workload, run compact_signoff2).
- The DRC deck checks 38 of the 187 windows a draw. The default draw and
  seeds 1 to 18 were clean and reached 163 windows; the other 24, all over
  the SRAMs, were not checked (runs/compact_drc_seeds.rst).
- No metal-only fix was tried on the spares.
- The surviving mutant of the merge and the ring periods that were not
  simulated are as in release 1.1.
- Hold at the chip's flat timing was not measured. The block hands over at
  least 10 ps at FF for it.

Release 1.2
-----------

Release 1.2 is commit ca1170e. It has release 1.1's function, RTL
and ``REVISION`` byte (``8'h02``), and a new layout closed at a ``core_clk``
period of 714.285 ps (1.4 GHz) in release 1.1's outline, pins, pin order and
M8 and M9 supply grid, so that it drops into release 1.1's place.

- Constraints: ``constraints/func_1400.sdc`` and ``shift_1400.sdc``, with
  the core period written once and the crossing and reset-pin bounds at one
  core period in both modes (*Pipal-TJA specification*, section Speed grade
  at 1.4 GHz).
- Layout: synthesis of the patched RTL at the new period by the same script,
  then the project's flow with release 1.1's die and pins copied from its
  final DEF and SLVT flops barred. It closed on this first implementation
  attempt; no RTL change was needed (runs/s1400_1.rst).
- Sign-off: ``signoff/pipal_tja_1400.toml``, whose locked limits hold the
  outline, pins, pin order and M8, M9, V7 and V8 against release 1.1's
  final DEF.

``make signoff`` on a clean clone of commit ca1170e, with an empty build
folder, rebuilt releases 1.0, 1.1 and 1.2, ran the three sign-off
configurations and ran the project's scripts on the three layouts (run
clean3): all passed, and releases 1.0 and 1.1 came out with the same final
DEFs as before (``fe81e2f6...``, ``41ebe2f8...``). The release run,
``signoff run signoff/pipal_tja_1400.toml --release``, gave SIGNOFF PASS with
nothing open on the same layout (run release3). The speed grade's figures
equal those of its first whole run (s1400_signoff1). Every figure below
names the run that measured it.

Targets and measured figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAMs have typical views only, so every figure that involves their
timing or power is an estimate.

=========================================  =====================  ==============================  ==============
target                                     limit                  measured                        run
=========================================  =====================  ==============================  ==============
setup, func, SS 0.63 V 100 C, 714.285 ps   slack >= 0             +28.8 ps                        clean3
setup, shift, SS                           slack >= 0             +445.3 ps                       clean3
hold, FF 0.77 V 0 C, both modes            slack >= 0             +13.2 ps                        clean3
hold, SS                                   slack >= 0             +42.3 ps                        clean3
ring clock period                          4 to 40 ns             flag holds up to 46.0 ns;       clean3
                                                                  ``core_reset`` passes at 4,
                                                                  12, 16 and 40 ns
port budgets                               sign-off sdc check     21 of 21 items                  clean3
outline, pins, pin order, M8, M9, V7, V8   frozen against         0 changes                       clean3
                                           release 1.1
die area                                   <= 20,477.5 um2        20,477 um2 (181.008 x 113.130)  clean3
core_clk insertion, SS, late               <= 350 ps              229.8 ps                        clean3
core_clk skew, SS                          <= 80 ps               10.5 ps                         clean3
SLVT share of cells                        <= 25%                 9.4% (4,687), no flop           clean3
hold handed over at FF, func and shift     >= 10 ps               13.2 ps, 13.2 ps                clean3
static IR drop, VDD and VSS (estimate)     <= 3%                  1.53%, 0.85%                    clean3
DRC                                        no rule beyond stock   0 markers, 194 of 228 windows   clean3,
                                                                  in 23 draws                     s1400_drc_seeds
LVS, routing                               clean                  clean                           clean3
equivalence to synthesis and RTL           proved                 proved                          clean3
placed cells                               about 50,000           49,652                          clean3
throughput, 256 x 256 block pair           <= 1,056 cycles        1,055.9                         clean3
egress ready half the time                 no pair lost or        0 lost, 0 duplicate,            clean3
                                           duplicated             stall duty 30.8%
bench coverage, lines and branches         >= 90%                 100%, 100%                      clean3
mutants, first draw and control            26 of 30, 14 of 20     29 of 30, 20 of 20              clean3
power on the workload (estimate)           none                   73.0 mW, leakage 0.873 mW       clean3
                                                                  (release 1.1: 63.0, 0.853 mW)
=========================================  =====================  ==============================  ==============

The two fixed one-cycle paths meet at 714.285 ps with no timing exception:
the key broadcast with +377.5 ps of setup slack at SS over 288 endpoints,
and the almost-full flags with +66.4 ps over 191 clock-gate enables, 158
register D pins and 36 key bank input pins (run clean3, project script).

What the release holds
~~~~~~~~~~~~~~~~~~~~~~

``make views RELEASE=1.2`` writes the speed grade's hand-off set into
``build/views_1.2/``: GDS, LEF abstract, Liberty at SS and at FF timed at
714.285 ps, the routed netlist, SPEF, the SDC of both modes (the speed
grade's), the scan chain description and a manifest naming release 1.2 and
the commit. ``make check-views RELEASE=1.2`` checks it. The LEF abstract has
release 1.1's outline and pins; the timing models and the clock-tree paths
that the chip balances against are new (*Pipal-TJA integration*, section
Speed grade at 1.4 GHz).

Rebuilding and checking
~~~~~~~~~~~~~~~~~~~~~~~

From a clean checkout, with ``build/`` empty or a link to an empty folder:

::

    make signoff                          # the three releases to GDS, three sign-offs, the project's checks
    make views check-views RELEASE=1.2    # the speed grade's views and their check

On eight cores ``make signoff`` took 79 minutes in run clean3, most of it in
the three whole sign-off runs.

Known limits
~~~~~~~~~~~~

- The SRAMs have typical views only. Their timing carries a 10% derate, and
  their power is the specification's estimates scaled to 1.4 GHz (3.5 and
  4.7 mW).
- The DRC deck checks 46 of the 228 windows a draw. The default draw and
  seeds 4 to 25 were clean and reached 194 windows; the other 34, 24 of them
  over the SRAMs, were not checked (runs/s1400_drc_seeds.rst).
- The surviving mutant of the merge and the ring periods that were not
  simulated are as in release 1.1.
- Hold at the chip's flat timing was not measured. The block hands over at
  least 10 ps at FF for it.

Release 1.1
-----------

Release 1.1 is commit 9209db3. It differs from release 1.0 in two ways.

- The ring clock may run at any period from 4 ns (250 MHz) to 40 ns
  (25 MHz), so a chip can run the register ring from a slow reference. The
  core stretches its reset flag by 127 core cycles instead of 31, which holds
  up to a period of 53.7 ns (*Pipal-TJA interface*, section Resets). On
  release 1.0, which allowed 12 ns at most, a four-cycle core reset at 40 ns,
  or at 16 ns near a ring edge, left the counter copies at 0
  (runs/ring_period.rst).
- The low byte of ``ID``, named ``REVISION``, reads ``8'h02`` (``8'h01`` in
  release 1.0).

The change is the patch ``eco/ring_period_revision.patch``, which ``make``
applies to a copy of the RTL and testbench, and the layout is an ECO on the
routed release 1.0 database. It copied 33 gates and 2 registers from the
patched netlist, swept 22 cells of the old cones, moved or resized no cell of
release 1.0, rerouted 129 nets and put the two registers on scan chain 10
(run eco1). The frozen check holds ports, pins, pin order, outline,
placement, the clock tree and the M8 and M9 supply layers to release 1.0,
and the ECO's goals bound what it may add, remove, move and reroute.

``make signoff`` on a clean clone of commit 9209db3, with an empty build
folder, rebuilt release 1.0 and the ECO, ran both sign-off configurations and
ran the project's scripts on both layouts (run clean2). The release run,
``signoff run signoff/pipal_tja_eco.toml --release``, gave SIGNOFF PASS with
nothing open on the same layout (run release2). Every figure below names the
run that measured it.

Targets and measured figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAMs have typical views only, so every figure that involves their
timing or power is an estimate.

=========================================  =====================  ==============================  ======
target                                     limit                  measured                        run
=========================================  =====================  ==============================  ======
setup, func, SS 0.63 V 100 C               slack >= 0             +43.1 ps                        clean2
setup, shift, SS                           slack >= 0             +527.3 ps                       clean2
hold, FF 0.77 V 0 C, both modes            slack >= 0             +13.5 ps                        clean2
hold, SS                                   slack >= 0             +36.6 ps                        clean2
ring clock period                          4 to 40 ns             flag holds up to 53.7 ns;       clean2,
                                                                  ``core_reset`` passes at 4,     ring_period
                                                                  12, 16 and 40 ns
port budgets                               sign-off sdc check     21 of 21 items                  clean2
die area                                   <= 20,477.5 um2        20,477 um2 (181.008 x 113.130)  clean2
core_clk insertion, SS, late               <= 350 ps              238.9 ps                        clean2
core_clk skew, SS                          <= 80 ps               13.9 ps                         clean2
SLVT share of cells                        <= 25%                 5.0%                            clean2
hold handed over at FF                     >= 10 ps               13.5 ps                         clean2
static IR drop, VDD and VSS (estimate)     <= 3%                  1.31%, 0.73%                    clean2
DRC                                        no rule beyond stock   0 markers                       clean2,
                                                                                                  eco_drc_seeds,
                                                                                                  eco_drc_seeds2
LVS, routing                               clean                  clean                           clean2
equivalence to patched synthesis and RTL   proved                 proved                          clean2
frozen against release 1.0                 no change beyond       24 listed cells                 clean2
                                           the listed cells
cells added, removed (ECO goals)           <= 49, <= 78           35, 22                          clean2
cells moved, resized (ECO goals)           0, 0                   0, 0                            clean2
nets rerouted (ECO goal)                   <= 142                 129                             clean2
placed cells                               about 50,000           48,607                          clean2
throughput, 256 x 256 block pair           <= 1,056 cycles        1,055.9                         clean2
egress ready half the time                 no pair lost or        0 lost, 0 duplicate,            clean2
                                           duplicated             stall duty 30.81%
bench coverage, lines and branches         >= 90%                 100%, 100%                      clean2
mutants, first draw and control            26 of 30, 14 of 20     29 of 30, 20 of 20              clean2
power on the workload (estimate)           none                   63.0 mW                         clean2
=========================================  =====================  ==============================  ======

The two fixed one-cycle paths meet with no timing exception: the key
broadcast with +478.0 ps of setup slack at SS over 288 endpoints, and the
almost-full flags with +58.2 ps over 191 clock-gate enables, 158 register D
pins and the address and chip enable of all four key banks. The worst paths
through the ECO's own logic have +90.2 ps of setup at SS and +30.0 ps of
hold at FF (run eco1).

What the release holds
~~~~~~~~~~~~~~~~~~~~~~

``make views`` writes release 1.1's hand-off set from the ECO layout into
``build/views/``: GDS, LEF abstract, Liberty at SS and at FF, the routed
netlist, SPEF, the SDC of both modes, the scan chain description and a
manifest with the release, the commit, and the size, SHA-256 and corner of
every file. ``make views RELEASE=1.0`` writes release 1.0's set into
``build/views_1.0/``. None of these is committed, and ``make check-views``
checks either set against its layout. The LEF abstract of release 1.1 is the
same file as release 1.0's, since the ECO kept the pins and the outline.

Known limits
~~~~~~~~~~~~

- The SRAMs have typical views only. Their timing carries a 10% derate in
  both models, and their power is an estimate, so IR and SRAM timing figures
  are estimates.
- The DRC deck checks 46 of the 228 windows a draw. The default draw and
  seeds 5, 8, 10, 11, 18 and 23 to 33 on the ECO layout were clean and
  reached 30 of the 31 windows that the ECO touched. The window at x 104.8
  to 114.3 um, y 84.8 to 94.3 um was drawn by none of them nor by the 17
  draws of release 1.0, and it was not checked (runs/drc_seeds.rst).
- One mutant of the first draw survives. Its logic is read only in a state
  that the asserted invariant rules out; the invariant is not proved.
- Ring periods other than 4, 12, 16 and 40 ns were not simulated.
- Hold at the chip's flat timing was not measured. The block hands over at
  least 10 ps at FF for it.

Rebuilding and checking
~~~~~~~~~~~~~~~~~~~~~~~

From a clean checkout, with ``build/`` empty or a link to an empty folder:

::

    make signoff                 # both releases to GDS, both sign-offs, the project's checks
    make views check-views       # release 1.1's views and their check
    make views check-views RELEASE=1.0

The build needs the ``signoff`` command, the four team tools named in the
repository's tool notes, Verilator, OpenROAD, KLayout, z3 and ``patch``, and
the ASAP7 platform under ``$FLOW_HOME``. On eight cores ``make signoff`` took 35 minutes in run clean2, most of it in
the two whole sign-off runs, with the release run sharing the machine.

Release 1.0
-----------

Release 1.0 is commit bd1145d: the macro at its frozen size, a 9 x 8 grid,
four key banks and a two-half pair buffer in a die of 181.008 x 113.130 um,
signed off at 1.2 GHz on ``core_clk`` and 250 MHz on ``ring_clk`` with the
ring period bounded at 12 ns. ``make signoff`` on a clean checkout of it gave
SIGNOFF PASS (run clean1), and its release run SIGNOFF PASS with nothing open
(run release1). Its figures stay here for reference.

=========================================  =====================  ==============================  ======
target                                     limit                  measured                        run
=========================================  =====================  ==============================  ======
setup, func, SS 0.63 V 100 C               slack >= 0             +43.1 ps                        clean1
setup, shift, SS                           slack >= 0             +528.2 ps                       clean1
hold, FF 0.77 V 0 C, both modes            slack >= 0             +13.5 ps                        clean1
hold, SS                                   slack >= 0             +36.6 ps                        clean1
port budgets                               sign-off sdc check     21 of 21 items                  clean1
die area                                   <= 20,477.5 um2        20,477 um2 (181.008 x 113.130)  clean1
core_clk insertion, SS, late               <= 350 ps              238.9 ps                        clean1
core_clk skew, SS                          <= 80 ps               13.9 ps                         clean1
SLVT share of cells                        <= 25%                 5.0%                            clean1
hold handed over at FF                     >= 10 ps               13.5 ps                         clean1
static IR drop, VDD and VSS (estimate)     <= 3%                  1.31%, 0.73%                    clean1
DRC                                        no rule beyond stock   0 markers                       clean1
LVS, routing                               clean                  clean                           clean1
placed cells                               about 50,000           48,594                          clean1
throughput, 256 x 256 block pair           <= 1,056 cycles        1,055.9                         clean1
egress ready half the time                 no pair lost or        0 lost, 0 duplicate,            clean1
                                           duplicated             stall duty 30.81%
bench coverage, lines and branches         >= 90%                 100%, 100%                      clean1
mutants, first draw and control            26 of 30, 14 of 20     29 of 30, 20 of 20              clean1
power on the workload (estimate)           none                   63.0 mW                         clean1
=========================================  =====================  ==============================  ======

Since its first signed-off layout, release 1.0 had closed the clock skew
(13.9 ps, from 49.5 ps, once the tree builder's balancing pass ran at a 20 ps
bound), hold at FF (+13.5 ps, from +4.5 ps, with the scan hops kept inside one
clock gate's branch) and sixteen more DRC draws, all clean.
