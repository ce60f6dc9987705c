make signoff from a clean checkout of release 1.1
=================================================

A fresh clone of the release commit 9209db3, with ``build`` linked to an
empty folder, ran ``make signoff`` and then ``make views check-views`` and
``make views check-views RELEASE=1.0``. The first took 35 minutes on eight
cores (release 1.0's synthesis and flow to GDS, the ECO's copy, synthesis,
cone patch and stages to GDS, both whole sign-off runs and the project's
scripts on both layouts), with the release run release2 and a DRC draw
sharing the machine for most of that time. The views took 29 seconds. Every step ended with
exit 0. The figures of this run are the release figures.

::

    SIGNOFF PASS pipal_tja: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pipal_tja_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    release 1.0: PASS check-floorplan, scan_shift, reset_state, clock_figures, fixed_paths,
                 hold_endpoints_func, hold_endpoints_shift, clock_trace
    release 1.1: PASS scan_shift, reset_state, clock_figures, fixed_paths, hold_endpoints_func,
                 hold_endpoints_shift, clock_trace, eco_paths (func, shift)
    PASS check_views: 0 failed (release 1.1, build/views)
    PASS check_views: 0 failed (release 1.0, build/views_1.0)

The lock check was not applicable in the clone, which has no locked copy of
the limits beside it; the release run release2 in the working copy compared
it and passed. The excerpt of the run's lines is kept beside this record
(clean2_report.txt).

=============================  =========================  =========================
figure                         clean2                     eco1 and release2
=============================  =========================  =========================
release 1.0 synthesis netlist  ``050c199d...``            same, and as clean1
release 1.0 final DEF          ``fe81e2f6...``            same, and as clean1
patched synthesis netlist      ``5fd741b2...``            same
cone patch                     ``e826aa6f...``            same
release 1.1 final DEF          ``41ebe2f8...``            same
release 1.1 final GDS          ``e6cbf535...``            ``20b2af2d...``, same
                                                          shapes
setup, func SS                 +43.1 ps                   +43.1 ps
setup, shift SS                +527.3 ps                  +527.3 ps
hold, FF, both modes           +13.5 ps                   +13.5 ps
core_clk insertion, skew, SS   238.9 ps, 13.9 ps          the same
SLVT share                     5.0% (2,441 of 48,607)     5.0%
cells added, removed           35, 22                     35, 22
cells moved, resized           0, 0                       0, 0
nets rerouted                  129                        129
IR drop VDD, VSS               1.31%, 0.73%               1.31%, 0.73%
power on the workload          62.98 mW                   62.98 mW
pair_cycles, stall duty        1,055.9, 30.81%            the same
=============================  =========================  =========================

The GDS streams differ only in the dates that the stream writer stamps, as in
run clean1; the DEF they are streamed from is the same file, byte for byte.
The views manifest of release 1.1 names release 1.1 and commit
``9209db3ff54e...`` with no local change, and release 1.0's names release
1.0 and the same commit. The views check passed on both: the outline and the
357 pins in the LEF and both models, the SS over FF periods (``core_clk``
797.1 and 443.3 ps, ``ring_clk`` 917.1 and 513.3 ps on release 1.1), the 16
scan chains with 15,468 registers (chain 10 with 1,007) and every size and
SHA-256 of the manifest.
