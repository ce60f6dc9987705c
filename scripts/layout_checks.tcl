# Shared parts of the layout checks: result lines, the database, both corners and the parasitics
source [file dirname [info script]]/../flow/settings.tcl

set check_failures 0
set check_lines {}
set check_details {}

proc check_line {verdict item detail} {
  global check_failures check_lines
  set line [format "%-4s %-24s %s" $verdict $item $detail]
  puts $line
  lappend check_lines $line
  if {$verdict ne "PASS" && $verdict ne "INFO"} {
    incr check_failures
  }
}

proc verdict {passed} {
  return [expr {$passed ? "PASS" : "FAIL"}]
}

# A check that stops on an error fails with the error as its reason. The report holds the
# result lines and then the details, and the exit code is 1 on any failure.
proc run_check {name body} {
  global check_failures check_lines check_details check_dir
  set check_dir [expr {[info exists ::env(CHECK_OUT)] && $::env(CHECK_OUT) ne "" ? $::env(CHECK_OUT) : "build/checks/$name"}]
  file mkdir $check_dir
  if {[catch {uplevel #0 $body} message] == 1} {
    check_line FAIL "could not run" $message
  }
  if {[llength $check_lines] == 0} {
    check_line FAIL "could not run" "no result"
  }
  set channel [open $check_dir/report.txt w]
  puts $channel [join $check_lines \n]
  puts $channel ""
  puts $channel [join $check_details \n]
  close $channel
  puts [format "%s %s: %d failed, report %s/report.txt" [verdict [expr {$check_failures == 0}]] $name \
    $check_failures $check_dir]
  exit [expr {$check_failures ? 1 : 0}]
}

# Database
# The newest stage of the flow unless CHECK_DB names one.
proc open_layout {} {
  global flow_dir check_db
  if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} {
    set check_db $::env(CHECK_DB)
  } else {
    set check_db ""
    foreach stage {final 5_route 4_cts 3_place} {
      if {[file exists $flow_dir/$stage.odb]} {
        set check_db $flow_dir/$stage.odb
        break
      }
    }
  }
  if {$check_db eq "" || ![file exists $check_db]} {
    error "no layout database ('$check_db')"
  }
  read_db $check_db
  read_corners
  lappend ::check_details "database $check_db"
}

# Loads of a clock port, as {buffers others}. A built tree leaves only buffers and inverters
# on the port net.
proc clock_port_loads {clock} {
  set buffers 0
  set others 0
  set port [[ord::get_db_block] findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "no $clock port"
  }
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      incr buffers
    } else {
      incr others
    }
  }
  return [list $buffers $others]
}

# Constraints and parasitics
# Only the final database has extracted parasitics: the sign-off run's folder when it is newer
# than the database, else the flow's own final.spef. Every other stage is estimated from
# placement. CHECK_SPEF names a file for both corners, or a folder with SS and FF files.
proc spef_files {} {
  global flow_dir check_db
  set folders {}
  if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    set given $::env(CHECK_SPEF)
    if {[file isfile $given]} {
      return [list slow $given fast $given]
    }
    if {![file isdirectory $given]} {
      error "CHECK_SPEF $given is no file or folder"
    }
    set folders [list $given]
  } elseif {[file tail $check_db] eq "final.odb"} {
    set newest 0
    foreach folder [glob -nocomplain -type d build/signoff/*/parasitics] {
      set files [glob -nocomplain $folder/*.spef]
      if {[llength $files] == 0} {
        continue
      }
      set time [tcl::mathfunc::min {*}[lmap file $files {file mtime $file}]]
      if {$time >= [file mtime $check_db] && $time > $newest} {
        set newest $time
        set folders [list $folder]
      }
    }
    set flow_spef $flow_dir/final.spef
    if {[llength $folders] == 0 && [file exists $flow_spef] && [file mtime $flow_spef] >= [file mtime $check_db]} {
      return [list slow $flow_spef fast $flow_spef]
    }
  }
  foreach folder $folders {
    set slow [lindex [glob -nocomplain $folder/*SS*.spef $folder/*slow*.spef] 0]
    set fast [lindex [glob -nocomplain $folder/*FF*.spef $folder/*fast*.spef] 0]
    if {$slow eq "" || $fast eq ""} {
      error "$folder has no SS and FF parasitics"
    }
    return [list slow $slow fast $fast]
  }
  return {}
}

proc read_timing {} {
  global sdc_file platform clock_wire_layer
  read_sdc $sdc_file
  set spefs [spef_files]
  if {[llength $spefs] > 0} {
    dict for {corner file} $spefs {
      read_spef -corner $corner $file
    }
    set source "SPEF [dict get $spefs slow] (SS), [dict get $spefs fast] (FF)"
  } else {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    set source "estimated from placement, no extracted SPEF for this database"
  }
  with_output_to_variable annotation {report_parasitic_annotation}
  set unannotated 0
  regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
  return "$source, $unannotated drivers unannotated"
}

proc to_ps {seconds} {
  return [sta::time_sta_ui $seconds]
}
