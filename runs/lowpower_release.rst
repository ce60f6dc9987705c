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
default draw of lowpower1 (repeated by the release run), one more draw ran on
the same layout:

::

    signoff run signoff/pipal_tja_lowpower.toml -j 2 --only drc --seed 1 --out build/signoff/lowpower_drc_seed1

It passed (``drc: 3 of 3 items passed``, 0 markers outside the rules that
stock blocks break too) in 34 minutes. A second draw, seed 2, was stopped
before its end to free memory for run clean6, and seeds 3 and 4 never ran.

::

    python3 scripts/drc_windows.py --die 165.456 103.41 --grid 17 11 \
      build/signoff/pipal_tja_lowpower build/signoff/lowpower_release build/signoff/lowpower_drc_seed1
    together 67 of 187 windows

So 67 of the 187 windows were drawn on release 1.5, all clean, and 120 were
not checked. Release 1.5 is a new layout of every layer, so no window is
known to hold less risk than another.
