#!/usr/bin/env tclsh
set usage "usage: check_abstract.tcl LEF PIN_ORDER TOP_TRACK_ORIGIN TOP_TRACK_PITCH M7_WIDTH M7_SPACING PIN_CUT_BACK\
  (lengths in um)"
set failures 0

proc fail { message } {
  global failures
  incr failures
  puts "check_abstract: FAIL $message"
}

if { [llength $argv] != 7 } {
  fail "[llength $argv] arguments, $usage"
  exit 1
}
lassign $argv lef_path config origin_um pitch_um wire_width_um wire_spacing_um cut_back_um
foreach value [lrange $argv 2 end] {
  if { ![string is double -strict $value] || $value < 0 } {
    fail "argument '$value' is not a length, $usage"
    exit 1
  }
}
foreach path [list $lef_path $config] {
  if { ![file readable $path] } {
    fail "cannot read $path"
    exit 1
  }
}

# LEF TOKENS
# Comments go, quoted strings stay whole, and each token keeps its line.
set file [open $lef_path]
set tokens {}
set token_lines {}
set line_number 0
foreach line [split [read $file] "\n"] {
  incr line_number
  foreach token [regexp -all -inline {"[^"]*"|[^\s;"]+|;} [regsub {#.*} $line ""]] {
    lappend tokens $token
    lappend token_lines $line_number
  }
}
close $file
set position 0

proc take {} {
  global tokens position
  if { $position >= [llength $tokens] } {
    throw LEF "ends inside a statement or block"
  }
  incr position
  return [lindex $tokens $position-1]
}

proc where {} {
  global token_lines position
  return "line [lindex $token_lines [expr { max($position - 1, 0) }]]"
}

proc unparsed { token } {
  throw LEF "[where]: $token is not read by this check"
}

proc expect { word } {
  set token [take]
  if { $token ne $word } {
    throw LEF "[where]: $token where $word was expected"
  }
}

proc statement {} {
  set words {}
  while { [set token [take]] ne ";" } {
    lappend words $token
  }
  return $words
}

# LEF STATEMENTS
# Only what the abstract needs is read. A geometry other than RECT, a layer
# with options or any other construct stops the check.
set units 1000
set macros {}
set size {}
set pins {}
set obstructions {}

proc length { value } {
  global units
  if { ![string is double -strict $value] } {
    throw LEF "[where]: '$value' is not a number"
  }
  set scaled [expr { $value * $units }]
  if { abs($scaled - round($scaled)) > 1e-6 } {
    throw LEF "[where]: $value is off the $units per um grid"
  }
  return [expr { round($scaled) }]
}

proc read_shapes {} {
  set layer ""
  set shapes {}
  while { 1 } {
    set token [take]
    switch -- $token {
      LAYER {
        set words [statement]
        if { [llength $words] != 1 } {
          unparsed "LAYER [join $words]"
        }
        set layer [lindex $words 0]
      }
      RECT {
        set words [statement]
        if { [llength $words] != 4 || $layer eq "" } {
          unparsed "RECT [join $words]"
        }
        lassign [lmap word $words { length $word }] x0 y0 x1 y1
        lappend shapes [list $layer [expr { min($x0, $x1) }] [expr { min($y0, $y1) }] \
          [expr { max($x0, $x1) }] [expr { max($y0, $y1) }]]
      }
      END {
        return $shapes
      }
      default {
        unparsed $token
      }
    }
  }
}

proc read_pin { name } {
  global pins
  set use SIGNAL
  set shapes {}
  while { 1 } {
    set token [take]
    switch -- $token {
      DIRECTION - SHAPE {
        statement
      }
      USE {
        set use [lindex [statement] 0]
      }
      PORT {
        lappend shapes {*}[read_shapes]
      }
      END {
        expect $name
        dict set pins $name [list $use $shapes]
        return
      }
      default {
        unparsed $token
      }
    }
  }
}

