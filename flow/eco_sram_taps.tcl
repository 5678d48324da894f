# SRAM CLOCK TAPS ON THE EXTRACTED TREE
# Sourced by flow/eco.tcl after the routed block is extracted and before its
# repair. The clock tree hook (flow/cts_repair.tcl) taps each SRAM's clock
# buffer on estimated parasitics. Extracted, an SRAM can still come out
# clocked after the earliest register that drives its inputs (run 06:
# tree[3].lo, 18.8 ps after it), where its input hold is no longer a matter
# between registers. Such a buffer's input moves to another pin of the
# ungated clk tree, chosen on the extracted arrivals: the SRAM's new clock is
# its present one, less the arrival at the buffer input, plus the arrival at
# the new pin, 0.135 ps for each um of new stub wire and 2.1 ps. The two
# figures are a fit to the eleven moves of runs 11 and 13, measured at the
# slow corner on the routed block before the repair and on the final one.
# Over those moves the tap net came out 1.3 to 10.6 ps later, because the
# buffer input and its stub load it, the stub cost 0.03 to 0.20 ps a um,
# and the buffer's own delay changed by -5.9 to +2.5 ps with its input slew.
# The earlier model (0.4 ps a um less 14 ps for a sharper edge) had errors
# of -15.4 to +17.1 ps on the same moves, worst on tree[3].hi in run 13,
# whose 5.7 um stub could not give the 14 ps; the fit leaves -7.5 to
# +10.8 ps. The clock check allows 0 to 60 ps before the earliest driver. The
# aim is 20 ps before it, and a pin is taken only if its prediction lies 10
# to 40 ps before it: every ps that an SRAM is clocked earlier comes off the
# paths into it, and run 08's worst setup endpoint was the input of an SRAM
# that it had moved to 16.5 ps early (tree[5].lo). Of the pins taken,
# the nearest pin is preferred by 0.25 ps a um, since a long stub loads its
# net and its estimate is the least sure. A pin is a tap net's driver output,
# and the stub is measured from it, as at the tree stage: a load pin at the
# far end of a long net hides the wire ahead of it, and in run 14 the SRAM
# buffers tapped so on clknet_leaf_15_clk came out 28 ps later after the
# reroute. An SRAM is moved when it is clocked
# less than 15 ps before its earliest driver, because the reroute that follows
# moves every clock wire and with it the arrivals: in run 08 the SRAMs left
# in place came out up to 10.8 ps later than before it (tree[6].lo, from
# 10.0 ps early to 0.8 ps late), past the 8 ps that was allowed then. An
# SRAM clocked more than 50 ps before its earliest driver moves too, since
# the clock check allows 60 ps: with one SRAM to a tap net, run 15's tree
# stage left tree[0].lo 58.2 ps early on the placement estimate. Every wire
# is routed again after the repair, so a new stub costs no extra step. The
# arrivals are the flow's, with its 5% OCV derates; the clock check reads
# them without, which scales both sides of each figure alike.
namespace eval eco_taps {
  variable aim_before 20.0
  variable window {10.0 40.0}
  variable stub_ps_per_um 0.135
  variable tap_load_ps 2.1
  variable predictions {}
  variable radius_um 100.0
  variable move_below 15.0
  variable move_above 50.0
  variable ps_per_um_cost 0.25
  variable delay_master BUFx8_ASAP7_75t_SL
  variable delay_limit 8
  variable chain_wire_ps 4.65
}

proc eco_taps::arrival { iterm } {
  return [get_property [get_pins [$iterm getName]] arrival_max_rise]
}

