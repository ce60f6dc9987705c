# Pipal-TJA

Pipal-TJA is the theta-join array of the query-offload accelerator: a flat
ASAP7 macro, `pipal_tja`, that joins an outer and an inner key column with a
blocked nested loop and streams out `{outer OID, inner OID}` pairs. Keys come
in on a 128-bit AXI4-Stream, sit in four 256x32 key banks, and are compared
on a grid of 9 x 8 cells under one of EQ, NE, LT, LE, GT or GE, signed or
unsigned. Row FIFOs and a merge put up to two pairs per cycle in order, and a
pair buffer of two 128x64 register files feeds the 128-bit egress stream. The
core runs at 1.2 GHz on `core_clk`, and a daisy-chained register ring on
`ring_clk` (25 to 250 MHz, asynchronous) programs it.

![Routed layout](doc/layout.png)

This is release 1.1 of the block, commit 9209db3. It is release 1.0
(commit bd1145d) with two changes made as an ECO on 1.0's routed database:
the ring clock may now run at any period from 4 to 40 ns (250 to 25 MHz),
because the core stretches its reset flag by 127 core cycles instead of 31,
and the low byte of `ID` (`REVISION`) reads `8'h02`. The ECO copied 33 gates
and 2 registers into the layout, swept 22 cells of the old logic, moved no
cell of release 1.0 and rerouted 129 nets. Its figures come from
`make signoff` on a clean clone of that commit (run `clean2`), which rebuilt
release 1.0 and the ECO and judged both; the release run of the ECO
configuration (`--release`, run `release2`) gave SIGNOFF PASS with nothing
open. Later commits on main add run records and mend documents, and one
mends the ECO stage for tie cells, which release 1.1's patch does not use;
the stage still builds the same final DEF.
doc/release.rst is the page for chip integration, with the commit and the
run behind every figure, and keeps release 1.0's figures.

## Targets and results

Figures come from run `clean2` (runs/clean2.rst) and from the project's
scripts on the same layout with sign-off's parasitics. The SRAMs have
typical views only, so every figure that involves their timing or power is
an estimate.

| target | limit | measured | status |
|---|---|---|---|
| core_clk setup, SS 0.63 V 100 C, 5% OCV, 25 ps | slack >= 0 | +43.1 ps (func), +527 ps (shift) | met |
| hold, SS and FF, 10 ps | slack >= 0 | +13.5 ps (FF, both modes), +36.6 ps (SS) | met |
| ring_clk 250 MHz, 120 ps, signed off at 4 ns | slack >= 0 | included in the rows above | met |
| ring_clk period range (1.1) | 4 to 40 ns | flag holds up to 53.7 ns; `core_reset` passes at 4, 12, 16 and 40 ns on the RTL and both netlists | met |
| port budgets (ingress 400 ps, egress 375 ps, ring 3.4 / 1.8 ns) | sign-off sdc check | 21 of 21 items | met |
| core clock insertion, SS (project script) | <= 350 ps | 238.9 ps max, 230.7 ps mean | met |
| core clock skew, SS (project script) | <= 80 ps | 13.9 ps | met |
| SLVT share of cells (project script) | <= 25% | 5.0% (2,441 of 48,607) | met |
| outline | die 1.6 x height, 54% at start; die area <= 20,477.5 um2 | 181.008 x 113.130 um (20,477 um2), kept by the ECO | met |
| signal layers | M1 to M7, M8 and M9 power | M2 to M7 signals, supply pins on M9; M8, M9, V7, V8 frozen | met |
| static IR drop per rail (estimate) | <= 3% | 1.31% VDD, 0.73% VSS | met |
| DRC | no rule beyond a stock block's | 0 markers, default draw and 16 seeds, 30 of the ECO's 31 windows | met |
| LVS, routing | clean | clean, 0 router violations | met |
| equivalence, ECO netlist | to the patched synthesis and the patched RTL | proved (sign-off equiv and rtl) | met |
| frozen against release 1.0 | ports, pins, pin order, outline, placement, clock tree, M8/M9 | 0 changes beyond the 24 listed cells | met |
| ECO goals (from the patch) | added <= 49, removed <= 78, moved 0, resized 0, rerouted <= 142 | 35, 22, 0, 0, 129 | met |
| throughput, 256 x 256 block pair | <= 1,056 cycles | 1,055.9 (`FIGURE pair_cycles`, RTL and routed netlist) | met |
| egress ready half the time | no lost or duplicate pair | 0 lost, 0 duplicate, stall duty 30.81% (RTL and routed netlist) | met |
| the two fixed one-cycle paths, no exception (project script) | slack >= 0 | key broadcast +478.0 ps, stall +58.2 ps over 385 endpoints, at SS | met |
| bench coverage | 90% lines and branches | 100% and 100% | met |
| mutants | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 | met |
| placed cells | about 50,000 (estimate) | 48,607 | met |
| power on the workload (estimate) | none | 63.0 mW, 46.6 mW of it in the macros | recorded |
| hold handed over at FF (project script) | >= 10 ps | 13.5 ps | met |

