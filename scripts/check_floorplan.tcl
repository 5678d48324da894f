set failures 0

proc fail { message } {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass { message } {
  puts "ok   $message"
}

# SETTINGS
# Only plain assignments are read. A setting the check needs and cannot find
# fails the check.
set settings {}
foreach path $::env(CHECK_SETTINGS) {
  set file [open $path]
  while { [gets $file line] >= 0 } {
    if { [regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*([^$#]*?)\s*(?:#.*)?$} $line -> name value] } {
      dict set settings $name $value
    }
  }
  close $file
}

proc setting { name } {
  global settings
  if { ![dict exists $settings $name] || [dict get $settings $name] eq "" } {
    fail "setting $name is not in $::env(CHECK_SETTINGS)"
    return ""
  }
  return [dict get $settings $name]
}

# DESIGN
set platform $::env(FLOW_HOME)/platforms/asap7
if { [string match *.odb $::env(CHECK_DESIGN)] } {
  read_db $::env(CHECK_DESIGN)
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef $platform/lef/fakeram*.lef] {
    read_lef $lef
  }
  read_def $::env(CHECK_DESIGN)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um { value } {
  global dbu
  return [format %.3f [expr { $value / double($dbu) }]]
}

proc on_grid { value pitch } {
  set steps [expr { double($value) / $pitch }]
  return [expr { abs($steps - round($steps)) < 1e-6 }]
}

# OUTLINE
set width [expr { [$die dx] / double($dbu) }]
set height [expr { [$die dy] / double($dbu) }]
if { $width != [setting ACL_DIE_WIDTH] || $height != [setting ACL_DIE_HEIGHT] } {
  fail "die is $width x $height um, settings say [setting ACL_DIE_WIDTH] x [setting ACL_DIE_HEIGHT]"
} elseif { ![on_grid $height 4.32] || ![on_grid $width 8.64] || abs($width - 2 * $height) > 1e-6 } {
  fail "die $width x $height um is not 2:1 with height a multiple of 4.32 and width of 8.64"
} else {
  pass "die $width x $height um"
}
set m4 [$tech findLayer M4]
if { ![on_grid [$core yMin] [$m4 getPitch]] || ![on_grid [$core dy] [[[lindex [$block getRows] 0] getSite] getHeight]] } {
  fail "core origin y [um [$core yMin]] is off the M4 pitch or its height is not whole rows"
} else {
  pass "core origin on the M4 pitch, [expr { [$core dy] / [[[lindex [$block getRows] 0] getSite] getHeight] }] rows"
}

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    lappend macros $inst
  } elseif { [$master isCore] } {
    set cell_area [expr { $cell_area + $area }]
  }
}
set die_area [expr { $width * $height }]
set utilization [expr { ($cell_area + $macro_area) / $die_area }]
set utilization_limit [setting ACL_MAX_UTILIZATION]
if { $utilization_limit ne "" && $utilization > $utilization_limit } {
  fail [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2) is over %.1f%%" \
    [expr { 100 * $utilization }] $cell_area $macro_area [expr { 100 * $utilization_limit }]]
} else {
  pass [format "utilization %.1f%% of the die (cells %.0f um2, macros %.0f um2)" \
    [expr { 100 * $utilization }] $cell_area $macro_area]
}

# MACRO KEEP-OUTS
# No row, and so no cell, comes within the row halo of a macro.
set halo_x [expr { round([setting MACRO_ROWS_HALO_X] * $dbu) }]
set halo_y [expr { round([setting MACRO_ROWS_HALO_Y] * $dbu) }]
set intrusions 0
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr { [$box xMin] - $halo_x }]
  set y0 [expr { [$box yMin] - $halo_y }]
  set x1 [expr { [$box xMax] + $halo_x }]
  set y1 [expr { [$box yMax] + $halo_y }]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0 } {
      fail "row [$row getName] enters the keep-out of [$inst getName]"
      incr intrusions
    }
  }
}
if { [llength $macros] == 0 } {
  fail "no macros in the design"
} elseif { $intrusions == 0 } {
  pass "[llength $macros] macros keep [setting MACRO_ROWS_HALO_X] x [setting MACRO_ROWS_HALO_Y] um free of rows"
}

