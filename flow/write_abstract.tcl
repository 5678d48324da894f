set results $::env(VIEWS_RESULTS)
set out $::env(VIEWS_OUT)
if { ![file readable $results/6_final.odb] } {
  puts "write_abstract: FAIL cannot read $results/6_final.odb"
  exit 1
}
read_db $results/6_final.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
if { [$die xMin] != 0 || [$die yMin] != 0 } {
  puts "write_abstract: FAIL the die does not start at 0 0"
  exit 1
}

proc um { value } {
  global dbu
  return [regsub {\.?0+$} [format %.6f [expr { $value / double($dbu) }]] ""]
}

proc rect_lines { rects } {
  set lines {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    lappend lines "        RECT [um $x0] [um $y0] [um $x1] [um $y1] ;"
  }
  return $lines
}

# TOP-LEVEL M7 TRACKS
# flow/make_tracks.tcl leaves two patterns, tracks 1 and 2 of each triple.
# Track 0, the top's, lies one platform step below the first of them.
set m7 [$tech findLayer M7]
set grid [$block findTrackGrid $m7]
set patterns {}
for { set index 0 } { $index < [$grid getNumGridPatternsX] } { incr index } {
  lappend patterns [$grid getGridPatternX $index]
}
set patterns [lsort -integer -index 0 $patterns]
lassign [lindex $patterns 0] first_origin first_count top_pitch
lassign [lindex $patterns 1] second_origin second_count second_pitch
if { [llength $patterns] != 2 || $second_pitch != $top_pitch || 3 * ($second_origin - $first_origin) != $top_pitch } {
  puts "write_abstract: FAIL the M7 grid is not tracks 1 and 2 of each triple: $patterns"
  exit 1
}
set top_origin [expr { $first_origin - $top_pitch / 3 }]

# A top wire on its track needs the M7 spacing on each side. The track just
# past the east edge belongs to the next copy, and its spacing reaches into
# this die, so it gets an opening too.
set reach [expr { [$m7 getWidth] / 2 + [$m7 getSpacing] }]
set first_track [expr { int(floor(double([$die xMin] - $reach - $top_origin) / $top_pitch)) + 1 }]
set last_track [expr { int(ceil(double([$die xMax] + $reach - $top_origin) / $top_pitch)) - 1 }]
set openings {}
for { set track $first_track } { $track <= $last_track } { incr track } {
  set x [expr { $top_origin + $track * $top_pitch }]
  lappend openings [list [expr { $x - $reach }] [$die yMin] [expr { $x + $reach }] [$die yMax]]
}

proc top_track_near { x0 x1 } {
  global top_origin top_pitch reach
  set track [expr { int(floor(double($x0 - $reach - $top_origin) / $top_pitch)) + 1 }]
  set x [expr { $top_origin + $track * $top_pitch }]
  if { $x - $reach < $x1 } {
    return $x
  }
  return ""
}

# BLOCK METAL ON THE TOP TRACKS
# The openings hold only if the routed block has no M7 metal in them, so
# every M7 wire, via and pin of the block is checked before anything is written.
set intrusions 0
set m7_shapes 0
proc check_m7 { boxes x_shift owner } {
  global intrusions m7 m7_shapes
  foreach box $boxes {
    if { [$box getTechLayer] ne $m7 } {
      continue
    }
    incr m7_shapes
    set x0 [expr { [$box xMin] + $x_shift }]
    set x1 [expr { [$box xMax] + $x_shift }]
    set x [top_track_near $x0 $x1]
    if { $x ne "" } {
      incr intrusions
      if { $intrusions <= 10 } {
        puts "write_abstract: FAIL $owner has M7 metal at x [um $x0] to [um $x1], in the opening of the top track at [um $x]"
      }
    }
  }
}

set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    $path_iterator begin $wire
    while { [$path_iterator getNextPath $path] } {
      while { [$path_iterator getNextShape $path_shape] } {
        set shape [$path_shape cget -shape]
        if { ![$shape isVia] } {
          check_m7 [list $shape] 0 [$net getName]
          continue
        }
        set via [$shape getTechVia]
        if { $via eq "NULL" } {
          set via [$shape getVia]
        }
        check_m7 [$via getBoxes] [lindex [$shape getViaXY] 0] [$net getName]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] } {
        check_m7 [list $sbox] 0 [$net getName]
        continue
      }
      set via [$sbox getTechVia]
      if { $via eq "NULL" } {
        set via [$sbox getBlockVia]
      }
      check_m7 [$via getBoxes] [lindex [$sbox getViaXY] 0] [$net getName]
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    check_m7 [$bpin getBoxes] 0 "pin [$bterm getName]"
  }
}
if { $intrusions } {
  puts "write_abstract: FAIL $intrusions M7 shapes of the block lie in the top's openings"
  exit 1
}

# SIGNAL PINS
# Each pin cuts the obstruction on its own layer back by that layer's minimum
# spacing. A top wire of the pin's width then lands on the pin from outside
# the die with the spacing it needs to the obstruction on either side.
set lines {}
set holes {}
set pin_count 0
foreach name [lsort [lmap bterm [$block getBTerms] { $bterm getName }]] {
  set bterm [$block findBTerm $name]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set use [expr { $name in {clk axi_clk} ? "CLOCK" : "SIGNAL" }]
  lappend lines "  PIN $name" "    DIRECTION [$bterm getIoType] ;" "    USE $use ;" "    PORT"
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set space [$layer getSpacing]
      dict lappend shapes [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      dict lappend holes [$layer getName] [list [expr { [$box xMin] - $space }] [expr { [$box yMin] - $space }] \
        [expr { [$box xMax] + $space }] [expr { [$box yMax] + $space }]]
    }
  }
  if { [dict size $shapes] == 0 } {
    puts "write_abstract: FAIL pin $name has no shape"
    exit 1
  }
  dict for { layer rects } $shapes {
    lappend lines "      LAYER $layer ;" {*}[rect_lines $rects]
  }
  lappend lines "    END" "  END $name"
  incr pin_count
}

