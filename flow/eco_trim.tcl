source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_route.sdc
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
file delete -force $::env(RESULTS_DIR)/5_5_trim_unrouted.odb

# The repaired block comes from a routing session, which clears the guides
# of the nets that it holds, so every net takes the guides that the repair's
# first routing session wrote. The trim's routing frees held nets that a
# violation names and routes them on their guides: in run 24 such a net,
# net14346, had none and was left with no wire at all.
# Where the repair routed nothing, its block is the router's, with guides.
if { [file exists $::env(RESULTS_DIR)/5_4_eco_guides.txt] } {
  read_guides $::env(RESULTS_DIR)/5_4_eco_guides.txt
}

# CONSTRAINTS AND PARASITICS OF THE REPAIRED BLOCK
set ::clock_tree_built 1
read_sdc $::env(ACL_FLOW_SDC)
read_sdc [file dirname $::env(ACL_FLOW_SDC)]/mandyas_acl_pin_skew.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
# The repair stage wrote this SPEF after its database. The block is not
# extracted here, since that would drop the router's patches from the wires
# that the trim keeps (flow/extract.tcl).
set spef $::env(RESULTS_DIR)/5_4_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
source [file dirname $::env(ACL_FLOW_SDC)]/eco_sram_taps.tcl
source [file dirname $::env(ACL_FLOW_SDC)]/eco_nets.tcl
eco_taps::report_srams "repaired"

# SRAM DELAY CHAINS AFTER ROUTING
# The repair after routing times an SRAM's new delay chain with an allowance
# for its wire fitted to one chain, before the chain's nets are routed. In run 17, timed without wire, action_table.bank1 was predicted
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

# HOLD ON THE REPAIRED BLOCK
# The repair after routing times a moved SRAM clock buffer without the wire
# to its new tap. In run 23 the buffer of tree[3].hi landed 17.1 ps later
# than predicted, past that repair's 8 ps allowance, and the SRAM's write
# data from the staging words came out 10.2 ps short of hold at FF. Here
# every repaired net has its extracted wire, so hold is repaired once more,
# 10 ps past zero as in the first repair. Its cells are placed as there.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set net_pins {}
foreach net [$block getNets] {
  dict set net_pins [$net getName] [eco_net_pins $net]
}
if { [sta::worst_slack_cmd min] < 10e-12 } {
  if { !$incremental } {
    remove_fillers
    global_route -start_incremental
    set incremental 1
  }
  est::set_parasitics_src placement
  repair_timing -hold -hold_margin 10 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
         && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set held [eco_changed_nets $before $net_pins]
  utl::info FLW 850 "[dict size $held] nets changed by the hold repair"
  set touched [dict merge $touched $held]
}

if { [dict size $touched] == 0 } {
  utl::info FLW 838 "no chain to trim, the repaired database is kept"
  file copy -force $::env(RESULTS_DIR)/5_4_eco.odb $::env(RESULTS_DIR)/5_route.odb
  file copy -force $spef $::env(RESULTS_DIR)/5_route.spef
  eco_write_nets {} $::env(RESULTS_DIR)/5_5_trim_nets.txt
  orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
  exit
}

# ROUTE AGAIN
# Only the joined and repaired nets are routed again, by flow/eco_route.tcl,
# and every other wire is kept.
utl::info FLW 843 "[dict size $touched] nets changed by the trim and the hold repair"
global_route -end_incremental -allow_congestion
eco_write_unrouted $touched 5_5_trim
