#!/bin/sh
# Usage: scripts/crossing_timing.tcl DATABASE SDC RC_SCRIPT|SPEF CORNER
# The shell runs the next line, and OpenROAD reads it as part of this comment \
exec env CROSSING_ARGS="$*" ${OPENROAD:-openroad} -exit -no_init -no_splash -threads 4 "$0"

source [file dirname [info script]]/read_design.tcl
lassign $::env(CROSSING_ARGS) design sdc parasitics corner
foreach input [list $sdc $parasitics] {
  if { $input eq "" || ![file readable $input] } {
    puts "crossing_timing: FAIL cannot read '$input'"
    exit 1
  }
}
if { $corner ni {SS TT FF} } {
  puts "crossing_timing: FAIL corner '$corner' is not SS, TT or FF"
  exit 1
}

# LIBRARIES, DESIGN AND PARASITICS
# One corner a session, as the sign-off times them.
set flow_home [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]
set ::env(PLATFORM_DIR) $flow_home/platforms/asap7
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
suppress_message STA 1212
foreach flavour {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib*] 0]
  }
}
read_design crossing_timing $design
set block [ord::get_db_block]
foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
  if { [string match fakeram* $master] } {
    read_liberty $lib_dir/$master.lib
  }
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if { [string match *.spef $parasitics] } {
  read_spef $parasitics
} else {
  source $parasitics
  estimate_parasitics -placement
}

# PATHS BETWEEN THE CLOCKS
# Every endpoint of each direction and check, its worst path only.
set found 0
foreach { launch capture } { clk axi_clk axi_clk clk } {
  foreach { check delay } { setup max hold min } {
    set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay \
      -group_path_count 100000 -endpoint_path_count 1]
    set failing 0
    set worst ""
    foreach path $paths {
      set slack [get_property $path slack]
      if { $slack < 0 } {
        incr failing
      }
      if { $worst eq "" || $slack < $worst } {
        set worst $slack
      }
    }
    if { [llength $paths] == 0 } {
      puts "crossing_timing: FAIL no $check path from $launch to $capture"
      exit 1
    }
    incr found
    puts [format "crossing_timing: %s %s %s %s to %s: %d endpoints, worst %+.1f ps, %d below zero" \
      [file rootname [file tail $sdc]] $corner $check $launch $capture [llength $paths] $worst $failing]
  }
}

# WORST PATHS
# The ten worst endpoints of each direction and check, and the worst path whole.
foreach { launch capture } { clk axi_clk axi_clk clk } {
  foreach delay { max min } {
    report_checks -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay -group_path_count 10 \
      -endpoint_path_count 1 -format end -digits 1
    report_checks -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay \
      -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
  }
}
