# Pipal-TJA speed grade for DDR5-5600 channels: the specification's limits with
# core_clk at half the channel's 2.8 GHz, in the same outline as release 1.1.
kind = "block"
kit = "asap7"

# Planned size: a ceiling of twice the estimate of about 50,000 placed cells.
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# The SRAMs have no power views. The estimates of 3 and 4 mW at 1.2 GHz are
# scaled by 1.4 / 1.2 and rounded up.
[power.macro_mw]
fakeram7_256x32 = 3.5
fakeregfile_128x64 = 4.7

# Clocks in the functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.714285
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

# Ingress, both directions: the neighbour's 400 ps stay as they are at 1.2 GHz
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Egress, both directions: 375 ps outside, as at 1.2 GHz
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

# Same outline as release 1.1: die 181.008 x 113.130 um
[[goal]]
figure = "die_area_um2"
max = 20477.5

# A drop-in replacement for release 1.1: the same ports, pins, pin order,
# outline and supply grid on M8 and M9 as its final layout.
[frozen]
start = "build/eco/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]
