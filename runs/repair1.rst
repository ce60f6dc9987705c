Release 1.6: the counter repair, its layout, whole sign-off and scripts (run repair1)
=====================================================================================

Release 1.6 is release 1.5 with the counter repair (*Pipal-TJA
specification*, section Counter repair). This run built its layout, signed
it off whole and ran the project's scripts on it, all in the working copy.

Fault and repair
----------------

In release 1.5 a core reset clears ``cycle_count``, ``pair_count`` and
``stall_count`` in ``tja_cdc``, in their always blocks and through the
``core_rst`` term of their clock-gate enables. The ring copies them two ring
edges after it last sampled the reset flag low, so a core reset that takes
effect after a job end's snapshot toggle has reached the ring, but too late
for its flag to reach the copy decision, clears them just before the copy,
and the copies read 0. eco/counter_copy.patch takes ``core_rst`` out of the
three clears and the three enables and sets ``REVISION`` to ``8'h04``.

The bench patch eco/counter_copy_bench.patch adds the test ``copy_reset``
and chains it after ``core_reset`` in the runs at 4, 16 and 40 ns, so the
bench keeps twelve runs. Each reset lasts four core cycles, and its pin falls
from 4 core cycles before to four ring periods and 10 core cycles after the
falling edge at which the bench takes a job's ``out_tlast`` beat. The jobs
have 24 or 6 pairs, whichever ``PAIR_COUNT`` does not read, so a copy shows.
Once ``CORE_IN_RESET`` and ``START_PENDING`` read 0 the test reads the three
copies and fails unless they equal those before the reset or, if the last
beat went out, the job's figures from a run of the same job without a reset.

=====================================  =========================  ===========================
run                                    release 1.5's RTL          release 1.6's RTL
=====================================  =========================  ===========================
``copy_reset`` at 4 ns                 fails at +5 cycles:        35 resets, -4 to +30,
                                       copies 0, 0, 0             26 copied, 9 kept
``copy_reset`` at 16 ns                fails at +29 cycles        92 resets, -4 to +87,
                                                                  59 copied, 33 kept
``copy_reset`` at 40 ns                fails at +67 cycles        208 resets, -4 to +203,
                                                                  137 copied, 71 kept
=====================================  =========================  ===========================

The left column is ``make lowpower-copy-reset-1.5`` (release 1.6's bench on
release 1.5's RTL, given ``+revision=3``); each run stopped at its first
failure, so the offsets that fail after it were not counted. The right column
is sign-off's bench in the run below, and its gate simulation of the same
runs on the synthesis and the final netlist, from four initial states each,
printed the same counts.

Scratch runs of ``scripts/bench_checks`` in the working copy, outside
sign-off and CI, widened the sweep. At ring periods of 5, 8, 12, 20, 25, 33
and 37 ns ``copy_reset`` passed on release 1.6's RTL (40, 54, 73, 112, 136,
174 and 193 resets) and failed on release 1.5's, with the copies at 0 at
resets 7, 10, 15, 43, 55, 68 and 61 core cycles after the last beat. With
``GRID_ROWS`` set to 8 and to 10 in a copy of the top (``--fault`` with a
one-line sed script), ``core_reset,copy_reset`` passed at 4, 16 and 40 ns on
release 1.6's RTL, with the same counts as at 9 rows, and ``copy_reset`` at
16 ns failed on release 1.5's RTL at a reset 29 cycles after the last beat.

Layout
------

