Release run of release 1.4 (metal_release)
==========================================

``signoff run signoff/pipal_tja_metal.toml -j 8 --release --out
build/signoff/metal_release`` judged release 1.4's layout at commit 018d023,
which differs from the release commit 1de3212 only in the records of run
metal2 that it adds, on the layout of run metal2 (final DEF ``db1c5816...``), in the
working copy, where the locked files lie beside the project. It ended in
SIGNOFF PASS with 30 checks passed and nothing open: no check failed or was
left out, and the project has no pending list.
Antennas, rebuilt views, levels and faults were not applicable. The lock
check found 0 of 22 locked files missing or changed; the frozen check held
the base layers, V7 to M9, the ports, pins, pin order, outline and clock
tree to release 1.3's final DEF (10 items, 0 changes each); the two goals
passed (``bench_pair_cycles`` 1,055.9 of at most 1,056, ``nets_rerouted``
21 of at most 31); and the record check compared the run's figures with the
rows of runs/signoff.csv, 30 of 30 items passing. It took about 27 minutes
on eight cores beside ``make signoff`` of run clean5 and two DRC draws
(metal_release_report.txt beside this record):

::

    PASS  lock         3 of 3 items passed
    PASS  frozen       10 of 10 items passed
    PASS  slack        36 of 36 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        2 of 2 items passed
    PASS  record       30 of 30 items passed
    SIGNOFF PASS pipal_tja_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
