# Pipal-TJA

Pipal-TJA is the theta-join array of the query-offload accelerator: a flat
ASAP7 macro, `pipal_tja`, that joins an outer and an inner key column with a
blocked nested loop and streams out `{outer OID, inner OID}` pairs. Keys come
in on a 128-bit AXI4-Stream, sit in four 256x32 key banks, and are compared
on a grid of 9 x 8 cells under one of EQ, NE, LT, LE, GT or GE, signed or
unsigned. Row FIFOs and a merge put up to two pairs per cycle in order, and a
pair buffer of two 128x64 register files feeds the 128-bit egress stream. The
core runs at 1.2 GHz on `core_clk` (releases 1.0 and 1.1) or at 1.4 GHz
(release 1.2, the speed grade), and a daisy-chained register ring on
`ring_clk` (25 to 250 MHz, asynchronous) programs it.

![Routed layout of release 1.2](doc/layout.png)

This is release 1.2 of the block, commit ca1170e: the 1.4 GHz speed grade
of release 1.1 for DDR5-5600 channels. It is release 1.1's RTL and function (the patch in
eco/ on top of rtl/, `REVISION` still `8'h02`) laid out anew at a `core_clk`
period of 714.285 ps, in release 1.1's outline, pins, pin order and M8/M9
supply grid, so that a chip can drop it into release 1.1's place. It closed
on its first implementation attempt, synthesis at the new period with SLVT
allowed on logic and clock buffers, with no RTL change. Releases 1.0
(commit bd1145d) and 1.1 (commit 9209db3, an ECO on 1.0's routed database)
stay as they were. `make signoff` on a clean clone of ca1170e with an empty
build folder rebuilt all three, release 1.0 and 1.1 to the same final DEFs
as before, and gave SIGNOFF PASS for all three configurations with every
project script passing on all three layouts (run `clean3`); the release run
of the speed grade's configuration (`--release`, run `release3`) gave
SIGNOFF PASS with nothing open. Later commits on main add run records and
documents only.
doc/release.rst is the page for chip integration, with the commit and the
run behind every figure, and keeps releases 1.0's and 1.1's figures.

## Targets and results

Release 1.2's figures come from run `clean3` (runs/clean3.rst): the whole
sign-off of its configuration, `signoff/pipal_tja_1400.toml`, and the
project's scripts on the same layout with sign-off's parasitics, the same
figures as the first whole run on that layout (`s1400_signoff1`,
runs/s1400_1.rst); release 1.1's come from run `clean2` (runs/clean2.rst),
which `clean3` repeated. The SRAMs have typical views
only, so every figure that involves their timing or power is an estimate.

| target | limit | release 1.1 at 1.2 GHz | release 1.2 at 1.4 GHz | status (1.2) |
|---|---|---|---|---|
| core_clk setup, SS 0.63 V 100 C, 5% OCV, 25 ps | slack >= 0 | +43.1 ps (func), +527 ps (shift) | +28.8 ps (func), +445 ps (shift) | met |
| hold, SS and FF, 10 ps | slack >= 0 | +13.5 ps (FF), +36.6 ps (SS) | +13.2 ps (FF), +42.3 ps (SS) | met |
| ring_clk 250 MHz, 120 ps, signed off at 4 ns | slack >= 0 | included above | included above | met |
| ring_clk period range | 4 to 40 ns | flag holds up to 53.7 ns | flag holds up to 46.0 ns; `core_reset` passes at 4, 12, 16 and 40 ns on the RTL and both netlists | met |
| port budgets (ingress 400 ps, egress 375 ps, ring 3.4 / 1.8 ns) | sign-off sdc check | 21 of 21 items | 21 of 21 items | met |
| core clock insertion, SS (project script) | <= 350 ps | 238.9 ps max | 229.8 ps max, 224.2 ps mean | met |
| core clock skew, SS (project script) | <= 80 ps | 13.9 ps | 10.5 ps | met |
| SLVT share of cells (project script) | <= 25% | 5.0% (2,441) | 9.4% (4,687 of 49,652), no flop | met |
| hold handed over at FF, func and shift (project script) | >= 10 ps | 13.5 ps | 13.2 ps, 13.2 ps | met |
| outline, pins, pin order, M8/M9/V7/V8 | frozen against release 1.1's final DEF | -- | 0 changes (sign-off frozen, 8 of 8) | met |
| die area | <= 20,477.5 um2 | 20,477 um2 | 20,477 um2 (181.008 x 113.130 um) | met |
| static IR drop per rail (estimate) | <= 3% | 1.31% VDD, 0.73% VSS | 1.53% VDD, 0.85% VSS | met |
| DRC | no rule beyond a stock block's | 0 markers | 0 markers, default draw and 22 seeds, 194 of 228 windows (runs/s1400_drc_seeds.rst) | met |
| LVS, routing | clean | clean | clean, 0 router violations | met |
| equivalence | to its synthesis and to the RTL | proved | proved (sign-off equiv and rtl) | met |
| throughput, 256 x 256 block pair | <= 1,056 cycles | 1,055.9 | 1,055.9 (`FIGURE pair_cycles`, RTL and both netlists) | met |
| egress ready half the time | no lost or duplicate pair | 0 lost, 0 duplicate, duty 30.81% | 0 lost, 0 duplicate, stall duty 30.8% (RTL and both netlists) | met |
| the two fixed one-cycle paths, no exception (project script) | slack >= 0 at 714.285 ps | broadcast +478.0 ps, stall +58.2 ps at 833 ps | broadcast +377.5 ps, stall +66.4 ps over 385 endpoints, SS | met |
| bench coverage | 90% lines and branches | 100%, 100% | 100%, 100% | met |
| mutants | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | met |
| placed cells | about 50,000 (estimate) | 48,607 | 49,652 (45,651 logic cells) | met |
| power on the workload, TT (estimate) | none | 63.0 mW | 73.0 mW, 54.4 mW of it in the SRAMs, leakage 0.87 mW | recorded |

## What changed from release 1.1

- Nothing in the function or the RTL. The speed grade's design description
  is release 1.1's with `core_clk` at 714.285 ps, and every run of release
  1.1's bench runs at `+period_ns=0.714285`.
- Constraints: constraints/func_1400.sdc and shift_1400.sdc write the
  core period once; the crossing and reset-pin bounds are 714.285 ps in both
  modes, and the scan pins get a fifth of the period (142.857 ps) in func.
  doc/plan.rst, section Speed grade at 1.4 GHz, derives every changed
  figure.
- Layout: a new implementation in release 1.1's outline. The floorplan
  copies the die and every signal pin from release 1.1's final DEF, scan
  stitching keeps the scan pins where they are, and SLVT flops are barred
  so that the scan hops keep their hold (design review S1). 1,005 to 1,006
  flops a core chain.
- Integration: a core reset pulse of at least 2.9 ns, a reset flag of
  92.9 ns that holds the counter copies up to a ring period of 46.0 ns
  (the 4 to 40 ns rule stands), and the clock-tree paths of the new views
  (doc/integration.rst, section Speed grade at 1.4 GHz).

## Closed for this release

- Every class that release 1.1 left under +119 ps at 1.2 GHz (819
  endpoints, runs/s1400_1.rst) met at 714.285 ps after synthesis at the new
  period and the layout's repair; `out_tready` into the egress beat logic,
  which the plan expected to need a registered `out_tready`, has +42.4 ps.
- `make views RELEASE=1.2` writes the speed grade's views, timed at
  714.285 ps, and `make check-views RELEASE=1.2` passes on them.

## Known limits

These pass, but rest on less than a full check:

- The SRAMs have typical views only, so their timing carries a 10% derate
  and their power is the specification's estimates (3.5 and 4.7 mW at
  1.4 GHz) plus their Liberty, and every IR and SRAM timing figure is an
  estimate.