## What changed from release 1.0

- Function: the core's reset flag lasts at least 130 core cycles (108.3 ns)
  after a short core reset, against 34 (28.3 ns), so the ring sees it up to a
  period of 53.7 ns. On release 1.0 a four-cycle core reset at a 40 ns ring
  period, or at 16 ns near a ring edge, left `PAIR_COUNT`, `CYCLE_COUNT` and
  `STALL_COUNT` at 0 (runs/ring_period.rst). A `START` that the ring executes
  within about 109 ns of a short core reset is dropped, as one within about
  29 ns was in release 1.0.
- Registers: `ID` bits 7:0 are named `REVISION` and read `8'h02`.
- Integration rule: the `ring_clk` period must lie between 4 and 40 ns (it
  was at most 12 ns). Timing stays signed off at 4 ns; doc/integration.rst
  says why the slower periods need no other check.
- Layout: 35 cells added, 22 removed, 0 moved or resized, 129 nets
  rerouted, 48,607 placed cells, scan chain 10 at 1,007 stages. Setup,
  hold, clock and IR figures are those of release 1.0 to within 1 ps
  (runs/eco1.rst).

## Closed for this release

- The ring clock may run from a slow reference down to 25 MHz; the bench
  runs `core_reset` at 4, 12, 16 and 40 ns, on the RTL and on both netlists.
- The repository has an ECO stage for the next functional change: the patch
  in eco/, its copy and synthesis, the cone patch (`scripts/eco_cones.py`),
  the stage on the routed database (`flow/eco_patch.tcl`, `flow/eco_route.tcl`)
  and its own sign-off configuration with a frozen table and goals.
- `make views` writes release 1.1's views by default and 1.0's with
  `RELEASE=1.0`, and the manifest names the release.

## Known limits

These pass, but rest on less than a full check:

- The SRAMs have typical views only, so their timing carries a 10% derate
  and their power is the specification's 3 and 4 mW plus their Liberty, and
  every IR and SRAM timing figure is an estimate.
- The DRC deck checks a sample of the die (46 of 228 windows a run). On
  release 1.1 the default draw and seeds 5, 8, 10, 11, 18 and 23 to 33 found
  nothing and reached 30 of the 31 windows that the ECO touched; the window
  at x 104.8 to 114.3 um, y 84.8 to 94.3 um was never drawn and not checked.
  On release 1.0, 42 of the 228 windows were never drawn in 17 draws, 27 of
  them over the SRAMs (runs/drc_seeds.rst).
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
`build/eco/src`.

## Using the repository

The tools that the project needs are the `signoff` command, the four team
tools named in tools/README.rst, Verilator, OpenROAD, KLayout, z3 and
`patch`, with the ASAP7 platform under `$FLOW_HOME`. Builds go to `build/`.

| command | what it does |
|---|---|
| `make test` | the landing checks that CI runs: bench and mutants, the bench checks and their failing input, the patched bench through the ECO configuration, its bench checks, the ring period study and its failing expectation, synthesis, placement, floorplan check, equivalence, early sign-off |
| `make bench`, `make eco-bench` | the testbench's twelve runs on the 1.0 RTL, or the patched bench on the patched RTL, through sign-off |
| `make synth`, `make place`, `make gds` | release 1.0's flow up to each stage |
| `make eco-gds` | release 1.1: the patched copy, its synthesis, the cone patch and the ECO stages to GDS |
| `make ring-period-fault` | the ring period study on both RTLs |
| `make signoff` | both releases to GDS, both sign-off configurations and the project's own checks on both layouts |
| `make views`, `make check-views` | release 1.1's hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC, scan description, manifest) and their check; `RELEASE=1.0` for release 1.0's |

doc/plan.rst is the specification, doc/interface.rst describes the ports and
registers, doc/integration.rst tells the chip's top level how to use the
block and its views, doc/release.rst gives each release's commit, figures and
limits, doc/design_review.rst keeps the review findings with their tests,
and runs/ keeps the table of runs and the record of each one that decided
something.
