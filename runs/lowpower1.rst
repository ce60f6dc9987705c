Release 1.5, whole sign-off and the project's scripts (run lowpower1)
=====================================================================

The layout of attempt 3 (runs/power3.rst), built by ``make lowpower-gds``
from the release commit d5a93d2's flow files: final DEF ``18f52de5...``.
The flow was built twice in the working copy, the second time after a
change to a comment of flow/lowpower.tcl, and gave the same final DEF both
times.

Sign-off
--------

``signoff run signoff/pipal_tja_lowpower.toml -j 10 --record --out
build/signoff/pipal_tja_lowpower``: SIGNOFF PASS, 29 passed, not applicable
antenna, rebuilt, levels, faults and record (runs/lowpower1_report.txt). The
run wrote its 29 figures to runs/signoff.csv. The lock check compared the
project with the locked files and passed.

==========================================  ===============================  ===============================
figure                                      release 1.5 (lowpower1)          release 1.4 (metal2, power0)
==========================================  ===============================  ===============================
standard cells over the window (goal)       14.470 mW (at most 15.0)         17.647 mW
power over the window, TT                   61.129 mW, SRAMs 46.659 mW       64.305 mW, SRAMs 46.658 mW
leakage over the window                     0.805 mW                         --
setup, func, SS                             +40.6 ps                         +48.9 ps
setup, shift, SS                            +543.1 ps                        +538.4 ps
hold, FF, func and shift                    +13.7 ps                         +13.1 ps
hold, SS                                    +39.0 ps                         +36.9 ps
clock slew at the registers, TT             47.1 ps (at most 60)             --
static IR drop, VDD and VSS (estimate)      1.19%, 0.85%                     1.19%, 0.85%
frozen against release 1.4: ports, pins,    0 changes each                   --
pin order, outline, M8, M9, V7, V8
DRC (default draw)                          0 markers, 37,407 stock          0 markers
wire length                                 255,521 um                       259,209 um
placed cells, synthesis cells               48,587, 43,858                   49,748, 44,258
throughput (goal)                           1,055.9 cycles (at most 1,056)   1,055.9 cycles
workload_ns (goal)                          5,000 (at least 4,990)           --
==========================================  ===============================  ===============================

Power by part
-------------

Sign-off's table of instances, split by the parts of the project's power
report on the same layout (``make power-report-final`` with sign-off's TT
parasitics, ``POWER_TAG=_signoff``, which reads 14.443 mW on its own), as in
power0. Over the whole run, 0 to 8,620 ns of 8,624.3 (``POWER_TAG=_run
POWER_FROM_NS=0 POWER_TO_NS=8620``), only the project's report was run on
both releases; sign-off's whole run metal2 read 16.53 mW of standard cells
for release 1.4.

==============================  ==========  ==========  ==========  ==========
part, mW                        1.5 window  1.4 window  1.5 run     1.4 run
                                (sign-off)  (sign-off)  (report)    (report)
==============================  ==========  ==========  ==========  ==========
clock tree buffers              3.516       5.552       3.476       5.506
clock gates                     0.424       0.614       0.405       0.609
flops                           7.923       8.716       7.385       8.167
other logic                     2.519       2.672       2.007       2.127
hold buffers                    0.089       0.092       0.073       0.076
all                             14.470      17.647      13.346      16.485
==============================  ==========  ==========  ==========  ==========

By unit over the window, the grid draws 8.26 mW (8.99 in release 1.4), the
row FIFOs 2.57 mW (3.41) and the two inner banks 0.22 mW (1.36).

Clock and paths
---------------

``core_clk`` reaches its 15,174 clock pins 252.4 to 281.6 ps after the pin at
SS (skew 29.2 ps) and 149.0 to 170.1 ps at FF (21.1 ps), against release
1.4's 223.7 to 234.7 ps and 146.1 to 157.6 ps (clock trace on run
lowpower1's parasitics). The worst SS setup paths by class
(``scripts/timing_classes.tcl`` with ``CLASS_SLACK_PS=100``; it reads 1 to
2 ps below sign-off):

===============================  =====================  =====================
class                            release 1.5            release 1.4
===============================  =====================  =====================
grid compare into row vectors    +38.9 ps (50 ends)     +47.5 ps (33 ends)
row FIFO to row FIFO             +42.3 ps (386)         +48.4 ps (62)
merge to merge                   +42.9 ps (54)          +54.8 ps (23)
row FIFO to merge                +43.4 ps (38)          +66.7 ps (18)
``out_tready`` into egress       +49.7 ps (1)           none under 100 ps
merge to row FIFO                +52.1 ps (125)         +53.1 ps (457)
stall flags to enables           +71.8 ps (2)           +71.5 ps (2)
===============================  =====================  =====================

Project scripts
---------------

On the same layout with run lowpower1's parasitics, in the working copy:
clock figures (insertion 281.6 ps max, 270.2 ps mean, skew 29.2 ps, SLVT
1,033 of 48,587 cells, 2.1%), both fixed paths without exception (key
broadcast +558.1 ps setup and +25.2 ps hold at FF, stall enables +71.8 ps
and +33.8 ps), the clock trace, the clock gates' test enables (325 gates on
``scan_en``), the floorplan check on the routed layout and the spare map
check passed. The scan shift through all 16 chains, the reset state and
the hold hand-over ran in the clean build of run clean6, with the rest.
