DRC draws on release 1.2: s1400_drc_seeds
=========================================

Sign-off's DRC deck runs on 46 of the die's 228 windows a draw, and
``--seed`` draws others. Beside the default draw of the whole run
s1400_signoff1, 22 more draws ran on copies of the speed grade's final DEF
and GDS (``7916503c...``, ``6221e9cf...``) in ``build/s1400_drc``:

::

    signoff run signoff/pipal_tja_1400.toml -D flow=build/s1400_drc -j 3 --only drc --seed N \
      --out build/signoff/s1400_drc_seedN          # N = 4 to 17 two at a time, 18 to 25 four at a time

Every draw passed (``drc: 3 of 3 items passed``, 0 markers outside the rules
that stock blocks break too). Each took 14 to 23 minutes beside the other
runs of the machine.

``scripts/drc_windows.py`` placed each draw's windows on the die's 19 x 12
grid:

::

    python3 scripts/drc_windows.py --die 181.008 113.13 --missing \
      build/signoff/s1400_signoff1 build/signoff/s1400_drc_seed{4..17}
    together 191 of 228 windows

    python3 scripts/drc_windows.py --die 181.008 113.13 --missing \
      build/signoff/s1400_signoff1 build/signoff/s1400_drc_seed{4..25}
    together 194 of 228 windows

The eight draws of seeds 18 to 25 reached only three windows that the first
fifteen had not, so the draws do not fall evenly on the die, and more seeds
were not run. The 34 windows that none of the 23 draws reached were not
checked. 24 of them overlap an SRAM (the two columns of key banks at x 2.2
to 10.5 and 29.5 to 37.9 um, and the pair buffer at x 170.5 to 178.8 um),
where the deck sees only the macros' LEF pins. The other 10 cover standard
cells: 9 on the die's outer rows and columns of windows, and one inside it
(x 152.4 to 162.0 um, y 75.4 to 84.8 um):

::

      never drawn: x   0.0-  9.5 y   0.0-  9.4
      never drawn: x   0.0-  9.5 y  28.3- 37.7
      never drawn: x   0.0-  9.5 y  37.7- 47.1
      never drawn: x   0.0-  9.5 y  47.1- 56.6
      never drawn: x   0.0-  9.5 y  66.0- 75.4
      never drawn: x   0.0-  9.5 y  75.4- 84.8
      never drawn: x   0.0-  9.5 y  94.3-103.7
      never drawn: x   0.0-  9.5 y 103.7-113.1
      never drawn: x   9.5- 19.1 y   0.0-  9.4
      never drawn: x  19.1- 28.6 y   0.0-  9.4
      never drawn: x  28.6- 38.1 y   0.0-  9.4
      never drawn: x  28.6- 38.1 y   9.4- 18.9
      never drawn: x  28.6- 38.1 y  18.9- 28.3
      never drawn: x  28.6- 38.1 y  37.7- 47.1
      never drawn: x  28.6- 38.1 y  66.0- 75.4
      never drawn: x  28.6- 38.1 y  75.4- 84.8
      never drawn: x  28.6- 38.1 y  94.3-103.7
      never drawn: x  28.6- 38.1 y 103.7-113.1
      never drawn: x 104.8-114.3 y   0.0-  9.4
      never drawn: x 123.8-133.4 y 103.7-113.1
      never drawn: x 142.9-152.4 y 103.7-113.1
      never drawn: x 152.4-162.0 y  75.4- 84.8
      never drawn: x 162.0-171.5 y   0.0-  9.4
      never drawn: x 162.0-171.5 y 103.7-113.1
      never drawn: x 171.5-181.0 y   0.0-  9.4
      never drawn: x 171.5-181.0 y   9.4- 18.9
      never drawn: x 171.5-181.0 y  18.9- 28.3
      never drawn: x 171.5-181.0 y  37.7- 47.1
      never drawn: x 171.5-181.0 y  56.6- 66.0
      never drawn: x 171.5-181.0 y  66.0- 75.4
      never drawn: x 171.5-181.0 y  75.4- 84.8
      never drawn: x 171.5-181.0 y  84.8- 94.3
      never drawn: x 171.5-181.0 y  94.3-103.7
      never drawn: x 171.5-181.0 y 103.7-113.1
