# Pipal-TJA release 1.6: release 1.5, the power recovery of release 1.4, with the counter repair,
# in a new layout in release 1.4's outline and pins. The locked limits are release 1.5's: they fix
# the power window and goal and hold the ports, pins, pin order, outline and M8/M9 grid against
# release 1.4's final DEF; the rest is shared with the earlier releases.
include = ["signoff/pipal_tja_lowpower.limits.toml", "signoff/pipal_tja.common.toml"]

# Release 1.4's two patches, the copy_reset bench patch, the power patch and the counter repair:
# RTL, bench and model. Release 1.4's own power over the window is measured through this file
# with -D src=build/metal/src -D synth=build/metal/synth -D flow=build/metal/flow.
design = "$src/design.json"

# The job counters: no core reset clears them (section Status and counters of the specification)
[[crossing]]
scheme = "qualified"
from = ["u_cdc.pair_count", "u_cdc.cycle_count", "u_cdc.stall_count"]
reason = "only a start changes the counters outside a job, and a core reset does not; they hold still from the job end until the next start, which waits for the ring's echo of the snapshot toggle and, after a core reset, for the end of the reset flag; the ring's copy enable follows from the synchronised toggle, and the toggle that a core reset clears is taken without a copy"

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

# The four times patched RTL, synthesized by the same script at 833.333 ps with the power settings
[files]
synth = "$synth/pipal_tja.v"
def = "$flow/final.def"
gds = "$flow/final.gds"
