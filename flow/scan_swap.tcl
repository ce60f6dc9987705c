# Scan swap: every DFFHQNx* becomes its SDFHx* twin
source [file dirname [info script]]/settings.tcl

read_db $flow_dir/2_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# The twin keeps the flop's name and its CLK, D and QN nets. SE goes to
# scan_en straight away so that placement sees the net, and SI stays open
# until the chains are stitched by location.
set counts [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regsub {^DFFHQN} $master_name SDFH twin_name]} {
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "scan swap: no scan twin $twin_name for [$inst getName]"
  }
  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  dict incr counts "$master_name -> $twin_name"
}
global_connect

# Counts
set report [open $flow_dir/reports/scan_swap.txt w]
set total 0
dict for {swap count} $counts {
  puts $report [format "%-52s %6d" $swap $count]
  incr total $count
}
puts $report [format "%-52s %6d" "flops swapped" $total]
close $report
puts "scan swap: $total flops swapped"

# Every register must now be a scan flop
set plain {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL|SDFL)} [[$inst getMaster] getName]]} {
    lappend plain "[$inst getName] ([[$inst getMaster] getName])"
  }
}
if {[llength $plain] > 0} {
  error "scan swap: [llength $plain] registers have no scan twin, such as [lrange $plain 0 4]"
}

write_db $flow_dir/3_1_scan.odb
write_def $flow_dir/3_1_scan.def
