Release run of release 1.1
==========================

``signoff run signoff/pipal_tja_eco.toml -j 6 --release`` judged the ECO
layout at the release commit 9209db3, the layout of run eco1 (final DEF
``41ebe2f8...``, GDS ``20b2af2d...``). It ended in SIGNOFF PASS with 30
checks passed and nothing open: no check failed or was left out, and the
configuration lists no pending item. Antennas, rebuilt views, levels and
faults were not applicable. The frozen check and the ECO's goals passed, and
the record check compared the run's figures with the rows that eco1 wrote to
runs/signoff.csv, all 26 matching. It took 19.4 minutes on six cores, beside
the clean-checkout build of run clean2 and a DRC draw.

::

    PASS  frozen       11 of 11 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        7 of 7 items passed
    PASS  record       26 of 26 items passed
    SIGNOFF PASS pipal_tja_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal eco1's: setup +43.1 ps (func, SS), hold +13.5 ps (FF),
63.0 mW on the workload, a die of 20,477 um2 and ``pair_cycles`` 1055.9. The
excerpt of its report is kept beside this record (release2_report.txt).
