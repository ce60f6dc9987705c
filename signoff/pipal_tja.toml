# Pipal-TJA sign-off configuration; the limits come from the locked file
include = "signoff/pipal_tja.limits.toml"
design = "design.json"

# The layout folder can be pointed at a trial run with -D flow=build/NAME
[vars]
flow = "build/flow"

[files]
synth = "build/synth/pipal_tja.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

# The kit's key bank and pair buffer, simulated by the project's models
[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Port budgets that the limits leave to the implementation: every port in
# shift mode keeps its functional budget, and the scan pins get a fifth of
# their chain clock's period.
[[timing.port]]
name = ["in_*"]
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["out_*"]
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 1.8]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# Scan chains are stitched by the flow after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement; the RTL ties scan_out low"
