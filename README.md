# Pipal-TJA

Pipal-TJA is the theta-join array of the query-offload accelerator: a flat
ASAP7 macro, `pipal_tja`, that joins an outer and an inner key column with a
blocked nested loop and streams out `{outer OID, inner OID}` pairs. Keys come
in on a 128-bit AXI4-Stream, sit in four 256x32 key banks, and are compared
on a grid of 9 x 8 cells under one of EQ, NE, LT, LE, GT or GE, signed or
unsigned. Row FIFOs and a merge put up to two pairs per cycle in order, and a
pair buffer of two 128x64 register files feeds the 128-bit egress stream. The
core runs at 1.2 GHz on `core_clk`, and a daisy-chained register ring on
`ring_clk` (250 MHz, asynchronous) programs it.

![Routed layout](doc/layout.png)

This is release 1.0 of the block, commit bd1145d (tag `v1.0`). Its figures
come from `make signoff` on a clean checkout of that commit (run `clean1`),
and the release run of the `signoff` command on the same layout
(`--release`, run `release1`) gave SIGNOFF PASS with nothing open. Later
commits on main add the run records and mend documents; none of them
touches the RTL, the constraints, the flow or the sign-off configuration.
doc/release.rst is the page for chip integration, with the commit and the
run behind every figure.

## Targets and results

Figures come from run `clean1` (runs/clean1.rst) and from the project's
scripts on the same layout with sign-off's parasitics. The SRAMs have
typical views only, so every figure that involves their timing or power is
an estimate.

| target | limit | measured | status |
|---|---|---|---|
| core_clk setup, SS 0.63 V 100 C, 5% OCV, 25 ps | slack >= 0 | +43.1 ps (func), +528 ps (shift) | met |
| hold, SS and FF, 10 ps | slack >= 0 | +13.5 ps (FF, both modes), +36.6 ps (SS) | met |
| ring_clk 250 MHz, 120 ps | slack >= 0 | included in the rows above | met |
| port budgets (ingress 400 ps, egress 375 ps, ring 3.4 / 1.8 ns) | sign-off sdc check | 21 of 21 items | met |
| core clock insertion, SS (project script) | <= 350 ps | 238.9 ps max, 230.7 ps mean | met |
| core clock skew, SS (project script) | <= 80 ps | 13.9 ps | met |
| SLVT share of cells (project script) | <= 25% | 5.0% (2,441 of 48,594) | met |
| outline | die 1.6 x height, 54% at start; die area <= 20,477.5 um2 | 181.008 x 113.130 um (20,477 um2), 53.9% at floorplan | met |
| signal layers | M1 to M7, M8 and M9 power | M2 to M7 signals, supply pins on M9 | met |
| static IR drop per rail (estimate) | <= 3% | 1.31% VDD, 0.73% VSS | met |
| DRC | no rule beyond a stock block's | 0 markers, in the default draw and sixteen more (181 of 228 windows) | met |
| LVS, routing | clean | clean, 0 router violations | met |
| throughput, 256 x 256 block pair | <= 1,056 cycles | 1,055.9 (`FIGURE pair_cycles`, RTL and routed netlist) | met |
| egress ready half the time | no lost or duplicate pair | 0 lost, 0 duplicate, stall duty 30.81% (RTL and routed netlist) | met |
| the two fixed one-cycle paths, no exception (project script) | slack >= 0 | key broadcast +478.0 ps, stall to gate enables, D pins and key bank address and enable +58.2 ps, at SS | met |
| bench coverage | 90% lines and branches | 100% and 100% | met |
| mutants | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 | met |
| placed cells | about 50,000 (estimate) | 48,594 | met |
| power on the workload (estimate) | none | 63.0 mW, 46.6 mW of it in the macros | recorded |
| hold handed over at FF (project script) | >= 10 ps | 13.5 ps | met |

## Closed for this release

- Clock skew is 13.9 ps at SS (was 49.5 ps). The tree builder had skipped
  its balancing pass at a 40 ps bound; at 20 ps it balances the gated
  branches (runs/close2.rst).
- Hold at FF is +13.5 ps (was +4.5 ps), and the block hands over at least
  10 ps. Every worst endpoint was a scan hop across two clock gates'
  branches; the stitcher now keeps each gate's flops together, and hold is
  repaired to 16 ps.
- The outline fixed at the RTL freeze is a goal of the limits and passes.
- The ring clock period is bounded at 12 ns in the interface, and
  `core_reset` runs at 12 ns as well as 4 ns.
- The views carry a scan chain description for the tester and a manifest,
  and the stall's fixed one-cycle path is timed to the key banks' address
  and enable pins as well.

## Known limits

These pass, but rest on less than a full check:

- The SRAMs have typical views only, so their timing carries a 10% derate
  and their power is the specification's 3 and 4 mW plus their Liberty, and
  every IR and SRAM timing figure is an estimate.
- The DRC deck checks a sample of the die (46 of 228 windows a run). The
  default draw and seeds 4 to 19 on the final layout found nothing, and
  together they covered 181 of the 228 windows (run `drc_seeds`). Of the
  47 never drawn, 32 lie over the SRAM columns, which the deck takes as
  black boxes; none of the 47 was checked on this layout.
- One mutant of the first draw survives (the second-bit logic of a group of
  stamp cur + 1 in the merge). The invariant that makes it harmless, that
  such a group is never the first pending group, is asserted in every bench
  run by the bench checks (`next_group_never_first`, `make bench-checks`);
  it is not proved, and the sign-off bench cannot carry the assertion,
  since it allows no reference into the design.
- The ring clock period must stay at or below 12 ns. The reset-flag stretch
  covers 13.7 ns, and `core_reset` runs at 4 and 12 ns.
- Hold at a chip's flat timing was not measured; the block hands over at
  least 10 ps at FF for it.

## RTL freeze

The RTL is frozen at commit f60eb31 with `GRID_ROWS` = 9. The die outline
that the 54% starting utilization gave is 181.008 x 113.130 um
(20,477 um2), with a core of 176.688 x 108.810 um.

## Using the repository

The tools that the project needs are the `signoff` command, the four team
tools named in tools/README.rst, Verilator, OpenROAD and KLayout, with the
ASAP7 platform under `$FLOW_HOME`. Builds go to `build/`.

| command | what it does |
|---|---|
| `make test` | the landing checks that CI runs: bench and mutants, the bench checks and their failing input, synthesis, placement, floorplan check, equivalence, early sign-off |
| `make bench` | the testbench's twelve runs on the RTL, through sign-off |
| `make synth`, `make place`, `make gds` | the flow up to each stage |
| `make signoff` | the flow to GDS, the whole sign-off and the project's own checks |
| `make views`, `make check-views` | the hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC, scan description, manifest) and their check |

doc/plan.rst is the specification, doc/interface.rst describes the ports and
registers, doc/integration.rst tells the chip's top level how to use the
block and its views (`make views`), doc/design_review.rst keeps the review
findings with their tests,
and runs/ keeps the table of runs and the record of each one that decided
something.
