make signoff from a clean checkout of release 1.2
=================================================

A fresh clone of the release commit ca1170e, with ``build`` linked to an
empty folder, ran ``make signoff``. It took 79 minutes on eight cores:
release 1.0's synthesis and flow to GDS, release 1.1's copy, synthesis, cone
patch and ECO stages to GDS, the speed grade's synthesis and flow to GDS,
the three whole sign-off runs one after the other, and the project's
scripts on the three layouts, with DRC draws of release 1.2 on six more
cores for all but its last 18 minutes. It ended with exit 0, and every line it
printed for a sign-off run or a project check passed (clean3_report.txt
beside this record). The figures of this run are the release figures.

::

    SIGNOFF PASS pipal_tja: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pipal_tja_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS pipal_tja_1400: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    release 1.0: PASS check_floorplan, scan_shift, reset_state, clock_figures, fixed_paths,
                 hold_endpoints_func, hold_endpoints_shift, clock_trace
    release 1.1: PASS scan_shift, reset_state, clock_figures, fixed_paths, hold_endpoints_func,
                 hold_endpoints_shift, clock_trace, eco_paths (func, shift)
    release 1.2: PASS scan_shift, reset_state, clock_figures, fixed_paths, hold_endpoints_func,
                 hold_endpoints_shift, clock_trace

The lock check was not applicable in the clone, which has no locked copy of
the limits beside it; the release run release3 in the working copy compared
it and passed. The speed grade's record check compared its figures with the
rows of runs/signoff.csv that run s1400_signoff1 wrote, and passed.

=============================  =========================  =========================
figure                         clean3                     earlier runs
=============================  =========================  =========================
release 1.0 synthesis netlist  ``050c199d...``            same as clean2
release 1.0 final DEF          ``fe81e2f6...``            same as clean1, clean2
patched synthesis netlist      ``5fd741b2...``            same as clean2
cone patch                     ``e826aa6f...``            same as clean2
release 1.1 final DEF          ``41ebe2f8...``            same as clean2
speed grade netlist            ``00ff80e1...``            same as s1400_signoff1
release 1.2 final DEF          ``7916503c...``            same as s1400_signoff1
release 1.0, 1.1 setup, hold   +43.1 ps, +13.5 ps         as clean2
release 1.0, 1.1 power,        62.97 and 62.98 mW,        as clean2
leakage                        0.853 mW each
release 1.2 setup func, shift  +28.8 ps, +445.3 ps        as s1400_signoff1
release 1.2 hold FF, SS        +13.2 ps, +42.3 ps         as s1400_signoff1
release 1.2 IR VDD, VSS        1.53%, 0.85%               as s1400_signoff1
release 1.2 power, leakage,    73.04 mW, 0.873 mW,        as s1400_signoff1
SRAMs                          54.36 mW
release 1.2 insertion, skew    229.8 ps, 10.5 ps (SS)     as s1400_1
release 1.2 hold handed over   13.2 ps func, 13.2 shift   as s1400_1
release 1.2 fixed paths        +377.5 ps broadcast,       as s1400_1
                               +66.4 ps stall
=============================  =========================  =========================

The speed grade's leakage on the workload is 0.873 mW against release 1.1's
0.853 mW (+2.3%) at sign-off's power corner (TT), with 9.4% of its cells on
SLVT against 5.0%. Its total of 73.04 mW against 62.98 mW comes mostly from
the SRAMs' estimates, which scale with the frequency (54.36 against
46.65 mW for the SRAMs; each is the specification's estimates, 23.4 and
20 mW, added to the macros' own Liberty power, 31.0 and 26.6 mW).

The layout stages of the three releases took 1 to 28 s each (placement,
clock tree, routing and finishing of release 1.2: 23, 28, 24 and 10 s), and
each GDS merge about a minute; most of the 79 minutes went to the three
sign-off runs.