proc read_macro { name } {
  global macros size obstructions
  lappend macros $name
  while { 1 } {
    set token [take]
    switch -- $token {
      CLASS - FOREIGN - SYMMETRY - SITE {
        statement
      }
      ORIGIN {
        set words [statement]
        if { [llength $words] != 2 || [length [lindex $words 0]] != 0 || [length [lindex $words 1]] != 0 } {
          throw LEF "[where]: ORIGIN [join $words] is not 0 0, which the check takes the die from"
        }
      }
      SIZE {
        set words [statement]
        if { [llength $words] != 3 || [lindex $words 1] ne "BY" } {
          unparsed "SIZE [join $words]"
        }
        set size [list [length [lindex $words 0]] [length [lindex $words 2]]]
      }
      PIN {
        read_pin [take]
      }
      OBS {
        lappend obstructions {*}[read_shapes]
      }
      END {
        expect $name
        return
      }
      default {
        unparsed $token
      }
    }
  }
}

try {
  while { $position < [llength $tokens] } {
    set token [take]
    switch -- $token {
      VERSION - BUSBITCHARS - DIVIDERCHAR - NAMESCASESENSITIVE {
        statement
      }
      UNITS {
        while { [set token [take]] ne "END" } {
          set words [list $token {*}[statement]]
          if { [lrange $words 0 1] eq {DATABASE MICRONS} } {
            set units [lindex $words 2]
          }
        }
        expect UNITS
        if { ![string is integer -strict $units] || $units <= 0 } {
          throw LEF "[where]: DATABASE MICRONS $units is not a whole number"
        }
      }
      MACRO {
        read_macro [take]
      }
      END {
        expect LIBRARY
      }
      default {
        unparsed $token
      }
    }
  }
} trap LEF { message } {
  fail "$lef_path $message"
  exit 1
}
if { [llength $macros] != 1 || [llength $size] != 2 } {
  fail "$lef_path holds [llength $macros] macros and [expr { [llength $size] ? {a} : {no} }] SIZE, one of each is checked"
  exit 1
}
lassign $size width height

proc um { value } {
  global units
  return [format %.3f [expr { $value / double($units) }]]
}

proc box_text { x0 y0 x1 y1 } {
  return "([um $x0] [um $y0]) to ([um $x1] [um $y1])"
}

# LIMITS
try {
  foreach name {origin pitch wire_width wire_spacing cut_back} {
    set $name [length [set ${name}_um]]
  }
} trap LEF { message } {
  fail "arguments: [regsub {^line \d+: } $message {}]"
  exit 1
}
if { $pitch <= 0 } {
  fail "the top track pitch is zero"
  exit 1
}
set reach [expr { $wire_width / 2.0 + $wire_spacing }]
set first_track [expr { int(floor((0 - $reach - $origin) / double($pitch))) + 1 }]
set last_track [expr { int(ceil(($width + $reach - $origin) / double($pitch))) - 1 }]

# SHAPES BY LAYER
# Shapes are clipped to the die. A pin may lose its obstruction over its own
# shape grown by the cut-back, and on M7 a top track keeps its opening.
proc clip { x0 y0 x1 y1 } {
  global width height
  set box [list [expr { max($x0, 0) }] [expr { max($y0, 0) }] [expr { min($x1, $width) }] [expr { min($y1, $height) }]]
  lassign $box x0 y0 x1 y1
  return [expr { $x0 < $x1 && $y0 < $y1 ? $box : {} }]
}

set layers {M1 M2 M3 M4 M5 M6 M7}
foreach layer $layers {
  dict set covers $layer {}
  dict set allowed $layer {}
}
foreach shape $obstructions {
  lassign $shape layer x0 y0 x1 y1
  if { $layer in $layers && [set box [clip $x0 $y0 $x1 $y1]] ne "" } {
    dict lappend covers $layer $box
  }
}
set pin_shape_count 0
dict for { name pin } $pins {
  foreach shape [lindex $pin 1] {
    lassign $shape layer x0 y0 x1 y1
    if { $layer in $layers } {
      incr pin_shape_count
      set box [clip [expr { $x0 - $cut_back }] [expr { $y0 - $cut_back }] \
        [expr { $x1 + $cut_back }] [expr { $y1 + $cut_back }]]
      if { $box ne "" } {
        dict lappend allowed $layer $box
      }
    }
  }
}

