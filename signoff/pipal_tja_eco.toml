# Pipal-TJA release 1.1: the ring period and revision ECO on the routed release 1.0 database.
# The limits are the locked ones, the rest is shared with release 1.0.
include = ["signoff/pipal_tja.limits.toml", "signoff/pipal_tja.common.toml",
           "signoff/pipal_tja.counters_1.0.toml"]
design = "build/eco/src/design.json"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[vars]
flow = "build/eco/flow"

# The patched RTL's netlist, from the same synthesis script and settings
[files]
synth = "build/eco/synth/pipal_tja.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

# Everything but the patch stands as release 1.0 routed it. The cells listed
# are the patch's own: the old cones that the sweep removes and the two new
# stretch registers on the core clock tree. The fill taken out under the new
# cells is not counted as placement by the check, so it needs no entry.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
except = [
  # ring: the read data cones of u_ring.frame[16] and frame[17], where ID's revision byte enters
  "_45405_", "_45406_", "_45411_", "_45414_", "_45416_", "_45417_", "_45418_",
  "_45420_", "_45421_", "_45422_", "_45423_", "_45424_", "_45425_", "_45426_",
  # core: the 5-bit reset stretch counter and its compare, replaced by the 7-bit copy
  "_65810_", "_65811_", "_65813_", "_65815_", "_65816_", "_65817_", "_65818_", "_65819_",
  # core: the two new stretch bits, added on the leaf net of reset_hold[0]
  "u_cdc.reset_hold[5]$_DFFE_PP_", "u_cdc.reset_hold[6]$_DFFE_PP_",
]
reason = "the ECO's patch: old cones that its copied cones replace are swept, and the two new reset stretch registers join the clock tree leaf of their neighbour"

# The ECO's own targets, derived from the patch in runs/eco1.rst: 33 copied
# gates and 2 registers, 95 nets whose pins the patch changes, and the
# routed cells behind the 12 changed roots.
[[goal]]
figure = "cells_added"
max = 49

[[goal]]
figure = "cells_removed"
max = 78

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 142
