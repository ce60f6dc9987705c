make signoff from a clean checkout of release 1.4 (clean5)
===========================================================

A fresh clone of the release commit 1de3212, with ``build`` linked to an
empty folder, ran ``make signoff`` on 2026-12-22. It took 154 minutes
(9,255 s) on eight cores: release 1.0's synthesis and flow to GDS, release
1.1's copy, synthesis, cone patch and ECO stages to GDS, the speed grade's
synthesis and flow to GDS, the compact derivative's flow with its hold ECO
stage to GDS, release 1.4's twice-patched copy and synthesis and its ECO
stage to GDS, the five whole sign-off runs one after the other, and the
project's scripts on the five layouts. The release run metal_release, the
CI run below and two chains of DRC draws ran beside it for part of that
time, so the time is not that of an idle machine. It ended with exit 0, and
every line it printed for a sign-off run or a project check passed (0 lines
starting with FAIL; clean5_report.txt beside this record):

::

    SIGNOFF PASS pipal_tja: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pipal_tja_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS pipal_tja_1400: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS pipal_tja_compact: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS pipal_tja_metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    release 1.0: PASS check_floorplan, scan_shift, reset_state, clock_figures, fixed_paths,
                 hold_endpoints_func, hold_endpoints_shift, clock_trace
    release 1.1: PASS scan_shift, reset_state, clock_figures, fixed_paths, hold_endpoints_func,
                 hold_endpoints_shift, clock_trace, eco_paths (func, shift)
    release 1.2: PASS scan_shift, reset_state, clock_figures, fixed_paths, hold_endpoints_func,
                 hold_endpoints_shift, clock_trace
    release 1.3: PASS scan_shift, reset_state, clock_figures, fixed_paths, hold_endpoints_func,
                 hold_endpoints_shift, clock_trace, check_floorplan (floorplan, placement and
                 routed layout), pin table, spare map
    release 1.4: PASS scan_shift, reset_state, clock_figures, fixed_paths, hold_endpoints_func,
                 hold_endpoints_shift, clock_trace, metal_paths (func, shift), check_floorplan
                 (routed layout), spare map, change list, GDS layers

The five final DEFs:

=======  ==================  ==================================
release  final DEF           against earlier records
=======  ==================  ==================================
1.0      ``fe81e2f6...``     same as clean4
1.1      ``41ebe2f8...``     same as clean4
1.2      ``7916503c...``     same as clean4
1.3      ``03b7dbd7...``     same as clean4 and compact_signoff2
1.4      ``db1c5816...``     same as metal2
=======  ==================  ==================================

Release 1.4's GDS in the clone differs from the working copy's of run
metal2 in the library's dates of its header (the first difference is byte
18); ``scripts/gds_layers.py`` found every cell, placement and layer of
the two equal. The lock check was not applicable in the clone, which has no
locked copy of the limits beside it; the release run metal_release in the
working copy compared it and passed. Each configuration's record check
compared its figures with the rows of runs/signoff.csv and passed (26, 26,
26, 27 and 30 items).

The layout stages of release 1.3 took 1 to 52 s each (placement, clock
tree, routing, hold ECO and finishing: 52, 49, 50, 26 and 19 s), release
1.4's ECO stage 15 s, and each GDS merge 1 to 1.5 minutes.

Views
-----

In the same clone, after ``make signoff``, ``make views check-views
RELEASE=1.4`` wrote release 1.4's views with a manifest naming commit
1de3212 (not dirty) and passed; release 1.3's views were written first, for
the abstract comparison, which found the two LEF files equal (2,944 lines).
The four broken-copy targets failed on their broken items as they should
(runs/views_1.4.txt).

CI
--

``.ci/run`` on a fresh clone of 882b1b6 (the release commit's design,
flow, scripts and tools, with later records and documents), with an empty
HOME, ran every step of ``make test`` and passed: 22 passed, 0 failed in
747 s, beside this ``make signoff``. The six new steps are release 1.4's
bench through sign-off, its bench checks, the ANY study on the RTL, its
failing expectation, the change list check against the committed spare
maps, and the change list check's nine bad lists.
