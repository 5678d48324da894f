source /opt/signoff/sdc.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slow_corner [lindex $::env(CORNERS) 0]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TAPS ON THE TREE
# Clock gates and SRAMs are hung on the built tree by hand. Each needs a tap,
# which is a pin of an ungated net of its clock's tree, near it and with the
# arrival that brings its registers or its own clock pin to the time wanted.
# A tap is a load pin of such a net, with its place and its arrival at the
# slow corner in ps.
proc rise_arrival { pin } {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc pin_location { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc ungated_tree_nets { clock } {
  set block [ord::get_db_block]
  set root [[$block findBTerm [get_name [get_property [get_clocks $clock] sources]]] getNet]
  set nets [list $root]
  set pending [list $root]
  while { [llength $pending] } {
    set pending [lassign $pending net]
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if { ![$load isInputSignal] || ![regexp {^BUFx} [[$inst getMaster] getName]] } {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if { $output ne "NULL" && $output ni $nets } {
        lappend nets $output
        lappend pending $output
      }
    }
  }
  return $nets
}

proc tree_taps { clock } {
  set taps {}
  foreach net [ungated_tree_nets $clock] {
    foreach load [$net getITerms] {
      if { ![$load isInputSignal] } {
        continue
      }
      lassign [pin_location $load] x y
      set name [$load getName]
      lappend taps [list $net $x $y [rise_arrival $name] $name]
    }
  }
  return $taps
}

# The tap within the radius whose arrival, plus an allowance for the stub
# wire, comes closest to the time wanted. With "before", a tap that would
# pass the time wanted is taken only if none is earlier.
proc choose_tap { taps x y wanted radius side } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  set best_cost inf
  foreach tap $taps {
    lassign $tap net tap_x tap_y arrival
    set distance [expr { hypot($tap_x - $x, $tap_y - $y) / $dbu }]
    if { $distance > $radius } {
      continue
    }
    set time [expr { $arrival + 0.15 * $distance }]
    set cost [expr { abs($time - $wanted) }]
    if { $side eq "before" && $time > $wanted } {
      set cost [expr { $cost + 1000.0 }]
    }
    if { $cost < $best_cost } {
      set best [linsert $tap end $time]
      set best_cost $cost
    }
  }
  return $best
}

# Tree buffers left without loads after a move are taken out, up the chain.
proc remove_idle_buffers { net } {
  set block [ord::get_db_block]
  while { $net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
    set driver [[lindex [$net getITerms] 0] getInst]
    if { ![regexp {^BUFx} [[$driver getMaster] getName]] } {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# Mean register latency behind each clock gate, and of every register of
# each clock, at the slow corner in ps.
proc gate_latencies {} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if { [string match ICG* [[$inst getMaster] getName]] } {
      set sum 0.0
      set count 0
      set pending [list [[$inst findITerm GCLK] getNet]]
      while { [llength $pending] } {
        set pending [lassign $pending net]
        if { $net eq "NULL" } {
          continue
        }
        foreach load [$net getITerms] {
          set cell [$load getInst]
          if { [regexp {^BUFx} [[$cell getMaster] getName]] && [$load isInputSignal] } {
            lappend pending [[$cell findITerm Y] getNet]
          } elseif { [$load isClocked] } {
            set sum [expr { $sum + [rise_arrival [$load getName]] }]
            incr count
          }
        }
      }
      if { $count } {
        dict set gates $inst [expr { $sum / $count }]
      }
    }
  }
  return $gates
}

proc median_register_latency { clock } {
  set times {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if { ![string match ICG* [[[$pin instance] cell] name]] && ![string match fakeram* [[[$pin instance] cell] name]] } {
      lappend times [get_property $pin arrival_max_rise]
    }
  }
  set times [lsort -real $times]
  return [lindex $times [expr { [llength $times] / 2 }]]
}

# CLOCK SLEW
# A leaf net whose registers are spread wide gives its far registers a slow
# clock edge through the wire alone. In run 05 a BUFx12 with 15 registers of
# one key store drove 18 ps of slew into 62 ps at its far end, over the
# clock slew limit. Such a net is split: the farther half of its loads gets
# a copy of the driver at their centre, fed from the driver's own inputs, so
# both halves keep the depth of tree that the builder balanced. Run 14 gave
# the far half a BUFx8 below the driver instead, which clocked half of the
# key_builder.store[1] registers 36.6 ps later than the rest and 55.6 ps
# after the mean of the port registers at the slow corner, past the port
# skew limit of 47 ps. The split comes before the clock gates are balanced,
# so that the gates are moved on the registers' final clocks.
#
# A register that the builder hung alone on a net whose driver is far away
# can't be mended by a split. Run 16 put the hdr_ready register, which sits at
# its west pin, on a net of a buffer 275 um east, and the net repair added two
# wire buffers: 144.6 ps of clock slew. The registers near that pin are all
# behind clock gates, the nearest register net's driver is 85 um away, and a
# wire that long reads 95 ps of slew on the placement estimate. Such a
# register is therefore hung on the nearest ungated net of its clock's tree
# that arrives before the clock's median register latency, within 30 um,
# through a chain of BUFx8 beside it, one more for as long as the register
# would still arrive more than half a buffer early. The buffers left idle are
# removed.
proc near_tree_net { clock x y radius wanted } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  foreach net [ungated_tree_nets $clock] {
    if { [string match *_clock [$net getName]] } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      lassign [pin_location $iterm] tap_x tap_y
      set distance [expr { hypot($tap_x - $x, $tap_y - $y) / $dbu }]
      set arrival [rise_arrival [$iterm getName]]
      if { $distance <= $radius && $arrival < $wanted && ($best eq "" || $distance < [lindex $best 1]) } {
        set best [list $net $distance $arrival]
      }
    }
  }
  return $best
}

