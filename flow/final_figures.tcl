source /opt/signoff/sdc.tcl

set block [ord::get_db_block]

# The final report reads the SPEF once, which serves the first corner only.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set report [open $::env(REPORTS_DIR)/6_figures.rpt w]

# HOLD CELLS
# Hold repair names its buffers hold*. A cell counts as on a macro input when
# its chain of hold cells ends on a macro pin.
proc hold_cell { inst } {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc feeds_macro { inst } {
  set seen 0
  while { [incr seen] < 100 } {
    set output ""
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        set output [$iterm getNet]
      }
    }
    if { $output eq "" || $output eq "NULL" } {
      return 0
    }
    set next ""
    foreach load [$output getITerms] {
      if { ![$load isInputSignal] } {
        continue
      }
      set load_inst [$load getInst]
      if { [[$load_inst getMaster] isBlock] } {
        return 1
      }
      if { [hold_cell $load_inst] } {
        set next $load_inst
      }
    }
    if { $next eq "" } {
      return 0
    }
    set inst $next
  }
  return 0
}

set hold_cells 0
set macro_hold_cells 0
set delay_cells 0
foreach inst [$block getInsts] {
  if { [regexp {^HB} [[$inst getMaster] getName]] } {
    incr delay_cells
  }
  if { [hold_cell $inst] } {
    incr hold_cells
    incr macro_hold_cells [feeds_macro $inst]
  }
}
puts $report "hold cells: $hold_cells, on macro inputs: $macro_hold_cells, HB delay cells in the design: $delay_cells"

# CELL AREA
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
    continue
  }
  set area [expr { $area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}
puts $report [format "standard cell area, without taps, fill and decap: %.0f um2" $area]

# CLOCKS
# Register latencies at each corner from the final parasitics, clock gates
# and SRAMs left out.
set ::clock_tree_built 1
foreach clock [all_clocks] {
  lassign [::clock_arrival::measure $clock] name pins means
  foreach corner $::env(CORNERS) {
    set times [lmap corners [dict values $pins] { sta::time_sta_ui [dict get $corners $corner] }]
    puts $report [format "clock %s corner %s registers %d latency mean %.1f min %.1f max %.1f ps" \
      $name $corner [llength $times] [sta::time_sta_ui [dict get $means $corner]] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
}
close $report

report_clock_skew >> $::env(REPORTS_DIR)/6_figures.rpt
utl::info FLW 781 "[exec cat $::env(REPORTS_DIR)/6_figures.rpt | head -3]"
