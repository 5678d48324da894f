# PLACED TIMING AT ONE CORNER AND MODE
# The flow repairs at the slow corner only, so hold is read here at the fast
# corner in a session of its own, with the constraints of each mode.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(ACL_TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set name $::env(ACL_TIMING_NAME)
set report_file $::env(REPORTS_DIR)/3_timing_$name.rpt
set report [open $report_file w]
puts $report "corner $::env(CORNER), constraints [file tail $::env(ACL_TIMING_SDC)]"
puts $report [format "setup worst %.1f ps, total %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "hold worst %.1f ps, total %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts $report [format "setup violations %d, hold violations %d" \
  [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]

# CELLS BY THRESHOLD
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { ![$master isCore] || [regexp {^(TAP|FILL|DECAP)} [$master getName]] } {
    continue
  }
  regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
  dict incr counts $flavour
}
set total [tcl::mathop::+ {*}[dict values $counts]]
dict for { flavour count } $counts {
  puts $report [format "cells %-3s %6d  %5.1f%%" $flavour $count [expr { 100.0 * $count / $total }]]
}
close $report

report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $report_file
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report_file
utl::info FLW 761 "[file tail $report_file]: [exec head -4 $report_file]"
