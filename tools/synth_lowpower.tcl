# Release 1.5's power settings, read by tools/synth.tcl just before synthesis
#
# Clock gating: registers whose bits share one load enable, four bits or more, get a clock gate
# in place of their multiplexer, so that they are clocked only in the cycles where they load. The
# power report of release 1.4 over the workload's join window shows enable registers clocked in
# every cycle while they load in few (the row FIFOs' head registers, the ingress length, the
# merge's record registers). ICGx1 has the least area, and every ICG without DC has the same
# clock pin capacitance, so the gate is the smallest; the layout sizes it for its load. Synthesis
# ties the gate's test enable low: the placement stage connects it to scan_en, as every clock
# gate of the RTL is, and the scan check fails on a gate whose test enable is on another net.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 4
