# CORE AND ROOM
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr { [$core xMin] / double($dbu) }]
set core_x1 [expr { [$core xMax] / double($dbu) }]
set core_y0 [expr { [$core yMin] / double($dbu) }]
set core_y1 [expr { [$core yMax] / double($dbu) }]

set pair_channel 12.0   ;# between the halves of a pair, holds the node register
set walker_room 22.0    ;# east of the header window, before level 0
set result_room 20.0    ;# east of the action table, result register and hold cells
set action_gap 5.0      ;# between the last pair and the action table

proc macros_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -index 0 $found] { lindex $pair 1 }]
}

# Every macro is flush with the north or south core edge. North macros are
# mirrored, so their pins land half an M4 pitch off the track grid when the
# macro is flush with the core edge. Each macro is moved inwards until its
# first signal pin sits on an M4 track.
proc place_on_track { inst x y orient } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set m4 [[ord::get_db_tech] findLayer M4]
  lassign [[$block findTrackGrid $m4] getGridPatternY 0] origin count step
  set site [expr { round([[[lindex [$block getRows] 0] getSite] getWidth]) }]
  set x [expr { round($x * $dbu / $site) * $site }]
  set y [expr { round($y * $dbu) }]
  $inst setOrient $orient
  $inst setLocation $x $y
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] eq "SIGNAL" } {
      set pin [$iterm getBBox]
      break
    }
  }
  set offset [expr { (([$pin yMin] + [$pin yMax]) / 2 - $origin) % $step }]
  if { $offset != 0 } {
    set y [expr { $orient in {MX R180} ? $y - $offset : $y + $step - $offset }]
    $inst setLocation $x $y
  }
  $inst setPlacementStatus FIRM
  utl::info FLW 721 [format "%-60s %-6s %9.3f %9.3f" [$inst getName] $orient \
    [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
}

proc macro_size { inst } {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { [$master getWidth] / double($dbu) }] [expr { [$master getHeight] / double($dbu) }]]
}

# HEADER WINDOW
set window [macros_of fakeram7_64x256]
if { [llength $window] != 2 } {
  utl::error FLW 722 "expected 2 header window macros, found [llength $window]"
}
# SRAM A, first by name, holds the first 32 bytes of each beat, which are the
# top half of hdr_data and enter at the north half of the west edge.
lassign [macro_size [lindex $window 0]] window_width window_height
place_on_track [lindex $window 0] $core_x0 [expr { $core_y1 - $window_height }] R180
place_on_track [lindex $window 1] $core_x0 $core_y0 MY

# ACTION TABLE
set action [macros_of fakeram7_256x32]
if { [llength $action] != 2 } {
  utl::error FLW 723 "expected 2 action table macros, found [llength $action]"
}
lassign [macro_size [lindex $action 0]] action_width action_height
set action_x [expr { $core_x1 - $result_room - $action_width }]
place_on_track [lindex $action 0] $action_x $core_y0 MY
place_on_track [lindex $action 1] $action_x [expr { $core_y1 - $action_height }] R180

# TREE LEVELS
# Pairs alternate north (even levels) and south (odd levels) in level order,
# lo west of hi, with the pin edges facing each other across the channel.
# The level is the first generate index in the instance path, or the number
# after "level", and the half is a lo or hi path element, as in
# tree[3].tree_level.lo.memory or u_tree_level_3/u_node_lo.
set halves {}
foreach inst [macros_of fakeram_256x64] {
  set name [$inst getName]
  if { ![regexp {\[(\d+)\\?\]|level_?(\d+)} $name -> index number]
       || ![regexp {(?:^|[^a-z])(lo|hi)(?:[^a-z]|$)} $name -> half] } {
    utl::error FLW 724 "cannot read tree level and half from $name"
  }
  set level [expr { $index ne "" ? $index : $number }]
  if { [dict exists $halves $level $half] } {
    utl::error FLW 725 "tree level $level has two $half macros"
  }
  dict set halves $level $half $inst
}
set levels [lsort -integer [dict keys $halves]]
foreach level $levels expected [lsearch -all $levels *] {
  if { $level != $expected } {
    utl::error FLW 726 "tree levels are not numbered from 0 without gaps: $levels"
  }
  if { [dict size [dict get $halves $level]] != 2 } {
    utl::error FLW 727 "tree level $level lacks a lo or hi macro"
  }
}

# Pairs of one row stand a pitch apart and the other row is offset by half a
# pitch, so level n starts half a pitch after level n-1.
lassign [macro_size [dict get $halves 0 lo]] node_width node_height
set pair_width [expr { 2 * $node_width + $pair_channel }]
set tree_x0 [expr { $core_x0 + $window_width + $walker_room }]
set tree_x1 [expr { $action_x - $action_gap }]
set half_pitch [expr { ($tree_x1 - $tree_x0 - $pair_width) / max(1, [llength $levels] - 1) }]
if { 2 * $half_pitch < $pair_width } {
  utl::error FLW 728 "tree pairs overlap: half pitch $half_pitch um for pairs $pair_width um wide"
}
utl::info FLW 729 [format "tree pairs %.2f um wide, %.2f um apart in a row" $pair_width [expr { 2 * $half_pitch - $pair_width }]]

foreach level $levels {
  set x_lo [expr { $tree_x0 + $level * $half_pitch }]
  set x_hi [expr { $x_lo + $node_width + $pair_channel }]
  if { $level % 2 == 0 } {
    set y [expr { $core_y1 - $node_height }]
    place_on_track [dict get $halves $level lo] $x_lo $y R180
    place_on_track [dict get $halves $level hi] $x_hi $y MX
  } else {
    place_on_track [dict get $halves $level lo] $x_lo $core_y0 MY
    place_on_track [dict get $halves $level hi] $x_hi $core_y0 R0
  }
}

# NOTHING LEFT TO THE MACRO PLACER
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM" } {
    utl::error FLW 730 "macro [$inst getName] of [[$inst getMaster] getName] has no place in the floorplan"
  }
}
