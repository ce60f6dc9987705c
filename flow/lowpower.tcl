# Layout settings of release 1.5, the power recovery of release 1.4, read after flow/settings.tcl
#
# Release 1.4's function, outline, pins and pin order, in a new layout: the compact derivative's
# settings (65% outline, release 1.1's pin table, the same 45 spare clusters), with a clock tree
# and clock gates laid out for power. doc/plan.rst (section Power recovery) gives the breakdown
# behind each figure.

source [file dirname [info script]]/compact.tcl

# Outline
# Release 1.4's die, which the chip's floorplan holds. Clock gating leaves fewer cells than
# release 1.3 had, so the compact's 65% would give a smaller die.
set die_outline {165.456 103.410}

# Clock gates
# Every ICG without DC has the same clock pin capacitance, 2.19 fF at TT, whatever its drive;
# the DC gates have 5.94 fF. In release 1.4 repair had made 186 of the 215 gates DC ones, whose
# clock pins the tree drives in every cycle. The layout keeps to the gates without DC, and puts
# buffers behind a gate where its flops need them; those run only while the gate is open.
lappend dont_use *ICG*DC*_ASAP7*

# Clock tree
# Release 1.4's tree was 518 SLVT buffers, 491 of them BUFx12f and BUFx16f, with 11 ps of skew
# and 235 ps of insertion against limits of 80 and 350 ps; it drew 5.55 mW over the window,
# 3.2 mW of it in the 186 buffers above the clock gates, which switch in every cycle. A BUFx12f
# has 2.44 fF of input capacitance and a BUFx8 0.88 fF, and a smaller cell switches less of its
# own. The tree is built from LVT buffers, with a BUFx12f root, and a skew bound of 40 ps.
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 40

# Leaves
# A scan flop's clock pin draws the same energy at a slew of 10 ps as at 80 ps (within 2% in
# the TT tables), so a slower leaf edge costs the flops nothing and lets one leaf buffer drive
# more of them. The tree builder aims at 4/5 of the clock-path transition given here, 76 ps at
# SS, which stays under sign-off's 60 ps at TT; the leaves take up to 45 pins within 50 um.
set clock_leaf_transition 95
set clock_sink_cluster 45
set clock_sink_diameter 50

# Test enables of the clock gates that synthesis converts from register enables: synthesis
# ties them low, and here they are moved to scan_en before placement, so that the scan_en tree
# reaches them and shift clocks their flops in every cycle. A tie cell left without a load goes.
proc hook_place_start {} {
  global flow_dir
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set moved {}
  set old_nets {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getName] eq [$scan_enable getName]} {
      continue
    }
    if {$net ne "NULL"} {
      $pin disconnect
      dict set old_nets [$net getName] 1
    }
    $pin connect $scan_enable
    lappend moved [$inst getName]
  }
  set ties 0
  foreach name [dict keys $old_nets] {
    set net [$block findNet $name]
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } else {
        lappend drivers [$iterm getInst]
      }
    }
    if {$loads == 0} {
      foreach inst $drivers {
        if {[string match TIE* [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
          incr ties
        }
      }
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  set report [open $flow_dir/reports/clock_gate_test_enables.txt w]
  puts $report "[llength $moved] clock gates had their test enable off scan_en and were moved to it; $ties tie cells removed"
  foreach name $moved {
    puts $report "  $name"
  }
  close $report
  puts "place: [llength $moved] clock gates' test enables moved to scan_en, $ties tie cells removed"
}

proc hook_cts_start {} {
  global clock_sink_cluster clock_sink_diameter clock_leaf_transition
  set_cts_config -sink_clustering_size $clock_sink_cluster -sink_clustering_max_diameter $clock_sink_diameter
  set_max_transition -clock_path $clock_leaf_transition [all_clocks]
}
