#!/bin/sh
# Usage: scripts/check_clocks.tcl DATABASE SDC RC_SCRIPT|SPEF
# The shell runs the next line, and OpenROAD reads it as part of this comment \
exec env CHECK_ARGS="$*" ${OPENROAD:-openroad} -exit -no_init -no_splash -threads 2 "$0"

source [file dirname [info script]]/read_design.tcl
lassign $::env(CHECK_ARGS) design sdc parasitics
foreach input [list $sdc $parasitics] {
  if { $input eq "" || ![file readable $input] } {
    puts "check_clocks: FAIL cannot read '$input'"
    exit 1
  }
}

# LIMITS AT THE SLOW CORNER, IN PS
# Latency: the chip top must give its own registers the same insertion
# delay, and 5% OCV early and late on 350 ps already costs 35 ps of the
# 941 ps cycle on a path to or from the top.
set max_latency 350.0
# Skew at the registers of one clock, about a tenth of the clk period. A path
# between two registers can lose this much setup or hold to the tree.
set max_register_skew 100.0
# SRAMs: no SRAM is clocked after the earliest register of its clock that
# drives its inputs, which keeps its 50 ps of input hold a matter between
# registers. Clocked more than 60 ps before that register, the address path,
# which is the tight cycle, loses that much.
set max_sram_after_driver 0.0
set max_sram_before_driver 60.0
# Crossings: clk and axi_clk enter at separate ports and share no buffer, so
# only the balance of the two trees keeps a crossing path within the skew
# allowed inside one clock.
set max_crossing_skew $max_register_skew

# LIBRARIES, DESIGN AND PARASITICS
# The figures are nominal at the slow corner. The SDC's OCV derates are taken
# off, because they would scale every latency alike.
set flow_home [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]
set ::env(PLATFORM_DIR) $flow_home/platforms/asap7
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
suppress_message STA 1212
foreach flavour {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib*] 0]
  }
}
read_design check_clocks $design
set block [ord::get_db_block]
foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
  if { [string match fakeram* $master] } {
    read_liberty $lib_dir/$master.lib
  }
}
read_sdc $sdc
unset_timing_derate
set_propagated_clock [all_clocks]

# The clocks are propagated before the estimate, because only then are the
# tree nets estimated as clock wires. Estimated as signal wires, they read
# clk 130 ps early on the run 05 tree.
if { [string match *.spef $parasitics] } {
  read_spef $parasitics
} else {
  source $parasitics
  estimate_parasitics -placement
}

set failures 0
proc fail { message } {
  global failures
  incr failures
  puts "check_clocks: FAIL $message"
}

# CLOCK TREE
# A built tree drives no net of more than 64 clock pins. Before the tree
# the port nets reach thousands, and no figure below would mean anything.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_name $clock] [get_full_name $source]
  }
}
foreach clock {clk axi_clk} {
  if { ![dict exists $clock_ports $clock] } {
    puts "check_clocks: FAIL $sdc defines no clock $clock on a port"
    exit 1
  }
}
set widest_net ""
set widest 0
dict for { clock port } $clock_ports {
  set nets [list [[$block findBTerm $port] getNet]]
  set visited {}
  while { [llength $nets] } {
    set nets [lassign $nets net]
    if { [dict exists $visited $net] } {
      continue
    }
    dict set visited $net 1
    set sinks 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] && ![$iterm isClocked] } {
        continue
      }
      incr sinks
      set inst [$iterm getInst]
      if { [regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend nets [$output getNet]
          }
        }
      }
    }
    if { $sinks > $widest } {
      set widest $sinks
      set widest_net "[$net getName] ($clock)"
    }
  }
}
if { $widest > 64 } {
  puts "check_clocks: FAIL no clock tree, net $widest_net drives $widest pins"
  puts "check_clocks: latency and skew need a database after clock tree synthesis"
  exit 1
}
puts "ok   clock tree built, no clock net drives more than $widest pins"

