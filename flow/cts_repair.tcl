source /opt/signoff/sdc.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slow_corner [lindex $::env(CORNERS) 0]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Register clock pin latencies at the slow corner in ps, by instance.
proc register_latencies { clock corner } {
  lassign [::clock_arrival::measure $clock] name pins means
  set latencies {}
  dict for { pin corners } $pins {
    dict set latencies [sta::sta_to_db_inst [$pin instance]] [sta::time_sta_ui [dict get $corners $corner]]
  }
  return $latencies
}

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM clock pin joins an ungated net of the tree near it. The net is the
# latest whose arrival is no later than the earliest register that drives the
# SRAM's inputs, so no SRAM is clocked after its drivers and the address
# path, which is the tight cycle, loses as little as it can. Where no net
# nearby is that early, the earliest one nearby is taken, or the nearest
# net if none is within reach, and hold repair covers the rest.
set latency [register_latencies clk $slow_corner]

# Arrival of the rising clock edge at a pin at the slow corner, in ps.
proc rise_arrival { pin clock corner } {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set arrivals [::clock_arrival::at_vertex $vertex rise 1]
  return [sta::time_sta_ui [dict get $arrivals $clock $corner]]
}

# Every net of the tree that no clock gate lies on, from the port down
# through buffers, with the arrival at its driver.
set clk_root [[$block findBTerm [get_name [get_property [get_clocks clk] sources]]] getNet]
set tree_nets [dict create $clk_root 0.0]
set pending [list $clk_root]
while { [llength $pending] } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if { ![$load isInputSignal] || ![regexp {^BUFx} [[$inst getMaster] getName]] } {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if { $output ne "NULL" && ![dict exists $tree_nets $output] } {
      dict set tree_nets $output [rise_arrival [$inst getName]/Y clk $slow_corner]
      lappend pending $output
    }
  }
}
set net_radius [expr { 80.0 * $dbu }]
foreach iterm $::acl_macro_clock_pins {
  set inst [$iterm getInst]
  set name [$inst getName]
  set pin_box [$iterm getBBox]
  set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]

  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  if { [llength $inputs] == 0 } {
    utl::error FLW 775 "no input pins found for $name"
  }
  set drivers [get_fanin -to $inputs -flat -only_cells -startpoints_only]
  set earliest inf
  foreach driver $drivers {
    set driver [sta::sta_to_db_inst $driver]
    if { [dict exists $latency $driver] } {
      set earliest [expr { min($earliest, [dict get $latency $driver]) }]
    }
  }

  set chosen ""
  set chosen_time -inf
  set earliest_net ""
  set earliest_net_time inf
  set nearest_net ""
  set nearest_distance inf
  dict for { net time } $tree_nets {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr { hypot($x - $pin_x, $y - $pin_y) }]
    if { $distance < $nearest_distance } {
      set nearest_net $net
      set nearest_distance $distance
      set nearest_time $time
    }
    if { $distance > $net_radius } {
      continue
    }
    if { $time <= $earliest && $time > $chosen_time } {
      set chosen $net
      set chosen_time $time
    }
    if { $time < $earliest_net_time } {
      set earliest_net $net
      set earliest_net_time $time
    }
  }
  if { $chosen eq "" } {
    set chosen $earliest_net
    set chosen_time $earliest_net_time
  }
  if { $chosen eq "" } {
    set chosen $nearest_net
    set chosen_time $nearest_time
    utl::warn FLW 776 [format "no ungated clock net within %.0f um of %s, the nearest is %.0f um away" \
      [expr { $net_radius / $dbu }] $name [expr { $nearest_distance / $dbu }]]
  }
  $iterm connect $chosen
  utl::info FLW 773 [format "%s on %s, arrival %.1f ps, earliest driver %.1f ps" \
    $name [$chosen getName] $chosen_time $earliest]
}
estimate_parasitics -placement

# CLOCK BALANCE
# clk and axi_clk are timed together, so the smaller tree gets delay at its
# root until both mean latencies agree within a buffer delay. The buffers and
# their nets need names of their own, because insert_buffer crashes without
# one, and a net that shares its name with an instance breaks both the SPEF
# and a Verilog reader.
set means {}
foreach clock [all_clocks] {
  dict set means [get_name $clock] [mean_clock_arrival [get_name $clock] $slow_corner]
}
set latest [tcl::mathfunc::max {*}[dict values $means]]
dict for { clock mean } $means {
  set root [[$block findBTerm [get_name [get_property [get_clocks $clock] sources]]] getNet]
  set port_box [[lindex [$root getBTerms] 0] getBBox]
  set location [list [expr { [$port_box xCenter] / double($dbu) }] [expr { [$port_box yCenter] / double($dbu) + 2.0 }]]
  set added 0
  set step 0
  while { $latest - $mean > $step / 2 && $added < 40 } {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$root getName] -location $location \
      -buffer_name ${clock}_delay_buffer -net_name ${clock}_delay_net
    estimate_parasitics -placement
    set before $mean
    set mean [mean_clock_arrival $clock $slow_corner]
    set step [expr { $mean - $before }]
    incr added
  }
  utl::info FLW 774 [format "%s: mean latency %.1f ps at %s after %d root buffers, latest clock %.1f ps" \
    $clock $mean $slow_corner $added $latest]
}

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean arrival of the built tree.
source $::env(ACL_FLOW_SDC)
estimate_parasitics -placement
report_clock_skew

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