estimate_parasitics -placement
set slew_aim 55.0
set lone 0
set slow_nets {}
foreach pin [all_registers -clock_pins] {
  if { [get_property $pin slew_max_rise] > $slew_aim } {
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict set slow_nets [$net getName] $net
  }
}
set split 0
dict for { name net } $slow_nets {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if { $driver eq "" } {
    continue
  }
  lassign [pin_location $driver] driver_x driver_y
  if { [llength $loads] < 4 } {
    set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
    foreach load $loads {
      if { ![string match SDF* [[[$load getInst] getMaster] getName]] } {
        continue
      }
      set clock [get_name [lindex [get_property [get_pins [$load getName]] clocks] 0]]
      lassign [pin_location $load] x y
      set wanted [median_register_latency $clock]
      set tap [near_tree_net $clock $x $y 30.0 $wanted]
      if { $tap eq "" } {
        utl::warn FLW 828 "[$load getName]: no net of the $clock tree within 30 um arrives before [format %.1f $wanted] ps"
        continue
      }
      incr lone
      set input [lindex $tap 0]
      set chain {}
      $load disconnect
      while { [llength $chain] < 12 } {
        set buffer [odb::dbInst_create $block $buffer_master clock_lone_buffer_${lone}_[llength $chain]]
        $buffer setLocation [expr { int($x) }] [expr { int($y) }]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $input
        set input [odb::dbNet_create $block clock_lone_net_${lone}_[llength $chain]]
        $input setSigType CLOCK
        [$buffer findITerm Y] connect $input
        lappend chain $buffer
        $load connect $input
        estimate_parasitics -placement
        set arrival [rise_arrival [$load getName]]
        set step [expr { ($arrival - [lindex $tap 2]) / [llength $chain] }]
        if { $arrival > $wanted - $step / 2 || [llength $chain] == 12 } {
          break
        }
        $load disconnect
      }
      utl::info FLW 829 [format "%s: alone on %s %.0f um from its driver, now %d buffers below %s (%.0f um), at %.1f ps against a median of %.1f ps" \
        [$load getName] $name [expr { hypot($x - $driver_x, $y - $driver_y) / $dbu }] [llength $chain] \
        [[lindex $tap 0] getName] [lindex $tap 1] $arrival $wanted]
    }
    remove_idle_buffers $net
    continue
  }
  set ranked {}
  foreach load $loads {
    lassign [pin_location $load] x y
    lappend ranked [list [expr { hypot($x - $driver_x, $y - $driver_y) }] $load $x $y]
  }
  set far [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr { [llength $ranked] / 2 - 1 }]]
  set sum_x 0.0
  set sum_y 0.0
  foreach entry $far {
    lassign $entry distance load x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  incr split
  set original [$driver getInst]
  set copy [odb::dbInst_create $block [$original getMaster] clock_split_buffer_$split]
  $copy setLocation [expr { int($sum_x / [llength $far]) }] [expr { int($sum_y / [llength $far]) }]
  $copy setPlacementStatus PLACED
  foreach iterm [$original getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set split_net [odb::dbNet_create $block clock_split_net_$split]
  $split_net setSigType CLOCK
  [$copy findITerm [[$driver getMTerm] getName]] connect $split_net
  foreach entry $far {
    set load [lindex $entry 1]
    $load disconnect
    $load connect $split_net
  }
  utl::info FLW 784 [format "%s: %d of %d loads moved to a copy of %s (%s)" \
    $name [llength $far] [llength $loads] [$original getName] [[$original getMaster] getName]]
}
estimate_parasitics -placement
set worst 0.0
foreach pin [all_registers -clock_pins] {
  set worst [expr { max($worst, [get_property $pin slew_max_rise]) }]
}
utl::info FLW 782 [format "%d clock nets split for slew, worst register clock slew now %.1f ps" $split $worst]

# CLOCK GATES ON THE TREE
# The tree builder sees a clock gate as a sink with the delay of the tree
# below it, and balances small gated branches coarsely: a gate of 26
# registers was tapped at a leaf and its registers clocked 180 ps after the
# median. A gate whose registers miss the median of their clock by more than
# 12 ps is moved to a tap that is earlier or later by that much. The delay of
# the branch below the gate does not change with the move.
set gate_radius 50.0
set taps {}
set left_nets {}
foreach round {1 2 3} {
  estimate_parasitics -placement
  set moved 0
  set medians {}
  foreach clock {clk axi_clk} {
    dict set medians $clock [median_register_latency $clock]
    dict set taps $clock [tree_taps $clock]
  }
  dict for { gate mean } [gate_latencies] {
    set clock_pin [$gate findITerm CLK]
    set clocks [get_property [get_pins [$clock_pin getName]] clocks]
    if { [llength $clocks] != 1 } {
      utl::warn FLW 780 "[$gate getName] is reached by [llength $clocks] clocks, left where it is"
      continue
    }
    set clock [get_name [lindex $clocks 0]]
    set error [expr { $mean - [dict get $medians $clock] }]
    if { abs($error) <= 12.0 } {
      continue
    }
    set old_net [$clock_pin getNet]
    set arrival [rise_arrival [$clock_pin getName]]
    lassign [pin_location $clock_pin] x y
    set tap [choose_tap [dict get $taps $clock] $x $y [expr { $arrival - $error }] $gate_radius any]
    if { $tap eq "" } {
      continue
    }
    lassign $tap net tap_x tap_y tap_arrival tap_name tap_time
    if { $net eq $old_net || abs($error) - abs($tap_time - $arrival + $error) < 8.0 } {
      continue
    }
    $clock_pin connect $net
    lappend left_nets [$old_net getName]
    incr moved
    utl::info FLW 777 [format "%s: registers %+.1f ps from the %s median, clock pin %.1f ps, moved to %s at %.1f ps" \
      [$gate getName] $error $clock $arrival $tap_name $tap_arrival]
  }
  utl::info FLW 778 "clock gate round $round: $moved gates moved"
}

# Taps are read once a round, so the buffers that a move left idle are taken
# out only after the last round.
foreach name [lsort -unique $left_nets] {
  set net [$block findNet $name]
  if { $net ne "NULL" } {
    remove_idle_buffers $net
  }
}

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM clock pin gets a buffer of its own beside the pin, fed from a tap
# of the ungated tree. The tap is chosen so that the SRAM is clocked up to
# 10 ps before the earliest clk register that drives its inputs (the AXI
# staging words are on axi_clk and held while the core writes them): never
# after it, so every SRAM input keeps the hold margin of a register to
# register path, and not much before it, because the address path is the
# tight cycle. Hung straight on a leaf net, an SRAM slowed that net's
# registers by up to 80 ps and their clock slew past the limit (run 04).
#
# The buffer is a BUFx12, because the SRAM clock pin and its wire load it
# with about 25 fF, where a BUFx4 took 55 ps and gave 77 ps of slew at the
# slow corner (run 05). It stays beside the pin, since a buffer at a distant
# tap drives that pin through up to 100 um of wire, which the tap estimate
# below does not model (errors of 60 ps in a trial). The tap search starts
# at 60 um and widens only when no nearer tap is early enough.
#
# An SRAM tap is a net, placed at its driver, and a net feeds one SRAM
# buffer at most. In run 14 the taps were load pins, so SRAM buffers were
# tapped at the inputs of other SRAM buffers: clknet_leaf_15_clk carried
# five of them, window.sram_a's 132 um from the driver, and the reroute
# after the repair slowed that branch by 28 ps (slew 86 to 155 ps), which
# clocked sram_a 31.9 ps and tree[0].lo 23.4 ps after their earliest
# drivers and failed hold at the fast corner on 64 of their inputs.
set sram_buffers {}
set sram_nets {}
set sram_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]

