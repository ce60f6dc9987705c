Release 1.6's DRC draws (run repair_drc_seeds)
===============================================

Sign-off's DRC deck runs on 38 of the die's 187 windows a run, and
``--seed`` draws others. On release 1.6's layout (final DEF
``42893aa2...``, the layout of commit 0b3d942), beside the default draw of
run repair1, these draws ran in the working copy, each as ``signoff run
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
====  ========  ===============================

::

    python3 scripts/drc_windows.py --die 165.456 103.41 --grid 17 11 --missing \
      build/signoff/pipal_tja_lowpower build/signoff/repair_drc_seed{1..11}
    together 155 of 187 windows

So 155 of the 187 windows were drawn on release 1.6, all clean, and
32 were not checked. 27 of those lie in the three columns of
windows that hold the SRAMs (x 0 to 9.7 um and 29.2 to 38.9 um, the key
banks, and x 155.7 to 165.5 um, the pair buffer), which the draws reach
seldom; the others are x 58.4 to 68.1 um at y 28.2 to 47.0, x 68.1 to 77.9 at y 84.6 to 94.0, x 77.9 to 87.6 at y 9.4 to 18.8, and x 146.0 to 155.7 at y 0 to 9.4. Release 1.6 is a new layout of every layer,
so no window is known to hold less risk than another; the 32 stay
unchecked.