proc eco_taps::centre { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Driver pins of the ungated clk tree: every buffer output below the port,
# without the SRAMs' own buffer output nets.
proc eco_taps::tree_pins {} {
  set block [ord::get_db_block]
  set root [[$block findBTerm [get_name [get_property [get_clocks clk] sources]]] getNet]
  set pending [list $root]
  set seen [dict create [$root getName] 1]
  set pins {}
  while { [llength $pending] } {
    set pending [lassign $pending net]
    foreach load [$net getITerms] {
      if { ![$load isInputSignal] } {
        continue
      }
      set inst [$load getInst]
      if { ![regexp {^BUFx} [[$inst getMaster] getName]] } {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if { $output ne "NULL" && ![string match *_clock [$output getName]] } {
        lappend pins [$inst findITerm Y]
      }
      if { $output ne "NULL" && ![dict exists $seen [$output getName]]
           && ![string match *_clock [$output getName]] } {
        dict set seen [$output getName] 1
        lappend pending $output
      }
    }
  }
  return $pins
}

# Earliest rising clock arrival at a clk register that drives the SRAM.
proc eco_taps::earliest_driver { sram } {
  set cell [get_cells [$sram getName]]
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  set earliest inf
  foreach driver [get_fanin -to $inputs -flat -only_cells -startpoints_only] {
    set ref [get_property $driver ref_name]
    if { [string match ICG* $ref] || [string match fakeram* $ref] } {
      continue
    }
    set clock_pin [[sta::sta_to_db_inst $driver] findITerm CLK]
    if { $clock_pin eq "NULL" } {
      continue
    }
    set clocks [get_property [get_pins [$clock_pin getName]] clocks]
    if { [llength $clocks] == 1 && [get_name [lindex $clocks 0]] eq "clk" } {
      set earliest [expr { min($earliest, [arrival $clock_pin]) }]
    }
  }
  return $earliest
}

# Clock of each SRAM against its earliest driver, in ps (negative: before).
proc eco_taps::sram_offsets {} {
  set offsets {}
  foreach sram [[ord::get_db_block] getInsts] {
    if { [string match fakeram* [[$sram getMaster] getName]] } {
      dict set offsets [$sram getName] [expr { [arrival [$sram findITerm clk]] - [earliest_driver $sram] }]
    }
  }
  return $offsets
}

proc eco_taps::late_srams {} {
  variable move_below
  variable move_above
  set late {}
  dict for { name offset } [sram_offsets] {
    if { -$offset < $move_below || -$offset > $move_above } {
      lappend late $name
    }
  }
  return $late
}

proc eco_taps::report_srams { label } {
  dict for { name offset } [sram_offsets] {
    utl::info FLW 799 [format "%s: %s clocked %+.1f ps from its earliest driver" $label $name $offset]
  }
}

# Nets that feed an SRAM's own clock buffer.
proc eco_taps::sram_tap_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match *_clock_buffer [$inst getName]] } {
      set net [[$inst findITerm A] getNet]
      if { $net ne "NULL" } {
        dict set nets [$net getName] 1
      }
    }
  }
  return $nets
}

# Moves the buffer inputs of the SRAMs named, which late_srams found before
# any move, and returns how many moved. A move changes the arrivals of the
# SRAMs left on the old net in the session, with the old net's extracted wire
# still annotated: in run 07, tree[4].lo read 7.2 ps early, then past 8 ps
# once tree[4].hi had left its net, and came out 0.1 ps late after routing.
# An SRAM with no pin in the window is reported and left.
# A net that already feeds an SRAM clock buffer is never a target, so each
# net takes at most one: in run 09, the SRAMs left on nets that a move joined
# came out up to 25 ps later after the reroute (window.sram_a, from 17.1 ps
# early to 8.2 ps late, behind a BUFx8 that then drove 40.6 fF in 70 ps at
# FF), and 76 of the run's 81 hold misses lay on the inputs of sram_a and of
# tree[0].lo, which had joined its net.
proc eco_taps::retap_late_srams { names } {
  variable aim_before
  variable window
  variable stub_ps_per_um
  variable radius_um
  variable move_below
  variable ps_per_um_cost
  variable tap_load_ps
  variable predictions
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pins [tree_pins]
  set moved 0
  foreach sram [$block getInsts] {
    if { ![string match fakeram* [[$sram getMaster] getName]] } {
      continue
    }
    set name [$sram getName]
    if { $name ni $names } {
      continue
    }
    set buffer [$block findInst ${name}_clock_buffer]
    if { $buffer eq "NULL" } {
      utl::error FLW 795 "$name has no clock buffer of its own"
    }
    set latency [arrival [$sram findITerm clk]]
    set earliest [earliest_driver $sram]
    if { $earliest == inf } {
      utl::error FLW 796 "no clk register drives $name"
    }
    set input [$buffer findITerm A]
    set base [expr { $latency - [arrival $input] }]
    lassign [centre $input] x y
    set best ""
    set best_cost inf
    set taken [sram_tap_nets]
    foreach pin $pins {
      if { [$pin getNet] eq [$input getNet] || [$pin getInst] eq $buffer
           || [dict exists $taken [[$pin getNet] getName]] } {
        continue
      }
      lassign [centre $pin] px py
      set distance [expr { hypot($px - $x, $py - $y) / $dbu }]
      if { $distance > $radius_um } {
        continue
      }
      set predicted [expr { $base + [arrival $pin] + $stub_ps_per_um * $distance + $tap_load_ps }]
      set before [expr { $earliest - $predicted }]
      if { $before < [lindex $window 0] || $before > [lindex $window 1] } {
        continue
      }
      set cost [expr { abs($before - $aim_before) + $ps_per_um_cost * $distance }]
      if { $cost < $best_cost } {
        set best_cost $cost
        set best [list $pin $predicted $distance]
      }
    }
    if { $best eq "" } {
      utl::warn FLW 797 [format "%s clocked %+.1f ps from its earliest driver, no free tap within %.0f um predicts %.0f to %.0f ps before it" \
        $name [expr { $latency - $earliest }] $radius_um {*}$window]
      continue
    }
    lassign $best pin predicted distance
    set old_net [$input getNet]
    $input connect [$pin getNet]
    incr moved
    dict set predictions $name [expr { $predicted - $earliest }]
    utl::info FLW 798 [format "%s clocked %+.1f ps from its earliest driver (%.1f ps): buffer input moved from %s to %s beside %s, %.1f um, predicted %+.1f ps" \
      $name [expr { $latency - $earliest }] $earliest [$old_net getName] [[$pin getNet] getName] [$pin getName] \
      $distance [expr { $predicted - $earliest }]]
  }
  return $moved
}