proc sram_taps { sram_nets } {
  set taps {}
  foreach net [ungated_tree_nets clk] {
    if { [$net getName] in $sram_nets } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        lassign [pin_location $iterm] x y
        lappend taps [list $net $x $y [rise_arrival [$iterm getName]] [$net getName]]
      }
    }
  }
  return $taps
}

proc feeds_sram_buffer { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [string match *_clock_buffer [[$iterm getInst] getName]] } {
      return 1
    }
  }
  return 0
}

proc sram_tap { taps x y wanted } {
  set free {}
  foreach tap $taps {
    if { ![feeds_sram_buffer [lindex $tap 0]] } {
      lappend free $tap
    }
  }
  foreach radius {60.0 100.0 150.0 200.0} {
    set tap [choose_tap $free $x $y $wanted $radius before]
    if { $tap ne "" && [lindex $tap end] <= $wanted } {
      break
    }
  }
  return $tap
}

estimate_parasitics -placement
set clk_taps [sram_taps $sram_nets]
foreach iterm $::acl_macro_clock_pins {
  set inst [$iterm getInst]
  set name [$inst getName]
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input && name != clk"]
  set earliest inf
  foreach driver [get_fanin -to $inputs -flat -only_cells -startpoints_only] {
    if { [string match ICG* [get_property $driver ref_name]] } {
      continue
    }
    foreach pin [[sta::sta_to_db_inst $driver] getITerms] {
      if { [[$pin getMTerm] getName] ne "CLK" } {
        continue
      }
      set clocks [get_property [get_pins [$pin getName]] clocks]
      if { [llength $clocks] == 1 && [get_name [lindex $clocks 0]] eq "clk" } {
        set earliest [expr { min($earliest, [rise_arrival [$pin getName]]) }]
      }
    }
  }
  if { $earliest == inf } {
    utl::error FLW 775 "no clocked driver found for $name"
  }
  lassign [pin_location $iterm] x y
  set tap [sram_tap $clk_taps $x $y [expr { $earliest - 10.0 - 25.0 }]]
  if { $tap eq "" } {
    utl::error FLW 776 "no free tap of the clk tree within 200 um of $name"
  }
  set buffer [odb::dbInst_create $block $sram_buffer_master ${name}_clock_buffer]
  $buffer setLocation [expr { $x - [$sram_buffer_master getWidth] - $dbu }] $y
  $buffer setPlacementStatus PLACED
  set clock_net [odb::dbNet_create $block ${name}_clock]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect [lindex $tap 0]
  [$buffer findITerm Y] connect $clock_net
  $iterm connect $clock_net
  lappend sram_nets ${name}_clock
  dict set sram_buffers $name [list $iterm $earliest]
}

