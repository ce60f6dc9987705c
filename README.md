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

The design is **not signed off**: the static IR drop and one DRC rule of the
power grid are still open (see below and signoff/pending).

## Targets and results

Figures come from the whole sign-off run `full1` (runs/full1.rst) on the
layout built from commit 35a851d, unless the row names another run.

| target | limit | measured | status |
|---|---|---|---|
| core_clk setup, SS 0.63 V 100 C, 5% OCV, 25 ps | slack >= 0 | +37.1 ps (func), +567 ps (shift) | met |
| hold, SS and FF, 10 ps | slack >= 0 | +5.8 ps (FF, both modes) | met |
| ring_clk 250 MHz, 120 ps | slack >= 0 | included above | met |
| port budgets (ingress 400 ps, egress 375 ps, ring 3.4 / 1.8 ns) | sign-off sdc check | 21 of 21 items | met |
| core clock insertion, SS | <= 350 ps | 222.2 ps | met |
| core clock skew, SS | <= 80 ps | 17.5 ps | met |
| SLVT share of cells | <= 25% | 2.8% (1,407 of 50,687) | met |
| outline | die 1.6 x height, 54% at start | 179.7 x 113.9 um die, 53.9% at floorplan | see note |
| signal layers | M1 to M7 | M2 to M7 used | met |
| static IR drop per rail | <= 3% | 5.75% VDD, 5.81% VSS | **open** |
| DRC | no rule beyond a stock block's | 159 markers of M6.W.2 | **open** |
| LVS, routing, antennas | clean | clean | met |
| throughput, 256 x 256 block pair | <= 1,056 cycles | 1,055.9 (`FIGURE pair_cycles`) | met |
| egress ready half the time | no lost or duplicate pair | 0 lost, 0 duplicate, stall duty 30.8% | met |
| bench coverage | 90% lines and branches | 100% and 100% | met |
| mutants | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 | met |
| placed cells | about 50,000 (estimate) | 50,687 | met |

Note on the outline: the layout of run `full1` had a core of exactly 1.6 but
a die of 1.577. The floorplan now gives the die itself 1.6 (181.0 x 113.1 um
at 53.9%); that layout is the one the open power-grid work is judged on.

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
| `make test` | the landing checks that CI runs: bench and mutants, synthesis, placement, floorplan check, equivalence, early sign-off |
| `make bench` | the testbench's twelve runs on the RTL, through sign-off |
| `make synth`, `make place`, `make gds` | the flow up to each stage |
| `make signoff` | the flow to GDS, the whole sign-off and the project's own checks |

doc/plan.rst is the specification, doc/interface.rst describes the ports and
registers, doc/integration.rst tells the chip's top level how to use the
block and its views (`make views`), doc/design_review.rst keeps the review
findings with their tests,
and runs/ keeps the table of runs and the record of each one that decided
something.