``make lowpower-gds`` at commit 4e4c686 (the repair, the bench patch and
the make rules; flow and settings are release 1.5's) synthesised the four
times patched RTL and laid it out in 2 min 4 s of wall time: 43,702
synthesis cells (release 1.5: 43,858), 48,878 placed cells with the 810
spares, 0 router violations, final DEF ``42893aa2...``. The flow's own
extraction gave +36.7 ps of setup at SS and +14.4 ps of hold at FF. Running
``make lowpower-gds`` again left every stage as it was.

Sign-off
--------

``signoff run signoff/pipal_tja_lowpower.toml -j 10 --record --out
build/signoff/pipal_tja_lowpower``: SIGNOFF PASS, 29 passed, not
applicable antenna, rebuilt, levels, faults and record, in 18 min 48 s
(runs/repair1_report.txt). The lock check passed, and the run wrote its 29
figures to runs/signoff.csv.

==========================================  ===============================  ===============================
figure                                      release 1.6 (repair1)            release 1.5 (lowpower1)
==========================================  ===============================  ===============================
standard cells over the window (goal)       14.489 mW (at most 15.0)         14.470 mW
power over the window, TT                   61.147 mW                        61.129 mW
setup, func, SS                             +42.9 ps                         +40.6 ps
setup, shift, SS                            +594.9 ps                        +543.1 ps
hold, FF, func and shift                    +13.4 ps                         +13.7 ps
hold, SS                                    +37.2 ps                         +39.0 ps
clock slew at the registers, TT             49.6 ps (at most 60)             47.1 ps
static IR drop, VDD and VSS (estimate)      1.19%, 0.85%                     1.19%, 0.85%
frozen against release 1.4: ports, pins,    0 changes each                   0 changes each
pin order, outline, M8, M9, V7, V8
DRC (default draw, 38 windows)              0 markers                        0 markers
routing                                     0 violations, 0 opens, 0 shorts  0 violations
equivalence, final to synthesis and RTL     proved, 15,489 next states       proved
wire length                                 255,868 um                       255,521 um
cell area                                   8,848.6 um2                      8,845.7 um2
throughput (goal)                           1,055.9 cycles (at most 1,056)   1,055.9 cycles
workload_ns (goal)                          5,000 (at least 4,990)           5,000
bench coverage, lines and branches          100% (940), 100% (342)           100%, 100%
mutants, all and control                    29 of 30, 20 of 20               29 of 30, 20 of 20
gate simulation                             24 of 24, copy_reset included    24 of 24
==========================================  ===============================  ===============================

The release 1.5 column is runs/lowpower1.rst and its report.

Release run
-----------

``signoff run signoff/pipal_tja_lowpower.toml -j 8 --release --out
build/signoff/repair_release`` on the same layout, after commit 68b4fa3 (run
repair_release): SIGNOFF PASS with nothing open, 30 passed (the record check
against runs/signoff.csv included, 31 items), in 20 min 36 s
(runs/repair_release_report.txt).

Project scripts
---------------

``make signoff-scripts-1.6`` in the working copy, on the parasitics of this
run: every script passed.

- Scan shift through all 16 chains (1,011 stages on chains 0 to 13, 1,012
  on chain 14, 392 on chain 15) and 325 clock gates with their test enable
  on ``scan_en``. Chains 9 and 10 end on counter flops, which take no reset;
  the reset-state check saw 0 unknown samples on every watched output,
  ``scan_out`` included, in the RTL and the routed netlist.
- Clock figures: ``core_clk`` insertion at SS 268.0 ps at most (mean
  257.3 ps), skew 34.2 ps; at FF 159.7 ps and 20.0 ps; SLVT 1,969 of 48,878
  cells (4.0%).
- Fixed paths, no exception: key broadcast +545.9 ps setup and +23.6 ps hold
  (FF); stall enables +65.3 ps setup (SS) and +35.0 ps hold (FF).
- Hold at FF in func and shift: worst 13.4 ps, 0 endpoints under 10 ps.
- Clock trace: ``core_clk`` reaches its 15,174 pins 233.9 to 268.0 ps after
  the pin at SS and 139.6 to 159.7 ps at FF.
- Floorplan check on the routed layout (pins and their order, halos, scan
  enables, layers) and the spare map (810 cells, 1.66% of the count, 1.08%
  of the area, every cell within 14.4 um of a cluster centre,
  doc/spare_map_1.6.csv).
- ``make lowpower-equiv-1.4``: release 1.6's synthesis is equivalent to
  release 1.4's RTL with the counter repair alone (build/lowpower/ref_src),
  so the power patch changes no register's value.

Views
-----

``make views RELEASE=1.6`` and ``make check-views RELEASE=1.6``, after
``make views RELEASE=1.4``, passed; the LEF equals release 1.4's, 2,944
lines (runs/views_1.6.txt). The minimum periods are 796.6 ps (SS) and
457.5 ps (FF) on ``core_clk``, 838.8 and 465.8 ps on ``ring_clk``.

Not run here
------------

The power by part and the project's whole-run power report were not run on
this layout. DRC beyond the default draw is in the run repair_drc_seeds
(runs/repair_drc_seeds.rst).
