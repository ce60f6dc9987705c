DRC draws on the final layout
=============================

The deck checks 46 of the die's 228 windows in a run, drawn by a seed. On
the final layout (commit 43c221b, DEF digest ``fe81e2f6...``, GDS
``ac3cc32e...``) the deck ran alone with sixteen more seeds, each with
its own output folder, from a copy of the final DEF and GDS:

::

    signoff run signoff/pipal_tja.toml -D flow=build/flow_drc -j 3 --only drc --seed N --out build/signoff/drc_seedN

The default draw is the one of the whole run close2.

======  ======  ================  ===============================  =========
seed    result  judged markers    markers in rules stock blocks    minutes
                                  break too (not judged)
======  ======  ================  ===============================  =========
close2  pass    0                 42,696                           in run
4       pass    0                 40,993                           11.1
5       pass    0                 42,120                           10.7
6       pass    0                 41,544                           11.2
7       pass    0                 42,321                           13.1
8       pass    0                 41,395                           11.4
9       pass    0                 40,793                           10.8
10      pass    0                 42,977                           11.7
11      pass    0                 42,958                           12.3
12      pass    0                 42,229                           13.4
13      pass    0                 43,092                           13.2
14      pass    0                 42,654                           12.7
15      pass    0                 42,287                           13.8
16      pass    0                 41,826                           12.4
17      pass    0                 42,006                           13.2
18      pass    0                 43,263                           12.7
19      pass    0                 43,224                           14.1
======  ======  ================  ===============================  =========

Seeds 12 to 19 were run after the release commit, on the same DEF and GDS,
to widen the sample. Every draw also held the GDS to the database (no wire,
via, pin or cell missing or different).

``scripts/drc_windows.py`` places each drawn window in the die's 19 x 12
grid. A window's layout holds the design clipped to the window and a halo of
about 0.6 um, and on most layers the bounding box is that clip box, so the
script takes the box edges that most layers with 50 shapes or more share,
and the box's centre gives the window's place. Its first version placed a
window by the cells' active layer alone, which sits off centre where a
window beside an SRAM is half empty, and counted 163 and 181 windows with 47
never drawn. To recount (run drc_recount), seeds 4 to 19 were drawn again on the
layout of run make_signoff2, whose DEF is the same file (``fe81e2f6...``); each passed
again with the same count of stock-rule markers as in the table, and the
default draw is that of make_signoff2's release 1.0 run:

::

    scripts/drc_windows.py --die 181.008 113.13 build/signoff/pipal_tja build/signoff/drc_seed{4..11}
    together 165 of 228 windows
    scripts/drc_windows.py --die 181.008 113.13 --missing build/signoff/pipal_tja build/signoff/drc_seed{4..19}
    together 186 of 228 windows

The default draw and seeds 4 to 11 covered 165 windows (72%), and with
seeds 12 to 19, 186 (82%). None holds a judged marker. Of the 42 windows
never drawn, 27 lie in the three grid columns of the SRAMs (x 0 to 9.5,
28.6 to 38.1 and 171.5 to 181.0 um), which the deck takes as black boxes
with their LEF pins. The other 15 lie mostly along the north and south
edges of the die:

::

    x 9.5-28.6 y 0-9.4, x 66.7-85.7 y 103.7-113.1, x 104.8-114.3 y 0-9.4,
    x 123.8-152.4 y 103.7-113.1, x 162.0-171.5 y 0-18.9 and 103.7-113.1,
    x 66.7-76.2 y 84.8-94.3, x 104.8-114.3 y 75.4-94.3, x 152.4-162.0 y 75.4-84.8

Those 42 windows were not checked on this layout. Why the draws kept missing
them was not found out. The script stops with an error on a folder
without window layouts, as it did on the parasitics folder of close2, and
on a draw whose windows fall on fewer places than it has layouts.

Release 1.1
-----------

The ECO of release 1.1 (run eco1) touched 31 windows. A seed draws the same
windows on both layouts (seed 5 drew the same 46 on each), so the draws
above show which seeds reach them: the default draw holds 6, and seeds 5,
10, 8, 11 and 18 hold 24 more. Those five ran on the ECO layout (DEF
``41ebe2f8...``, GDS ``20b2af2d...``), each from a copy of the final DEF and
GDS:

::

    signoff run signoff/pipal_tja_eco.toml -D flow=build/eco_drc -j 3 --only drc --seed N --out build/signoff/eco_drc_seedN
    scripts/drc_windows.py --die 181.008 113.13 --touched build/flow/final.def build/eco/flow/final.def \
        build/signoff/eco1 build/signoff/eco_drc_seed{5,10,8,11,18}
    129 nets changed or removed; 31 windows touched
      x 104.8-114.3 y  84.8- 94.3  never drawn
    touched and drawn 30 of 31

======  ======  ================  ===============================  =========
seed    result  judged markers    markers in rules stock blocks    minutes
                                  break too (not judged)
======  ======  ================  ===============================  =========
eco1    pass    0                 42,698                           in run
5       pass    0                 42,133                           11.9
10      pass    0                 42,986                           12.6
8       pass    0                 41,399                           12.3
11      pass    0                 42,967                           11.8
18      pass    0                 43,258                           12.0
======  ======  ================  ===============================  =========

Eleven more seeds, 23 to 33 (run eco_drc_seeds2), ran on the ECO layout of
run make_signoff2 (the
same DEF ``41ebe2f8...``), in search of the one window left. With the default
draw of that run's ECO configuration they reach 30 of the 31 touched windows
again, and all eleven passed:

::

    scripts/drc_windows.py --die 181.008 113.13 --touched build/flow/final.def build/eco/flow/final.def \
        build/signoff/pipal_tja_eco build/signoff/eco_drc_seed{23..33}
    together 178 of 228 windows
    129 nets changed or removed; 31 windows touched
      x 104.8-114.3 y  84.8- 94.3  never drawn
    touched and drawn 30 of 31

======  ======  ================  ===============================  =========
seed    result  judged markers    markers in rules stock blocks    minutes
                                  break too (not judged)
======  ======  ================  ===============================  =========
23      pass    0                 43,455                           8.6
24      pass    0                 43,176                           11.0
25      pass    0                 42,142                           10.9
26      pass    0                 40,341                           10.5
27      pass    0                 41,889                           10.8
28      pass    0                 43,552                           9.7
29      pass    0                 43,350                           9.8
30      pass    0                 43,321                           9.2
31      pass    0                 41,140                           9.2
32      pass    0                 42,998                           7.7
33      pass    0                 42,973                           7.7
======  ======  ================  ===============================  =========

The window at x 104.8 to 114.3 um, y 84.8 to 94.3 um holds wiring that the
ECO changed. None of the 28 draws named here reached it: the default draw and
seeds 4 to 19 on release 1.0, and seeds 5, 8, 10, 11, 18 and 23 to 33 on the
ECO layout (together 196 of the 228 windows). It was not checked.