# Three more rounds: an SRAM still clocked after its earliest driver, or
# more than 30 ps before it, moves its buffer's input to a better tap. The
# taps are read again each round, and a move that left the SRAM further from
# its aim is taken back in the next round. Timing is updated once a round,
# because each update takes about a minute at this size.
set moves {}
foreach round {2 3 4 5} {
  estimate_parasitics -placement
  set clk_taps [sram_taps $sram_nets]
  set last_moves $moves
  set moves {}
  foreach { name record } $sram_buffers {
    lassign $record iterm earliest
    set error [expr { [rise_arrival $name/clk] - ($earliest - 10.0) }]
    set buffer_input [[$block findInst ${name}_clock_buffer] findITerm A]
    if { [dict exists $last_moves $name] } {
      lassign [dict get $last_moves $name] old_net old_error
      if { abs($error) >= abs($old_error) && ![feeds_sram_buffer $old_net] } {
        $buffer_input connect $old_net
        utl::info FLW 783 [format "SRAM round %d: %s move taken back, %+.1f ps against %+.1f ps before it" \
          $round $name $error $old_error]
        continue
      }
    }
    if { $round == 5 || ($error <= 10.0 && $error >= -20.0) } {
      continue
    }
    set old_net [$buffer_input getNet]
    lassign [pin_location $buffer_input] x y
    set tap [sram_tap $clk_taps $x $y [expr { [rise_arrival [$buffer_input getName]] - $error }]]
    if { $tap ne "" && [lindex $tap 0] ne $old_net } {
      $buffer_input connect [lindex $tap 0]
      dict set moves $name [list $old_net $error]
      utl::info FLW 781 [format "SRAM round %d: %s clocked %+.1f ps from its aim, moved to %s" \
        $round $name $error [lindex $tap 4]]
    }
  }
}
estimate_parasitics -placement
foreach { name record } $sram_buffers {
  lassign $record iterm earliest
  utl::info FLW 773 [format "%s clocked at %.1f ps, earliest driver %.1f ps" $name [rise_arrival $name/clk] $earliest]
}
foreach clock {clk axi_clk} {
  utl::info FLW 779 [format "%s: median register latency %.1f ps" $clock [median_register_latency $clock]]
}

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