# PIN SIDES
proc expected_side { name } {
  if { [string match hdr_* $name] } {
    return west
  }
  if { [string match res_* $name] } {
    return east
  }
  return south
}

set misplaced 0
set port_count 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  incr port_count
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if { [llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE" } {
    fail "port $name is not placed"
    incr misplaced
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set sides {}
  if { [$box xMin] == [$die xMin] } { lappend sides west }
  if { [$box xMax] == [$die xMax] } { lappend sides east }
  if { [$box yMin] == [$die yMin] } { lappend sides south }
  if { [$box yMax] == [$die yMax] } { lappend sides north }
  set layer [[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer]
  if { $sides ne [expected_side $name] } {
    fail "port $name is on the '$sides' side, not [expected_side $name]"
    incr misplaced
  } elseif { [$layer getRoutingLevel] > 6 } {
    fail "port $name is on [$layer getName], above M6"
    incr misplaced
  }
}
if { $misplaced == 0 } {
  pass "$port_count ports: hdr_* west, res_* east, the rest south, all on M6 or below"
}

# PORT REGISTERS
# An output's driver, reached through inverters and buffers, must be a
# register, and an input that reaches only D pins that way is registered.
# Those registers and the cells between them and the pin lie within the
# reach of the pin. Scan ports belong to the chains, and an input that meets
# a gate first has no register of its own.
proc port_cells { bterm } {
  set cells {}
  set net [$bterm getNet]
  if { [$bterm getIoType] eq "OUTPUT" } {
    while { $net ne "NULL" } {
      set driver ""
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        }
      }
      if { $driver eq "" } {
        return [list none $cells]
      }
      lappend cells $driver
      set master_name [[$driver getMaster] getName]
      if { [regexp {^(SDF|DFF)} $master_name] } {
        return [list register $cells]
      }
      if { ![regexp {^(BUF|HB|INV)} $master_name] } {
        return [list logic $cells]
      }
      set net [[$driver findITerm A] getNet]
    }
    return [list none $cells]
  }
  set nets [list $net]
  set registers 0
  while { [llength $nets] } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if { [regexp {^(BUF|HB|INV)} $master_name] && [[$inst getFirstOutput] getNet] ne "NULL" } {
        lappend cells $inst
        lappend nets [[$inst getFirstOutput] getNet]
      } elseif { [regexp {^(SDF|DFF)} $master_name] && [[$iterm getMTerm] getName] eq "D" } {
        lappend cells $inst
        incr registers
      } else {
        return [list logic $cells]
      }
    }
  }
  return [list [expr { $registers ? "register" : "none" }] $cells]
}

set reach [setting ACL_PORT_REGISTER_REACH]
set registered 0
set through_logic {}
set far_ports 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [regexp {^scan_} $name] || [$bterm getNet] eq "NULL" || [[$bterm getNet] getSigType] ne "SIGNAL" } {
    continue
  }
  lassign [port_cells $bterm] kind cells
  if { $kind eq "logic" && [$bterm getIoType] eq "OUTPUT" } {
    fail "output $name is driven by [[lindex $cells end] getName], not by a register"
    continue
  }
  if { $kind ne "register" } {
    lappend through_logic $name
    continue
  }
  incr registered
  set box [$bterm getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  foreach inst $cells {
    set cell_box [$inst getBBox]
    set distance [expr { (abs(([$cell_box xMin] + [$cell_box xMax]) / 2 - $x) + abs(([$cell_box yMin] + [$cell_box yMax]) / 2 - $y)) / double($dbu) }]
    if { $reach ne "" && $distance > $reach } {
      incr far_ports
      if { $far_ports <= 5 } {
        fail [format "port %s has %s %.1f um from its pin, over %s" $name [$inst getName] $distance $reach]
      }
      break
    }
  }
}
if { $far_ports > 5 } {
  fail "[expr { $far_ports - 5 }] more ports have a register or repeater beyond the reach of their pin"
}
if { $registered == 0 } {
  fail "no registered port found"
} elseif { $far_ports == 0 } {
  pass "$registered registered ports within $reach um of their pins"
}
pass "[llength $through_logic] inputs meet a gate before their register: [join [lsort $through_logic] { }]"

