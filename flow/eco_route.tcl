# Detailed route of the ECO on the global routes of the patch
# The start database's wires stay where the patch did not destroy them, and
# the router connects the rest.
source [file dirname [info script]]/settings.tcl

read_db $flow_dir/eco_2_repair.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

set report [open $flow_dir/reports/eco_route.txt w]
set drc_report $flow_dir/reports/eco_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set channel [open $drc_report]
set drc_text [read $channel]
close $channel
set violations [regexp -all -line {^\s*violation type} $drc_text]
if {$violations == 0 && [string trim $drc_text] ne ""} {
  error "eco route: $drc_report is not empty but lists no violation"
}
puts $report "router violations: $violations"
set antenna_nets [check_antennas -report_file $flow_dir/reports/eco_antenna.txt]
puts $report "antenna violations on detailed routes: $antenna_nets"
close $report

write_db $flow_dir/5_route.odb
write_def $flow_dir/5_route.def
