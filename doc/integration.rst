Pipal-TJA integration
=====================

``pipal_tja`` is a flat ASAP7 hard macro with six SRAM macros inside. The chip
carries four copies, one per DDR5-4800 channel, clocks each from its channel
and chains their configuration rings. These notes tell the chip's top-level
owner what the block needs from its surroundings. The ports and the ring
protocol are described in *Pipal-TJA interface*, and the reasons behind the
budgets in *Pipal-TJA specification*, section Timing budgets.

Release 1.1 is an ECO on the routed layout of release 1.0. It lengthens the
core's reset flag, so that the ring may run as slowly as 25 MHz, and sets the
revision byte of ``ID`` to ``8'h02``. Measured figures come from the layout of
release 1.1 (run eco1, commits and runs in *Pipal-TJA releases*) and from the
views written from it. The ECO kept pins, outline, placement, the clock tree
and the supply layers of release 1.0, so every figure here is that of release
1.0 unless the text says otherwise. ``make views`` writes the views of release
1.1 into ``build/views``, and with ``RELEASE=1.0`` those of release 1.0 into
``build/views_1.0``. The LEF that ``make views`` writes is always the
authority.

Release 1.2 is the 1.4 GHz speed grade of release 1.1, for chips whose
channels run DDR5-5600: the same function, RTL and ``REVISION`` byte
(``8'h02``), laid out anew at a ``core_clk`` period of 714.285 ps in release
1.1's outline, pins, pin order and M8 and M9 grid, so that it drops into the
same place. Section Speed grade at 1.4 GHz restates for it every figure that
these notes give in core cycles or at 1.2 GHz. ``make views RELEASE=1.2``
writes its views into ``build/views_1.2``.

Release 1.3 is the compact derivative of release 1.1: the same function, RTL,
netlist, ``REVISION`` byte and 1.2 GHz clock, laid out anew in an outline at
65% starting utilization, 16% smaller, with the same ports, edges, layers and
pin order, and with spare cells for metal-only fixes. Section Compact
derivative gives its outline, pins, supply straps, clock latency, hold and
spares; every other figure of these notes holds for it as for release 1.1.
``make views RELEASE=1.3`` writes its views, with the spare map, into
``build/views_1.3``.

Release 1.4 is a metal-only revision of release 1.3: ``OPERATOR`` code 6
becomes ANY and ``REVISION`` reads ``8'h03`` (*Pipal-TJA interface*). It is a
drop-in for release 1.3: the same LEF, line for line, the same pins, outline,
supply straps, placement and clock tree, and changed wiring on M1 to M6 only.
Section Metal-only revision gives the changed layers, the used spares and the
figures that moved. ``make views RELEASE=1.4`` writes its views, with the
spare map and the changed-layer list, into ``build/views_1.4``.

Release 1.6 is the power recovery of release 1.4 with the counter repair:
release 1.4's function with ``REVISION`` ``8'h04`` and the counter copies
kept across a core reset, in a new layout with release 1.4's LEF, pins,
outline and supply straps, and a standard cells' power about 18% lower.
Section Power recovery gives its clock latency and power. ``make views
RELEASE=1.6`` writes its views, with the spare map, into ``build/views_1.6``.
Release 1.5, the same without the repair, is built at commit f156562.

Views
-----

``make views`` writes the hand-off set into ``build/views/`` from the final
layout, and ``make check-views`` checks it against the design.

==========================  =====================================================
file                        content
==========================  =====================================================
``pipal_tja.lef``           abstract: outline, signal pins on their layers, M1 to
                            M8 blocked over the whole die, VDD and VSS on M9
``pipal_tja_ss.lib``        timing model at SS, 0.63 V, 100 C
``pipal_tja_ff.lib``        timing model at FF, 0.77 V, 0 C
``pipal_tja.v``             routed netlist, without taps and fill
``pipal_tja.spef``          parasitics of the routed netlist
``pipal_tja.gds``           layout, merged with the kit's cells
``pipal_tja_func.sdc``      block constraints of the functional mode
``pipal_tja_shift.sdc``     block constraints of scan shift
``pipal_tja_scan.json``     scan chains for the tester, traced in the routed
                            netlist
``MANIFEST.txt``            every file above with its size, SHA-256, corner,
                            parasitics, mode and the commit that built it
==========================  =====================================================

The manifest starts with the design name, the release and the commit that ran
``make views``, marked ``-dirty`` when tracked files had changes. Its corner column
reads ``SS`` or ``FF`` for the timing models, ``all`` for the parasitics and
the constraints, which serve both corners, and ``none`` for the layout, the
abstract, the netlist and the scan description. The views check compares
every size and digest with the files.

Each timing model is written in a session that holds its own corner alone. A
fast model written with both corners loaded keeps the slow
corner's minimum periods (804.8 ps instead of 453.1 ps on ``core_clk``), so
the check compares the two models on every egress output and on both clocks.

The models are written from the functional constraints without their
``set_driving_cell`` line, because a timing model can count the port drivers
into every arc while the chip times its own drivers on top. With the present
router the SS model came out the same with and without the line, and the
copy is kept so that the views do not depend on that. The arcs do include the block's derates (5% on
cells and nets, 10% on the SRAMs), so the chip must not derate the
``pipal_tja`` cell a second time. The models cover the functional mode with
``scan_en`` and ``scan_mode`` at 0. Shift timing at the chip must be checked
flat, with the netlist, the SPEF and ``pipal_tja_shift.sdc``.

