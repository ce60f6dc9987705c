Release run of release 1.5 (lowpower_release) and its DRC draws
================================================================

``signoff run signoff/pipal_tja_lowpower.toml --release -j 3 --out
build/signoff/lowpower_release`` on the layout of run lowpower1 (commit
d5a93d2, final DEF ``18f52de5...``), in the working copy with the locked
files beside it: SIGNOFF PASS, 30 passed, nothing open, not applicable
antenna, rebuilt, levels and faults (runs/lowpower_release_report.txt). The
record check compared 31 figures with the rows that lowpower1 wrote to
runs/signoff.csv and passed. The run took 78 minutes at three jobs, beside
the clean build of run clean6.

DRC draws
---------

Sign-off's deck runs on 38 of the die's 187 windows a draw. Beside the
default draw of lowpower1 (repeated by the release run), ten more draws ran
on the same layout in ``build/lowpower/flow`` (final DEF ``18f52de5...``,
GDS md5 ``fd306211...``), seed 1 beside run clean6 (commit d5a93d2) and
seeds 2 to 10 in two chains beside run clean7, in the working copy at commit
6bb2e4d, whose layout is the same (run lowpower_drc_seeds):

::

    signoff run signoff/pipal_tja_lowpower.toml -j 2 --only drc --seed N --out build/signoff/lowpower_drc_seedN

Every draw passed (``drc: 3 of 3 items passed``, 0 markers outside the
rules that stock blocks break too):

====  ========  ===============================
seed  time, s   stock markers, not judged
====  ========  ===============================
1     2,053     36,740 in 13 rules
2     1,676     37,540 in 12 rules
3     1,674     38,398 in 12 rules
4     1,434     37,597 in 12 rules
5     1,442     36,015 in 13 rules
6     1,458     36,838 in 12 rules
7     1,503     36,099 in 12 rules
8     1,320     36,955 in 13 rules
9     1,280     37,751 in 12 rules
10    1,454     38,072 in 12 rules
====  ========  ===============================

::

    python3 scripts/drc_windows.py --die 165.456 103.41 --grid 17 11 --missing \
      build/signoff/pipal_tja_lowpower build/signoff/lowpower_release build/signoff/lowpower_drc_seed{1..10}
    together 153 of 187 windows

So 153 of the 187 windows were drawn on release 1.5, all clean, and 34
were not checked. Twenty-seven of those lie in the three columns of windows
that hold the SRAMs (x 0 to 9.7 um and 29.2 to 38.9 um, the key banks, and
x 155.7 to 165.5 um, the pair buffer), which the draws reach seldom; the
other seven are x 58.4 to 68.1 um at y 28.2 to 47.0, x 68.1 to 77.9 at
y 84.6 to 94.0, x 77.9 to 87.6 at y 9.4 to 28.2, and x 146.0 to 155.7 at
y 0 to 9.4 and 56.4 to 65.8. Release 1.5 is a new layout of every layer, so
no window is known to hold less risk than another; the 34 stay unchecked.
