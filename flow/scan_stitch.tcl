source [file join [file dirname [info script]] port_registers.tcl]

# SCAN CHAINS
set block [ord::get_db_block]
set db [ord::get_db]
set core_chains 15
set column_width 6.0
set dbu [$block getDbUnitsPerMicron]
set port_buffer [$db findMaster BUFx4_ASAP7_75t_L]

proc clock_source { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $net ne "NULL" && $depth < 32 } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if { [regexp {^ICG} $master_name] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|HB)} $master_name] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc place_near { inst x y } {
  set core [[ord::get_db_block] getCoreArea]
  set x [expr { min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth]) }]
  set y [expr { min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight]) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# A port drives or is driven by one buffer placed next to it. buffer_ports
# skips the ports that are unconnected before stitching and the inputs under
# case analysis.
proc buffer_port { name } {
  upvar port_buffer port_buffer
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  set iterms [$net getITerms]
  if { [llength $iterms] == 1 && [regexp {^BUF} [[[[lindex $iterms 0] getInst] getMaster] getName]] } {
    return
  }
  set base [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block $port_buffer ${base}_port_buffer]
  set inner [odb::dbNet_create $block ${base}_port_net]
  if { [$bterm getIoType] eq "INPUT" } {
    foreach iterm $iterms {
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  set box [$bterm getBBox]
  place_near $buffer [$box xMin] [$box yMin]
}

# The RTL ties scan_out low. Once a port leaves its tie net, the tie cell and
# any port buffer behind it drive nothing and are removed.
proc remove_dead_drivers { net } {
  while { $net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1 } {
    set inst [[lindex [$net getITerms] 0] getInst]
    set master_name [[$inst getMaster] getName]
    if { ![regexp {^(TIE|BUF)} $master_name] } {
      return
    }
    set input "NULL"
    if { [regexp {^BUF} $master_name] } {
      set input [[$inst findITerm A] getNet]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# FLOPS BY CLOCK
set domains {clk {} axi_clk {}}
foreach inst [$block getInsts] {
  if { ![regexp {^SDF} [[$inst getMaster] getName]] } {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  if { ![dict exists $domains $source] } {
    utl::error FLW 751 "scan flop [$inst getName] is clocked from '$source', neither clk nor axi_clk"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $source [list $x $y $inst]
}

# CHAIN ORDER
# Chains 0 to 14 hold the clk flops in fifteen strips of equal count from west
# to east, chain 15 holds the axi_clk flops. Within a strip the chain runs up
# and down an even number of narrow columns, so it starts and ends at the
# south edge where its scan pins are.
proc snake { flops } {
  upvar column_width column_width dbu dbu
  set x_values [lmap flop $flops { lindex $flop 0 }]
  set x0 [tcl::mathfunc::min {*}$x_values]
  set span [expr { max(1, [tcl::mathfunc::max {*}$x_values] - $x0 + 1) }]
  set columns [expr { 2 * max(1, round($span / $dbu / (2 * $column_width))) }]
  set order {}
  for { set column 0 } { $column < $columns } { incr column } {
    set members {}
    foreach flop $flops {
      if { int(([lindex $flop 0] - $x0) * $columns / $span) == $column } {
        lappend members $flop
      }
    }
    set direction [expr { $column % 2 == 0 ? "-increasing" : "-decreasing" }]
    foreach flop [lsort -integer $direction -index 1 $members] {
      lappend order [lindex $flop 2]
    }
  }
  return $order
}

set chains {}
set core_flops [lsort -integer -index 0 [dict get $domains clk]]
set total [llength $core_flops]
if { $total < $core_chains || [llength [dict get $domains axi_clk]] == 0 } {
  utl::error FLW 752 "too few flops for the chains: $total clk, [llength [dict get $domains axi_clk]] axi_clk"
}
for { set chain 0 } { $chain < $core_chains } { incr chain } {
  set strip [lrange $core_flops [expr { $chain * $total / $core_chains }] \
    [expr { ($chain + 1) * $total / $core_chains - 1 }]]
  lappend chains clk [snake $strip]
}
lappend chains axi_clk [snake [dict get $domains axi_clk]]

# STITCHING
foreach port {scan_en test_mode} {
  buffer_port $port
}
set report [open $::env(RESULTS_DIR)/3_scan_chains.txt w]
set chain 0
foreach { domain flops } $chains {
  buffer_port scan_in\[$chain\]
  set port_net [[$block findBTerm scan_in\[$chain\]] getNet]
  set net [[[[lindex [$port_net getITerms] 0] getInst] findITerm Y] getNet]
  set length 0
  set last_location ""
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $block [string map {[ _ ] {} \\ {}} [$inst getName]]_scan_q]
      [$inst findITerm QN] connect $net
    }
    set location [$inst getLocation]
    if { $last_location ne "" } {
      incr length [expr { abs([lindex $location 0] - [lindex $last_location 0]) + abs([lindex $location 1] - [lindex $last_location 1]) }]
    }
    set last_location $location
  }

  set out_port [$block findBTerm scan_out\[$chain\]]
  set tie_net [$out_port getNet]
  $out_port disconnect
  remove_dead_drivers $tie_net
  $out_port connect $net
  buffer_port scan_out\[$chain\]

  puts $report "chain $chain $domain [llength $flops]"
  foreach inst $flops {
    puts $report "  [$inst getName]"
  }
  utl::info FLW 753 [format "chain %2d %-7s %5d flops %8.0f um" $chain $domain [llength $flops] [expr { $length / double($dbu) }]]
  incr chain
}
close $report
