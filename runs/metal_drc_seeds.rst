DRC draws on release 1.4: metal_drc_seeds
=========================================

Sign-off's DRC deck runs on 38 of the die's 187 windows a draw (a grid of
17 x 11 windows of 9.7 x 9.4 um), and ``--seed`` draws others. Beside the
default draw of the whole run metal2 (repeated by the release run
metal_release), eight more draws ran on release 1.4's final DEF and GDS
(``db1c5816...``) in ``build/metal/flow``, two chains of four beside the
other runs of 2026-12-22:

::

    signoff run signoff/pipal_tja_metal.toml -j 3 --only drc --seed N --out build/signoff/metal_drc_seedN

Every draw passed (``drc: 3 of 3 items passed``, 0 markers outside the rules
that stock blocks break too; 36,050 to 38,441 stock markers a draw). Each
took 16 to 20 minutes (the logs' times).

``scripts/drc_windows.py`` placed each draw's windows on the grid and, with
``--touched``, found the windows that the ECO touched: every routing point
of the 21 nets whose wiring changed or was removed between release 1.3's
final DEF and release 1.4's, and the places of the cells that it added or
moved (none). Six windows hold a changed wire, and the eight seeds drew the
four that the default draw had missed:

::

    python3 scripts/drc_windows.py --die 165.456 103.41 --grid 17 11 \
      --touched build/compact/flow/final.def build/metal/flow/final.def \
      build/signoff/pipal_tja_metal build/signoff/metal_release build/signoff/metal_drc_seed{1..8}
    together 145 of 187 windows
    21 nets changed or removed; 6 windows touched
      x  97.3-107.1 y  65.8- 75.2  pipal_tja_metal metal_release
      x  97.3-107.1 y  75.2- 84.6  metal_drc_seed7
      x  97.3-107.1 y  84.6- 94.0  metal_drc_seed4 metal_drc_seed8
      x  97.3-107.1 y  94.0-103.4  pipal_tja_metal metal_release
      x 107.1-116.8 y  84.6- 94.0  metal_drc_seed6 metal_drc_seed7
      x 107.1-116.8 y  94.0-103.4  metal_drc_seed5
    touched and drawn 6 of 6

After seed 4 three touched windows were drawn, after seed 6 five, after
seed 8 all six; a third chain of seeds (9 onwards) was stopped unfinished
once seed 7 and 8 had drawn the last one, and is not counted.

Together the nine draws reached 145 of the 187 windows. The 42 never drawn
were not checked on release 1.4; none holds a changed wire. Twenty-nine of
them lie in the three columns of windows that hold the SRAMs (x 0 to 9.7
and 29.2 to 38.9 um, the key banks, and x 155.7 to 165.5 um, the pair
buffer), the other 13 elsewhere. Release 1.3's draws reached 163 windows
of the same layout's base layers and of its wiring outside the six touched
windows (runs/compact_drc_seeds.rst).
