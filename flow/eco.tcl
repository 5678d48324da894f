source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
file delete -force $::env(RESULTS_DIR)/5_4_eco_unrouted.odb

# CONSTRAINTS AND PARASITICS OF THE ROUTED BLOCK
# The port budgets are read again from the routed tree. Both corners get the
# parasitics that flow/extract.tcl wrote for the routed block, each by its
# own read_spef, since one read serves only the first corner and left fast
# corner hold a few ps off. The skew between the clk and axi_clk pins enters
# the flow here, so the paths between the two clocks are repaired on the
# wires of the routed block and the stages before stay as they were.
set ::clock_tree_built 1
read_sdc $::env(ACL_FLOW_SDC)
read_sdc [file dirname $::env(ACL_FLOW_SDC)]/mandyas_acl_pin_skew.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set spef $::env(RESULTS_DIR)/5_4_eco_before.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}


source [file dirname $::env(ACL_FLOW_SDC)]/eco_sram_taps.tcl
source [file dirname $::env(ACL_FLOW_SDC)]/eco_split.tcl
source [file dirname $::env(ACL_FLOW_SDC)]/eco_nets.tcl
set dirty [eco_report_state "routed"]
eco_taps::report_srams "routed"
set late [eco_taps::late_srams]

# Register clock nets over 45 ps of slew, split below
set slow_clock_nets {}
foreach pin [all_registers -clock_pins] {
  if { [get_property $pin slew_max_rise] > 45.0 } {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set slew [get_property $pin slew_max_rise]
    if { ![dict exists $slow_clock_nets [$net getName]] || [lindex [dict get $slow_clock_nets [$net getName]] 1] < $slew } {
      dict set slow_clock_nets [$net getName] [list $net $slew]
    }
  }
}
# extract_parasitics drops the router's patch shapes from the wires in
# memory, and run 07 lost thousands of them that way (corner spacing and via
# enclosure at sign-off). So a kept database is copied as a file, and a
# repaired one is written before it is extracted again.
if { !$dirty && [llength $late] == 0 && [dict size $slow_clock_nets] == 0 } {
  utl::info FLW 792 "nothing to repair, the routed database is kept"
  file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_route.odb
  file copy -force $spef $::env(RESULTS_DIR)/5_4_eco.spef
  eco_write_nets {} $::env(RESULTS_DIR)/5_4_eco_nets.txt
  orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
  exit
}

# CELL STATE BEFORE THE REPAIR
# A net is routed again when a cell on it is new, resized or moved. Pin
# swaps, gate cloning and buffer removal change nets without changing cells,
# so they are left out of the repair.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set net_pins {}
foreach net [$block getNets] {
  dict set net_pins [$net getName] [eco_net_pins $net]
}

# REPAIR
# SRAMs clocked after, just before or far before their earliest driver move
# their clock buffer's input first (flow/eco_sram_taps.tcl). Then slew and capacitance,
# then setup and hold at both corners together.
# Slew is repaired to 30% under the limit (224 ps of 320) and capacitance to
# 20% under it. The margins were set while every wire was routed again after
# the repair, and they are kept now that only the changed nets are. At a 5% margin
# run 08 came out of the reroute with 12 slew pins. At 20% (256 ps) run 12
# came out with 22 pins at FF, all on net16555, an unchanged net of 80 loads
# in a 41 um column, which read 253.7 ps before the reroute and 337.0 ps
# after it. Of the 402 nets that read over 150 ps before, none rose by more
# than that factor of 1.33, and 224 ps times 1.33 is 298 ps. A changed net
# with a long column of loads is split as well (flow/eco_split.tcl), since
# its estimate is the least sure.
remove_fillers
global_route -start_incremental
utl::info FLW 800 "[eco_taps::retap_late_srams $late] SRAM clock buffers moved to other taps"
utl::info FLW 831 "[eco_taps::delay_early_srams $late] SRAM clock buffers delayed by a chain"