The parasitics are the flow's extraction of the final layout. The kit has one
set of extraction rules, so the same SPEF serves both corners. Sign-off
extracts again with its own settings, and on this layout its parasitics moved
the port figures below by 5 ps or less.

Both SDC files source the sign-off tool's SDC procedures
(``/opt/signoff/sdc.tcl``), which place the port budgets at the registers'
mean clock arrival. They must be read where those procedures are installed.

Outline and pins
----------------

The die is 181.008 x 113.130 um (DIEAREA of the final DEF), 1.6 times as wide
as it is tall, with its origin at the lower left corner. Every signal pin sits
on the die edge.

.. list-table::
   :header-rows: 1
   :widths: 40 10 8 30

   * - pins
     - edge
     - layer
     - position
   * - ``in_*`` (148)
     - west
     - M6
     - y = 59.2 to 104.3 um
   * - ``out_*`` (147)
     - east
     - M6
     - y = 29.5 to 100.4 um
   * - ``core_clk``
     - east
     - M6
     - y = 5.14 um, next to the southeast corner
   * - ``ring_*``, ``ring_clk``, ``core_rst_n``, ``ring_rst_n``, ``scan_en``,
       ``scan_mode`` (29)
     - north
     - M5
     - x = 102.3 to 142.8 um
   * - ``scan_in``, ``scan_out`` (32)
     - north
     - M7
     - x = 15.5 to 167.3 um

Signals inside the block use M2 to M7, and the SRAMs block M1 to M4. The
chip must not route over the block on M1 to M8.

Power
-----

VDD and VSS are pins on M9 only. They are vertical straps 1.6 um wide, running
from y = 2.151 to 110.979 um, with a VSS strap 1.0 um to the left of each VDD
strap. The pairs repeat every 10.8 um, so the left edges of the VSS straps
are at x = 3.36 + 10.8 k um for k = 0 to 16, and those of the VDD straps at
x = 5.96 + 10.8 k um for k = 0 to 15. Below them the block has its own M8, M7,
M6 and M5 straps and M1 and M2 rails.

The chip's grid must join every M9 strap along its length, either from above
through V9 or by continuing its own M9 straps onto them at the same pitch and
offsets. The block's static IR drop is judged at its own M9 pins, with every
point of every strap held at the supply. Its limit is 3% on each rail, and the
drop in the chip's grid above the block comes on top of that, so the chip
must budget its own share separately.

On the layout of run eco1, sign-off measured 1.31% on VDD and 0.73% on
VSS, both at the lower pair buffer macro. The same run gave 63.0 mW on the
workload, 46.6 mW of it in the SRAMs: the specification's estimates of 3 mW
for each of the four key banks and 4 mW for each of the two pair buffer
macros (20 mW), which sign-off adds to the 26.6 mW that the macros' own
Liberty gives (see below).

Clocks
------

``core_clk`` is half of the channel's 2.4 GHz clock. It comes from the
channel clock divider, which stands next to the block's southeast corner where
the ``core_clk`` pin is. All four copies run their rings on the same
``ring_clk``, which is asynchronous to ``core_clk``. It is signed off at
250 MHz and may run down to 25 MHz (section Ring clock period).

============  ==============  ===========  ======================  =========  ========
clock         frequency       uncertainty  insertion, SS (late)    skew, SS   sinks
                              (setup,
                              hold)
============  ==============  ===========  ======================  =========  ========
``core_clk``  1.2 GHz         25, 10 ps    225.0 to 238.9 ps       13.9 ps    15,084
              (833.333 ps)
``ring_clk``  250 MHz         120, 10 ps   144.5 to 147.1 ps       2.6 ps     392
              (4 ns), down
              to 25 MHz
============  ==============  ===========  ======================  =========  ========

The ``core_clk`` figures are late arrivals with the block's 5% derate, from
the clock pin to every register and SRAM clock pin, read by ``make
clock-trace`` on sign-off's parasitics of run eco1. At FF the same tree
spans 145.7 to 156.7 ps (11.1 ps). The ``ring_clk`` figures come from the
flow's own report on its extraction (``reports/final_timing.txt``). Sign-off
reads a mean arrival at the registers of 212.6 ps at SS and 140.3 ps at FF
for ``core_clk``, without derates, and its port budgets count from that mean.

The chip balances its tree against the timing models. For a 20 ps clock slew
at the pin they give ``core_clk`` a clock-tree path of 185.4 ps (early) to
210.1 ps (late) at SS and 124.9 to 141.9 ps at FF, and ``ring_clk`` 118.4 to
126.4 ps at SS and 78.3 to 83.8 ps at FF. The tables of the views cover clock
slews from 0 to 318 ps.

