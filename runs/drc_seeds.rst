DRC draws on the final layout
=============================

The deck checks 46 of the die's 228 windows in a run, drawn by a seed. On
the final layout (commit 43c221b, DEF digest ``fe81e2f6...``, GDS
``ac3cc32e...``) we ran the deck alone with sixteen more seeds, each with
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
via, pin or cell missing or different). ``scripts/drc_windows.py`` places
each drawn window in the die's 19 x 12 grid from its clip of the cells'
active layer:

::

    scripts/drc_windows.py --die 181.008 113.13 build/signoff/close2 build/signoff/drc_seed{4..11}
    together 163 of 228 windows
    scripts/drc_windows.py --die 181.008 113.13 build/signoff/close2 build/signoff/drc_seed{4..19}
    together 181 of 228 windows

The default draw and seeds 4 to 11 covered 163 windows (71%), and with
seeds 12 to 19, 181 (79%). None holds a judged marker. Of the 47 windows
never drawn, 32 lie in the three grid columns of the SRAMs (x 0 to 9.5,
28.6 to 38.1 and 171.5 to 181.0 um), which the deck takes as black boxes
with their LEF pins. The other 15 lie mostly along the north and south
edges of the die:

::

    x 9.5-28.6 y 0-9.4, x 66.7-85.7 y 103.7-113.1, x 104.8-114.3 y 0-9.4,
    x 123.8-162.0 y 103.7-113.1, x 162.0-171.5 y 0-18.9 and 103.7-113.1,
    x 66.7-76.2 y 84.8-94.3, x 104.8-114.3 y 75.4-94.3, x 152.4-162.0 y 75.4-84.8

Those 47 windows were not checked on this layout. We did not find out why
the draws kept missing them. The script stops with an error on a folder
without window layouts, as it did on the parasitics folder of close2.

Release 1.1
-----------

The ECO of release 1.1 (run eco1) touched 31 windows. A seed draws the same
windows on both layouts (seed 5 drew the same 46 on each), so the draws
above show which seeds reach them: the default draw holds 6, and seeds 5,
10, 8, 11 and 18 hold 24 more. We ran those five on the ECO layout (DEF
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

The window at x 104.8 to 114.3 um, y 84.8 to 94.3 um holds wiring that the
ECO changed, and no draw of either layout reached it, so it was not checked.
