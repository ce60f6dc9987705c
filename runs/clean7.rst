make signoff from a clean checkout, two lanes (clean7)
======================================================

A fresh clone of commit 6bb2e4d, placed beside the locked limits so that
sign-off's lock check compared them, with ``build`` linked to an empty
folder, ran ``make -j2 signoff`` on 2026-12-23. Commit 6bb2e4d holds the
release commit d5a93d2's RTL, patches, constraints, flow, scripts and
limits unchanged; later commits changed the Makefile (the two-lane
``make signoff`` of 0c44875), the tool include (a tag option of the power
report) and records and documents only.

It ended with exit 0 after 204 minutes (12,220 s):

- the six releases' copies, syntheses and flows to GDS, two at a time
  (06:59 to 07:14, about 15 minutes);
- the six whole sign-off runs in two lanes side by side, three jobs each:
  releases 1.0, 1.1 and 1.2 in one lane, 1.3, 1.4 and 1.5 in the other
  (07:14 to 10:13, 179 minutes; 57 to 61 minutes a configuration);
- the project's scripts on the six layouts and release 1.5's synthesis
  against release 1.4's RTL (10:13 to 10:23, about 10 minutes).

Ten DRC draws of release 1.5 ran beside it in the working copy, two at a
time at two jobs each (runs/lowpower_release.rst), so the machine's 15 cores
held up to ten jobs. The memory in use, sampled every 20 s, peaked at 24.4 GB
in the build and at 32.2 GB during the sign-off runs (with two DRC draws),
of 47 GB; no process was killed.

Every configuration gave SIGNOFF PASS, the lock check included, and the
project's scripts printed 490 PASS lines, none starting with FAIL and no
``FAILED`` line
(clean7_report.txt beside this record):

::

    SIGNOFF PASS pipal_tja: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pipal_tja_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pipal_tja_1400: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pipal_tja_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pipal_tja_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pipal_tja_lowpower: 30 passed; not applicable: antenna, rebuilt, levels, faults
    release 1.0: PASS check_floorplan, scan_shift, reset_state, clock_figures, fixed_paths,
                 hold_endpoints_func, hold_endpoints_shift, clock_trace
    release 1.1: PASS scan_shift, reset_state, clock_figures, fixed_paths, hold_endpoints_func,
                 hold_endpoints_shift, clock_trace, eco_paths (func, shift)
    release 1.2: PASS scan_shift, reset_state, clock_figures, fixed_paths, hold_endpoints_func,
                 hold_endpoints_shift, clock_trace
    release 1.3: PASS the same, check_floorplan (floorplan, placement and routed layout),
                 pin table, spare map
    release 1.4: PASS the same, metal_paths (func, shift), check_floorplan, spare map,
                 change list, gds layers
    release 1.5: PASS the same, scan_gate_enable, check_floorplan, spare map,
                 lowpower-equiv-1.4 (equivalent)

Each configuration's record check compared its figures with the rows of
runs/signoff.csv and passed (26, 26, 26, 27, 30 and 31 items), so the
figures of releases 1.0 to 1.5 are those that the README gives. The lock
check passed in every configuration (two or three items), and the frozen
checks of releases 1.1 to 1.5 passed against their earlier releases' DEFs.

The six final DEFs:

=======  ==================  ====================================
release  final DEF           against earlier records
=======  ==================  ====================================
1.0      ``fe81e2f6...``     same as clean5 and clean6
1.1      ``41ebe2f8...``     same as clean5 and clean6
1.2      ``7916503c...``     same as clean5 and clean6
1.3      ``03b7dbd7...``     same as clean5 and clean6
1.4      ``db1c5816...``     same as clean5, clean6 and metal2
1.5      ``18f52de5...``     same as clean6 and lowpower1
=======  ==================  ====================================

So the two-lane ``make signoff`` of commit 0c44875 rebuilt and signed off
all six releases from a clean checkout, within the 3.5 hours that release
1.5 allows, where the three-lane form of run clean6 lost two routing checks
to memory. The machine had no other sign-off run beside it, only the DRC
draws.

CI
--

``.ci/run`` on a fresh clone of 10d1fd2 (this record's first commit), with
an empty HOME and nothing else on the machine, ran every step of ``make
test`` and passed: 28 passed, 0 failed in 809 s.
