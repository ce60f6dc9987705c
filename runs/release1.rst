Release run
===========

``signoff run signoff/pipal_tja.toml -j 8 --release`` judged the layout of
the release commit bd1145d, the same layout as run close2 (final DEF
``fe81e2f6...``, GDS ``ac3cc32e...``). It ended in SIGNOFF PASS with 29
checks passed and nothing open: no check failed or was left out, and the
configuration lists no pending item. Frozen, antennas, rebuilt views,
levels and faults were not applicable, as in close2. The record check
compared the run's figures with runs/signoff.csv (close2) and all 26
matched. It took 16.5 minutes on eight cores, beside the clean-checkout
build of run clean1.

::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       26 of 26 items passed
    SIGNOFF PASS pipal_tja: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal close2's to the last digit: setup +43.1 ps (func, SS),
hold +13.5 ps (FF), 63.0 mW on the workload, a die of 20,477 um2 and
``pair_cycles`` 1055.9. The excerpt of its report is kept beside this record
(release1_report.txt).
