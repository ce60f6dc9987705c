Pipal-TJA release 1.0
=====================

Release 1.0 is the ``pipal_tja`` hard macro at its frozen size: a 9 x 8
theta-join grid, four key banks and a two-half pair buffer in a die of
181.008 x 113.130 um, signed off at 1.2 GHz on ``core_clk`` and 250 MHz on
``ring_clk``. *Pipal-TJA integration* tells the chip how to place, clock,
power and constrain it, and *Pipal-TJA interface* describes its ports.

The release commit is bd1145d, tagged ``v1.0``, and it is built and judged
as a whole. ``make signoff`` on a
clean checkout of it, with an empty build folder, rebuilds the layout from
the RTL and runs the whole sign-off and the project's own checks (run
clean1), and ``signoff run signoff/pipal_tja.toml --release`` judges the same
layout with the release bars (run release1). Both gave SIGNOFF PASS, the
release run with nothing open. Run close2 is the closing run on the same
layout. Every figure below names the run that measured it.

Targets and measured figures
----------------------------

The SRAMs have typical views only, so every figure that involves their
timing or power is an estimate.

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

The throughput and the egress figures hold on the RTL and on the routed
netlist alike: sign-off's gate-level runs of the routed netlist printed the
same ``pair_cycles``, ``stall_duty_pct``, ``lost_pairs`` and
``duplicate_pairs``. The clock figures come from the project's clock trace
on sign-off's parasitics, with the constraints' derates.

The two fixed one-cycle paths meet with no timing exception. The key
broadcast from ``u_bcast.key_q`` to column 0 of every row has +478.0 ps of
setup slack at SS. The almost-full flags reach 191 clock-gate enables,
158 register D pins, and the address and chip enable of all four key banks,
with +58.2 ps at SS over all of them.

What the release holds
----------------------

``make views`` writes the hand-off set from the release layout into
``build/views/``: GDS, LEF abstract, Liberty at SS and at FF, the routed
netlist, SPEF, the SDC of both modes, the scan chain description and a
manifest with the size, SHA-256, corner and commit of every file. None of
these is committed. ``make check-views`` checks them against the layout and
against each other.

Closed since the first signed-off layout
----------------------------------------

- Clock skew is 13.9 ps at SS, down from 49.5 ps. The tree builder had
  skipped its balancing pass at a 40 ps bound; the M7 straps played no part.
- Hold at FF is +13.5 ps, up from +4.5 ps. The scan hops that held every
  worst endpoint now stay inside one clock gate's branch, and hold is
  repaired to 16 ps.
- The DRC deck ran on sixteen more draws of the final layout, all clean.
- The merge invariant behind the surviving mutant is asserted in every
  bench run.
- The ring clock period is bounded at 12 ns, and the core reset runs at that
  period in the bench.

Known limits
------------

- The SRAMs have typical views only. Their timing carries a 10% derate in
  both models, and their power is an estimate, so IR and SRAM timing
  figures are estimates.
- The DRC deck checks 46 of the 228 windows a draw. The seventeen draws of
  the final layout (run drc_seeds) together covered 181 windows. Of the 47
  never drawn, 32 lie over the SRAM columns, and none of them was checked
  on this layout.
- One mutant of the first draw survives. Its logic is read only in a state
  that the asserted invariant rules out; the invariant is not proved.
- Hold at the chip's flat timing was not measured. The block hands over at
  least 10 ps at FF for it.

Rebuilding and checking
-----------------------

From a clean checkout, with ``build/`` empty or a link to an empty folder:

::

    make signoff     # RTL to GDS, the whole sign-off and the project's checks
    make views       # the hand-off views and their manifest
    make check-views

The build needs the ``signoff`` command, the four team tools named in the
repository's tool notes, Verilator, OpenROAD and KLayout, and the ASAP7
platform under ``$FLOW_HOME``. On eight cores ``make signoff`` took 19
minutes in run clean1, with another sign-off run sharing the machine.
