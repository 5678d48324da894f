#!/usr/bin/env tclsh
if { [llength $argv] != 2 } {
  puts "usage: check_flow_reports.tcl LOG_DIR REPORT_DIR"
  exit 2
}
lassign $argv log_dir report_dir
set failures 0

proc fail { message } {
  global failures
  puts "FAIL $message"
  incr failures
}

proc read_lines { path } {
  if { ![file readable $path] } {
    fail "missing $path"
    return {}
  }
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  return $lines
}

# STAGE LOGS
# Constraints are read at 1_synth and the floorplan, so a constraint that
# matches nothing shows there as an STA warning. check_setup prints its
# findings as plain warnings. check_placement prints an empty count when it
# finds nothing.
set stage_logs {1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn
  3_3_place_gp 3_4_place_resized 3_5_place_dp}
set rules {
  {\[ERROR }                                  "error"
  {\[WARNING STA-[0-9]+\].* not found}        "constraint matches nothing"
  {\[WARNING STA-[0-9]+\] no valid objects}   "constraint matches nothing"
  {^Warning: There (is|are) [0-9]+ }           "incomplete constraints"
  {\[WARNING PDN-}                            "power grid warning"
  {\[WARNING (DPL|GPL)-[0-9]+\].*[Mm]acro}    "macro placement warning"
}
set placement_count ""
foreach stage $stage_logs {
  set lines [read_lines $log_dir/$stage.log]
  if { [llength $lines] && ![regexp {Elapsed time} [join [lrange $lines end-5 end]]] } {
    fail "$stage.log does not end with the stage's elapsed time, the stage did not finish"
  }
  foreach line $lines {
    foreach { pattern reason } $rules {
      if { [regexp $pattern $line] } {
        fail "$stage.log, $reason: [string trim $line]"
      }
    }
    if { [regexp {Placement violations ([0-9]*)\.} $line -> count] } {
      set placement_count [expr { $count eq "" ? 0 : $count }]
    }
  }
}
if { $placement_count eq "" } {
  fail "3_5_place_dp.log has no placement violation count"
} elseif { $placement_count > 0 } {
  fail "detailed placement left $placement_count violations"
}

# PLACEMENT CHECK REPORT
set macro_summary 0
set supply_summary 0
set setup_warnings 0
foreach line [read_lines $report_dir/3_place_checks.rpt] {
  if { [regexp {^illegal macro: } $line] } {
    fail $line
  } elseif { [regexp {^macros: ([0-9]+), illegal: ([0-9]+)} $line -> count illegal] } {
    set macro_summary 1
    if { $count == 0 } {
      fail "the placed design has no macros"
    }
  } elseif { [regexp {^unconnected supply: } $line] } {
    fail $line
  } elseif { [regexp {^unconnected supply pins: ([0-9]+)} $line -> count] } {
    set supply_summary 1
  } elseif { [regexp {unconstrained endpoint|^Warning: There (is|are) } $line] } {
    fail "3_place_checks.rpt: $line"
  }
}
if { !$macro_summary || !$supply_summary } {
  fail "3_place_checks.rpt lacks its macro or supply summary"
}

if { $failures } {
  puts "check_flow_reports: $failures failures"
  exit 1
}
puts "check_flow_reports: passed"
