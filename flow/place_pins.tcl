# PIN ORDER FILE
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

set groups {}
set file [open $::env(ACL_PIN_ORDER)]
while { [gets $file line] >= 0 } {
  set line [string trim [regsub {#.*} $line ""]]
  if { $line eq "" } {
    continue
  }
  set pins {}
  foreach word [lrange $line 4 end] {
    lappend pins {*}[expand_pin_names $word]
  }
  lappend groups [list [lindex $line 0] [split [lindex $line 1] ,] [lindex $line 2] [lindex $line 3] $pins]
}
close $file

# EVERY PORT EXACTLY ONCE
set block [ord::get_db_block]
set listed {}
foreach group $groups {
  foreach pin [lindex $group 4] {
    if { [$block findBTerm $pin] eq "NULL" } {
      utl::error FLW 711 "pin_order.cfg names $pin, which is not a port"
    }
    if { [dict exists $listed $pin] } {
      utl::error FLW 712 "pin_order.cfg names $pin twice"
    }
    dict set listed $pin 1
  }
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { ![dict exists $listed [$bterm getName]] } {
    utl::error FLW 713 "port [$bterm getName] has no place in pin_order.cfg"
  }
}

# PLACEMENT ON FREE TRACKS
# Each pin goes to the free track nearest its share of the span, so groups
# that overlap on one layer never stack two pins on one track.
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set used {}

proc nearest_free_track { tracks target key } {
  upvar used used
  set best ""
  foreach track $tracks {
    if { [dict exists $used $key,$track] } {
      continue
    }
    if { $best eq "" || abs($track - $target) < abs($best - $target) } {
      set best $track
    }
  }
  dict set used $key,$best 1
  return $best
}

foreach group $groups {
  lassign $group side layers from to pins
  set count [llength $pins]
  set pitch [expr { ($to - $from) / double($count) }]
  for { set index 0 } { $index < $count } { incr index } {
    set name [lindex $pins $index]
    set layer_name [lindex $layers [expr { $index % [llength $layers] }]]
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set target [expr { round(($from + ($index + 0.5) * $pitch) * $dbu) }]
    set width [expr { [$layer getWidth] / double($dbu) }]
    set depth [expr { 2 * $width + 0.2 }]
    switch $side {
      west -
      east {
        set y [expr { [nearest_free_track [$grid getGridY] $target $layer_name] / double($dbu) }]
        set x [expr { $side eq "west" ? [$die xMin] / double($dbu) : [$die xMax] / double($dbu) }]
        set size [list $depth $width]
      }
      south {
        set x [expr { [nearest_free_track [$grid getGridX] $target $layer_name] / double($dbu) }]
        set y [expr { [$die yMin] / double($dbu) }]
        set size [list $width $depth]
      }
      default {
        utl::error FLW 714 "pin_order.cfg side $side is not west, east or south"
      }
    }
    place_pin -pin_name $name -layer $layer_name -location [list $x $y] -pin_size $size \
      -force_to_die_boundary
  }
}
utl::info FLW 715 "placed [dict size $listed] pins from [file tail $::env(ACL_PIN_ORDER)]"
