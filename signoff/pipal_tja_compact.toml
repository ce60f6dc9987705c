# Pipal-TJA release 1.3: the compact derivative of release 1.1, a new layout of release 1.1's
# design at 1.2 GHz in an outline at 65% starting utilization, with release 1.1's ports and pin
# order and spare cells. The limits are the derivative's locked ones, whose [frozen] table holds
# the ports and pin order against release 1.1's final DEF; the rest is shared with releases 1.0
# to 1.2.
include = ["signoff/pipal_tja_compact.limits.toml", "signoff/pipal_tja.common.toml",
           "signoff/pipal_tja.counters_1.0.toml"]

# Release 1.1's RTL, bench and model
design = "build/eco/src/design.json"

# Modes, at the specification's core period
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[vars]
flow = "build/compact/flow"

# Release 1.1's netlist: the patched RTL, synthesized by the same script at 833.333 ps
[files]
synth = "build/eco/synth/pipal_tja.v"
def = "$flow/final.def"
gds = "$flow/final.gds"