# CLOCK SLEW ON THE ROUTED TREE
# The tree stage splits a register clock net on the placement estimate, and
# the routed wire can come out much slower. In run 16 the leaf net of
# key_builder.store[9] read 50.8 ps there, under the tree stage's 55 ps, and
# 71.7 ps at sign-off (TT), over the limit of 60. Its BUFx16f stood 26 um from
# the centre of its 13 registers, which spread 26 um further. So each routed
# register clock net with more than 45 ps of slew at SS is split in two
# across the longer side of its loads' box, and the driver and a copy of it
# fed from the same net each go to the centre of one half. Both halves keep
# the depth of tree that the builder balanced. On run 16's final block SS read
# 2 to 6% above TT on these pins, and the split nets are routed afterwards.
# On run 16's routed block the worst register of that net read
# 77.8 ps at SS.
set clock_splits 0
dict for { name entry } $slow_clock_nets {
  lassign $entry net slew
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } elseif { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { $driver eq "" || [llength $loads] < 2 } {
    utl::warn FLW 832 [format "%s: %.1f ps of clock slew, no driver or fewer than two loads, left" $name $slew]
    continue
  }
  set original [$driver getInst]
  set halves [eco_groups $loads [expr { ([llength $loads] + 1) / 2 }]]
  incr clock_splits
  set copy [odb::dbInst_create $block [$original getMaster] clock_eco_buffer_$clock_splits]
  foreach iterm [$original getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set split_net [odb::dbNet_create $block clock_eco_net_$clock_splits]
  $split_net setSigType CLOCK
  [$copy findITerm [[$driver getMTerm] getName]] connect $split_net
  foreach load [lindex $halves 1] {
    $load disconnect
    $load connect $split_net
  }
  foreach cell [list $original $copy] half $halves {
    set sum_x 0
    set sum_y 0
    foreach load $half {
      lassign [eco_centre $load] x y
      incr sum_x $x
      incr sum_y $y
    }
    set width [[$cell getMaster] getWidth]
    set height [[$cell getMaster] getHeight]
    $cell setLocation [expr { $sum_x / [llength $half] - $width / 2 }] [expr { $sum_y / [llength $half] - $height / 2 }]
    $cell setPlacementStatus PLACED
  }
  utl::info FLW 833 [format "%s: %.1f ps of clock slew on %d loads, %d moved to a copy of %s (%s)" \
    $name $slew [llength $loads] [llength [lindex $halves 1]] [$original getName] [[$original getMaster] getName]]
}
utl::info FLW 834 "$clock_splits register clock nets split for slew"
# From here the resizer estimates the wire of each net that it changes from
# the placement, and the other nets keep their extracted parasitics; run 08
# timed the changed nets with no wire at all. The source is set without
# estimate_parasitics, which would replace every extracted net, and after the
# SRAM moves, whose edits the resizer does not track: with the estimate set
# up before them, repair_design stopped on EST-0104 (inconsistent parasitics
# state) in the first try of run 09.
est::set_parasitics_src placement
repair_design -slew_margin 30 -cap_margin 20 -verbose
set splits [eco_split_loads [eco_changed_nets $before $net_pins] 24 160.0 16 BUFx4f_ASAP7_75t_L]
utl::info FLW 802 "$splits buffers added to split columns of loads"
if { $splits > 0 } {
  repair_design -slew_margin 30 -cap_margin 20 -verbose
}
# Setup is repaired 12 ps past zero. Run 12 repaired its worst endpoint
# (tree[6].hi address) to +3.1 ps and came out of the reroute at -8.6 ps.
repair_timing -setup -setup_margin 12 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
# Hold is repaired 10 ps past zero. A moved SRAM buffer input has no wire in
# this session, so the repair does not see the load that its stub adds to the
# tap net: in run 10 the clock gate on delaynet_1_clk, which took tree[1].hi,
# came out 4.2 ps later after the reroute and its launch side 4.1 ps earlier,
# and two scan inputs repaired to +5 ps ended at -2.0 ps at FF.
#
# SRAM inputs get 8 ps more: their clock pins carry 16 ps of hold
# uncertainty for this repair only. A moved SRAM buffer loads its tap net
# through a stub that this session does not see, and the SRAMs below that
# net come out later after the reroute. In run 13, window.sram_a's move
# onto delaynet_22_clk (96 um of stub) took 17.6 fF onto that net, and
# window.sram_b, two buffers below it, came out 7.2 ps later, which took its
# data inputs from +12.6 ps to +2.2 ps at FF. Over the eleven moves of runs
# 11 and 13 the tap nets came out 1.3 to 10.6 ps later.
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "lib_pin_name == clk"]
# An uncertainty set on a pin replaces the clock's for setup as well, so
# the constraints' 28 ps of setup uncertainty is set there again.
set_clock_uncertainty -hold 16 $sram_clock_pins
set_clock_uncertainty -setup 28 $sram_clock_pins
# The pin skew's inter-clock uncertainty replaces the pins' own, so every
# path from axi_clk gets the SRAMs' 8 ps more here, since most of them end
# at an SRAM's write data.
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks clk] -hold [expr { 8 + $pin_skew + 8 }]
repair_timing -hold -hold_margin 10 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
unset_clock_uncertainty -hold -setup $sram_clock_pins
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks clk] -hold [expr { 8 + $pin_skew }]

# Cells that the repair left as they were are locked while the new and
# resized cells are legalized, so that only the nets of those move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
       && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
utl::info FLW 794 "[llength $locked] unchanged cells locked for legalization"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set touched [eco_changed_nets $before $net_pins]
utl::info FLW 793 "[dict size $touched] nets changed by the repair"

# Global routing may not rip up other nets to clear its overflow. The kept
# wires fill much of its capacity, and without -allow_congestion its
# incremental update destroys the wires of the nets in each overflowed gcell
# (GlobalRouter::updateDirtyRoutes in the tool's source).
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# The predictions are read against the routed block by flow/eco_route.tcl.
set stream [open $::env(RESULTS_DIR)/5_4_eco_predictions.txt w]
dict for { name predicted } $eco_taps::predictions {
  puts $stream [list $name $predicted]
}
close $stream
eco_write_unrouted $touched 5_4_eco
