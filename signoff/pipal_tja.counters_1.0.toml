# The job counters' crossing as releases 1.0 to 1.5 build it, where a core reset clears the
# counters; included by the configurations of releases 1.0 to 1.4.
[[crossing]]
scheme = "qualified"
from = ["u_cdc.pair_count", "u_cdc.cycle_count", "u_cdc.stall_count"]
reason = "the counters hold still from the job end until the ring has copied them, unless a core reset clears them first; the ring's copy enable follows from the synchronised snapshot toggle, and a core reset that starts within about two ring periods after the toggle reaches the ring can clear them before that copy, which then holds 0, or a mix of old and cleared bits if the reset meets the copy edge (repaired in release 1.6)"