# SCAN CHAIN ORDER ON THE TREE
# Placement stitched each chain by location, before the tree. A scan link
# has little hold slack to begin with (a lightly loaded scan output launches
# in 20 to 30 ps at the fast corner), and the 5% derates take more of it the
# higher up the tree the launch and capture clock paths part, since common
# path pessimism removal gives back only the shared part. On run 17's tree
# stage, at FF, the links within one leaf had a median slack of 20.6 ps
# before repair and none got a hold cell, the links between sibling leaves 3%,
# and the links whose clock paths part three or more levels above the leaf
# 91% (4,474 of the 4,545 hold cells on scan inputs). The order of run 14 on,
# by clock arrival, let 4,876 links part that high. Each chain now keeps its
# flops and its ports and follows the tree: from the scan input it takes the
# flops of a leaf nearest first, then goes to the nearest branch that still
# holds its flops, depth first, so that it leaves a branch only when that
# branch has none of its flops left.
proc chain_files_read { path } {
  set chains {}
  set file [open $path]
  while { [gets $file line] >= 0 } {
    if { [regexp {^chain (\d+) (\S+) (\d+)$} $line -> chain domain count] } {
      dict set chains $chain [list $domain {}]
    } elseif { [regexp {^  (\S+)$} $line -> name] } {
      dict set chains $chain [list [lindex [dict get $chains $chain] 0] \
        [concat [lindex [dict get $chains $chain] 1] [list $name]]]
    } else {
      utl::error FLW 820 "unreadable line in $path: $line"
    }
  }
  close $file
  return $chains
}