# MACRO ORIENTATION
# Tree pairs alternate north (even levels) and south (odd levels), lo west of
# hi, pins facing the channel between them and the address pins facing the
# middle band. Header window and action table pins face east.
set expected_orient {
  fakeram_256x64,north,lo R180  fakeram_256x64,north,hi MX
  fakeram_256x64,south,lo MY    fakeram_256x64,south,hi R0
  fakeram7_64x256,north R180    fakeram7_64x256,south MY
  fakeram7_256x32,north R180    fakeram7_256x32,south MY
}
set flush_tolerance [expr { 2 * [$m4 getPitch] }]
set wrong 0
set pairs {}
foreach inst $macros {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if { [$core yMax] - [$box yMax] <= $flush_tolerance } {
    set row north
  } elseif { [$box yMin] - [$core yMin] <= $flush_tolerance } {
    set row south
  } else {
    fail "macro $name is flush with neither the north nor the south core edge"
    incr wrong
    continue
  }
  set key $master_name,$row
  if { $master_name eq "fakeram_256x64" } {
    if { ![regexp {\[(\d+)\\?\]|level_?(\d+)} $name -> index number]
         || ![regexp {(?:^|[^a-z])(lo|hi)(?:[^a-z]|$)} $name -> half] } {
      fail "cannot read tree level and half from $name"
      incr wrong
      continue
    }
    set level [expr { $index ne "" ? $index : $number }]
    if { ($level % 2 == 0) != ($row eq "north") } {
      fail "tree level $level macro $name is in the $row row"
      incr wrong
    }
    dict set pairs $level $half [$box xMin]
    append key ,$half
  }
  if { $orient in {R90 R270 MXR90 MYR90} } {
    fail "macro $name is rotated ($orient)"
    incr wrong
  } elseif { ![dict exists $expected_orient $key] } {
    fail "macro $name of $master_name has no planned place"
    incr wrong
  } elseif { [dict get $expected_orient $key] ne $orient } {
    fail "macro $name in the $row row is $orient, not [dict get $expected_orient $key]"
    incr wrong
  }
}
dict for { level halves } $pairs {
  if { ![dict exists $halves lo] || ![dict exists $halves hi] } {
    fail "tree level $level lacks a lo or hi macro"
    incr wrong
  } elseif { [dict get $halves lo] >= [dict get $halves hi] } {
    fail "tree level $level has lo east of hi"
    incr wrong
  }
}
if { $wrong == 0 } {
  pass "[llength $macros] macros flush and in their planned orientation, [dict size $pairs] tree pairs"
}

# MACRO PINS ON M4 TRACKS
set m4_tracks {}
foreach y [[$block findTrackGrid $m4] getGridY] {
  dict set m4_tracks $y 1
}
set off_track 0
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ne "SIGNAL" } {
      continue
    }
    set box [$iterm getBBox]
    if { ![dict exists $m4_tracks [expr { ([$box yMin] + [$box yMax]) / 2 }]] } {
      incr off_track
      if { $off_track <= 5 } {
        fail "pin [$inst getName]/[[$iterm getMTerm] getName] is off the M4 tracks"
      }
    }
  }
}
if { $off_track == 0 } {
  pass "every macro signal pin sits on an M4 track"
} elseif { $off_track > 5 } {
  fail "[expr { $off_track - 5 }] more macro pins off the M4 tracks"
}

