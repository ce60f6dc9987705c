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

![Routed layout of release 1.4](doc/layout_1.4.png)

This is release 1.4 of the block, commit 1de3212: a metal-only revision of
release 1.3 that gives `OPERATOR` code 6 the meaning ANY (every valid outer
key pairs with every inner key that passes the filter; it matched nothing
before) and reads `REVISION` `8'h03`. It is release 1.3's routed layout with
only its wiring changed: 9 of the 810 spare gates wired in, the D pins of
four registers moved to them, 21 nets routed again. Every cell keeps its
master, place and orientation, the base layers, the clock tree, the pins, the
outline and the M8 and M9 grid are release 1.3's, and the LEF is release
1.3's line for line, so release 1.4 drops into release 1.3's place; the masks
that change are M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6. Its whole sign-off
(`signoff/pipal_tja_metal.toml`, run `metal2`) and its release run (run
`metal_release`) gave SIGNOFF PASS, frozen and goals included, and the
project's scripts pass on its layout. The 1.4 bench fails on release 1.3's
routed netlist (on `ID`, and on code 6 when given the old revision) and
passes on release 1.4's (runs/metal_bench.rst). `make signoff` on a fresh
clone of 1de3212 with an empty build folder rebuilt releases 1.0 to 1.4,
releases 1.0 to 1.3 to the same final DEFs as before (`fe81e2f6...`,
`41ebe2f8...`, `7916503c...`, `03b7dbd7...`) and release 1.4 to that of
`metal2` (`db1c5816...`), and gave SIGNOFF PASS for all five configurations
with every project script passing on all five layouts (run `clean5`,
runs/clean5.rst). Later commits on main add run records and documents only.
doc/release.rst is the page for chip integration, with the commit and the
run behind every figure, and keeps the earlier releases' pages; release 1.3
(commit 19164ff, the compact derivative of release 1.1), 1.2 (commit
ca1170e, the 1.4 GHz speed grade), 1.1 (commit 9209db3, an ECO on 1.0's
routed database) and 1.0 (commit bd1145d) stay as they were and are rebuilt
and signed off by the same `make signoff`.

![Release 1.4's changed wires over its routing near the used spares: new in red, removed in blue](doc/layout_1.4_touched.png)

## Targets and results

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

## What changed from release 1.3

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

Nothing of release 1.4 is open; the known limits below stay as they are.

- Release 1.4's whole sign-off (`metal2`) and release run (`metal_release`)
  gave SIGNOFF PASS with nothing open, and every project script passed on
  its layout: scan shift through all 16 chains, reset state, clock figures,
  both fixed paths, hold hand-over in func and shift, the clock trace, the
  floorplan check on the routed layout, the spare map, the change list and
  the GDS comparison (runs/metal2.rst).
- The fault is shown: the 1.4 bench fails on release 1.1's RTL and, in
  sign-off's gate simulation, on release 1.3's routed netlist, every run on
  `ID` and, given the old revision, the three runs with code 6 jobs on the
  missing pairs; it passes on the 1.4 RTL and routed netlist
  (runs/metal_bench.rst). The ANY runs found no fault beyond the decode.
- The fix fits the spares: 9 of the 45 clusters' 810 spare cells, all in
  two clusters, after a first try that failed sign-off and was rewired with
  one more NOR2 (runs/metal1.rst, doc/design_review.rst row M6).
- `make views RELEASE=1.4` writes the views with the spare map and the
  changed-layer list, and `make check-views RELEASE=1.4` passes on them,
  the LEF equal to release 1.3's; the broken-copy checks fail on them.

## Known limits

These pass, but rest on less than a full check:

- The SRAMs have typical views only, so their timing carries a 10% derate
  and their power is the specification's estimates (3 and 4 mW; 3.5 and
  4.7 mW at 1.4 GHz) plus their Liberty, and every IR and SRAM timing
  figure is an estimate.
- The DRC deck checks a sample of the die (38 of 187 windows a run on the
  compact, 46 of 228 on the larger outline). On release 1.4 the default draw and seeds 1 to 8 were clean, drew all six windows that hold a changed wire and reached 145 windows; the other 42 were not checked (runs/metal_drc_seeds.rst). On release 1.3 the default draw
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
- Ring periods other than 4, 12, 16 and 40 ns were not simulated.
- Hold at a chip's flat timing was not measured; the block hands over at
  least 10 ps at FF for it.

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
release 1.3's, rewired.

## Using the repository

The tools that the project needs are the `signoff` command, the four team
tools named in tools/README.rst, Verilator, OpenROAD, KLayout, z3 and
`patch`, with the ASAP7 platform under `$FLOW_HOME`. Builds go to `build/`.

| command | what it does |
|---|---|
| `make test` | the landing checks that CI runs: bench and mutants, the bench checks and their failing input, the patched bench through the ECO configuration, its bench checks, the ring period study and its failing expectation, the patched bench at 714.285 ps through the speed grade's configuration, synthesis, placement, floorplan check, equivalence, early sign-off, the compact derivative's floorplan and placement with its floorplan check and the pin order check on two swapped pins, and release 1.4's bench through sign-off, its bench checks, the ANY study on the RTL with its failing expectation, and the change list check with its nine bad lists |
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
| `make signoff` | the five releases to GDS, their five sign-off configurations and the project's own checks on the five layouts |
| `make views`, `make check-views` | release 1.1's hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC, scan description, manifest) and their check; `RELEASE=1.0` for release 1.0's, `RELEASE=1.2` for the speed grade's, `RELEASE=1.3` for the compact's, with its spare map, `RELEASE=1.4` for the metal-only revision's, with the spare map of its used spares and the changed-layer list |

doc/plan.rst is the specification, doc/interface.rst describes the ports and
registers, doc/integration.rst tells the chip's top level how to use the
block and its views, doc/release.rst gives each release's commit, figures and
limits, doc/design_review.rst keeps the review findings with their tests,
and runs/ keeps the table of runs and the record of each one that decided
something.
