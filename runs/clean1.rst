make signoff from a clean checkout
==================================

A fresh clone of the release commit bd1145d, with ``build`` linked to an
empty folder, ran ``make signoff`` and then ``make views check-views``. The
first took 19 minutes 5 seconds on eight cores (synthesis, the flow to GDS,
the whole sign-off and the project's scripts), with the release run
release1 sharing the machine, and the second 24 seconds. Both ended with
exit 0. The figures of this run are the release figures.

::

    SIGNOFF PASS pipal_tja: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS scan_shift, reset_state, clock_figures, fixed_paths, hold_endpoints_func,
         hold_endpoints_shift, clock_trace
    PASS check_views: 0 failed

==========================  ===========================  =========================
figure                      clean1                       close2 and release1
==========================  ===========================  =========================
synthesis netlist           ``050c199d...``              same
final DEF                   ``fe81e2f6...``              same
final GDS                   ``280fb647...``              ``ac3cc32e...``, same
                                                         shapes
setup, func SS              +43.1 ps                     +43.1 ps
hold, FF                    +13.5 ps                     +13.5 ps
die area                    20,477 um2                   20,477 um2
core_clk insertion, SS      238.9 ps, skew 13.9 ps       238.9 ps, 13.9 ps
core_clk insertion, FF      156.7 ps, skew 11.1 ps       156.7 ps, 11.1 ps
SLVT share                  5.0% (2,441 of 48,594)       5.0%
key broadcast, setup SS     +478.0 ps                    +478.0 ps
stall, setup SS             +58.2 ps (385 endpoints)     +58.2 ps
IR drop VDD, VSS            1.31%, 0.73%                 1.31%, 0.73%
power on the workload       63.0 mW                      63.0 mW
pair_cycles                 1055.9                       1055.9
egress ready half the time  30.81% stall, 0 lost, 0      the same
                            duplicate
record check                26 of 26 match               26 of 26 (release1)
==========================  ===========================  =========================

Differences and their causes:

- The GDS differs from the one of close2 in 1,380 bytes, all in the
  structure dates that the stream writer stamps. KLayout's layout
  comparison finds the two identical, and the DEF they are streamed from
  is the same file, byte for byte.
- The lock check was not applicable in the clone, which has no locked copy
  of the limits beside it to compare. The release run in the working copy
  compared it and passed.

``make views`` wrote the nine views and the manifest, which names commit
bd1145d with no local change. The views check passed on all of them: the
outline, the 357 pins in the LEF and both models, the egress outputs and
minimum periods at SS over FF (``out_tdata[94]`` 348.6 and 203.4 ps;
``core_clk`` 797.1 and 443.3 ps), the 16 scan chains with their 15,466
registers, and every size and SHA-256 of the manifest.
