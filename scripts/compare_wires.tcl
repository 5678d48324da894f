#!/bin/sh
# Usage: WIRES_BEFORE=DB WIRES_AFTER=DB WIRES_CHANGED=LIST WIRES_WORK=DIR [WIRES_MIN_KEPT=99.0] scripts/compare_wires.tcl
#        WIRES_BEFORE=DB WIRES_WORK=DIR WIRES_MOVE_NET=NET [WIRES_MOVE_TRACKS=1] scripts/compare_wires.tcl
# The shell runs the next line, and OpenROAD reads it as part of this comment \
exec ${OPENROAD:-openroad} -exit -no_init -no_splash -threads 1 "$0"

proc fail { message } {
  puts "wires: FAIL $message"
  exit 1
}

proc setting { name { default "" } } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  if { $default eq "" } {
    fail "$name is not set"
  }
  return $default
}

proc readable { path } {
  if { ![file isfile $path] || ![file readable $path] } {
    fail "cannot read $path"
  }
}

# INPUTS
# With WIRES_MOVE_NET the script makes its own AFTER database, a copy of
# BEFORE with one wire moved, and compares it with an empty list.
set before [setting WIRES_BEFORE]
readable $before
set work [setting WIRES_WORK]
if { [catch { file mkdir $work }] || ![file writable $work] } {
  fail "cannot write to $work"
}
set move_net [setting WIRES_MOVE_NET -]
if { $move_net eq "-" } {
  set after [setting WIRES_AFTER]
  set changed_path [setting WIRES_CHANGED]
  set differ_path $work/differing_nets.txt
} else {
  set after $work/moved.odb
  set changed_path $work/no_changes.txt
  set differ_path $work/moved_differing_nets.txt
  close [open $changed_path w]
  set tracks [setting WIRES_MOVE_TRACKS 1]
  if { ![string is integer -strict $tracks] } {
    fail "WIRES_MOVE_TRACKS is '$tracks', not a whole number"
  }
}
set min_kept [setting WIRES_MIN_KEPT 99.0]
if { ![string is double -strict $min_kept] || $min_kept < 0 || $min_kept > 100 } {
  fail "WIRES_MIN_KEPT is '$min_kept', not a percentage"
}
if { $move_net eq "-" } {
  readable $after
}
readable $changed_path

# SHAPES OF A WIRE
# Every segment, via and patch of a dbWire as a list of strings in absolute
# coordinates, in the order the wire holds them:
#   S layer x1 y1 x2 y2 width ext1 ext2   (lower end first, "-" for a default extension)
#   V via x y
#   R layer x1 y1 x2 y2
set decoder [odb::dbWireDecoder]
set opcodes {}
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
  dict set opcodes [set ::odb::dbWireDecoder_$name] $name
}

proc wire_shapes { wire } {
  global decoder opcodes
  set shapes {}
  set points 0
  $decoder begin $wire
  while { [set opcode [dict get $opcodes [$decoder next]]] ne "END_DECODE" } {
    switch $opcode {
      PATH - JUNCTION - SHORT - VWIRE {
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        set rule ""
        set points 0
        set ext -
      }
      RULE {
        set layer_rule [$decoder getRule]
        set rule [$layer_rule getNonDefaultRule]
        set width [$layer_rule getWidth]
      }
      POINT - POINT_EXT {
        if { $opcode eq "POINT" } {
          lassign [$decoder getPoint] x y
          set point_ext -
        } else {
          lassign [$decoder getPoint_ext] x y point_ext
        }
        incr points
        # A repeated point sets or clears the extension of the next segment.
        # Only a bare repeat is a segment of its own, of zero length.
        if { $points > 1 && $x == $last_x && $y == $last_y } {
          if { $point_ext ne "-" } {
            set ext $point_ext
          } elseif { $ext ne "-" } {
            set ext -
          } else {
            lappend shapes "S [$layer getName] $x $y $x $y $width - -"
          }
          continue
        }
        if { $points > 1 } {
          if { $x < $last_x || $y < $last_y } {
            lappend shapes "S [$layer getName] $x $y $last_x $last_y $width $point_ext $ext"
          } else {
            lappend shapes "S [$layer getName] $last_x $last_y $x $y $width $ext $point_ext"
          }
        }
        set last_x $x
        set last_y $y
        set ext $point_ext
      }
      VIA - TECH_VIA {
        set via [expr { $opcode eq "VIA" ? [$decoder getVia] : [$decoder getTechVia] }]
        lappend shapes "V [$via getName] $last_x $last_y"
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        if { $rule ne "" && [set layer_rule [$rule getLayerRule $layer]] ne "NULL" } {
          set width [$layer_rule getWidth]
        }
        set ext -
      }
      RECT {
        # The decoder's getRect has no Tcl binding, so the four offsets are
        # read from the wire's own data at the opcode's index.
        set index [$decoder getJunctionId]
        lassign [lmap offset {0 1 2 3} { $wire getData [expr { $index + $offset }] }] x1 y1 x2 y2
        lappend shapes [format "R %s %d %d %d %d" [$layer getName] \
          [expr { $last_x + min($x1, $x2) }] [expr { $last_y + min($y1, $y2) }] \
          [expr { $last_x + max($x1, $x2) }] [expr { $last_y + max($y1, $y2) }]]
      }
    }
  }
  return $shapes
}