# LATENCIES
# The rising arrival at every register and SRAM clock pin, by clock. Clock
# gates are part of the tree, not its sinks.
set register_latency {}
set register_clock {}
set sram_latency {}
set sram_clock {}
set latencies {}
foreach pin [all_registers -clock_pins] {
  set cell [[[$pin instance] cell] name]
  if { [string match ICG* $cell] } {
    continue
  }
  set clocks [get_property $pin clocks]
  if { [llength $clocks] != 1 } {
    fail "[get_full_name $pin] is reached by [llength $clocks] clocks"
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  set latency [get_property $pin arrival_max_rise]
  set instance [get_full_name [$pin instance]]
  if { [string match fakeram* $cell] } {
    dict set sram_latency $instance $latency
    dict set sram_clock $instance $clock
  } else {
    dict set register_latency $instance $latency
    dict set register_clock $instance $clock
    dict lappend latencies $clock $latency
  }
}

puts "     clock     registers   min    mean   max    skew (ps)"
dict for { clock port } $clock_ports {
  if { ![dict exists $latencies $clock] } {
    fail "clock $clock reaches no register"
    continue
  }
  set values [dict get $latencies $clock]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  puts [format "     %-9s %9d %6.1f %6.1f %6.1f %6.1f" $clock [llength $values] $low $mean $high [expr { $high - $low }]]
  if { $high > $max_latency } {
    fail [format "%s reaches a register after %.1f ps, limit %.0f ps" $clock $high $max_latency]
  }
  if { $high - $low > $max_register_skew } {
    fail [format "%s has %.1f ps of skew at its registers, limit %.0f ps" $clock [expr { $high - $low }] $max_register_skew]
  }
}

# SRAM CLOCK PINS
puts "     SRAM clock pin                            latency  earliest driver (ps)"
dict for { sram latency } $sram_latency {
  set inputs [get_pins -of_objects [get_cells $sram] -filter "direction == input"]
  set earliest ""
  foreach driver [get_cells -of_objects [get_fanin -to $inputs -startpoints_only -flat]] {
    set name [get_full_name $driver]
    if { [dict exists $register_clock $name] && [dict get $register_clock $name] eq [dict get $sram_clock $sram] } {
      set time [dict get $register_latency $name]
      if { $earliest eq "" || $time < $earliest } {
        set earliest $time
      }
    }
  }
  if { $earliest eq "" } {
    fail "SRAM $sram has no register of [dict get $sram_clock $sram] among its drivers"
    continue
  }
  puts [format "     %-40s %8.1f %8.1f" $sram $latency $earliest]
  if { $latency - $earliest > $max_sram_after_driver } {
    fail [format "SRAM %s is clocked %.1f ps after its earliest driving register" $sram [expr { $latency - $earliest }]]
  }
  if { $earliest - $latency > $max_sram_before_driver } {
    fail [format "SRAM %s is clocked %.1f ps before its earliest driving register, limit %.0f ps" $sram \
      [expr { $earliest - $latency }] $max_sram_before_driver]
  }
}
if { [dict size $sram_latency] == 0 } {
  fail "no SRAM clock pin is reached by a clock"
}

# CROSSINGS
# Every pair of registers joined by a path between clk and axi_clk, each way,
# skew taken as the capture latency less the launch latency.
foreach { from to } {clk axi_clk axi_clk clk} {
  set ends [find_timing_paths -from [all_registers -clock_pins -clock $from] -to [get_clocks $to] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1]
  set low ""
  set high ""
  set pairs 0
  foreach end $ends {
    set endpoint [get_property $end endpoint]
    set capture [get_full_name [$endpoint instance]]
    if { ![dict exists $register_latency $capture] } {
      continue
    }
    foreach start [get_fanin -to $endpoint -startpoints_only -flat] {
      set launch [get_full_name [$start instance]]
      if { ![dict exists $register_clock $launch] || [dict get $register_clock $launch] ne $from } {
        continue
      }
      set skew [expr { [dict get $register_latency $capture] - [dict get $register_latency $launch] }]
      if { $low eq "" || $skew < $low } {
        set low $skew
        set low_path "$launch to $capture"
      }
      if { $high eq "" || $skew > $high } {
        set high $skew
        set high_path "$launch to $capture"
      }
      incr pairs
    }
  }
  if { $pairs == 0 } {
    fail "no register to register path from $from to $to"
    continue
  }
  puts [format "     %s to %s: %d register pairs at %d endpoints, skew %.1f to %.1f ps" $from $to $pairs \
    [llength $ends] $low $high]
  foreach { skew path } [lsort -unique -stride 2 -index 1 [list $low $low_path $high $high_path]] {
    if { abs($skew) > $max_crossing_skew } {
      fail [format "%.1f ps of skew from %s to %s, %s, limit %.0f ps" $skew $from $to $path $max_crossing_skew]
    }
  }
}

# VERDICT
if { $failures } {
  puts "check_clocks: $failures failures"
  exit 1
}
puts "check_clocks: passed"
