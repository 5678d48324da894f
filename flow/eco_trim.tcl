source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_route.sdc
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]

# CONSTRAINTS AND PARASITICS OF THE REPAIRED BLOCK
set ::clock_tree_built 1
read_sdc $::env(ACL_FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_5_trim_before.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
source [file dirname $::env(ACL_FLOW_SDC)]/eco_sram_taps.tcl
eco_taps::report_srams "repaired"

# SRAM DELAY CHAINS AFTER THE REROUTE
# The repair after routing times an SRAM's new delay chain with an allowance
# for its wire fitted to one chain, and the reroute then moves every clock
# wire. In run 17, timed without wire, action_table.bank1 was predicted
# 14.1 ps before its earliest driver behind 4 BUFx8 and landed 4.5 ps after
# it, which the clock check fails. Here each chain is read on the
# extracted block, and an SRAM that is clocked less than 10 ps before its
# earliest driver loses buffers from the clock buffer's end of its chain, as
# many as bring it nearest to 20 ps before, within 10 to 40 ps. A buffer's
# share is its own delay from input to output, with the wire ahead of it.
set touched {}
set incremental 0
dict for { name offset } [eco_taps::sram_offsets] {
  if { $offset < -10.0 || [$block findInst ${name}_clock_delay_0] eq "NULL" } {
    continue
  }
  set chain {}
  for { set index 0 } { [$block findInst ${name}_clock_delay_$index] ne "NULL" } { incr index } {
    lappend chain [$block findInst ${name}_clock_delay_$index]
  }
  set best_count 0
  set best_offset $offset
  set removed 0.0
  for { set count 1 } { $count < [llength $chain] } { incr count } {
    set buffer [lindex $chain end-[expr { $count - 1 }]]
    set before_net [[$buffer findITerm A] getNet]
    set feed_arrival inf
    foreach iterm [$before_net getITerms] {
      if { [$iterm isOutputSignal] } {
        set feed_arrival [eco_taps::arrival $iterm]
      }
    }
    set removed [expr { $removed + [eco_taps::arrival [$buffer findITerm Y]] - $feed_arrival }]
    set predicted [expr { $offset - $removed }]
    if { $predicted <= -10.0 && $predicted >= -40.0
         && ($best_count == 0 || abs($predicted + 20.0) < abs($best_offset + 20.0)) } {
      set best_count $count
      set best_offset $predicted
    }
  }
  if { $best_count == 0 } {
    utl::warn FLW 836 [format "%s clocked %+.1f ps from its earliest driver, no shorter chain predicts 10 to 40 ps before it" \
      $name $offset]
    continue
  }
  set clock_input [[$block findInst ${name}_clock_buffer] findITerm A]
  set keep [lindex $chain end-$best_count]
  set feed [[$keep findITerm Y] getNet]
  if { !$incremental } {
    remove_fillers
    global_route -start_incremental
    set incremental 1
  }
  foreach buffer [lrange $chain end-[expr { $best_count - 1 }] end] {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  $clock_input connect $feed
  dict set touched [$feed getName] $feed
  utl::info FLW 837 [format "%s clocked %+.1f ps from its earliest driver: last %d of %d chain buffers removed, predicted %+.1f ps" \
    $name $offset $best_count [llength $chain] $best_offset]
}

if { [dict size $touched] == 0 } {
  utl::info FLW 838 "no chain to trim, the repaired database is kept"
  file copy -force $::env(RESULTS_DIR)/5_4_eco.odb $::env(RESULTS_DIR)/5_route.odb
  file copy -force $spef $::env(RESULTS_DIR)/5_4_eco.spef
  orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
  exit
}

# ROUTE AGAIN
# Every signal wire is destroyed and routed again on the guides, as in the
# repair stage. Routing only the joined net failed: with every other net's
# wires kept, the router of run 17's first trim laid the nets over their own
# wires (1,516,320 violations at 30% of its first pass) and was stopped.
global_route -end_incremental
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
set route_args [list -output_drc $::env(REPORTS_DIR)/5_5_trim_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args
if { [check_antennas -report_file $::env(REPORTS_DIR)/5_5_trim_antennas.log] } {
  repair_antennas
  detailed_route {*}$route_args
}
if { ![design_is_routed] } {
  error "the trim left unrouted nets"
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

# TIMING AFTER THE TRIM
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_eco.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
utl::info FLW 839 [format "trimmed: setup %.1f ps, hold %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
eco_taps::report_srams "trimmed"
