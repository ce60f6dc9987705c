Release run of release 1.2
==========================

``signoff run signoff/pipal_tja_1400.toml -j 8 --release`` judged the speed
grade's layout at the release commit ca1170e, the layout of runs
s1400_signoff1 and clean3 (final DEF ``7916503c...``, GDS ``6221e9cf...``),
in the working copy, where the locked files lie beside the project. It
ended in SIGNOFF PASS with 30 checks passed and nothing open: no check
failed or was left out, and neither tb/pending nor signoff/pending lists an
item. Antennas, rebuilt views, levels and faults were not applicable. The
lock check compared the project's copies with the locked files, the frozen
check held ports, pins, pin order, outline and M8, M9, V7 and V8 to release
1.1's final DEF, both goals passed (``bench_pair_cycles`` 1,055.9 of at most
1,056, die 20,477 um2), and the record check compared the run's figures with
the rows that s1400_signoff1 wrote to runs/signoff.csv, all 26 matching. It
took 26 minutes on eight cores, with the machine otherwise idle.

::

    PASS  lock         3 of 3 items passed
    PASS  frozen       8 of 8 items passed
    PASS  slack        36 of 36 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        2 of 2 items passed
    PASS  record       26 of 26 items passed
    SIGNOFF PASS pipal_tja_1400: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal s1400_signoff1's and clean3's: setup +28.8 ps (func, SS),
hold +13.2 ps (FF), 73.0 mW on the workload and ``pair_cycles`` 1,055.9. The
excerpt of its report is kept beside this record (release3_report.txt).
