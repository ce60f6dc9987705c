make signoff from a clean checkout of release 1.5 (clean6)
==========================================================

A fresh clone of the release commit d5a93d2, with ``build`` linked to an
empty folder, ran ``make signoff SIGNOFF_LANE_JOBS=4`` on 2026-12-23. It
took 140 minutes (8,401 s): the six releases' copies, syntheses and flows to
GDS, one after the other (about 29 minutes), the six whole sign-off runs in
three lanes of two at four jobs each (about 100 minutes), and the project's
scripts on the six layouts (about 10 minutes). The release run
lowpower_release, a DRC draw and the views of the working copy ran beside
it for its first 85 minutes.

It ended with exit 2. Four configurations gave SIGNOFF PASS, and releases
1.0 and 1.2 failed one item each, the routing check's rules item, whose
tile process the kernel killed for memory (``openroad exited with -9``;
the kernel's log shows two ``Out of memory: Killed process ... openroad.bin``
lines of about 7.5 GB each). Every other item of those two runs passed.
Their routing check ran again alone in the same clone and passed
(``--only routing``, 628 and 560 s). Whole runs of both configurations then
started again in the same clone at three jobs each
(``build/signoff/pipal_tja_whole2``, ``pipal_tja_1400_whole2``). When this
record was written they had not ended: release 1.0's had passed 25 checks
(routing, DRC and gate simulation among them) and release 1.2's 20 (routing
among them), and neither had failed one. Both stopped there, with the end
of the working session, before their last checks and with no SIGNOFF line;
their logs end at 25 and 20 passed, 0 failed. Release 1.0's and 1.2's whole
runs from a clean checkout are in run clean7 instead. Every project script passed on all six
layouts, 0 lines starting with FAIL (clean6_report.txt beside this record):

::

    SIGNOFF FAIL pipal_tja (not signed off): 27 passed; failed: routing; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pipal_tja_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF FAIL pipal_tja_1400 (not signed off): 28 passed; failed: routing; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS pipal_tja_compact: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS pipal_tja_metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS pipal_tja_lowpower: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    signoff run signoff/pipal_tja.toml -j 3 --only routing       PASS  routing  6 of 6 items passed, 628 s
    signoff run signoff/pipal_tja_1400.toml -j 3 --only routing  PASS  routing  6 of 6 items passed, 560 s
    release 1.5: PASS scan_shift (16 chains), reset_state, clock_figures, fixed_paths,
                 hold_endpoints_func (13.7 ps), hold_endpoints_shift (13.7 ps), clock_trace,
                 scan_gate_enable (325 gates), check_floorplan (routed layout), spare map,
                 lowpower-equiv-1.4 (equivalent)
    releases 1.0 to 1.4: PASS, the same scripts as in clean5

So ``make signoff`` as committed at d5a93d2 did not pass from a clean
checkout on this machine with other runs beside it: three lanes of four
jobs need more than the 48 GB when their routing checks meet. Commit
0c44875 runs two lanes of three configurations at three jobs each, six
jobs in all, under the memory that the eight jobs of the serial runs
clean1 to clean5 used; that target has not been run from a clean checkout
yet.

The six final DEFs:

=======  ==================  ==================================
release  final DEF           against earlier records
=======  ==================  ==================================
1.0      ``fe81e2f6...``     same as clean5
1.1      ``41ebe2f8...``     same as clean5
1.2      ``7916503c...``     same as clean5
1.3      ``03b7dbd7...``     same as clean5
1.4      ``db1c5816...``     same as clean5 and metal2
1.5      ``18f52de5...``     same as lowpower1
=======  ==================  ==================================

Each configuration's record check compared its figures with the rows of
runs/signoff.csv and passed (26, 26, 26, 27, 30 and 31 items). The lock
check was not applicable in the clone, which has no locked copy of the
limits beside it; the release run lowpower_release in the working copy
compared it and passed. Release 1.5's layout stages took 1 to 30 s each
(placement, clock tree and routing 30, 30 and 29 s), and its GDS merge 55 s.

Views
-----

In the same clone, ``make views RELEASE=1.4`` and then ``make views
check-views RELEASE=1.5`` wrote release 1.5's views with a manifest naming
commit d5a93d2 and passed, the LEF equal to release 1.4's, 2,944 lines
(runs/views_1.5.txt).

CI
--

``.ci/run`` on a fresh clone of 0c44875 (the release commit's design, flow,
scripts and tools, with the two-lane ``make signoff`` and later records),
with an empty HOME, ran every step of ``make test`` and passed: 28 passed,
0 failed in 1,047 s, beside two sign-off runs in the clean clone. The six
new steps are release 1.5's patch hunk check with its bench hunk, its
placement, its floorplan check, the clock gates' test enables on its placed
netlist (325 gates) and the same check on a copy with one gate's test enable
tied low, and its early sign-off (SIGNOFF PARTIAL, 4 passed).