# SUPPLY PINS
# The supply pins are the M9 straps of the grid, where the top connects. The
# M8 straps under them are obstructions, so the top keeps its own M8 clear of
# them and never lands on the block's M8.
set m8_straps {}
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  if { $type ni {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  set straps {}
  foreach swire [[$bterm getNet] getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] } {
        continue
      }
      set rect [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      switch [[$sbox getTechLayer] getName] {
        M9 { lappend straps $rect }
        M8 { lappend m8_straps $rect }
      }
    }
  }
  if { [llength $straps] == 0 } {
    puts "write_abstract: FAIL $name has no M9 strap"
    exit 1
  }
  lappend lines "  PIN $name" "    DIRECTION INOUT ;" "    USE $type ;" "    PORT" "      LAYER M9 ;" \
    {*}[rect_lines [lsort -integer -index 0 $straps]] "    END" "  END $name"
  dict set supply_straps $name [llength $straps]
}

# OBSTRUCTIONS
# M1 to M7 are obstructed over the whole die except for the pin cut-backs
# and, on M7, the top's openings. The die is cut into vertical slabs at every
# hole edge, and a free span that runs on over several slabs is one rectangle.
proc die_without { holes } {
  global die
  set left [$die xMin]
  set right [$die xMax]
  set bottom [$die yMin]
  set top [$die yMax]
  set clipped {}
  foreach hole $holes {
    lassign $hole x0 y0 x1 y1
    set x0 [expr { max($x0, $left) }]
    set y0 [expr { max($y0, $bottom) }]
    set x1 [expr { min($x1, $right) }]
    set y1 [expr { min($y1, $top) }]
    if { $x0 < $x1 && $y0 < $y1 } {
      lappend clipped [list $x0 $y0 $x1 $y1]
    }
  }
  set clipped [lsort -integer -index 0 $clipped]
  set edges [list $left $right]
  foreach hole $clipped {
    lappend edges [lindex $hole 0] [lindex $hole 2]
  }
  set edges [lsort -integer -unique $edges]

  set rects {}
  set running {}
  set active {}
  set next 0
  foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
    while { $next < [llength $clipped] && [lindex $clipped $next 0] <= $x0 } {
      lappend active [lindex $clipped $next]
      incr next
    }
    set active [lmap hole $active { if { [lindex $hole 2] > $x0 } { set hole } else { continue } }]
    set spans {}
    set y $bottom
    foreach hole [lsort -integer -index 1 $active] {
      lassign $hole - y0 - y1
      if { $y0 > $y } {
        lappend spans [list $y $y0]
      }
      set y [expr { max($y, $y1) }]
    }
    if { $y < $top } {
      lappend spans [list $y $top]
    }
    set continued {}
    foreach span $spans {
      dict set continued $span [expr { [dict exists $running $span] ? [dict get $running $span] : $x0 }]
    }
    dict for { span start } $running {
      if { ![dict exists $continued $span] } {
        lappend rects [list $start [lindex $span 0] $x0 [lindex $span 1]]
      }
    }
    set running $continued
  }
  dict for { span start } $running {
    lappend rects [list $start [lindex $span 0] $right [lindex $span 1]]
  }
  return [lsort -integer -index 1 [lsort -integer -index 0 $rects]]
}

dict lappend holes M7 {*}$openings
lappend lines "  OBS"
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  set rects [die_without [expr { [dict exists $holes $layer] ? [dict get $holes $layer] : {} }]]
  lappend lines "      LAYER $layer ;" {*}[rect_lines $rects]
  dict set obstruction_count $layer [llength $rects]
}
lappend lines "      LAYER M8 ;" {*}[rect_lines [lsort -integer -index 1 $m8_straps]] "  END"
dict set obstruction_count M8 [llength $m8_straps]

# LEF
# No SYMMETRY is given, so the block is placed in R0 only. Flipped in x (MY),
# the openings would sit 32 nm off the top's M7 tracks, and flipped in y (MX),
# the M4 pins would fall off the M4 tracks.
set name [$block getName]
set size "[um [$die dx]] BY [um [$die dy]]"
file mkdir $out
set file [open $out/mandyas_acl.lef w]
puts $file "# Generated by flow/write_abstract.tcl from $results/6_final.odb"
puts $file "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\nUNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
puts $file "MACRO $name\n  CLASS BLOCK ;\n  FOREIGN $name 0 0 ;\n  ORIGIN 0 0 ;\n  SIZE $size ;"
puts $file [join $lines "\n"]
puts $file "END $name\n\nEND LIBRARY"
close $file

puts "write_abstract: $out/mandyas_acl.lef, $name $size um, $pin_count signal pins, supply straps $supply_straps"
puts "write_abstract: [llength $openings] M7 openings for the top's tracks from [um [lindex $openings 0 0]] um\
  at [um $top_pitch] um, each [um [expr { 2 * $reach }]] um wide, $m7_shapes M7 shapes of the block clear of them"
puts "write_abstract: obstruction rectangles $obstruction_count"
