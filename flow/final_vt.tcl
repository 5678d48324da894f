# THRESHOLD-VOLTAGE SWAPS ON THE ROUTED BLOCK
# PRE_FINAL_REPORT_TCL: runs on the filled database before the final
# report writes 6_final.*. An LVT cell and its SLVT twin share footprint and
# pins, so swapping one for the other needs no new placement or routing,
# only the new GDS that the final stage writes anyway. This mends the last
# few ps of setup and the odd slew miss that the repair after routing leaves
# (its reroute gives new parasitics, which it does not repair again), where
# one more reroute would take about 100 minutes.
#
# The block is timed at both corners with the flow constraints. Each round swaps the LVT cells on the paths that miss setup
# by 2 ps of margin, and the drivers of pins over their slew limit, to SLVT.
# A round that leaves hold below 2 ps at either corner, and below where it
# stood, is taken back and the swaps stop. Registers, clock gates, clock tree cells and SRAMs are never
# swapped. The SLVT share stays within the specification's 35% limit, which
# scripts/check_slvt_share.tcl checks on the final database.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(ACL_FLOW_SDC)
read_sdc [file dirname $::env(ACL_FLOW_SDC)]/mandyas_acl_pin_skew.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The parasitics are those that the repair after routing extracted from the
# same wires. Extracting here would drop the router's patch shapes from the
# database that the final report then writes (run 07 lost thousands so).
# A swap changes no wire.
set spef $::env(RESULTS_DIR)/5_route.spef
if { ![file readable $spef] } {
  utl::error FLW 810 "no SPEF of the routed block at $spef"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

namespace eval final_vt {
  variable margin 2.0
  variable max_rounds 8
}

proc final_vt::state { label } {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slews [sta::max_slew_violation_count]
  utl::info FLW 811 [format "%s: setup %.1f ps (%d endpoints), hold %.1f ps (%d endpoints), slew %d" \
    $label $setup [sta::endpoint_violation_count max] $hold [sta::endpoint_violation_count min] $slews]
  return [list $setup $hold $slews]
}

# The SLVT twin of an LVT master, or "" where there is none or it is barred.
proc final_vt::twin { inst } {
  set name [[$inst getMaster] getName]
  if { ![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin] } {
    return ""
  }
  if { [regexp {^(SDF|DFF|DHL|DLL|ICG|TIE|FILL|TAP|DECAP)} $name] } {
    return ""
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if { [string match $pattern $twin] } {
      return ""
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "CLOCK" } {
      return ""
    }
  }
  return [[ord::get_db] findMaster $twin]
}

proc final_vt::path_insts { path } {
  set insts {}
  foreach point [get_property $path points] {
    set inst [[sta::sta_to_db_pin [get_property $point pin]] getInst]
    if { $inst ni $insts } {
      lappend insts $inst
    }
  }
  return $insts
}

proc final_vt::slew_drivers {} {
  set drivers {}
  set text [final_vt::slew_report]
  foreach line [split $text "\n"] {
    if { ![string match *VIOLATED* $line] } {
      continue
    }
    set pin [get_pins -quiet [lindex $line 0]]
    if { $pin eq "" } {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [[sta::sta_to_db_pin $driver] getInst]
      if { $inst ni $drivers } {
        lappend drivers $inst
      }
    }
  }
  return $drivers
}

proc final_vt::slew_report {} {
  set file [file join $::env(RESULTS_DIR) 6_0_vt_slew.rpt]
  report_check_types -max_slew -violators > $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

lassign [final_vt::state "routed"] setup hold slews
set swapped 0
for { set round 1 } { $round <= $final_vt::max_rounds && ($setup < $final_vt::margin || $slews > 0) } { incr round } {
  set candidates {}
  if { $setup < $final_vt::margin } {
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                    -slack_max $final_vt::margin] {
      lappend candidates {*}[final_vt::path_insts $path]
    }
  }
  if { $slews > 0 } {
    lappend candidates {*}[final_vt::slew_drivers]
  }
  set changes {}
  foreach inst [lsort -unique $candidates] {
    set twin [final_vt::twin $inst]
    if { $twin ne "" && $twin ne "NULL" } {
      lappend changes [list $inst [$inst getMaster]]
      utl::info FLW 814 "round $round: [$inst getName] [[$inst getMaster] getName] to [$twin getName]"
      $inst swapMaster $twin
    }
  }
  if { [llength $changes] == 0 } {
    utl::info FLW 812 "round $round: no LVT cell left to swap"
    break
  }
  lassign [final_vt::state "round $round, [llength $changes] cells to SLVT"] new_setup new_hold new_slews
  if { $new_hold < min($final_vt::margin, $hold) } {
    foreach change $changes {
      lassign $change inst master
      $inst swapMaster $master
    }
    lassign [final_vt::state "round $round taken back for hold"] setup hold slews
    break
  }
  incr swapped [llength $changes]
  lassign [list $new_setup $new_hold $new_slews] setup hold slews
}
utl::info FLW 813 "$swapped cells swapped to SLVT"
