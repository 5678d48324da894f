# SUPPLY CONNECTIONS
# Cells added by the scan stitch and by repair_design join VDD and VSS only
# at the next global_connect, so it runs here before the database is saved.
global_connect

# PLACEMENT CHECKS FOR CI
# Written to a report of its own, which scripts/check_flow_reports.tcl reads
# together with the stage logs.
set block [ord::get_db_block]
set report_file $::env(REPORTS_DIR)/3_place_checks.rpt
set report [open $report_file w]

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set illegal 0
foreach inst $macros {
  set box [$inst getBBox]
  set problems {}
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend problems "status [$inst getPlacementStatus]"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend problems "outside the core"
  }
  if { [$inst getOrient] in {R90 R270 MXR90 MYR90} } {
    lappend problems "rotated [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other ne $inst && [$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin]
         && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin] } {
      lappend problems "overlaps [$other getName]"
    }
  }
  if { [llength $problems] } {
    puts $report "illegal macro: [$inst getName] [join $problems {, }]"
    incr illegal
  }
}
puts $report "macros: [llength $macros], illegal: $illegal"

# SUPPLY PINS
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      puts $report "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
puts $report "unconnected supply pins: $unconnected"
close $report

# TIMING SET-UP
check_setup -verbose >> $report_file
