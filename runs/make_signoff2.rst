make signoff on an empty build folder, both releases
====================================================

A new checkout of commit 6419fb2, with ``build`` linked to an empty folder,
ran ``make signoff`` and then ``make views check-views`` and
``make views check-views RELEASE=1.0``. The checkout held one local change,
to ``scripts/drc_windows.py`` (committed next as 5546fb6), which no build
step reads. ``make signoff`` took 34.5 minutes on eight cores, with a DRC
draw of three threads beside it; every step ended with exit 0.

::

    SIGNOFF PASS pipal_tja: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pipal_tja_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    release 1.0: PASS check-floorplan, scan_shift, reset_state, clock_figures, fixed_paths,
                 hold_endpoints_func, hold_endpoints_shift, clock_trace
    release 1.1: PASS scan_shift, reset_state, clock_figures, fixed_paths, hold_endpoints_func,
                 hold_endpoints_shift, clock_trace, eco_paths (func, shift)
    PASS check_views: 0 failed, report build/views/run/check/report.txt
    PASS check_views: 0 failed, report build/views_1.0/run/check/report.txt

The lock check ran in both configurations and passed.

=============================  =========================  =========================
figure                         make_signoff2              clean2
=============================  =========================  =========================
release 1.0 synthesis netlist  ``050c199d...``            same
release 1.0 final DEF          ``fe81e2f6...``            same
patched synthesis netlist      ``5fd741b2...``            same
cone patch                     ``e826aa6f...``            same
release 1.1 final DEF          ``41ebe2f8...``            same
setup, func SS                 +43.1 ps                   +43.1 ps
hold, FF                       +13.5 ps                   +13.5 ps
core_clk insertion, SS         238.9 ps max, 230.7 mean   the same
placed cells (1.0, 1.1)        48,594, 48,607             the same
power on the workload (1.1)    62.98 mW                   62.98 mW
=============================  =========================  =========================

The views manifest names release 1.1 and commit 6419fb2 with a local change
(``-dirty``), for the script above. The run shows that the committed files
rebuild both releases byte for byte in their DEFs on a machine whose build
folder was empty.
