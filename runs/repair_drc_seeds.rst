Release 1.6's DRC draws (run repair_drc_seeds)
===============================================

Sign-off's DRC deck runs on 38 of the die's 187 windows a run, and
``--seed`` draws others. On release 1.6's layout (final DEF
``42893aa2...``, the layout of commit 0b3d942), beside the default draw of
run repair1, these 33 draws ran in the working copy, one to three at a time, each as ``signoff run
signoff/pipal_tja_lowpower.toml -j 2 --only drc --seed N --out
build/signoff/repair_drc_seedN``. Every one passed, with 0 markers in the
rules that sign-off judges; the markers counted below lie in the rules that
stock blocks break too, which the deck does not judge.

====  ========  ===============================
seed  seconds   stock-rule markers, not judged
====  ========  ===============================
1     796       36771 in 12 rules
2     783       37451 in 12 rules
3     712       38800 in 12 rules
4     640       37648 in 12 rules
5     659       35610 in 12 rules
6     728       36694 in 12 rules
7     700       35838 in 13 rules
8     732       37254 in 12 rules
9     727       37704 in 13 rules
10    746       38385 in 12 rules
11    782       37872 in 12 rules
12    747       36359 in 12 rules
13    790       37142 in 12 rules
14    731       38058 in 12 rules
15    697       38433 in 12 rules
16    690       37567 in 13 rules
17    696       38647 in 12 rules
18    660       38701 in 13 rules
19    695       35276 in 12 rules
21    798       37303 in 12 rules
22    753       36478 in 12 rules
23    716       36453 in 12 rules
24    730       38114 in 13 rules
25    668       36582 in 12 rules
26    640       37101 in 12 rules
27    656       37053 in 12 rules
28    769       37470 in 12 rules
29    738       38616 in 12 rules
30    679       35938 in 13 rules
31    709       37482 in 12 rules
32    705       39033 in 13 rules
33    676       37282 in 12 rules
34    675       35704 in 12 rules
====  ========  ===============================

::

    python3 scripts/drc_windows.py --die 165.456 103.41 --grid 17 11 --missing \
      build/signoff/pipal_tja_lowpower build/signoff/repair_drc_seed{1..19} build/signoff/repair_drc_seed{21..34}
    together 166 of 187 windows

So 166 of the 187 windows were drawn on release 1.6, all clean, and 21
were not checked, every one of them in the three columns of windows that
hold the SRAMs (x 0 to 9.7 um and 29.2 to 38.9 um, the key banks, and
x 155.7 to 165.5 um, the pair buffer), which the draws reach seldom. Seeds 1 to 11
with the default draw reached 155 windows, and the 22 further seeds added
11. The draws were then stopped; seed 20 was stopped before its verdict and
is not counted. Release
1.6 is a new layout of every layer, so no window is known to hold less risk
than another; the 21 stay unchecked.
