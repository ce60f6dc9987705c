# Pipal-TJA release 1.5: a power recovery of release 1.4, a new layout of release 1.4's function
# in release 1.4's outline and pins, with the standard cells' power over the workload's join
# window cut by about 15%. The locked limits fix the power window and goal and hold the ports,
# pins, pin order, outline and M8/M9 grid against release 1.4's final DEF; the rest is shared with
# the earlier releases.
include = ["signoff/pipal_tja_lowpower.limits.toml", "signoff/pipal_tja.common.toml"]

# The thrice-patched RTL (release 1.4's two patches and the power patch), bench and model.
# Release 1.4's own power over the window is measured through this file with
# -D src=build/metal/src -D synth=build/metal/synth -D flow=build/metal/flow.
design = "$src/design.json"

# Modes, at the specification's core period
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[vars]
src = "build/lowpower/src"
synth = "build/lowpower/synth"
flow = "build/lowpower/flow"

# The thrice-patched RTL, synthesized by the same script at 833.333 ps with the power settings
[files]
synth = "$synth/pipal_tja.v"
def = "$flow/final.def"
gds = "$flow/final.gds"
