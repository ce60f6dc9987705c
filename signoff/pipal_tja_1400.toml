# Pipal-TJA release 1.2: the 1.4 GHz speed grade of release 1.1's design, a new layout in
# release 1.1's outline, pins and top supply grid. The limits are the speed grade's locked
# ones, whose [frozen] table holds that outline against release 1.1's final DEF; the rest is
# shared with releases 1.0 and 1.1.
include = ["signoff/pipal_tja_1400.limits.toml", "signoff/pipal_tja.common.toml",
           "signoff/pipal_tja.counters_1.0.toml"]

# Release 1.1's RTL, bench and model, with the core clock and every bench run at 714.285 ps
design = "build/s1400/design.json"

# Modes, at the speed grade's core period
[[mode]]
name = "func"
sdc = ["constraints/func_1400.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_1400.sdc"]

[vars]
flow = "build/s1400/flow"

# The patched RTL's netlist, synthesized at the speed grade's period by the same script
[files]
synth = "build/s1400/synth/pipal_tja.v"
def = "$flow/final.def"
gds = "$flow/final.gds"
