# Pipal-TJA

Pipal-TJA is the theta-join array of the query-offload accelerator: a flat
ASAP7 macro, `pipal_tja`, that joins an outer and an inner key column with a
blocked nested loop and streams out `{outer OID, inner OID}` pairs. Keys come
in on a 128-bit AXI4-Stream, sit in four 256x32 key banks, and are compared
on a grid of 9 x 8 cells under one of EQ, NE, LT, LE, GT or GE, signed or
unsigned, or, from release 1.4, paired all with all (ANY). Row FIFOs and a merge put up to two pairs per cycle in order, and a
pair buffer of two 128x64 register files feeds the 128-bit egress stream. The
core runs at 1.2 GHz on `core_clk` (releases 1.0, 1.1, 1.3 and 1.4) or at 1.4 GHz
(release 1.2, the speed grade), and a daisy-chained register ring on
`ring_clk` (25 to 250 MHz, asynchronous) programs it.

![Routed layout of release 1.6](doc/layout_1.6.png)

This is release 1.6 of the block, commit 0b3d942: release 1.5, the power recovery of
release 1.4, with the counter repair. In release 1.5 a core reset that
starts within about two ring periods after a job end's snapshot toggle
reaches the ring clears the job counters before the ring copies them, so
`PAIR_COUNT`, `CYCLE_COUNT` and `STALL_COUNT` can read 0 after it. In
release 1.6 only a start clears the counters, so after a core reset the
copies hold the finished job's figures or the earlier ones, at every ring
period from 4 to 40 ns, and `REVISION` reads `8'h04`. The repair is the RTL
patch `eco/counter_copy.patch`, applied after release 1.5's three patches;
the bench gains the test `copy_reset` (`eco/counter_copy_bench.patch`),
which fails on release 1.5's RTL and passes on the repair. Release 1.6 is a
new layout by release 1.5's flow and settings, in release 1.4's die, pins,
pin order and M8 and M9 grid, and its LEF is release 1.4's line for line. It
is signed off under release 1.5's locked limits,
`signoff/pipal_tja_lowpower.toml` with the frozen table and both goals:
SIGNOFF PASS in run `repair1`, with 14.49 mW of standard cells over the join
window (goal 15.0 mW). Its clock latency is its own, so the chip balances
its clock against release 1.6's models (doc/integration.rst, section Power
recovery). doc/release.rst is the page for chip integration, with the commit
and the run behind every figure, and keeps the earlier releases' pages.