# TOP-LEVEL M7 TRACKS
# A top wire on its track needs the M7 width and the spacing on each side,
# from the south edge to the north edge.
set track_count 0
for { set track $first_track } { $track <= $last_track } { incr track } {
  set x [expr { $origin + $track * $pitch }]
  set box [clip [expr { $x - $reach }] 0 [expr { $x + $reach }] $height]
  if { $box ne "" } {
    dict lappend allowed M7 $box
    incr track_count
  }
}
if { $track_count == 0 } {
  fail "no top M7 track crosses the die"
}

set m7_shapes {}
foreach box [dict get $covers M7] {
  lappend m7_shapes [list "the obstruction [box_text {*}$box]" $box]
}
dict for { name pin } $pins {
  foreach shape [lindex $pin 1] {
    if { [lindex $shape 0] eq "M7" && [set box [clip {*}[lrange $shape 1 4]]] ne "" } {
      lappend m7_shapes [list "pin $name" $box]
    }
  }
}
set blocked {}
foreach item $m7_shapes {
  lassign $item owner box
  lassign $box x0 y0 x1 y1
  set track [expr { int(floor(($x0 - $reach - $origin) / double($pitch))) + 1 }]
  for { } { $origin + $track * $pitch - $reach < $x1 } { incr track } {
    if { ![dict exists $blocked $track] } {
      dict set blocked $track $owner
    }
  }
}
set blocked_tracks [lsort -integer [dict keys $blocked]]
foreach track [lrange $blocked_tracks 0 9] {
  fail "top M7 track at x [um [expr { $origin + $track * $pitch }]] um is blocked by [dict get $blocked $track]"
}
if { [llength $blocked_tracks] > 10 } {
  fail "[expr { [llength $blocked_tracks] - 10 }] more top M7 tracks are blocked"
}

# COVER OF M1 TO M7
# The die is swept in vertical slabs between all shape edges. In each slab,
# what the obstructions leave open must lie in an allowed opening.
proc minus { spans cover } {
  set result {}
  set cover [lsort -real -index 0 $cover]
  foreach span $spans {
    lassign $span low high
    foreach piece $cover {
      lassign $piece y0 y1
      if { $y1 <= $low || $y0 >= $high } {
        continue
      }
      if { $y0 > $low } {
        lappend result [list $low $y0]
      }
      set low [expr { max($low, $y1) }]
      if { $low >= $high } {
        break
      }
    }
    if { $low < $high } {
      lappend result [list $low $high]
    }
  }
  return $result
}

proc advance { rects_name next_name active_name x } {
  upvar $rects_name rects $next_name next $active_name active
  while { $next < [llength $rects] && [lindex $rects $next 0] <= $x } {
    lappend active [lindex $rects $next]
    incr next
  }
  set active [lmap rect $active { if { [lindex $rect 2] > $x } { set rect } else { continue } }]
  return [lmap rect $active { list [lindex $rect 1] [lindex $rect 3] }]
}

foreach layer $layers {
  set obstructed [lsort -real -index 0 [dict get $covers $layer]]
  set open [lsort -real -index 0 [dict get $allowed $layer]]
  set edges [list 0 $width]
  foreach rect [concat $obstructed $open] {
    lappend edges [lindex $rect 0] [lindex $rect 2]
  }
  set edges [lsort -real -unique $edges]
  set next_obstructed 0
  set next_open 0
  set active_obstructed {}
  set active_open {}
  set running {}
  set holes {}
  foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
    set gaps [minus [list [list 0 $height]] [advance obstructed next_obstructed active_obstructed $x0]]
    set left [minus $gaps [advance open next_open active_open $x0]]
    set continued {}
    foreach span $left {
      dict set continued $span [expr { [dict exists $running $span] ? [dict get $running $span] : $x0 }]
    }
    dict for { span start } $running {
      if { ![dict exists $continued $span] } {
        lappend holes [list $start [lindex $span 0] $x0 [lindex $span 1]]
      }
    }
    set running $continued
  }
  dict for { span start } $running {
    lappend holes [list $start [lindex $span 0] $width [lindex $span 1]]
  }
  foreach hole [lrange $holes 0 4] {
    fail "$layer is not obstructed from [box_text {*}$hole]"
  }
  if { [llength $holes] > 5 } {
    fail "$layer has [expr { [llength $holes] - 5 }] more areas without obstruction"
  }
}