# SCAN FLOPS AND CHAINS
proc through_buffers { net } {
  set ends {}
  set nets [list $net]
  while { [llength $nets] } {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" } {
        lappend ends $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
        set output [[$inst getFirstOutput] getNet]
        if { $output ne "NULL" } {
          lappend nets $output
        }
      } else {
        lappend ends $iterm
      }
    }
  }
  return $ends
}

proc source_of { net } {
  for { set depth 0 } { $net ne "NULL" && $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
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

set scan_flops {}
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [regexp {^SDF} [$master getName]] } {
    dict set scan_flops $inst 1
  } elseif { [$master isCore] && [$master isSequential] && ![regexp {^ICG} [$master getName]] } {
    incr plain_flops
    if { $plain_flops <= 5 } {
      fail "[$inst getName] is a [$master getName], not a scan flop"
    }
  }
}
if { $plain_flops == 0 } {
  pass "[dict size $scan_flops] flops, all of them scan flops"
} elseif { $plain_flops > 5 } {
  fail "[expr { $plain_flops - 5 }] more flops without scan"
}

set enable_faults 0
dict for { inst - } $scan_flops {
  if { [source_of [[$inst findITerm SE] getNet]] ne "scan_en" } {
    incr enable_faults
  }
}
if { $enable_faults } {
  fail "$enable_faults scan flops have SE from somewhere other than scan_en"
}

set chain_faults 0
set chained {}
for { set chain 0 } { $chain < 16 } { incr chain } {
  set expected_domain [expr { $chain == 15 ? "axi_clk" : "clk" }]
  set bterm [$block findBTerm scan_in\[$chain\]]
  if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
    fail "chain $chain has no scan_in port or net"
    incr chain_faults
    continue
  }
  set net [$bterm getNet]
  set length 0
  set domains {}
  while 1 {
    set next {}
    foreach end [through_buffers $net] {
      if { [string match *dbBTerm $end] } {
        if { [string match scan_out* [$end getName]] } {
          lappend next $end
        }
      } elseif { [[$end getMTerm] getName] eq "SI" } {
        lappend next $end
      }
    }
    if { [llength $next] != 1 } {
      fail "chain $chain forks or breaks after $length flops ([llength $next] successors)"
      incr chain_faults
      set domains {broken 1}
      break
    }
    if { [string match *dbBTerm [lindex $next 0]] } {
      if { [[lindex $next 0] getName] ne "scan_out\[$chain\]" } {
        fail "chain $chain ends at [[lindex $next 0] getName]"
        incr chain_faults
      }
      break
    }
    set inst [[lindex $next 0] getInst]
    if { [dict exists $chained $inst] } {
      fail "chain $chain passes [$inst getName] a second time"
      incr chain_faults
      break
    }
    dict set chained $inst $chain
    dict set domains [source_of [[$inst findITerm CLK] getNet]] 1
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if { [dict exists $domains broken] } {
    continue
  } elseif { [dict keys $domains] ne [list $expected_domain] } {
    fail "chain $chain ($length flops) is clocked by '[dict keys $domains]', not $expected_domain alone"
    incr chain_faults
  } else {
    puts [format "     chain %2d %-7s %5d flops" $chain $expected_domain $length]
  }
}
if { [dict size $chained] != [dict size $scan_flops] } {
  fail "[expr { [dict size $scan_flops] - [dict size $chained] }] scan flops are on no chain"
  incr chain_faults
}
if { $chain_faults == 0 && $enable_faults == 0 } {
  pass "16 chains hold all [dict size $scan_flops] scan flops, each on one clock, SE from scan_en"
}

