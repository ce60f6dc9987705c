DRC draws on the final layout
=============================

The deck checks 46 of the die's 228 windows in a run, drawn by a seed. On
the final layout (commit 43c221b, DEF digest ``fe81e2f6...``, GDS
``ac3cc32e...``) we ran the deck alone with eight more seeds, each with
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
======  ======  ================  ===============================  =========

Every draw also held the GDS to the database (no wire, via, pin or cell
missing or different). ``scripts/drc_windows.py`` places each drawn window
in the die's 19 x 12 grid from its clip of the cells' active layer:

::

    scripts/drc_windows.py --die 181.008 113.13 build/signoff/close2 build/signoff/drc_seed{4..11}
    together 163 of 228 windows

The nine draws covered 163 of the 228 windows (71%), and none of them holds
a judged marker. The other 65 windows were not checked on this layout. The
script stops with an error on a folder without window layouts, as it did
on the parasitics folder of close2.