# MOVED COPY
# The net's wire is built again from its sorted shapes, one path per shape,
# with its longest segment moved across by whole tracks. Every other shape
# comes back in another order, so a move of 0 tracks must compare equal.
if { $move_net ne "-" } {
  read_db $before
  set block [ord::get_db_block]
  set tech [[$block getDb] getTech]
  set net [$block findNet $move_net]
  if { $net eq "NULL" || [$net getWire] eq "NULL" } {
    fail "$before has no routed net $move_net"
  }
  if { [$net getNonDefaultRule] ne "NULL" } {
    fail "$move_net has a non-default rule, pick a net of default width"
  }
  set shapes [lsort [wire_shapes [$net getWire]]]
  set longest ""
  set longest_length -1
  foreach shape $shapes {
    if { [lindex $shape 0] eq "S" } {
      lassign $shape - - x1 y1 x2 y2
      if { $x2 - $x1 + $y2 - $y1 > $longest_length } {
        set longest $shape
        set longest_length [expr { $x2 - $x1 + $y2 - $y1 }]
      }
    }
  }
  if { $longest eq "" } {
    fail "$move_net has no segment to move"
  }
  odb::dbWire_destroy [$net getWire]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach shape $shapes {
    switch [lindex $shape 0] {
      S {
        lassign $shape - layer_name x1 y1 x2 y2 width ext1 ext2
        set layer [$tech findLayer $layer_name]
        if { $shape eq $longest } {
          set from "($x1 $y1) ($x2 $y2)"
          if { $y1 == $y2 } {
            set step [expr { $tracks * [$layer getPitchY] }]
            incr y1 $step
            incr y2 $step
          } else {
            set step [expr { $tracks * [$layer getPitchX] }]
            incr x1 $step
            incr x2 $step
          }
          puts "wires: moved $move_net's $layer_name segment $from to ($x1 $y1) ($x2 $y2), [llength $shapes] shapes rebuilt"
        }
        $encoder newPath $layer ROUTED
        foreach { x y ext } [list $x1 $y1 $ext1 $x2 $y2 $ext2] {
          if { $ext eq "-" } {
            $encoder addPoint $x $y
          } else {
            $encoder addPoint $x $y $ext
          }
        }
      }
      V {
        lassign $shape - via_name x y
        set via [$tech findVia $via_name]
        if { $via ne "NULL" } {
          $encoder newPath [$via getBottomLayer] ROUTED
          $encoder addPoint $x $y
          $encoder addTechVia $via
        } else {
          set via [$block findVia $via_name]
          $encoder newPath [$via getBottomLayer] ROUTED
          $encoder addPoint $x $y
          $encoder addVia $via
        }
      }
      R {
        lassign $shape - layer_name x1 y1 x2 y2
        $encoder newPath [$tech findLayer $layer_name] ROUTED
        $encoder addPoint $x1 $y1
        $encoder addRect 0 0 [expr { $x2 - $x1 }] [expr { $y2 - $y1 }]
      }
    }
  }
  $encoder end
  write_db $after
  puts "wires: copy of $before written to $after"
}

