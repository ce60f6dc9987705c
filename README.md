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

The block is signed off: the whole run of the `signoff` command on the
layout of commit a9c8388 (run `signoff1`) ended in SIGNOFF PASS, in both
modes at SS, TT and FF, and the project's own checks passed on the same
layout. `make signoff` from a clean checkout of commit c1caa17 (run
`make_signoff1`) rebuilt the same final DEF and passed again, record
included.

## Targets and results

Figures come from run `signoff1` (runs/signoff1.rst, excerpt in
runs/signoff1_report.txt) and from the project's scripts on the same layout.
The SRAMs have typical views only, so every figure that involves their timing
or power is an estimate.

| target | limit | measured | status |
|---|---|---|---|
| core_clk setup, SS 0.63 V 100 C, 5% OCV, 25 ps | slack >= 0 | +41.2 ps (func), +519 ps (shift) | met |
| hold, SS and FF, 10 ps | slack >= 0 | +4.5 ps (FF, both modes), +30.0 ps (SS) | met |
| ring_clk 250 MHz, 120 ps | slack >= 0 | included in the rows above | met |
| port budgets (ingress 400 ps, egress 375 ps, ring 3.4 / 1.8 ns) | sign-off sdc check | 21 of 21 items | met |
| core clock insertion, SS (project script) | <= 350 ps | 239.3 ps max, 223.7 ps mean | met |
| core clock skew, SS (project script) | <= 80 ps | 49.5 ps | met |
| SLVT share of cells (project script) | <= 25% | 4.7% (2,355 of 49,972) | met |
| outline | die 1.6 x height, 54% at start | 181.008 x 113.130 um, 53.9% at floorplan | met |
| signal layers | M1 to M7, M8 and M9 power | M2 to M7 signals, supply pins on M9 | met |
| static IR drop per rail (estimate) | <= 3% | 1.31% VDD, 0.73% VSS | met |
| DRC | no rule beyond a stock block's | 0 markers | met |
| LVS, routing | clean | clean, 0 router violations | met |
| throughput, 256 x 256 block pair | <= 1,056 cycles | 1,055.9 (`FIGURE pair_cycles`) | met |
| egress ready half the time | no lost or duplicate pair | 0 lost, 0 duplicate, stall duty 30.8% | met |
| the two fixed one-cycle paths, no exception (project script) | slack >= 0 | key broadcast +446 ps, stall enables +82.6 ps at SS | met |
| bench coverage | 90% lines and branches | 100% and 100% | met |
| mutants | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 | met |
| placed cells | about 50,000 (estimate) | 49,972 | met |
| power on the workload (estimate) | none | 62.4 mW, 46.7 mW of it in the macros | recorded |

## Known limits of the sign-off

These pass, but rest on less than a full check:

- The SRAMs have typical views only, so their timing carries a 10% derate
  and their power is the specification's 3 and 4 mW plus their Liberty, and
  every IR and SRAM timing figure is an estimate.
- The DRC deck checks a sample of the die (46 of 228 windows a run). Four
  draws on the final grid found nothing.
- Hold at FF has 4.5 ps of margin.
- One mutant of the first draw survives (the second-bit logic of a group of
  stamp cur + 1 in the merge). It can change no output, because such a group
  is never first while stamp cur has pairs; this was argued and probed in
  simulation, not proved.
- The core stretches its reset flag for 31 core cycles so that the ring sees
  a short core reset. That holds for ring periods up to about 8 ns, which was
  not simulated at other ring periods.
- The clock skew rose from 17.6 to 49.5 ps when the power grid gained its M7
  straps; the cause was not traced.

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
| `make views` | the hand-off views: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC |

doc/plan.rst is the specification, doc/interface.rst describes the ports and
registers, doc/integration.rst tells the chip's top level how to use the
block and its views (`make views`), doc/design_review.rst keeps the review
findings with their tests,
and runs/ keeps the table of runs and the record of each one that decided
something.