Release 1.5 (commit d5a93d2) is no longer built by this tree: `make`
builds release 1.6 in `build/lowpower` in its place. Its layout, scripts and
sign-off run as they did at commit f156562. Release 1.4 (commit 1de3212, the
metal-only revision with `OPERATOR` code 6 ANY), 1.3 (commit 19164ff, the
compact derivative of release 1.1), 1.2 (commit ca1170e, the 1.4 GHz speed
grade), 1.1 (commit 9209db3, an ECO on 1.0's routed database) and 1.0
(commit bd1145d) stay as they were and are rebuilt and signed off by the
same `make signoff`.

![Release 1.6's clock nets over its placed cells](doc/clock_tree_1.6.png)

## Release 1.6 beside release 1.5

Release 1.6's figures come from run `repair1` (runs/repair1.rst): its whole
sign-off under `signoff/pipal_tja_lowpower.toml` and the project's scripts on
the same layout with that run's parasitics, in the working copy at commit
4e4c686. Release 1.5's come from run `lowpower1` (runs/lowpower1.rst) and
release 1.4's power from run `power0`. The SRAMs have typical views only, so
every figure that involves their timing or power is an estimate.

| target | limit | release 1.5 (lowpower1) | release 1.6 (repair1) | status (1.6) |
|---|---|---|---|---|
| counter copies after a four-cycle core reset near a job end, ring at 4, 16 and 40 ns (bench `copy_reset`) | the finished job's figures or the earlier ones | read 0 at resets 5, 29 and 67 core cycles after the last beat | 35, 92 and 208 resets, every one with the job's or the earlier figures, in the RTL and both netlists | met |
| standard cells' power over the join window, TT (locked goal) | <= 15.0 mW | 14.47 mW | 14.49 mW | met |
| power over the window, SRAMs included (estimate) | none | 61.13 mW | 61.15 mW | recorded |
| core_clk setup, SS, 5% OCV, 25 ps | slack >= 0 | +40.6 ps (func), +543 ps (shift) | +42.9 ps (func), +595 ps (shift) | met |
| hold, SS and FF | slack >= 0 | +13.7 ps (FF), +39.0 ps (SS) | +13.4 ps (FF), +37.2 ps (SS) | met |
| core clock insertion, SS (project script) | <= 350 ps | 281.6 ps | 268.0 ps | met |
| core clock skew, SS (project script) | <= 80 ps | 29.2 ps | 34.2 ps | met |
| core clock latency at FF (clock trace) | none | 149.0 to 170.1 ps | 139.6 to 159.7 ps | recorded |
| clock slew at the registers, TT (sign-off) | <= 60 ps | 47.1 ps | 49.6 ps | met |
| SLVT share of cells (project script) | <= 25% | 2.1% (1,033 of 48,587) | 4.0% (1,969 of 48,878) | met |
| hold handed over at FF, func and shift | >= 10 ps | 13.7 ps | 13.4 ps | met |
| frozen against release 1.4 (ports, pins, pin order, outline, M8, V7, V8, M9) | 0 changes | 0 changes | 0 changes | met |
| LEF against release 1.4 (views check) | equal | equal, 2,944 lines | equal, 2,944 lines | met |
| the two fixed one-cycle paths, no exception (project script) | slack >= 0 | broadcast +558.1 ps, stall +71.8 ps | broadcast +545.9 ps, stall +65.3 ps | met |
| clock gates with their test enable on `scan_en` (project script) | every gate | 325 of 325 | 325 of 325 | met |
| spare cells (spare map) | under 2% of count and area, within 15 um | 810 (1.67%), 95.1 um2 (1.08%), within 14.4 um | 810 (1.66%), 95.1 um2 (1.08%), within 14.4 um, 45 clusters | met |
| static IR drop, VDD and VSS (estimate) | <= 3% | 1.19%, 0.85% | 1.19%, 0.85% | met |
| DRC | no rule beyond a stock block's | 0 markers in 11 draws, 153 of 187 windows | 0 markers in 34 draws, 166 of 187 windows | met |
| LVS, routing | clean | clean, 0 router violations | clean, 0 router violations | met |
| equivalence | to synthesis and RTL | proved; synthesis also equal to release 1.4's RTL | proved; synthesis also equal to release 1.4's RTL with the repair | met |
| throughput, 256 x 256 block pair (locked goal) | <= 1,056 cycles | 1,055.9 | 1,055.9 | met |
| workload length | 10,353 core cycles | 10,353 | 10,353 | met |
| bench coverage, mutants | 90%; 26 of 30, 14 of 20 | 100%, 100%; 29 of 30, 20 of 20 | 100%, 100%; 29 of 30, 20 of 20 | met |
| placed cells | about 50,000 | 48,587 | 48,878 | met |
| wire length | none | 255,521 um | 255,868 um | recorded |

## Earlier releases

### Release 1.5 beside release 1.4

Release 1.5's figures come from run `lowpower1` (runs/lowpower1.rst): the
whole sign-off of `signoff/pipal_tja_lowpower.toml` at commit d5a93d2, and
the project's scripts on the same layout with sign-off's parasitics.
Release 1.4's come from run `metal2` (runs/metal2.rst), and its power over
the join window from run `power0` (runs/power0.rst). The SRAMs have typical
views only, so every figure that involves their timing or power is an
estimate.

| target | limit | release 1.4, metal-only | release 1.5, power recovery | status (1.5) |
|---|---|---|---|---|
| standard cells' power over the join window, TT (locked goal) | <= 15.0 mW | 17.65 mW | 14.47 mW | met |
| power over the window, SRAMs included (estimate) | none | 64.30 mW, SRAMs 46.66 mW | 61.13 mW, SRAMs 46.66 mW | recorded |
| standard cells over the whole run | none | 16.53 mW (sign-off), 16.49 mW (project's report) | 13.35 mW (project's report) | recorded |
| core_clk setup, SS, 5% OCV, 25 ps | slack >= 0 | +48.9 ps (func), +538 ps (shift) | +40.6 ps (func), +543 ps (shift) | met |
| hold, SS and FF | slack >= 0 | +13.1 ps (FF), +36.9 ps (SS) | +13.7 ps (FF), +39.0 ps (SS) | met |
| core clock insertion, SS (project script) | <= 350 ps | 234.7 ps | 281.6 ps | met |
| core clock skew, SS (project script) | <= 80 ps | 11.0 ps | 29.2 ps | met |
| core clock latency at FF (clock trace) | none | 146.1 to 157.6 ps | 149.0 to 170.1 ps | recorded |
| clock slew at the registers, TT (sign-off) | <= 60 ps | -- | 47.1 ps | met |
| SLVT share of cells (project script) | <= 25% | 6.1% | 2.1% (1,033 of 48,587) | met |
| hold handed over at FF, func and shift | >= 10 ps | 13.1 ps | 13.7 ps (sign-off) | met |
| frozen against release 1.4 (ports, pins, pin order, outline, M8, V7, V8, M9) | 0 changes | -- | 0 changes | met |
| LEF against release 1.4 (views check) | equal | -- | equal, 2,944 lines | met |
| the two fixed one-cycle paths, no exception (project script) | slack >= 0 | broadcast +404.8 ps, stall +71.5 ps | broadcast +558.1 ps, stall +71.8 ps | met |
| clock gates with their test enable on `scan_en` (project script) | every gate | 215 of 215 | 325 of 325 | met |
| spare cells (spare map) | under 2% of count and area, within 15 um | 9 of 810 used | 810 (1.67%), 95.1 um2 (1.08%), within 14.4 um, 45 clusters | met |
| static IR drop, VDD and VSS (estimate) | <= 3% | 1.19%, 0.85% | 1.19%, 0.85% | met |
| DRC | no rule beyond a stock block's | 0 markers in 9 draws | 0 markers in the default draw and seeds 1 to 10, 153 of 187 windows | met |
| LVS, routing | clean | clean | clean, 0 router violations | met |
| equivalence | to synthesis and RTL | proved | proved; its synthesis also equal to release 1.4's RTL | met |
| throughput, 256 x 256 block pair (locked goal) | <= 1,056 cycles | 1,055.9 | 1,055.9 | met |
| workload length | 10,353 core cycles | 10,353 | 10,353 | met |
| placed cells | about 50,000 | 49,748 | 48,587 | met |
| wire length | none | 259,209 um | 255,521 um | recorded |

### Releases 1.1 to 1.4



Release 1.4's figures come from run `metal2` (runs/metal2.rst): the whole
sign-off of `signoff/pipal_tja_metal.toml` at commit af0170c, whose design,
flow and sign-off files are the release commit's, and the project's scripts on the same layout
with sign-off's parasitics; the bench figures from runs/metal_bench.rst, the
DRC draws from runs/metal_drc_seeds.rst. The release run `metal_release`
(runs/metal_release.rst) judged the same layout again, and run `clean5`
repeated the whole run and the scripts from a clean clone.
Release 1.3's figures come from run `compact_signoff2` (runs/compact1.rst):
the whole sign-off of its configuration, `signoff/pipal_tja_compact.toml`,
and the project's scripts on the same layout with sign-off's parasitics;
run `clean4` (runs/clean4.rst) repeated them from a clean clone.
Release 1.1's come from run `clean2` (runs/clean2.rst) and release 1.2's
from run `clean3` (runs/clean3.rst). The SRAMs have typical views only, so
every figure that involves their timing or power is an estimate.

| target | limit | release 1.1 at 1.2 GHz | release 1.2 at 1.4 GHz | release 1.3, compact, at 1.2 GHz | release 1.4, metal-only, at 1.2 GHz | status (1.4) |
|---|---|---|---|---|---|---|
| core_clk setup, SS 0.63 V 100 C, 5% OCV, 25 ps | slack >= 0 | +43.1 ps (func), +527 ps (shift) | +28.8 ps (func), +445 ps (shift) | +48.9 ps (func), +539 ps (shift) | +48.9 ps (func), +538 ps (shift) | met |
| hold, SS and FF, 10 ps | slack >= 0 | +13.5 ps (FF), +36.6 ps (SS) | +13.2 ps (FF), +42.3 ps (SS) | +13.1 ps (FF), +36.9 ps (SS) | +13.1 ps (FF), +36.9 ps (SS) | met |
| ring_clk 250 MHz, 120 ps, signed off at 4 ns | slack >= 0 | included above | included above | included above | included above | met |
| ring_clk period range | 4 to 40 ns | flag holds up to 53.7 ns | flag holds up to 46.0 ns | as release 1.1; `core_reset` passes at 4, 12, 16 and 40 ns on the RTL and both netlists | as release 1.1; `core_reset` passes at 4, 12, 16 and 40 ns on the RTL and both netlists | met |
| port budgets (ingress 400 ps, egress 375 ps, ring 3.4 / 1.8 ns) | sign-off sdc check | 21 of 21 items | 21 of 21 items | 21 of 21 items | 21 of 21 items | met |
| core clock insertion, SS (project script) | <= 350 ps | 238.9 ps max | 229.8 ps max | 234.7 ps max, 229.4 ps mean | 234.7 ps max, 229.4 ps mean | met |
| core clock skew, SS (project script) | <= 80 ps | 13.9 ps | 10.5 ps | 11.0 ps | 11.0 ps | met |
| SLVT share of cells (project script) | <= 25% | 5.0% (2,441) | 9.4% (4,687), no flop | 6.1% (3,031 of 49,748, spares counted) | 6.1% (3,031 of 49,748) | met |
| hold handed over at FF, func and shift (project script) | >= 10 ps | 13.5 ps | 13.2 ps, 13.2 ps | 13.1 ps, 13.1 ps | 13.1 ps, 13.1 ps | met |
| starting utilization (floorplan check) | 65% +- 1 (1.1: 54%) | 53.9% | 53.9% (1.1's outline) | 64.89% | release 1.3's placement | met |
| die area (locked goal) | <= 17,200 um2 (1.1, 1.2: 20,477.5) | 20,477 um2 | 20,477 um2 | 17,110 um2 (165.456 x 103.410 um) | 17,110 um2, outline frozen | met |
| die aspect, width over height (locked goal) | 1.599 to 1.601 | 1.6 | 1.6 | 1.6 | 1.6 | met |
| ports and pin order against release 1.1 (locked frozen) | 0 changes | -- | 0 changes (outline and pins too) | 0 changes; pin order of all 357 pins (floorplan check) | 0 changes against release 1.3 (locked frozen: also pins, outline, clock tree, base layers, V7 to M9); pin order of all 357 pins (floorplan check on the routed layout) | met |
| free rows' density, start and final (project script) | none | 51.4%, 54.6% | -- | 64.2%, 69.0% | --, 69.0% | recorded |
| spare cells (spare map) | under 2% of count and area; every cell within about 15 um | none | none | 810 cells (1.63%), 95.1 um2 (1.05%), within 14.4 um; 90 scan flops in the chains | 9 of the 810 used (doc/spare_map_1.4.csv), 801 left, all 90 flops among them | met |
| static IR drop per rail (estimate) | <= 3% | 1.31% VDD, 0.73% VSS | 1.53% VDD, 0.85% VSS | 1.19% VDD, 0.85% VSS | 1.19% VDD, 0.85% VSS | met |
| DRC | no rule beyond a stock block's | 0 markers | 0 markers, 194 of 228 windows in 23 draws | 0 markers, default draw and 18 seeds, 163 of 187 windows (runs/compact_drc_seeds.rst) | 0 markers, default draw and 8 seeds, all 6 windows that hold a changed wire, 145 of 187 windows (runs/metal_drc_seeds.rst) | met |
| LVS, routing | clean | clean | clean | clean, 0 router violations | clean, 0 router violations | met |
| equivalence | to its synthesis and to the RTL | proved | proved | proved (sign-off equiv and rtl, spares in) | proved (sign-off equiv and rtl, to the twice-patched synthesis and RTL) | met |
| throughput, 256 x 256 block pair | <= 1,056 cycles | 1,055.9 | 1,055.9 | 1,055.9 (RTL and both netlists) | 1,055.9 (RTL and both netlists) | met |
| egress ready half the time | no lost or duplicate pair | 0 lost, 0 duplicate, duty 30.81% | the same | 0 lost, 0 duplicate, stall duty 30.81% (RTL and both netlists) | 0 lost, 0 duplicate, stall duty 30.81% (RTL and both netlists) | met |
| the two fixed one-cycle paths, no exception (project script) | slack >= 0 | broadcast +478.0 ps, stall +58.2 ps | broadcast +377.5 ps, stall +66.4 ps at 714 ps | broadcast +404.8 ps, stall +71.5 ps over 385 endpoints, SS | broadcast +404.8 ps, stall +71.5 ps, SS | met |
| bench coverage | 90% lines and branches | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | met |
| mutants | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | met |
| placed cells | about 50,000 (estimate) | 48,607 | 49,652 | 49,748, 810 of them spares | 49,748, 810 of them spares | met |
| wire length | none | 269,422 um | 272,295 um | 259,100 um | 259,209 um | recorded |
| power on the workload, TT (estimate) | none | 63.0 mW | 73.0 mW | 63.2 mW, 46.6 mW of it in the SRAMs (20 mW of estimates added to 26.6 mW of the macros' own Liberty), leakage 0.86 mW | 63.18 mW, 46.65 mW of it in the SRAMs (20 mW of estimates added to 26.65 mW of the macros' own Liberty), leakage 0.86 mW | recorded |
| ANY job (code 6), 256 x 256, egress ready half the time | no lost or duplicate pair | code 6 gives no pair | code 6 gives no pair | code 6 gives no pair | 33,882 cycles, stall duty 92.58%, 0 lost, 0 duplicate (RTL and both netlists) | met |
| rerouted nets (locked goal) | <= 31 | -- | -- | -- | 21 | met |
| LEF against release 1.3 (views check) | equal | -- | -- | -- | equal, 2,944 lines | met |
| paths through the changed logic (project script) | slack >= 0 | -- | -- | -- | setup from +413.8 ps at SS, hold from +58.0 ps at FF | met |
| mutants of the changed lines (project) | all killed | -- | -- | -- | 13 of 13 | met |
| GDS against release 1.3 (project script) | metal and vias alone differ | -- | -- | -- | M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 differ; 198,264 cell placements, base, supply and pin layers equal | met |

## What release 1.6 changed from release 1.5

- Function: `eco/counter_copy.patch`, RTL hunks alone, applied after the
  power patch to the copy under `build/lowpower/src`, takes the core reset
  out of the clear and out of the clock-gate enables of `cycle_count`,
  `pair_count` and `stall_count` in `tja_cdc`, and sets `REVISION` to
  `8'h04`. Nothing else changes: release 1.6's synthesis is proved equal to
  release 1.4's RTL with the repair alone at every register and output
  (`make lowpower-equiv-1.4`), so the power patch still changes no
  register's value.
- Bench: `eco/counter_copy_bench.patch` adds `copy_reset`, chained after
  `core_reset` in the runs at 4, 16 and 40 ns, so the bench keeps twelve
  runs; `make lowpower-copy-reset-1.5` shows the same runs failing on release
  1.5's RTL, and CI runs both it and sign-off's bench on release 1.6
  (`make lowpower-bench`).
- Sign-off: the counters' crossing is stated by release 1.6's configuration
  as the repaired design works; releases 1.0 to 1.4 take theirs, with the
  fault, from `signoff/pipal_tja.counters_1.0.toml`.
- Layout: a new run of release 1.5's flow (flow/lowpower.tcl) on the new
  synthesis, with the same 45 spare clusters (doc/spare_map_1.6.csv).
- Documents: *Pipal-TJA specification*, sections Status and counters and
  Counter repair, and *Pipal-TJA interface*, sections Registers and Resets.

## What release 1.5 changed from release 1.4

- Nothing in the function: release 1.4's two patches, then `eco/power.patch`
  in a third copy under `build/lowpower/src`, which gives each inner bank's
  filter bits a clock gate on the bank's write. The build refuses a power
  patch with any hunk outside rtl/ (`make lowpower-patch-check-fail`), and
  release 1.5's synthesis is proved equal to release 1.4's RTL at every
  register and output (`make lowpower-equiv-1.4` at commit f156562).
- Synthesis: the same script at 833.333 ps with tools/synth_lowpower.tcl,
  which converts register enables of four bits or more into clock gates
  (108 gates for 574 bits).
- Layout: a new one (flow/lowpower.tcl on the compact's settings) in release
  1.4's die, from the same pin table, with the same 45 spare clusters
  (doc/spare_map_1.5.csv); the converted gates' test enables moved to
  `scan_en` before placement; no DC clock gates; an LVT tree with a 40 ps
  skew bound and leaves of up to 45 pins within 50 um at a slew aim of 76 ps.
- Power: measured first on release 1.4 by part, unit and register group
  (runs/power0.rst), then cut in three attempts, each judged at the clock
  tree stage on the workload's activity (runs/power1.rst to
  runs/power3.rst).
- Checks: the scan check fails on a clock gate whose test enable is not on
  `scan_en` (`make scan-gate-enable`, bad input `scan-gate-enable-fail`);
  the power report of a stage (`make power-report-STAGE`).

## What release 1.4 changed from release 1.3

- Function: `OPERATOR` code 6 is ANY, and `REVISION` reads `8'h03`; codes 0
  to 5 and 7 are unchanged. The change is `eco/operator_any.patch`, applied
  after release 1.1's patch to a copy under `build/metal/src`, with the
  model, the bench (codes 6 and 7 in the random draws, the run
  `+test=egress_half,any`) and the design description; rtl/ and tb/ stay
  frozen.
- Layout: the ECO stage `flow/metal_eco.tcl` on release 1.3's final
  database, from the change list `eco/operator_any_changes.csv` (35 rows):
  9 spare gates of clusters c5r3 and c5r4, the D pins of
  `u_grid.op_lt_q`, `op_eq_q`, `op_gt_q` and `u_ring.frame[16]` moved to
  new nets, 21 nets routed again with 0 router violations; nothing placed,
  moved, resized or buffered.
- Checks: the change list against the committed spare maps
  (`make change-list-check`), the spare map of the used spares
  (`make metal-spare-map-check`), the GDS against release 1.3's layer by
  layer (`make gds-layers`, runs/metal_layers.txt), the paths through the
  changed logic (`make metal-paths`), the views check's comparison of the
  abstract with release 1.3's, and the ANY studies (`make any-fault-rtl`,
  `make any-fault-1.3`, `make any-mutants`); each shown failing on a bad
  input (runs/checks.rst).
- Integration: release 1.4 is a drop-in for release 1.3 (doc/integration.rst,
  section Metal-only revision).

## What release 1.3 changed from release 1.1

- Nothing in the function, the RTL or the netlist: the compact lays out
  release 1.1's synthesis of the patched RTL at 833.333 ps, with release
  1.1's constraints and design description.
- Outline: 65% starting utilization by the floorplan script's own rule
  (doc/plan.rst, section Compact outline at 65% starting utilization):
  die 165.456 x 103.410 um, core 161.136 x 99.090 um, the key banks still
  stacked, an ingress channel of 14.3 um, halos of 2 um.
- Pins: each pin's edge, layer and rank from release 1.1's final DEF, through
  the committed table flow/pins_1.1.csv (scripts/pin_table.py), moved in
  scale with its edge onto its layer's tracks; scan stitching keeps them.
- Placement: density 0.72 from the compact's own budget, one free site
  right of each scan flop for hold buffers.
- Spare cells: 45 clusters (flow/spares.tcl), the flops stitched into the
  chains, the gates tied with dont_touch; the spare map doc/spare_map_1.3.csv
  (scripts/spare_map.py) and `pipal_tja_spares.csv` in the views.
- Hold ECO stage (tools/hold_eco.tcl) on the routed database before fill: it
  repairs on the layout's own extraction only the ends under 14 ps; on the
  compact it added one buffer and took the worst FF hold from 10.3 to
  13.1 ps on sign-off's parasitics.
- Integration: the new outline, pin places, M9 straps, clock-tree paths and
  spare cells, and how a metal-only fix takes a spare (doc/integration.rst,
  section Compact derivative).

## Closed for this release

Release 1.6's repair, bench test, CI step, layout and sign-off are closed;
the known limits below stay open.

- The counter copies: on release 1.6's RTL the bench's `copy_reset` runs at
  4, 16 and 40 ns put 35, 92 and 208 four-cycle core resets from 4 core
  cycles before a job's last beat to four ring periods and 10 core cycles
  after it, and every time the copies held the job's figures or the earlier
  ones; sign-off's gate simulation printed the same counts on both
  netlists. On release 1.5's RTL the same runs fail with the copies at 0
  (`make lowpower-copy-reset-1.5`, in CI).
- CI runs sign-off's bench on release 1.6's RTL, bench and model
  (`make lowpower-bench`: lock, design and bench, 16 of 16 bench items).
- Release 1.6's whole sign-off (`repair1`) gave SIGNOFF PASS under release
  1.5's locked limits, frozen and both goals included: 14.49 mW of standard
  cells over the join window, 1,055.9 cycles a block pair. The project's
  scripts passed on its layout in the working copy: scan shift, reset state,
  clock figures, both fixed paths, hold at FF, the clock trace, the clock
  gates' test enables, the floorplan check on the routed layout, the spare
  map and the equivalence of its synthesis to release 1.4's RTL with the
  repair (runs/repair1.rst).
- The release run `repair_release` gave SIGNOFF PASS with nothing open
  (runs/repair1.rst).
- `make views RELEASE=1.6` writes the views with the spare map, and `make
  check-views RELEASE=1.6` passes on them, the LEF equal to release 1.4's
  (runs/views_1.6.txt).
- `make -j2 signoff` on a fresh clone of 0b3d942 with an empty build
  folder and the locked limits beside it (run `clean8`, 118 minutes)
  rebuilt releases 1.0 to 1.4 to the same final DEFs as before
  (`fe81e2f6...`, `41ebe2f8...`, `7916503c...`, `03b7dbd7...`,
  `db1c5816...`) and release 1.6 to that of `repair1` (`42893aa2...`),
  gave SIGNOFF PASS in all six configurations with the lock and record
  checks, and every project script passed on the six layouts
  (runs/clean8.rst).
- CI (`.ci/run`) on a fresh clone of 0b3d942 with an empty HOME: 30 passed,
  0 failed in 691 s (runs/clean8.rst).
- Review row D9 is fixed (doc/design_review.rst).

## Known limits

These pass, but rest on less than a full check:

- The SRAMs have typical views only, so their timing carries a 10% derate
  and their power is the specification's estimates (3 and 4 mW; 3.5 and
  4.7 mW at 1.4 GHz) plus their Liberty, and every IR and SRAM timing
  figure is an estimate.
- The DRC deck checks a sample of the die (38 of 187 windows a run on the
  compact, 46 of 228 on the larger outline). On release 1.6 the default
  draw and 33 seeds were clean and reached 166 windows; the other 21, all
  over the SRAMs, were not checked (runs/repair_drc_seeds.rst). On release 1.5 the default
  draw and seeds 1 to 10 were clean and reached 153 windows; the other 34,
  27 of them over the SRAMs, were not checked (runs/lowpower_release.rst). On release 1.4 the default draw and seeds 1 to 8 were clean, drew all six windows that hold a changed wire and reached 145 windows; the other 42 were not checked (runs/metal_drc_seeds.rst). On release 1.3 the default draw
  and seeds 1 to 18 were clean and reached 163 of the 187 windows; the 24
  never drawn, all over the SRAMs, were not checked
  (runs/compact_drc_seeds.rst). On release 1.2 34 windows were never drawn
  in 23 draws (runs/s1400_drc_seeds.rst), on release 1.1 one window that the
  ECO touched, and on release 1.0 42 in 17 draws (runs/drc_seeds.rst).
- One mutant of the first draw survives (the second-bit logic of a group of
  stamp cur + 1 in the merge). The invariant that makes it harmless is
  asserted in every bench run by the bench checks
  (`next_group_never_first`, `make bench-checks`); it is not proved, and the
  sign-off bench cannot carry the assertion, since it allows no reference
  into the design.
- Ring periods other than 4, 12, 16 and 40 ns were not simulated in the
  bench; `copy_reset` also passed at 5, 8, 12, 20, 25, 33 and 37 ns and at
  `GRID_ROWS` 8 and 10 in scratch runs (runs/repair1.rst), which CI does not
  repeat.
- Hold at a chip's flat timing was not measured; the block hands over at
  least 10 ps at FF for it.
- Sizing of the logic, the plan's fourth power lever, was not tried on
  releases 1.5 and 1.6; release 1.6 meets the goal with 0.51 mW in hand.

## RTL freeze

The RTL is frozen at commit f60eb31 with `GRID_ROWS` = 9. The die outline
that the 54% starting utilization gave is 181.008 x 113.130 um
(20,477 um2), with a core of 176.688 x 108.810 um.
Release 1.1 leaves rtl/ and tb/ as frozen and keeps its change as the patch
`eco/ring_period_revision.patch`, which `make` applies to a copy under
`build/eco/src`. Releases 1.2 and 1.3 are built from the same patched copy,
and release 1.3 from release 1.1's netlist of it. Release 1.4 adds
`eco/operator_any.patch` after it in a second copy under `build/metal/src`,
whose synthesis is the reference of release 1.4's equivalence; its layout is
release 1.3's, rewired. Release 1.5 adds `eco/power.patch`, RTL hunks alone,
after both in a third copy under `build/lowpower/src`. Release 1.6 builds the
same copy with `eco/counter_copy_bench.patch` after release 1.4's two
patches and `eco/counter_copy.patch`, RTL hunks alone, after the power
patch.

## Using the repository

The tools that the project needs are the `signoff` command, the four team
tools named in tools/README.rst, Verilator, OpenROAD, KLayout, z3 and
`patch`, with the ASAP7 platform under `$FLOW_HOME`. Builds go to `build/`.

| command | what it does |
|---|---|
| `make test` | the landing checks that CI runs: bench and mutants, the bench checks and their failing input, the patched bench through the ECO configuration, its bench checks, the ring period study and its failing expectation, the patched bench at 714.285 ps through the speed grade's configuration, synthesis, placement, floorplan check, equivalence, early sign-off, the compact derivative's floorplan and placement with its floorplan check and the pin order check on two swapped pins, and release 1.4's bench through sign-off, its bench checks, the ANY study on the RTL with its failing expectation, and the change list check with its nine bad lists, and the power patch's hunk check with its bench hunk, release 1.6's bench through sign-off, the `copy_reset` runs on release 1.5's RTL, which must fail, release 1.6's placement and floorplan check, the clock gates' test enables on its placed netlist with the failing input, and its early sign-off |
| `make bench`, `make eco-bench` | the testbench's twelve runs on the 1.0 RTL, or the patched bench on the patched RTL, through sign-off |
| `make synth`, `make place`, `make gds` | release 1.0's flow up to each stage |
| `make eco-gds` | release 1.1: the patched copy, its synthesis, the cone patch and the ECO stages to GDS |
| `make s1400-synth`, `make s1400-place`, `make s1400-gds`, `make s1400-bench` | release 1.2, the speed grade: synthesis of the patched copy at 714.285 ps, the layout stages in build/s1400/flow, and its bench through sign-off |
| `make compact-place`, `make compact-gds`, `make compact-check-floorplan` | release 1.3, the compact derivative: the layout stages in build/compact/flow on release 1.1's netlist, with the hold ECO stage, and its floorplan check |
| `make check-pin-table`, `make compact-spare-map-check` | the committed pin table against release 1.1's final DEF, and the committed spare map against the compact's final DEF with its bounds |
| `make ring-period-fault` | the ring period study on both RTLs |
| `make metal-gds`, `make metal-synth`, `make metal-paths` | release 1.4, the metal-only ECO: the ECO stage on release 1.3's final database to GDS, the twice-patched reference synthesis, and the paths through the changed logic |
| `make change-list-check`, `make metal-spare-map-check`, `make gds-layers` | release 1.4's change list against the committed spare maps, its spare map against both releases' DEFs, and its GDS against release 1.3's layer by layer |
| `make metal-bench-checks`, `make any-fault-rtl`, `make any-fault-1.3`, `make any-mutants` | the 1.4 bench on the 1.4 RTL, on release 1.1's RTL, in sign-off's gate simulation of release 1.3's routed netlist, and against mutants of the changed lines |
| `make lowpower-synth`, `make lowpower-gds`, `make lowpower-equiv-1.4` | release 1.6, the power recovery with the counter repair: the four times patched copy and its synthesis with clock gating, the layout stages in build/lowpower/flow to GDS, and its synthesis against release 1.4's RTL with the repair |
| `make lowpower-bench`, `make lowpower-copy-reset-1.5` | release 1.6's bench through sign-off, and its `copy_reset` runs on release 1.5's RTL, which pass only if each fails on the counter copies |
| `make power-report-STAGE` | power of a layout stage (`4_cts`, `final`, ...) on the workload's activity over the locked window, by part, unit and register group; `POWER_FLOW_DIR`, `POWER_DESIGN`, `POWER_SPEF` pick another layout |
| `make scan-gate-enable`, `make lowpower-spare-map-check`, `make lowpower-clock-picture` | every clock gate's test enable on `scan_en`, release 1.6's spare map, and the picture of its clock tree |
| `make signoff` | releases 1.0 to 1.4 and 1.6 to GDS, their six sign-off configurations in two lanes side by side, and the project's own checks on the six layouts |
| `make views`, `make check-views` | release 1.1's hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC, scan description, manifest) and their check; `RELEASE=1.0` for release 1.0's, `RELEASE=1.2` for the speed grade's, `RELEASE=1.3` for the compact's, with its spare map, `RELEASE=1.4` for the metal-only revision's, with the spare map of its used spares and the changed-layer list, `RELEASE=1.6` for release 1.6's, with its spare map, after release 1.4's |

doc/plan.rst is the specification, doc/interface.rst describes the ports and
registers, doc/integration.rst tells the chip's top level how to use the
block and its views, doc/release.rst gives each release's commit, figures and
limits, doc/design_review.rst keeps the review findings with their tests,
and runs/ keeps the table of runs and the record of each one that decided
something.
