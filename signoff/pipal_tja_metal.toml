# Pipal-TJA release 1.4: a metal-only ECO on release 1.3's routed layout that gives OPERATOR code 6
# the meaning ANY and the ID revision 8'h03, made from the spare cells. The locked limits hold the
# frozen base layers, pins and clock tree against release 1.3's final DEF; the rest is shared with
# the earlier releases.
include = ["signoff/pipal_tja_metal.limits.toml", "signoff/pipal_tja.common.toml",
           "signoff/pipal_tja.counters_1.0.toml"]

# The twice-patched RTL, bench and model
design = "build/metal/src/design.json"

# Modes, at the specification's core period
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[vars]
flow = "build/metal/flow"

# The twice-patched RTL, synthesized by the same script at 833.333 ps
[files]
synth = "build/metal/synth/pipal_tja.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

# Rerouted nets: the 21 nets that the change list touches, the two clusters' tie nets among
# them, and 10 for neighbours that the router may also rip up. The first ECO run rerouted its
# 19 touched nets and no neighbour, so the margin is about half the touched count.
[[goal]]
figure = "nets_rerouted"
max = 31
