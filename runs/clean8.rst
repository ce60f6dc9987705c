make signoff from a clean checkout with release 1.6 (clean8)
============================================================

A fresh clone of commit 0b3d942, placed beside the locked limits so that
sign-off's lock check compared them, with ``build`` linked to an empty
folder, ran ``make -j2 signoff`` on 2026-12-23. Commit 0b3d942 holds
release 1.6's RTL patches, bench patch, make rules, sign-off configurations
and the record of run repair1; later commits changed documents, tool notes
and run records only.

It ended with exit 0 after 118 minutes (7,084 s, 19:33 to 21:31):

- the six releases' copies, syntheses and flows to GDS, two at a time
  (19:33 to 19:41, about 8 minutes);
- the six whole sign-off runs in two lanes side by side, three jobs each:
  releases 1.0, 1.1 and 1.2 in one lane, 1.3, 1.4 and 1.6 in the other
  (19:41 to 21:25, 104 minutes; 29 to 44 minutes a configuration, release
  1.6's from 20:41 to 21:25);
- the project's scripts on the six layouts and release 1.6's synthesis
  against release 1.4's RTL with the repair (21:25 to 21:31).

CI (below) ran beside it from 19:43 to 19:55, and release 1.6's DRC draws
ran in the working copy one at a time at two jobs each
(runs/repair_drc_seeds.rst). The memory in use, sampled every 20 s from
19:42, peaked at 28.0 GB of 47 GB at 19:47, with CI running; no process was
killed.

Every configuration gave SIGNOFF PASS, the lock check included, and the
project's checks printed 537 PASS lines, none starting with FAIL and no
``FAILED`` line (clean8_report.txt beside this record holds the verdicts
and each check's summary line):

::

    SIGNOFF PASS pipal_tja: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pipal_tja_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pipal_tja_1400: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pipal_tja_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pipal_tja_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pipal_tja_lowpower: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each configuration's record check compared its figures with the rows of
runs/signoff.csv and passed (26, 26, 26, 27, 30 and 31 items), so release
1.6's figures are those of run repair1 and those of releases 1.0 to 1.4 are
unchanged. The lock check passed in every configuration, and the frozen
checks of releases 1.1 to 1.4 and 1.6 passed against their earlier
releases' DEFs. Release 1.6's sign-off ran the bench's ``copy_reset`` runs
at 4, 16 and 40 ns on the RTL and, in its gate simulation, on both
netlists.

The six final DEFs:

=======  ==================  ====================================
release  final DEF           against earlier records
=======  ==================  ====================================
1.0      ``fe81e2f6...``     same as clean5, clean6 and clean7
1.1      ``41ebe2f8...``     same as clean5, clean6 and clean7
1.2      ``7916503c...``     same as clean5, clean6 and clean7
1.3      ``03b7dbd7...``     same as clean5, clean6 and clean7
1.4      ``db1c5816...``     same as clean5, clean6, clean7, metal2
1.6      ``42893aa2...``     same as repair1
=======  ==================  ====================================

CI
--

``.ci/run`` on a fresh clone of 0b3d942 with an empty HOME ran every step
of ``make test``, sign-off's bench on release 1.6 and the ``copy_reset``
runs on release 1.5's RTL included, and passed: 30 passed, 0 failed in
691 s, while this run's builds and first sign-off runs shared the machine.

``.ci/run`` again on a fresh clone of 73a27a5 (documents and run records
added to 0b3d942), with an empty HOME and only the end of the DRC draws
beside it: 30 passed, 0 failed in 535 s.