# ROUTING LAYERS
proc level_of { layer_name } {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  return [expr { $layer eq "NULL" ? 99 : [$layer getRoutingLevel] }]
}
set layer_faults 0
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER} {
  set value [setting $name]
  if { $value eq "" } {
    incr layer_faults
  } elseif { [level_of $value] < 1 || [level_of $value] > 7 } {
    fail "$name is $value, outside M1 to M7"
    incr layer_faults
  }
}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  if { [$net getWire] ne "NULL" || [llength [$net getSWires]] } {
    fail "signal net [$net getName] is routed, and routed signal wires are not checked here"
    incr layer_faults
    break
  }
}
if { $layer_faults == 0 } {
  pass "signals routed on [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], no signal wires yet"
}

# TOP-LEVEL M7 TRACKS
# Every shape on M7 keeps the M7 spacing from a wire on any top track.
set m7 [$tech findLayer M7]
set top_origin [setting ACL_TOP_M7_TRACK_ORIGIN]
set top_pitch [setting ACL_TOP_M7_TRACK_PITCH]
if { $top_origin eq "" || $top_pitch eq "" } {
  set top_pitch 0
} else {
  set top_origin [expr { round($top_origin * $dbu) }]
  set top_pitch [expr { round($top_pitch * $dbu) }]
}
set reach [expr { [$m7 getWidth] / 2 + [$m7 getSpacing] }]

proc hits_top_track { x0 x1 } {
  upvar top_origin origin top_pitch pitch reach reach
  set first [expr { int(ceil(double($x0 - $reach - $origin) / $pitch)) }]
  for { set k $first } { $origin + $k * $pitch < $x1 + $reach } { incr k } {
    set track [expr { $origin + $k * $pitch }]
    if { $track - $reach < $x1 && $track + $reach > $x0 } {
      return $track
    }
  }
  return ""
}

set m7_shapes 0
set m7_faults 0
if { $top_pitch > 0 } {
  if { ![on_grid [$die dx] $top_pitch] } {
    fail "die width [um [$die dx]] is not a whole number of top M7 track pitches"
    incr m7_faults
  }
  foreach x [[$block findTrackGrid $m7] getGridX] {
    if { [hits_top_track $x $x] ne "" } {
      fail "the M7 track grid has a track at [um $x], on or next to a top track"
      incr m7_faults
      break
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if { [$sbox isVia] } {
          set via [$sbox getBlockVia]
          if { $via eq "NULL" } {
            set via [$sbox getTechVia]
          }
          set x_shift [lindex [$sbox getViaXY] 0]
          set boxes [$via getBoxes]
        } else {
          set x_shift 0
          set boxes [list $sbox]
        }
        foreach box $boxes {
          if { [$box getTechLayer] ne $m7 } {
            continue
          }
          incr m7_shapes
          set x0 [expr { [$box xMin] + $x_shift }]
          set x1 [expr { [$box xMax] + $x_shift }]
          set track [hits_top_track $x0 $x1]
          if { $track ne "" } {
            incr m7_faults
            if { $m7_faults <= 5 } {
              fail "[$net getName] has M7 metal at x [um $x0] to [um $x1], on the top track at [um $track]"
            }
          }
        }
      }
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [$box getTechLayer] eq $m7 && [hits_top_track [$box xMin] [$box xMax]] ne "" } {
      fail "an M7 obstruction at x [um [$box xMin]] covers a top track"
      incr m7_faults
    }
  }
  foreach master [lsort -unique [lmap inst $macros { $inst getMaster }]] {
    foreach obstruction [$master getObstructions] {
      if { [$obstruction getTechLayer] eq $m7 } {
        fail "macro [$master getName] has M7 obstructions, which this check does not place"
        incr m7_faults
      }
    }
  }
}
if { $m7_faults == 0 && $top_pitch > 0 } {
  pass "$m7_shapes M7 shapes and the M7 track grid keep off the top's tracks"
} elseif { $m7_faults > 5 } {
  fail "[expr { $m7_faults - 5 }] more M7 faults"
}

# VERDICT
if { $failures } {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: passed"
