#!/bin/sh
# Usage: scripts/shift_power.tcl RESULTS_DIR
# The shell runs the next line, and OpenROAD reads it as part of this comment \
exec env CHECK_ARGS="$*" ${OPENROAD:-openroad} -exit -no_init -no_splash -threads 2 "$0"

set results [lindex $::env(CHECK_ARGS) 0]
foreach input {6_final.odb 6_final.spef} {
  if { ![file readable $results/$input] } {
    puts "shift_power: FAIL cannot read $results/$input"
    exit 1
  }
}
source /opt/signoff/sdc.tcl
read_db $results/6_final.odb

# TYPICAL CORNER
set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
suppress_message STA 1212
foreach flavour {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_TT_nldm_2*.lib*] 0]
  }
}
set masters [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]]
foreach master [lsearch -all -inline $masters fakeram*] {
  read_liberty $lib_dir/$master.lib
}
read_spef $results/6_final.spef
set ::clock_tree_built 1
read_sdc flow/mandyas_acl_shift.sdc
set_propagated_clock [all_clocks]

# SHIFT ACTIVITY
# Vectorless: random chain data toggles each scan flop's output in half of
# the 100 MHz shift cycles, and every other net is given the same rate, which
# bounds the logic that the flop outputs drive. The SRAMs are counted at their
# Liberty power, since in shift their clocks run and their enables follow the
# random state.
set_power_activity -input -activity 0.5
set_power_activity -global -activity 0.5
report_power

set total [lindex [sta::design_power [sta::cmd_scene]] 3]
if { ![string is double -strict $total] } {
  puts "shift_power: FAIL no total power"
  exit 1
}
puts [format "shift_power: %.2f mW at TT, shift clocks %.0f MHz, activity 0.5" [expr { $total * 1e3 }] \
  [expr { 1e6 / [get_property [get_clocks clk] period] }]]