- The DRC deck checks a sample of the die (46 of 228 windows a run). On
  release 1.2 the default draw and seeds 4 to 25 were clean and reached 194
  of the 228 windows; 34 were never drawn and not checked, 24 of them over
  the SRAMs (runs/s1400_drc_seeds.rst). On
  release 1.1 one window that the ECO touched was never drawn, and on
  release 1.0 42 windows were never drawn in 17 draws (runs/drc_seeds.rst).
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
`build/eco/src`. Release 1.2 is built from the same patched copy.

## Using the repository

The tools that the project needs are the `signoff` command, the four team
tools named in tools/README.rst, Verilator, OpenROAD, KLayout, z3 and
`patch`, with the ASAP7 platform under `$FLOW_HOME`. Builds go to `build/`.

| command | what it does |
|---|---|
| `make test` | the landing checks that CI runs: bench and mutants, the bench checks and their failing input, the patched bench through the ECO configuration, its bench checks, the ring period study and its failing expectation, the patched bench at 714.285 ps through the speed grade's configuration, synthesis, placement, floorplan check, equivalence, early sign-off |
| `make bench`, `make eco-bench` | the testbench's twelve runs on the 1.0 RTL, or the patched bench on the patched RTL, through sign-off |
| `make synth`, `make place`, `make gds` | release 1.0's flow up to each stage |
| `make eco-gds` | release 1.1: the patched copy, its synthesis, the cone patch and the ECO stages to GDS |
| `make s1400-synth`, `make s1400-place`, `make s1400-gds`, `make s1400-bench` | release 1.2, the speed grade: synthesis of the patched copy at 714.285 ps, the layout stages in build/s1400/flow, and its bench through sign-off |
| `make ring-period-fault` | the ring period study on both RTLs |
| `make signoff` | the three releases to GDS, their three sign-off configurations and the project's own checks on the three layouts |
| `make views`, `make check-views` | release 1.1's hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC, scan description, manifest) and their check; `RELEASE=1.0` for release 1.0's, `RELEASE=1.2` for the speed grade's |

doc/plan.rst is the specification, doc/interface.rst describes the ports and
registers, doc/integration.rst tells the chip's top level how to use the
block and its views, doc/release.rst gives each release's commit, figures and
limits, doc/design_review.rst keeps the review findings with their tests,
and runs/ keeps the table of runs and the record of each one that decided
something.
