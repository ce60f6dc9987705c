# Pipal-TJA sign-off configuration; the limits come from the locked file
include = ["signoff/pipal_tja.limits.toml", "signoff/pipal_tja.common.toml",
           "signoff/pipal_tja.counters_1.0.toml"]
design = "design.json"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The layout folder can be pointed at a trial run with -D flow=build/NAME
[vars]
flow = "build/flow"

[files]
synth = "build/synth/pipal_tja.v"
def = "$flow/final.def"
gds = "$flow/final.gds"
