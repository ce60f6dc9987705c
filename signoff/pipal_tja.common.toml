# Pipal-TJA sign-off settings shared by release 1.0, its ECO and the 1.4 GHz speed grade:
# macros, port budgets that the limits leave to the implementation, scan and crossings. Each
# configuration names its own modes, since the constraints hold its period.

# The kit's key bank and pair buffer, simulated by the project's models
[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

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

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.acknowledge", "u_cdc.in_reset", "u_cdc.job_active", "u_cdc.job_ended", "u_cdc.job_error", "u_cdc.snapshot_seen", "u_cdc.snapshot_toggle", "u_ring.start_request"]
reason = "single-bit levels and toggles of the start handshake, the status bits and the counter snapshot, each into a tja_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.config_op", "u_ring.config_signed", "u_ring.config_filter_lo", "u_ring.config_filter_hi", "u_ring.config_outer_base", "u_ring.config_inner_base", "u_ring.config_outer_len", "u_ring.config_inner_len"]
reason = "the ring holds the configuration and refuses writes while its start request is high; the core captures it with an enable that follows from the synchronised request"

# The job counters' crossing differs between releases 1.0 to 1.5 and release 1.6, so each
# configuration takes it from signoff/pipal_tja.counters_1.0.toml or states its own.

# Reset pins
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.pin_sample"]
modes = ["func"]
reason = "asynchronous reset pin into its two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.pin_sample"]
modes = ["func"]
reason = "asynchronous reset pin into its two-flop synchroniser"
