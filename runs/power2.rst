Attempt 2: clock gates for the enable registers (power2)
========================================================

Attempt 1's tree, with the flops that are clocked while they hold put
behind clock gates. Two changes, each from power0's register table:

- The power patch (eco/power.patch) gives each inner bank's 256 filter bits
  one clock gate, enabled by that bank's write. The bits still have their
  own write enables, and no register changes its value, so the patch lists
  no register. In power0 they were clocked in every cycle and loaded
  nothing (0.754 mW).
- Synthesis converts register enables of four bits or more into clock gates
  (tools/synth_lowpower.tcl). It reported 108 gates for 574 bits: the row
  FIFOs' head registers (450 bits), the ring's frame (44), the merge's
  record stamp and slot (44) and the ingress length (36). 38 bits with a
  late enable, among them the row FIFOs' pointers, kept their
  multiplexers. Synthesis leaves the new gates' test enables on a tie cell,
  and the placement stage moved all 108 to ``scan_en``
  (reports/clock_gate_test_enables.txt).

The layout is the lowpower flow of commit c499ff0 (attempt 1's tree
settings in flow/lowpower.tcl). Release 1.5's synthesis has 43,864 cells.

==============================  ==================  ==================  ==================  ==================
part, mW                        release 1.3, tree   attempt 2, tree     attempt 2, routed   release 1.4,
                                stage (power0)      stage               (flow's parasitics) routed (power0)
==============================  ==================  ==================  ==================  ==================
clock tree buffers              5.729 (518)         4.054 (811)         3.934               5.552
clock gates                     0.634 (215)         0.385 (325)         0.379               0.614
flops                           8.754               8.005               7.995               8.716
other logic                     2.703               2.642               2.627               2.672
hold buffers                    0.083               0.088               0.099               0.092
all                             17.903              15.174              15.034              17.647
==============================  ==================  ==================  ==================  ==================

In an average cycle 4,294 flops are clocked, against 4,792 in release 1.4.
The filter bits are clocked in 12% of the cycles, while a bank is written
for the next block pair. Sign-off read the routed layout with
``--only power`` (run lowpower_power1): 61.586 mW, of which 46.660 mW
SRAMs, so 14.927 mW of standard cells, under the goal of 15.0 mW by
0.07 mW. The routed layout met setup by +47.4 ps at SS and hold by 14.4 ps
at FF on the flow's own extraction, and the workload ran 10,353 core cycles
with BENCH PASS in every power report.

Two faults were found after this attempt. Its die was 165.024 x 103.140 um,
not release 1.4's 165.456 x 103.410 um: the compact's rule sizes the core
at 65% of the cells, and the gated netlist has fewer cells. The views'
abstract comparison with release 1.4 caught it, and attempt 3 takes release
1.4's die from the settings (``die_outline``). The margin under the goal was
also too thin to hold across a new layout, so attempt 3 went on with the
tree's leaves.