# Clock nets below a root, through buffers, inverters and clock gates: the
# child nets and the scan flops of each net.
proc clock_tree_structure { root } {
  set children [dict create [$root getName] {}]
  set sinks [dict create [$root getName] {}]
  set pending [list $root]
  while { [llength $pending] } {
    set pending [lassign $pending net]
    set name [$net getName]
    foreach load [$net getITerms] {
      if { ![$load isInputSignal] } {
        continue
      }
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if { [string match SDF* $master] } {
        if { [[$load getMTerm] getName] eq "CLK" } {
          dict lappend sinks $name $inst
        }
        continue
      }
      if { ![regexp {^(BUF|INV|ICG)} $master] } {
        continue
      }
      foreach output [$inst getITerms] {
        set child [$output getNet]
        if { [$output isOutputSignal] && $child ne "NULL" && ![dict exists $children [$child getName]] } {
          dict lappend children $name [$child getName]
          dict set children [$child getName] {}
          dict set sinks [$child getName] {}
          lappend pending $child
        }
      }
    }
  }
  return [list $children $sinks]
}

# Count and centre of a chain's flops below each net.
proc chain_centres { net members structure centres_name } {
  upvar $centres_name centres
  lassign $structure children sinks
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [dict get $sinks $net] {
    if { [dict exists $members $inst] } {
      lassign [dict get $members $inst] x y
      incr count
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
  }
  foreach child [dict get $children $net] {
    lassign [chain_centres $child $members $structure centres] child_count child_x child_y
    incr count $child_count
    set sum_x [expr { $sum_x + $child_count * $child_x }]
    set sum_y [expr { $sum_y + $child_count * $child_y }]
  }
  if { $count > 0 } {
    set centre [list $count [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
  } else {
    set centre {0 0.0 0.0}
  }
  dict set centres $net $centre
  return $centre
}

# Depth-first walk from a net: its own flops nearest first, then its
# branches, nearest centre first. Returns the position of the last flop.
proc order_below { net members structure centres position order_name } {
  upvar $order_name order
  lassign $structure children sinks
  lassign $position x y
  set left {}
  foreach inst [dict get $sinks $net] {
    if { [dict exists $members $inst] } {
      lappend left $inst
    }
  }
  while { [llength $left] } {
    set best 0
    set best_distance inf
    set index 0
    foreach inst $left {
      lassign [dict get $members $inst] flop_x flop_y
      set distance [expr { abs($flop_x - $x) + abs($flop_y - $y) }]
      if { $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend order $inst
    lassign [dict get $members $inst] x y
  }
  set branches {}
  foreach child [dict get $children $net] {
    if { [lindex [dict get $centres $child] 0] > 0 } {
      lappend branches $child
    }
  }
  while { [llength $branches] } {
    set best 0
    set best_distance inf
    set index 0
    foreach child $branches {
      lassign [dict get $centres $child] count centre_x centre_y
      set distance [expr { abs($centre_x - $x) + abs($centre_y - $y) }]
      if { $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set child [lindex $branches $best]
    set branches [lreplace $branches $best $best]
    lassign [order_below $child $members $structure $centres [list $x $y] order] x y
  }
  return [list $x $y]
}

proc order_by_tree { flops root start_x start_y } {
  set members {}
  foreach inst $flops {
    dict set members $inst [pin_location [$inst findITerm CLK]]
  }
  set structure [clock_tree_structure $root]
  set centres {}
  chain_centres [$root getName] $members $structure centres
  set order {}
  order_below [$root getName] $members $structure $centres [list $start_x $start_y] order
  if { [llength $order] != [llength $flops] } {
    utl::error FLW 840 "[expr { [llength $flops] - [llength $order] }] flops of a chain are not below the [$root getName] tree"
  }
  return $order
}

# Parent net of every clock net below a root, for the report.
proc clock_parents { root } {
  lassign [clock_tree_structure $root] children
  set parents {}
  dict for { net nets } $children {
    foreach child $nets {
      dict set parents $child $net
    }
  }
  return $parents
}

# Buffers that the placement repair put on a chain link are left idle by
# the new order and are removed.
proc remove_idle_data_buffers { names } {
  set block [ord::get_db_block]
  set removed 0
  set names [lsort -unique $names]
  while { [llength $names] } {
    set names [lassign $names name]
    set net [$block findNet $name]
    if { $net eq "NULL" || [llength [$net getBTerms]] > 0 } {
      continue
    }
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      } elseif { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $loads > 0 || $driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]] } {
      continue
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if { $input ne "NULL" } {
      lappend names [$input getName]
    }
  }
  return $removed
}

estimate_parasitics -placement
set chains [chain_files_read $::env(RESULTS_DIR)/3_scan_chains.txt]
set report [open $::env(RESULTS_DIR)/4_scan_chains.txt w]
set left_nets {}
dict for { chain record } $chains {
  lassign $record domain names
  set flops [lmap name $names { $block findInst $name }]
  if { "NULL" in $flops } {
    utl::error FLW 821 "chain $chain names a flop that the database does not hold"
  }
  set in_buffer [$block findInst scan_in_${chain}_port_buffer]
  set out_buffer [$block findInst scan_out_${chain}_port_buffer]
  if { $in_buffer eq "NULL" || $out_buffer eq "NULL" } {
    utl::error FLW 822 "chain $chain has no port buffers"
  }
  lassign [pin_location [$in_buffer findITerm Y]] start_x start_y
  set root [[$block findBTerm [get_name [get_property [get_clocks $domain] sources]]] getNet]
  set order [order_by_tree $flops $root $start_x $start_y]
  set parents [clock_parents $root]

  foreach inst $flops {
    set si [$inst findITerm SI]
    lappend left_nets [[$si getNet] getName]
    $si disconnect
  }
  set out_input [$out_buffer findITerm A]
  lappend left_nets [[$out_input getNet] getName]
  $out_input disconnect

  set net [[$in_buffer findITerm Y] getNet]
  set length 0
  set last ""
  set cross_leaf 0
  set cross_branch 0
  foreach inst $order {
    [$inst findITerm SI] connect $net
    if { $last ne "" } {
      lassign [pin_location [$last findITerm CLK]] last_x last_y
      lassign [pin_location [$inst findITerm CLK]] x y
      incr length [expr { abs($x - $last_x) + abs($y - $last_y) }]
      set last_leaf [[[$last findITerm CLK] getNet] getName]
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if { $last_leaf ne $leaf } {
        incr cross_leaf
        if { ![dict exists $parents $leaf] || ![dict exists $parents $last_leaf]
             || [dict get $parents $last_leaf] ne [dict get $parents $leaf] } {
          incr cross_branch
        }
      }
    }
    set net [[$inst findITerm QN] getNet]
    set last $inst
  }
  $out_input connect $net

  puts $report "chain $chain $domain [llength $order]"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
  utl::info FLW 823 [format "chain %2d %-7s %5d flops %8.0f um, %d links between leaves, %d of them not siblings" \
    $chain $domain [llength $order] [expr { $length / double($dbu) }] $cross_leaf $cross_branch]
}
close $report
utl::info FLW 824 "[remove_idle_data_buffers $left_nets] idle buffers removed from the old chain links"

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