Hold margin
-----------

The block hands over at least 10 ps of hold slack at FF in both modes, and
``make hold-endpoints`` fails below that. On sign-off's FF parasitics of run
eco1 the worst hold slack is 13.5 ps in func and in shift, with FF alone
loaded. The kit has one set of extraction rules, so the same parasitics
serve SS and FF, and the margin is against those. The ten worst endpoints are
nine scan hops and one key bank data pin (14.1 ps), and the worst
register-to-register path and the worst port path have 15.6 and 16.7 ps. The
chip's flat timing can read a block's internal hold a few ps worse than the
block alone, which the margin is meant to cover.

Port budgets
------------

Every budget is the delay outside the block, counted from the mean clock
arrival at the block's registers. Every input is driven by
``BUFx2_ASAP7_75t_R`` and every output drives 4 fF, and every port has a
register next to its pin. The minimum delays are 0.

.. list-table::
   :header-rows: 1
   :widths: 50 10 12 28

   * - ports
     - direction
     - clock
     - budget outside
   * - ``in_tvalid``, ``in_tdata``, ``in_tkeep``, ``in_tlast``, ``in_tuser``
     - in
     - core_clk
     - 400 ps
   * - ``in_tready``
     - out
     - core_clk
     - 400 ps
   * - ``out_tvalid``, ``out_tdata``, ``out_tkeep``, ``out_tlast``
     - out
     - core_clk
     - 375 ps
   * - ``out_tready``
     - in
     - core_clk
     - 375 ps
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_in_first``, ``ring_in_last``, ``ring_out_ready``
     - in
     - ring_clk
     - 3.4 ns
   * - ``ring_out_valid``, ``ring_out_data``, ``ring_out_first``, ``ring_out_last``, ``ring_in_ready``
     - out
     - ring_clk
     - 1.8 ns
   * - ``scan_in[0..14]``, ``scan_out[0..14]``
     - both
     - core_clk
     - 167 ps (func), 1.0 ns (shift)
   * - ``scan_in[15]``, ``scan_out[15]``
     - both
     - ring_clk
     - 800 ps (func), 1.0 ns (shift)
   * - ``core_rst_n``, ``ring_rst_n``
     - in
     - none
     - 833 ps to the first flop, no hold

The ring is daisy-chained. The host drives copy 0's ``ring_in_*``, each copy's
``ring_out_*`` drives the next copy's ``ring_in_*``, and each ``ring_in_ready``
goes back to the previous copy's ``ring_out_ready``. An input path gets
0.48 ns inside the block, which leaves 4.0 - 0.12 - 0.48 = 3.4 ns outside
after the 120 ps uncertainty. The 1.8 ns outside an output must cover the
wire and the next copy's 0.48 ns input path, so the wire between two copies,
together with any ``ring_clk`` skew between them, may take up to 1.3 ns.

The models hold every arc. On the views of the release layout, the views
check found the egress output nearest between the corners to be
``out_tdata[94]``, with 348.6 ps of clock to output at SS and 203.4 ps at FF,
and minimum periods of 797.1 ps (SS) and 443.3 ps (FF) on ``core_clk`` and
917.1 ps and 513.3 ps on ``ring_clk`` (916.8 and 513.2 ps in release 1.0).

Ring clock period
-----------------

The ``ring_clk`` period must lie between 4 and 40 ns (250 to 25 MHz), so the
chip can run the ring from a slow reference clock, for example during
bring-up. Every cycle must stay in that range, also while the chip slows or
divides the clock, so a clock switch or divider must not put out a shorter or
a longer cycle while it changes over. Beyond 53.7 ns the ring can miss a core
reset of a few core cycles and clear its counter copies.
*Pipal-TJA interface*, section Resets, derives that limit and the rule's
margin, and its section Latency across the clocks gives the latency of every
crossing at 4 and at 40 ns. Release 1.0 allowed 12 ns at most.

Timing is signed off at 4 ns only, and the slower periods need no check of
their own. Every path inside the ring domain runs from one rising edge of
``ring_clk`` to the next, with no exception in the constraints, so its setup
slack only grows at a longer period and its hold check does not depend on the
period. The crossings are bounded by ``set_max_delay`` of one ``core_clk``
period (833.333 ps, with ``-ignore_clock_latency``) in both directions, and
their hold is cut by ``set_false_path -hold``, so no figure of theirs involves
the ring period. The reset pins have the same 833 ps bound. Only the length of
the core's reset flag depends on the ring period, and that is a count of core
cycles, derived in *Pipal-TJA interface*, section Resets.

The functional constraints give the ring port budgets as absolute delays,
3.4 ns outside an input and 1.8 ns outside an output, written for a 4 ns
clock. A chip that holds them meets the block at every allowed period. The block's own share of a port path does not change with the
period, so at a period T the chip may instead take up to T - 0.6 ns outside an
input and T - 2.2 ns outside an output, counting 120 ps of uncertainty as the
block does, and the wire between two copies may take up to T - 2.7 ns (1.3 ns
at 4 ns, 37.3 ns at 40 ns). The minimum delays stay 0.