# PINS UNDER OBSTRUCTIONS
set covered 0
dict for { name pin } $pins {
  foreach shape [lindex $pin 1] {
    lassign $shape layer x0 y0 x1 y1
    if { $layer ni $layers } {
      continue
    }
    foreach box [dict get $covers $layer] {
      lassign $box ox0 oy0 ox1 oy1
      if { $ox0 < $x1 && $ox1 > $x0 && $oy0 < $y1 && $oy1 > $y0 } {
        if { [incr covered] <= 10 } {
          fail "pin $name is covered by an obstruction on $layer at [box_text {*}$box]"
        }
        break
      }
    }
  }
}
if { $covered > 10 } {
  fail "[expr { $covered - 10 }] more pin shapes are covered by obstructions"
}

# PIN ORDER
# Same reading as the flow's pin placement: side, layers, span in um, then
# the pins in order, a bus as NAME[FIRST:LAST].
proc expand_pin_names { word } {
  if { ![regexp {^(.+)\[(\d+):(\d+)\]$} $word -> base first last] } {
    return [list $word]
  }
  set step [expr { $first <= $last ? 1 : -1 }]
  set names {}
  for { set bit $first } { $bit != $last + $step } { incr bit $step } {
    lappend names "$base\[$bit\]"
  }
  return $names
}

set file [open $config]
set line_number 0
set placed 0
while { [gets $file line] >= 0 } {
  incr line_number
  set line [string trim [regsub {#.*} $line ""]]
  if { $line eq "" } {
    continue
  }
  lassign $line side layer_list from to
  if { [llength $line] < 5 || $side ni {west east south north}
       || ![string is double -strict $from] || ![string is double -strict $to] } {
    fail "$config line $line_number cannot be read: $line"
    continue
  }
  set pin_layers [split $layer_list ,]
  foreach word [lrange $line 4 end] {
    foreach name [expand_pin_names $word] {
      if { ![dict exists $pins $name] || [llength [lindex [dict get $pins $name] 1]] == 0 } {
        fail "$name of the pin order is missing from the LEF"
        continue
      }
      set shapes [lindex [dict get $pins $name] 1]
      set edge_shape ""
      foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        switch $side {
          west  { set touches [expr { $x0 == 0 }] }
          east  { set touches [expr { $x1 == $width }] }
          south { set touches [expr { $y0 == 0 }] }
          north { set touches [expr { $y1 == $height }] }
        }
        if { $touches && $edge_shape eq "" } {
          set edge_shape $shape
        }
      }
      set faults $failures
      if { $edge_shape eq "" } {
        fail "$name is not on the $side edge"
        set edge_shape [lindex $shapes 0]
      }
      set wrong {}
      foreach shape $shapes {
        if { [lindex $shape 0] ni $pin_layers } {
          lappend wrong [lindex $shape 0]
        }
      }
      set wrong [lsort -unique $wrong]
      if { [llength $wrong] } {
        fail "$name is on [join $wrong { and }], not on [join $pin_layers { or }]"
      }
      lassign $edge_shape layer x0 y0 x1 y1
      if { $side in {west east} } {
        set at [expr { ($y0 + $y1) / 2.0 / $units }]
      } else {
        set at [expr { ($x0 + $x1) / 2.0 / $units }]
      }
      if { $at < $from || $at > $to } {
        fail [format "%s at %.3f um is outside its span %.2f to %.2f um" $name $at $from $to]
      }
      if { $failures == $faults } {
        incr placed
      }
    }
  }
}
close $file
if { $placed == 0 && $failures == 0 } {
  fail "$config lists no pins"
}

# VERDICT
if { $failures } {
  exit 1
}
puts "check_abstract: PASS [lindex $macros 0] [um $width] x [um $height] um, M1 to M7 obstructed except\
  $track_count top M7 track openings and the cut-backs of $pin_shape_count pin shapes,\
  $placed pins of [file tail $config] on side, layer and span"