# An SRAM still clocked more than move_above before its earliest driver after
# the moves gets a chain of buffers in front of its clock buffer, one more for
# as long as it would still be clocked more than half a buffer before the aim.
# No tap served action_table.bank1 at the east end in run 16: it was clocked
# 77.3 ps before its drivers on the routed block and 73.6 ps at sign-off,
# where the clock check allows 60. The chain also gives its address inputs the
# setup margin that they lacked (+11.4 ps at SS, the block's worst). The
# chain's new nets have no wire in this session, and its buffers stand beside
# the clock buffer until legalization, so each buffer is counted at its delay
# without wire plus 4.65 ps. That figure is the one chain routed so far: in
# run 17, bank1's 4 buffers were timed at 15.8 ps each and landed 18.6 ps
# later in all, 20.5 ps a buffer, where 3 would have given 16.4 ps early.
# An SRAM moved to another tap is left out, since its new stub has no wire
# here either and it reads early: in a trial on run 16's routed block,
# tree[0].lo and window.sram_b read 51 ps early once moved, against
# predictions of 35 and 38 ps.
proc eco_taps::delay_early_srams { names } {
  variable aim_before
  variable move_above
  variable delay_master
  variable delay_limit
  variable predictions
  variable chain_wire_ps
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $delay_master]
  set delayed 0
  foreach name $names {
    if { [dict exists $predictions $name] } {
      continue
    }
    set sram [$block findInst $name]
    set clock_pin [$sram findITerm clk]
    set earliest [earliest_driver $sram]
    set start [expr { [arrival $clock_pin] - $earliest }]
    if { -$start <= $move_above } {
      continue
    }
    set buffer [$block findInst ${name}_clock_buffer]
    set input [$buffer findITerm A]
    lassign [centre $input] x y
    set feed [$input getNet]
    set chain 0
    while { $chain < $delay_limit } {
      set delay [odb::dbInst_create $block $master ${name}_clock_delay_$chain]
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
      [$delay findITerm A] connect $feed
      set feed [odb::dbNet_create $block ${name}_clock_delay_net_$chain]
      $feed setSigType CLOCK
      [$delay findITerm Y] connect $feed
      $input disconnect
      $input connect $feed
      incr chain
      set offset [expr { [arrival $clock_pin] - $earliest + $chain * $chain_wire_ps }]
      set step [expr { ($offset - $start) / $chain }]
      if { -$offset < $aim_before + $step / 2 } {
        break
      }
    }
    incr delayed
    dict set predictions $name $offset
    utl::info FLW 830 [format "%s clocked %+.1f ps from its earliest driver (%.1f ps): %d %s in front of its clock buffer, now %+.1f ps" \
      $name $start $earliest $chain $delay_master $offset]
  }
  return $delayed
}

# Predicted against landed offset of each SRAM that was moved, read after the
# reroute.
proc eco_taps::report_predictions {} {
  variable predictions
  set offsets [sram_offsets]
  dict for { name predicted } $predictions {
    set landed [dict get $offsets $name]
    utl::info FLW 803 [format "%s moved: predicted %+.1f ps, landed %+.1f ps from its earliest driver, error %+.1f ps" \
      $name $predicted $landed [expr { $landed - $predicted }]]
  }
}
