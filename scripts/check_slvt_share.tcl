#!/bin/sh
# Usage: scripts/check_slvt_share.tcl DATABASE
# The shell runs the next line, and OpenROAD reads it as part of this comment \
exec env CHECK_ARGS="$*" ${OPENROAD:-openroad} -exit -no_init -no_splash -threads 2 "$0"

source [file dirname [info script]]/read_design.tcl
read_design check_slvt_share [lindex $::env(CHECK_ARGS) 0]

# The leakage budget of the specification allows at most 35% of the cells in SLVT.
set limit 0.35

# CELLS BY THRESHOLD
# Taps, fill and decap have no signal pin and are not counted. A cell whose
# name gives no ASAP7 flavour fails the check.
set counts {L 0 SL 0 R 0}
set areas {L 0.0 SL 0.0 R 0.0}
set unknown 0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isCore] } {
    continue
  }
  set signals [lsearch -all -inline -not -regexp [lmap mterm [$master getMTerms] { $mterm getSigType }] {POWER|GROUND}]
  if { [llength $signals] == 0 } {
    continue
  }
  if { ![regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavour] } {
    incr unknown
    if { $unknown <= 5 } {
      puts "check_slvt_share: FAIL [$inst getName] is a [$master getName], of no known threshold"
    }
    continue
  }
  dict incr counts $flavour
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  dict set areas $flavour [expr { [dict get $areas $flavour] + $area }]
}

set total [tcl::mathop::+ {*}[dict values $counts]]
set total_area [tcl::mathop::+ {*}[dict values $areas]]
if { $total == 0 } {
  puts "check_slvt_share: FAIL no standard cells in the design"
  exit 1
}
foreach flavour {L SL R} {
  puts [format "     %-2s %6d cells %5.1f%%  %8.1f um2 %5.1f%%" $flavour [dict get $counts $flavour] \
    [expr { 100.0 * [dict get $counts $flavour] / $total }] [dict get $areas $flavour] \
    [expr { 100.0 * [dict get $areas $flavour] / $total_area }]]
}

# VERDICT
set share [expr { double([dict get $counts SL]) / $total }]
set summary [format "%.1f%% of %d cells are SLVT (limit %.0f%%)" [expr { 100 * $share }] $total [expr { 100 * $limit }]]
if { $unknown } {
  puts "check_slvt_share: FAIL $unknown cells of unknown threshold, $summary"
  exit 1
}
if { $share > $limit } {
  puts "check_slvt_share: FAIL $summary"
  exit 1
}
puts "check_slvt_share: passed, $summary"
