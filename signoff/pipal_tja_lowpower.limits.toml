# Pipal-TJA power recovery of release 1.4: the specification's limits at
# 1.2 GHz, release 1.4's function in release 1.4's outline and pins, with the
# standard cells' power on the workload cut by about 15%.
kind = "block"
kit = "asap7"

# Planned size: a ceiling of twice the estimate of about 50,000 placed cells.
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Power on the workload in the functional mode at the typical corner, over a
# window inside the join: the job starts at 661 ns, its first pairs leave at
# 1,082 ns and its last at 8,117 ns of the 8,624 ns run.
[power]
mode = "func"
corner = "TT"
workload = "test=workload"
from_ns = 2000
to_ns = 7000

# The SRAMs have no power views.
[power.macro_mw]
fakeram7_256x32 = 3.0
fakeregfile_128x64 = 4.0

# Clocks in the functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833333
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.120]

# Clocks in scan shift, at 200 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.120]

# Ingress, both directions
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Egress, both directions
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

# Ring: 1.8 ns outside an output; an input leaves 0.48 ns inside (4.0 - 0.12 - 0.48 = 3.4)
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 1.8]

# Drivers and loads at every port, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Throughput: four passes of 264 cycles for a 256 x 256 block pair
[[goal]]
figure = "bench_pair_cycles"
max = 1056

# Standard cells' power over the window: release 1.4's 17.65 mW less 15%.
# The SRAMs' part is the estimates plus the macros' per-edge clock energy,
# which this release leaves as it is.
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 15.0

# The run covers the whole window
[[goal]]
figure = "workload_ns"
min = 4990

# A drop-in replacement for release 1.4: the same ports, pins, pin order,
# outline and supply grid on M8 and M9 as its final layout.
[frozen]
start = "build/metal/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]