Speed grade at 1.4 GHz
----------------------

Release 1.2 keeps everything in these notes that does not name the core
period: the outline and every pin (held by the speed grade's locked
``[frozen]`` table against release 1.1's final DEF), the M9 supply pins, the
ring and its 4 ns sign-off, the port budgets outside the block, scan, the
SRAMs and the 10 ps of hold that the block hands over. What follows replaces
the figures that depend on the core period. Measured figures come from the
speed grade's whole sign-off (run s1400_signoff1) and the project's scripts
on the same layout with sign-off's parasitics (runs/s1400_1.rst).

================================  ==================  ==================
item                              releases 1.0, 1.1   release 1.2
================================  ==================  ==================
``core_clk``                      1.2 GHz,            1.4 GHz,
                                  833.333 ps          714.285 ps
channel                           DDR5-4800           DDR5-5600
scan pins on ``core_clk``, func   167 ps outside      142.857 ps outside
reset pins and crossings, both    833 ps              714.285 ps
modes (``set_max_delay``)
shortest reset pulse on           3.3 ns              2.9 ns
``core_rst_n`` (4 cycles)
core reset flag (at least 130     108.3 ns            92.9 ns
core cycles)
longest ``ring_clk`` period that  53.7 ns             46.0 ns
keeps the counter copies
``CORE_IN_RESET`` after a short   about 109 ns        about 93 ns
core reset, and the window in     (27 ``ring_clk``    (23 ``ring_clk``
which a ``START`` is dropped      cycles at 250 MHz)  cycles at 250 MHz,
                                                      2 or 3 at 25 MHz)
================================  ==================  ==================

The ring period bound is derived as in *Pipal-TJA interface*, section Resets:
the flag of at least 130 core cycles lasts 92.9 ns, and must outlast two ring
periods by one core period (the crossing bound, 714 ps) and about 50 ps of
capture apertures, which holds up to (92.9 - 0.8) / 2 = 46.0 ns. The rule of
4 to 40 ns stands, with 6 ns of margin. ``CORE_RESET_SEEN`` holds up to a
period of about 93 ns. The bench runs ``core_reset`` at ring periods of 4,
12, 16 and 40 ns with ``core_clk`` at 714 ps, on the RTL and on both
netlists (sign-off ``bench`` and ``gatesim``, run s1400_signoff1).

The latency bounds of *Pipal-TJA interface*, section Latency across the
clocks, in nanoseconds at 714.285 ps:

================================  ==========================================  =========================  =======  ========
from                              until                                       at most                    at 4 ns  at 40 ns
================================  ==========================================  =========================  =======  ========
``START`` executed by the ring    the core captures the configuration and     4 ``core_clk`` cycles      2.9 ns   2.9 ns
                                  starts the job
``START`` executed by the ring    ``BUSY`` reads 1                            2 ``ring_clk`` and         11.6 ns  83.6 ns
                                                                              5 ``core_clk`` cycles
``START`` executed by the ring    ``START_PENDING`` reads 0                   5 ``ring_clk`` and         27.1 ns  207.1 ns
                                                                              10 ``core_clk`` cycles
a status bit changes in the core  the ring reads the new value                2 ``ring_clk`` and         8.7 ns   80.7 ns
                                                                              1 ``core_clk`` cycle
last beat of a job transferred    ``BUSY`` reads 0 and ``DONE`` 1             2 ``ring_clk`` and         9.4 ns   81.4 ns
                                                                              2 ``core_clk`` cycles
last beat of a job transferred    the counter copies hold the job's figures   4 ``ring_clk`` and         17.4 ns  161.4 ns
                                                                              2 ``core_clk`` cycles
last beat of a job transferred    a ``START`` pending behind the job starts   4 ``ring_clk`` and         20.3 ns  164.3 ns
                                  the next one                                6 ``core_clk`` cycles
the core takes a reset            ``CORE_RESET_SEEN`` reads 1                 3 ``ring_clk`` and         12.7 ns  120.7 ns
                                                                              1 ``core_clk`` cycle
================================  ==========================================  =========================  =======  ========

Clock latency
~~~~~~~~~~~~~

``core_clk`` reaches its 15,084 register and SRAM clock pins 219.3 to
229.8 ps after the pin at SS (late, with the block's 5% derate; skew
10.5 ps) and 143.6 to 153.7 ps at FF (10.1 ps), read by ``make clock-trace``
on sign-off's parasitics. Sign-off reads a mean arrival at the registers of
206.2 ps at SS and 137.9 ps at FF, without derates, and its port budgets
count from that mean. ``ring_clk`` reaches its 392 registers 126.5 to
129.3 ps after the pin at SS (the flow's own report on its extraction).

The chip balances its tree against the timing models of release 1.2. For a
20 ps clock slew at the pin they give ``core_clk`` a clock-tree path of
184.5 ps (early) to 206.4 ps (late) at SS and 124.6 to 141.0 ps at FF, and
``ring_clk`` 101.6 to 109.6 ps at SS and 67.0 to 72.7 ps at FF. The
``core_clk`` paths lie within 4 ps of release 1.1's and the ``ring_clk``
paths about 17 ps below them at SS, so a chip that swaps the speed grade in
balances its trees again. The views check found minimum periods of 684.4 ps (SS) and
397.0 ps (FF) on ``core_clk`` and 878.9 and 490.4 ps on ``ring_clk``, and the
egress output nearest between the corners to be ``out_tdata[38]``, with
344.1 ps of clock to output at SS and 204.4 ps at FF.

Hold, power and drop
~~~~~~~~~~~~~~~~~~~~

The worst hold slack at FF is 13.2 ps in func and in shift (``make
hold-endpoints``), at a key bank data pin, with scan hops from 13.6 ps; the
speed grade has no SLVT flop. On the workload, sign-off estimated 73.0 mW at
TT, 54.4 mW of it in the SRAMs (23.4 mW from their 3.5 and 4.7 mW
estimates, which sign-off adds to 31.0 mW from the macros' own Liberty) and
0.87 mW leakage, and a static drop of 1.53% on VDD and 0.85% on VSS, both at
the lower pair buffer macro.

Compact derivative
------------------

Release 1.3 keeps release 1.1's ports, the edge, layer and order of every
pin, its 1.2 GHz constraints and budgets, scan, the SRAMs and the 10 ps of
hold that the block hands over. What follows replaces the figures of the
outline, the pins, the supply straps and the clock latency. Measured figures
come from the derivative's whole sign-off (run compact_signoff2) and the
project's scripts on the same layout with sign-off's parasitics
(runs/compact1.rst).

Outline and pins
~~~~~~~~~~~~~~~~

The die is 165.456 x 103.410 um (17,110 um2, against 181.008 x 113.130 um
and 20,477 um2), 1.6 times as wide as it is tall, with its origin at the
lower left corner. Every pin keeps release 1.1's shape (M6 pins 0.069 or
0.070 x 0.032 um, M5 pins 0.024 x 0.084 um, M7 pins 0.032 x 0.070 um), edge,
layer and place in the order along its edge; each moved in scale with its
edge, by 0.914, onto a track of its layer.

.. list-table::
   :header-rows: 1
   :widths: 40 10 8 22 20

   * - pins
     - edge
     - layer
     - release 1.3
     - release 1.1
   * - ``in_*`` (148)
     - west
     - M6
     - y = 54.1 to 95.5 um
     - y = 59.2 to 104.3 um
   * - ``out_*`` (147)
     - east
     - M6
     - y = 26.9 to 91.8 um
     - y = 29.5 to 100.4 um
   * - ``core_clk``
     - east
     - M6
     - y = 5.14 um
     - y = 5.14 um
   * - ``ring_*``, ``ring_clk``, ``core_rst_n``, ``ring_rst_n``, ``scan_en``,
       ``scan_mode`` (29)
     - north
     - M5
     - x = 93.5 to 130.5 um
     - x = 102.3 to 142.8 um
   * - ``scan_in``, ``scan_out`` (32)
     - north
     - M7
     - x = 14.2 to 152.9 um
     - x = 15.5 to 167.3 um

The least spacing along an edge is unchanged: 0.128 um between M6 pins,
0.096 um between M5 pins and 0.384 um between M7 pins. A chip that routed to
release 1.1 keeps its pin order on every edge, and its wires reach the same
pins closer together.

VDD and VSS are vertical M9 straps 1.6 um wide from y = 2.151 to 101.259 um,
at the same pitch and offsets as release 1.1: the left edges of the VSS
straps at x = 3.36 + 10.8 k um and those of the VDD straps at
x = 5.96 + 10.8 k um, for k = 0 to 14 on each rail. The chip must join every
strap along its length as for release 1.1.

Clock latency
~~~~~~~~~~~~~

``core_clk`` reaches its 15,174 register and SRAM clock pins (the spare
flops among them) 223.7 to 234.7 ps after the pin at SS (late, with the
block's 5% derate; skew 11.0 ps) and 146.1 to 157.6 ps at FF (11.5 ps), read
by ``make clock-trace`` on sign-off's parasitics of run compact_signoff2,
against release 1.1's 225.0 to 238.9 ps at SS. ``ring_clk`` reaches its 392
registers 141.2 to 143.2 ps after the pin at SS (the flow's own report on
its extraction).

The chip balances its tree against the timing models of release 1.3. For a
20 ps clock slew at the pin they give ``core_clk`` a clock-tree path of
188.0 ps (early) to 211.0 ps (late) at SS and 128.3 to 144.7 ps at FF, and
``ring_clk`` 111.3 to 119.3 ps at SS and 74.7 to 80.2 ps at FF, against
release 1.1's 185.4 to 210.1 ps, 124.9 to 141.9 ps, 118.4 to 126.4 ps and
78.3 to 83.8 ps. The ``core_clk`` paths lie within 3.5 ps of release 1.1's
and the ``ring_clk`` paths about 7 ps below them at SS, so a chip that swaps
the derivative in balances its trees again. The views check found minimum
periods of 793.9 ps (SS) and 456.4 ps (FF) on ``core_clk`` and 948.6 and
521.4 ps on ``ring_clk``, and the egress output nearest between the corners
to be ``out_tkeep[14]``, with 349.1 ps of clock to output at SS and 206.4 ps
at FF.

Hold, power and drop
~~~~~~~~~~~~~~~~~~~~

The worst hold slack at FF is 13.1 ps in func and in shift (``make
hold-endpoints`` on sign-off's FF parasitics of run compact_signoff2), at a
grid shadow register and a key bank data pin, with scan hops from 13.8 ps;
the hold ECO stage raised the first layout's worst end, a key bank data pin
at 10.3 ps, with one buffer. On the workload, sign-off estimated 63.2 mW at
TT, 46.6 mW of it in the SRAMs (20 mW from their 3 and 4 mW estimates,
which sign-off adds to 26.6 mW from the macros' own Liberty) and 0.86 mW
leakage, against release 1.1's 63.0 mW, and a static drop of 1.19% on VDD
at the upper pair buffer macro and 0.85% on VSS at the lower one, against
1.31% and 0.73%.

Spare cells
~~~~~~~~~~~

45 clusters of spare cells stand on a grid of 9 columns and 5 rows over the
core, 17.9 um apart across and 19.8 um up, each moved sideways off a macro
where its grid point fell on one, so that every standard cell lies within
14.4 um of a cluster's centre. A cluster holds 13 gates, all RVT: two
INVx2, one INVx1, two BUFx2, two NAND2x1, two NOR2x1, one each of AOI22x1,
OAI22x1, XOR2x1 and AO22x1 (with the INVx1 it makes a 2-to-1 mux, which the
kit lacks), and two ``SDFHx1`` scan flops. Every spare cell is named
``spare_<cluster>_*``, where the cluster is ``c<column>r<row>`` from the
southwest. Together they are 810 cells (1.63% of the standard cells) and
95.1 um2 (1.05%). ``pipal_tja_spares.csv`` in the views, the same file as
doc/spare_map_1.3.csv, lists each spare cell with its cluster, master, place
and orientation.

The spare gates' inputs are tied low by the cluster's tie cell
(``spare_<cluster>_tie``, net ``spare_<cluster>_low``) and their outputs are
open; they carry dont_touch in the database. The spare flops clock from an
ungated ``core_clk`` leaf of the tree, their D is tied low by
``spare_<cluster>_tie_flops`` (or the tie split off for the second flop),
their SE is on ``scan_en``, and they are stitched into the scan chains like
every other flop (``pipal_tja_scan.json`` lists them).

A metal-only fix takes a spare as follows. Every cell keeps its place,
master and orientation, including fill and taps; the supply grid (M1 and M2
rails, M5 to M9 straps), the clock tree's nets, the pins and the outline stay
as they are. Only signal wires on M2 to M7 and their vias change. To use a
spare gate, cut its inputs from the tie net, wire them and its output into
the fix, and clear its dont_touch. To use a spare flop, cut its D from the
tie and wire it to the new logic; its QN already drives the next register's
SI of its chain, so it stays scanned, and the fix adds its own loads to QN
(the flop inverts). Its clock is ungated: an enable must be built from
spare gates (the AO22 and inverter as a mux around QN). The routed database
takes the fix as an ECO: global routing in incremental mode, the changed
connections, the old wires of every touched net destroyed, and detailed
routing of those nets. A sign-off of the patched layout should hold the
placement, the clock tree, the pins and the outline against this release's
final DEF, with the spare cells that the fix used listed as the change.

Metal-only revision
-------------------

Release 1.4 takes release 1.3's routed database and changes its wiring
alone, with nine of its spare cells. Every figure of section Compact
derivative holds for it unless this section says otherwise. Measured figures
come from its whole sign-off (run metal2) and the project's scripts on the
same layout with that run's parasitics (runs/metal2.rst).

What stays
~~~~~~~~~~

- The abstract: ``make check-views RELEASE=1.4`` found release 1.4's LEF
  equal to release 1.3's, 2,944 lines (``LEF against earlier``); the outline,
  every pin's shape, layer and place, and the obstructions are release 1.3's.
- The ports, the constraints of both modes (the SDC files are the same files)
  and the port budgets.
- Every cell's master, place and orientation (196,599 cells of the DEF, fill
  and taps included, by the spare map check; 198,264 cell placements of the
  GDS, by the GDS comparison), the base layers, V7, M8, V8 and M9, the pins
  and the clock tree (sign-off's ``frozen`` check against release 1.3's
  final DEF: 0 changes).
- The scan chains: 16 chains of the same order and lengths, the spare flops
  where they were (the scan description differs from release 1.3's only in
  the netlist's digest that it names).

What changes
~~~~~~~~~~~~

The masks that the revision orders are those of the layers that differ
between the two GDS files (``make gds-layers``, runs/metal_layers.txt; the
list is ``pipal_tja_changed_layers.txt`` in the views):

::

    M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6

M2 to M6 carry added and removed wires and vias; M1 differs only in the
landing shapes of 29 added and 22 removed V1 vias. V6, M7 and every layer
below M1 are equal.

The fix uses nine spare gates in two clusters, c5r3 and c5r4, and moves the D pins of four
registers (``u_grid.op_lt_q``, ``op_eq_q``, ``op_gt_q`` and
``u_ring.frame[16]``) to nets that the spares drive:

=====================  ===============================================
cluster                used spares
=====================  ===============================================
c5r3                   ``ao22x1_0``, ``aoi22x1_0``, ``invx1_0``,
                       ``invx2_0``, ``nand2x1_0``, ``nand2x1_1``,
                       ``nor2x1_0``
c5r4                   ``ao22x1_0``, ``nor2x1_0``
=====================  ===============================================

``pipal_tja_spares.csv`` in the views, the same file as
doc/spare_map_1.4.csv, marks these nine ``used``; 801 spare cells remain,
all 90 spare flops among them.

Timing and clocks
~~~~~~~~~~~~~~~~~

The clock tree is release 1.3's, and ``core_clk`` reaches its 15,174 clock
pins 223.7 to 234.7 ps after the pin at SS (skew 11.0 ps) and 146.1 to
157.6 ps at FF (11.5 ps), as in release 1.3 (``make clock-trace`` on the
parasitics of run metal2). The timing models of release 1.4 hold the same
arcs and tables as release 1.3's; compared number by number, the largest
difference was 0.06 ps at SS and 0.019 (a pin capacitance, fF) at FF,
both from the extraction of the changed wires. The views check gave the
same minimum periods (793.9 and 456.4 ps on ``core_clk``, 948.6 and 521.4 ps
on ``ring_clk``) and the same nearest egress output (``out_tkeep[14]``,
349.1 ps at SS and 206.4 ps at FF). A chip that balanced its trees for
release 1.3 needs no change for release 1.4.

Hold at FF is handed over at 13.1 ps in func and shift, as before. The
paths through the changed logic have at least +413.8 ps of setup slack at
SS and +58.0 ps of hold slack at FF (runs/metal2.rst).

Power and drop
~~~~~~~~~~~~~~

On the workload, sign-off estimated 63.18 mW at TT, as for release 1.3,
46.65 mW of it in the SRAMs (20 mW from their 3 and 4 mW estimates, which
sign-off adds to 26.65 mW from the macros' own Liberty), and a static drop
of 1.19% on VDD and 0.85% on VSS.

Power recovery
--------------

Release 1.6 is release 1.5, the power recovery of release 1.4, with the
counter repair, in a new layout of its own. The standard cells draw 14.49 mW
over the workload's join window, against 17.65 mW in release 1.4. Its die,
pins, pin order and M8 and M9 grid are release 1.4's, and so is its
abstract, line for line, so it drops into release 1.4's and release 1.5's
place on the chip's floorplan and supply grid. Its clock latency is neither
release 1.4's nor release 1.5's, so the chip balances its clock against
release 1.6's own timing models. Measured figures come from its whole
sign-off (run repair1) and the project's scripts on the same layout with
that run's parasitics (runs/repair1.rst). Release 1.5's layout (run
lowpower1, runs/lowpower1.rst) is built at commit f156562.

What stays
~~~~~~~~~~

- The abstract: ``make check-views RELEASE=1.6`` found release 1.6's LEF
  equal to release 1.4's, 2,944 lines (``LEF against earlier``).
- The ports, the pins and their order, the outline and the M8, V7, V8 and
  M9 supply grid (sign-off's ``frozen`` check against release 1.4's final
  DEF: 0 changes), the constraints of both modes and the port budgets.
- The function at the ports, codes 0 to 7, except the counter copies after
  a core reset (below). Release 1.6's synthesis is proved equal to release
  1.4's RTL with the counter repair alone at every register and output.
- 16 scan chains, 45 spare clusters of the same cell mix
  (doc/spare_map_1.6.csv, ``pipal_tja_spares.csv`` in the views), so that
  metal-only fixes stay possible.

What changes
~~~~~~~~~~~~

- ``REVISION`` reads ``8'h04``. A core reset that closely follows a job end
  leaves ``PAIR_COUNT``, ``CYCLE_COUNT`` and ``STALL_COUNT`` with that job's
  figures or the earlier ones, where release 1.5 could leave them at 0
  (*Pipal-TJA interface*, section Resets). Host software that works round
  the fault on ``REVISION`` ``8'h03`` or lower can drop it on ``8'h04``.
- Every mask: the placement, the clock tree and all routing are new again.
  The scan chains hold other flops in another order (1,011 or 1,012 on
  chains 0 to 14, 392 on chain 15), so the tester takes release 1.6's
  ``pipal_tja_scan.json``. The clock gates number 325, and every one of them
  has its test enable on ``scan_en``.

Clock latency
~~~~~~~~~~~~~

``core_clk`` reaches its 15,174 register and SRAM clock pins 233.9 to
268.0 ps after the pin at SS (skew 34.2 ps) and 139.6 to 159.7 ps at FF
(20.0 ps), by ``make clock-trace`` on the parasitics of run repair1,
against release 1.5's 252.4 to 281.6 ps and 149.0 to 170.1 ps and release
1.4's 223.7 to 234.7 ps and 146.1 to 157.6 ps. The timing models give these
clock-tree paths for a rising 20 ps clock slew at the pin:

==========  =======  ====================  ====================  ====================
clock       corner   release 1.6           release 1.5           release 1.4
==========  =======  ====================  ====================  ====================
core_clk    SS       185.1 to 232.4 ps     201.7 to 241.6 ps     188.0 to 211.0 ps
core_clk    FF       116.5 to 143.2 ps     125.6 to 151.3 ps     128.3 to 144.7 ps
ring_clk    SS       105.8 to 117.6 ps     113.9 to 132.6 ps     111.3 to 119.4 ps
ring_clk    FF       63.7 to 71.7 ps       70.2 to 81.3 ps       74.7 to 80.2 ps
==========  =======  ====================  ====================  ====================

A chip balanced for release 1.4 would see ``core_clk`` inside the block up
to 21.4 ps later at SS, which its ingress and egress timing at the block's
edge does not allow for, so the chip must time its top against release
1.6's models and balance its trees again. The views check found minimum
periods of 796.6 ps (SS) and 457.5 ps (FF) on ``core_clk`` and 838.8 and
465.8 ps on ``ring_clk``, and the egress output nearest between the corners
is ``out_tdata[97]`` (374.1 ps at SS, 205.0 ps at FF).

Hold at FF is handed over at 13.4 ps in func and shift (sign-off), and setup
at SS has +42.9 ps of slack in func.

Power and drop
~~~~~~~~~~~~~~

On the workload over the join window (2,000 to 7,000 ns), sign-off
estimated 61.15 mW at TT, against 64.30 mW for release 1.4: 46.66 mW in the
SRAMs, which this release leaves as they were (20 mW from their 3 and 4 mW
estimates, which sign-off adds to the macros' own Liberty), and 14.49 mW in
the standard cells, against 17.65 mW. The static drop is 1.19% on VDD and
0.85% on VSS.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asynchronous and active low, and each
acts on its own domain alone. Each is synchronised by two flops in its domain,
so the domain's clock must run while the pin is low, and the pin must stay low
for at least four cycles of that clock (3.3 ns for the core, and 16 ns for the
ring at 250 MHz or 160 ns at 25 MHz).

The DMA that feeds ``in_*`` must be reset together with the core, and it must
not send the rest of a job that a core reset has cut. The configuration
registers are reset by neither pin, so the host writes them all before the
first job.

Scan
----

=========  ===========  =============  ===============================
mode       ``scan_en``  ``scan_mode``  clocks
=========  ===========  =============  ===============================
func       0            0              ``core_clk`` 1.2 GHz,
                                       ``ring_clk`` 25 to 250 MHz
shift      1            1              both at 200 MHz
=========  ===========  =============  ===============================

The chip must hold both pins at 0 in normal operation. The block has 16
chains, from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 14 run on
``core_clk`` and hold 1,004 to 1,007 flops each, and chain 15 runs on
``ring_clk`` with 392 flops (15,468 flops in all). The ECO put its two new
registers into chain 10, which holds 1,007 flops in release 1.1 and 1,005 in
release 1.0. Every stage inverts, so a
chain of odd length returns the shifted pattern inverted: chains 1 to 14 do,
and chains 0 and 15 do not. The stitcher keeps the flops behind one clock gate
together in a chain, so most hops stay inside one branch of the tree.

``pipal_tja_scan.json`` is the tester's description. It is traced in the
routed netlist from each ``scan_out`` back to its ``scan_in`` and checked
against the flow's scan report. Its ``format`` object explains every key,
and ``modes`` gives ``scan_en`` and ``scan_mode`` in each mode. Each entry of
``chains`` holds the chain's number, clock and capture edge, its scan-in,
scan-out, scan enable and scan mode pins with their active values, its
length, the cells between its last register and ``scan_out``, and whether
it returns the pattern inverted. Its ``registers`` list runs from
``scan_in`` (position 0) to ``scan_out``, with each register's instance,
cell, the buffers and inverters on the link into its SI, and its load and
unload polarity (``same`` or ``inverted``). In ``scan_mode`` the synchronised
resets are held inactive, so the reset pins do not disturb shift or capture.

SRAMs
-----

The four ``fakeram7_256x32`` key banks and the two ``fakeregfile_128x64``
halves of the pair buffer have typical views only. Both timing models use
those same views, with a 10% derate, so every SRAM timing figure in them is an
estimate at SS and at FF. Their power is an estimate of 3 mW for each
``fakeram7_256x32`` and 4 mW for each ``fakeregfile_128x64``.