# DATABASES
# Each database is read into an odb database of its own, beside the one that
# read_db fills.
proc read_block { path } {
  set db [odb::dbDatabase_create]
  if { [catch { odb::read_db $db $path } message] } {
    fail "cannot read $path: $message"
  }
  set chip [$db getChip]
  if { $chip eq "NULL" || [$chip getBlock] eq "NULL" } {
    fail "$path holds no block"
  }
  return [$chip getBlock]
}

proc signal_nets { block } {
  set nets {}
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK} } {
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

set start [clock seconds]
set before_nets [signal_nets [read_block $before]]
set after_nets [signal_nets [read_block $after]]

# CHANGED LIST
set listed {}
set file [open $changed_path]
while { [gets $file line] >= 0 } {
  set name [string trim $line]
  if { $name ne "" } {
    dict set listed $name 1
  }
}
close $file
set unknown 0
foreach name [dict keys $listed] {
  if { ![dict exists $before_nets $name] && ![dict exists $after_nets $name] } {
    incr unknown
  }
}

# COMPARISON
# A net that is in one database only counts as changed by the repair.
proc shapes_of { nets name } {
  if { ![dict exists $nets $name] } {
    return {}
  }
  set wire [[dict get $nets $name] getWire]
  if { $wire eq "NULL" } {
    return {}
  }
  return [lsort [wire_shapes $wire]]
}

set compared 0
set routed_before 0
set routed_after 0
set changed 0
set changed_differ 0
set one_side 0
set untouched 0
set kept 0
set worst {}
set differ_file [open $differ_path w]
foreach name [lsort -unique [concat [dict keys $before_nets] [dict keys $after_nets]]] {
  set old [shapes_of $before_nets $name]
  set new [shapes_of $after_nets $name]
  if { $old eq {} && $new eq {} } {
    continue
  }
  incr compared
  if { $old ne {} } {
    incr routed_before
  }
  if { $new ne {} } {
    incr routed_after
  }
  set is_changed [dict exists $listed $name]
  if { ![dict exists $before_nets $name] || ![dict exists $after_nets $name] } {
    set is_changed 1
    incr one_side
  }
  if { $is_changed } {
    incr changed
  } else {
    incr untouched
  }
  if { $old eq $new } {
    if { !$is_changed } {
      incr kept
    }
    continue
  }
  set balance {}
  foreach shape $old {
    dict incr balance $shape 1
  }
  foreach shape $new {
    dict incr balance $shape -1
  }
  set removed 0
  set added 0
  foreach count [dict values $balance] {
    if { $count > 0 } {
      incr removed $count
    } else {
      incr added [expr { -$count }]
    }
  }
  puts $differ_file [format "%s\t%s\t%d\t%d" $name [expr { $is_changed ? "changed" : "untouched" }] $removed $added]
  if { $is_changed } {
    incr changed_differ
  } else {
    lappend worst [list $name [expr { $removed + $added }] $removed $added]
  }
}
close $differ_file

# SUMMARY
foreach { path routed } [list $before $routed_before $after $routed_after] {
  if { $routed == 0 } {
    fail "$path has no routed signal net"
  }
}
puts "wires: before $before"
puts "wires: after  $after"
puts "wires: list   $changed_path ([dict size $listed] names, $unknown not a signal net of either database)"
# Rounded down, so a share just under the limit is never printed as meeting it.
set share [expr { $untouched ? floor(10000.0 * $kept / $untouched) / 100.0 : 0.0 }]
puts [format "wires: %d nets compared, %d changed by the repair (%d differ, %d in one database only), %d untouched (%d kept their wires, %.2f%%) in %d s" \
  $compared $changed $changed_differ $one_side $untouched $kept $share [expr { [clock seconds] - $start }]]
if { [llength $worst] } {
  puts "wires: untouched nets that differ, most shapes first (removed, added), all in $differ_path"
  foreach entry [lrange [lsort -integer -decreasing -index 1 [lsort -index 0 $worst]] 0 9] {
    lassign $entry name count removed added
    puts [format "wires:   %-40s %6d shapes differ (%d, %d)" $name $count $removed $added]
  }
}

# VERDICT
if { $untouched == 0 } {
  fail "no untouched net to compare, the repair changed all $compared"
}
if { $kept * 100.0 < $min_kept * $untouched } {
  fail [format "%.2f%% of untouched nets kept their wires, limit %s%%" $share $min_kept]
}
puts [format "wires: passed, %.2f%% of untouched nets kept their wires, limit %s%%" $share $min_kept]
