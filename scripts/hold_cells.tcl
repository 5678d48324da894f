#!/bin/sh
# Usage: scripts/hold_cells.tcl RESULTS_DIR [INSTANCES_TSV]
# The shell runs the next line, and OpenROAD reads it as part of this comment \
exec env HOLD_ARGS="$*" ${OPENROAD:-openroad} -exit -no_init -no_splash "$0"

# NAMES ONLY
# A database is read per session, so the earlier stages are listed by a
# session of their own.
if { [info exists ::env(HOLD_NAMES)] } {
  read_db $::env(HOLD_NAMES)
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp {^hold[0-9]+$} [$inst getName]] } {
      puts "name [$inst getName]"
    }
  }
  exit
}

set arguments $::env(HOLD_ARGS)
if { [llength $arguments] < 1 || [llength $arguments] > 2 } {
  puts "usage: scripts/hold_cells.tcl RESULTS_DIR \[INSTANCES_TSV\]"
  exit 2
}
lassign $arguments results power_file

# STAGES
# The repair after routing writes 5_4_eco.odb, and the trim adds no cell.
set stages {tree 4_cts.odb route 5_1_grt.odb repair 5_4_eco.odb}
foreach path [concat [dict values $stages] 6_final.odb] {
  if { ![file readable $results/$path] } {
    puts "hold_cells: FAIL cannot read $results/$path"
    exit 1
  }
}
set first_stage {}
dict for { stage path } $stages {
  set listing [exec env HOLD_NAMES=$results/$path [info nameofexecutable] -exit -no_init -no_splash [info script] 2>@1]
  foreach line [split $listing \n] {
    if { [regexp {^name (\S+)$} $line -> name] && ![dict exists $first_stage $name] } {
      dict set first_stage $name $stage
    }
  }
}

# POWER
# Per instance from the sign-off's power report, in W.
set power {}
if { $power_file ne "" } {
  if { ![file readable $power_file] } {
    puts "hold_cells: FAIL cannot read $power_file"
    exit 1
  }
  set file [open $power_file]
  gets $file header
  if { $header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w" } {
    puts "hold_cells: FAIL unexpected header in $power_file: $header"
    exit 1
  }
  while { [gets $file line] >= 0 } {
    set fields [split $line \t]
    if { [regexp {^hold[0-9]+$} [lindex $fields 0]] } {
      dict set power [lindex $fields 0] [lrange $fields 2 4]
    }
  }
  close $file
}

# CLASSES
# A hold cell is counted by what the end of its chain of hold cells drives.
read_db $results/6_final.odb
set block [ord::get_db_block]
proc value_or { dictionary key default } {
  if { [dict exists $dictionary $key] } {
    return [dict get $dictionary $key]
  }
  return $default
}

proc is_hold { inst } {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc load_class { iterm } {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if { [$master isBlock] } {
    return sram_input
  }
  set name [$master getName]
  if { [string match SDF* $name] } {
    return [expr { $pin eq "SI" ? "scan_input" : "flop_data_input" }]
  }
  if { [string match DFF* $name] } {
    return flop_data_input
  }
  if { [string match ICG* $name] } {
    return clock_gate_enable
  }
  return logic
}

set classes {scan_input flop_data_input logic sram_input clock_gate_enable output_port}
set counts {}
set area {}
set sums {}
set unknown 0
foreach inst [$block getInsts] {
  if { ![is_hold $inst] } {
    continue
  }
  set end $inst
  for { set step 0 } { $step < 100 } { incr step } {
    set net [[$end findITerm Y] getNet]
    set next ""
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [is_hold [$iterm getInst]] } {
        set next [$iterm getInst]
      }
    }
    if { $next eq "" } {
      break
    }
    set end $next
  }
  set found {}
  set net [[$end findITerm Y] getNet]
  if { [llength [$net getBTerms]] > 0 } {
    lappend found output_port
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![is_hold [$iterm getInst]] } {
      lappend found [load_class $iterm]
    }
  }
  # Logic ahead of the endpoint decides, then the first class in the list.
  set class ""
  foreach candidate [concat logic $classes] {
    if { $candidate in $found } {
      set class $candidate
      break
    }
  }
  if { $class eq "" } {
    puts "hold_cells: FAIL [$inst getName] drives nothing"
    exit 1
  }
  set name [$inst getName]
  set stage [expr { [dict exists $first_stage $name] ? [dict get $first_stage $name] : "final" }]
  dict incr counts $class,$stage
  dict incr counts $class,all
  set master [$inst getMaster]
  dict set area $class [expr { [value_or $area $class 0.0] + [$master getWidth] * [$master getHeight] / 1e6 }]
  if { $power_file ne "" } {
    if { ![dict exists $power $name] } {
      puts "hold_cells: FAIL $name is not in $power_file"
      exit 1
    }
    lassign [dict get $power $name] internal switching leakage
    dict set sums $class [lmap total [value_or $sums $class {0.0 0.0 0.0}] part [list $internal $switching $leakage] {
      expr { $total + $part }
    }]
  }
}

# TABLE
puts [format "hold_cells: %-18s %6s %6s %6s %6s %6s %9s %10s %10s %10s" class tree route repair final all \
  area_um2 internal_uw switch_uw leak_uw]
set totals {}
foreach class [concat $classes total] {
  set row {}
  foreach stage {tree route repair final all} {
    if { $class eq "total" } {
      lappend row [value_or $totals $stage 0]
    } else {
      set value [value_or $counts $class,$stage 0]
      lappend row $value
      dict incr totals $stage $value
    }
  }
  if { $class eq "total" } {
    set class_area [tcl::mathop::+ 0.0 {*}[dict values $area]]
    set class_power {0.0 0.0 0.0}
    foreach part [dict values $sums] {
      set class_power [lmap a $class_power b $part { expr { $a + $b } }]
    }
  } else {
    set class_area [value_or $area $class 0.0]
    set class_power [value_or $sums $class {0.0 0.0 0.0}]
  }
  if { $power_file eq "" } {
    set power_columns [list - - -]
  } else {
    set power_columns [lmap part $class_power { format %.2f [expr { $part * 1e6 }] }]
  }
  puts [format "hold_cells: %-18s %6d %6d %6d %6d %6d %9.1f %10s %10s %10s" $class {*}$row $class_area {*}$power_columns]
}
