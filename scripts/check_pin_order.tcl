#!/bin/sh
# Usage: scripts/check_pin_order.tcl PIN_ORDER_CFG DATABASE
# The shell runs the next line, and OpenROAD reads it as part of this comment \
exec env CHECK_ARGS="$*" ${OPENROAD:-openroad} -exit -no_init -no_splash -threads 2 "$0"

source [file dirname [info script]]/read_design.tcl
lassign $::env(CHECK_ARGS) config design
if { ![file readable $config] } {
  puts "check_pin_order: FAIL cannot read $config"
  exit 1
}
read_design check_pin_order $design

set failures 0
proc fail { message } {
  global failures
  incr failures
  if { $failures <= 20 } {
    puts "check_pin_order: FAIL $message"
  }
}

# PIN ORDER FILE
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

set groups {}
set file [open $config]
set line_number 0
while { [gets $file line] >= 0 } {
  incr line_number
  set line [string trim [regsub {#.*} $line ""]]
  if { $line eq "" } {
    continue
  }
  if { [llength $line] < 5 || [lindex $line 0] ni {west east south north}
       || ![string is double -strict [lindex $line 2]] || ![string is double -strict [lindex $line 3]] } {
    fail "$config line $line_number cannot be read: $line"
    continue
  }
  set pins {}
  foreach word [lrange $line 4 end] {
    lappend pins {*}[expand_pin_names $word]
  }
  lappend groups [list [lindex $line 0] [split [lindex $line 1] ,] [lindex $line 2] [lindex $line 3] $pins]
}
close $file
if { [llength $groups] == 0 } {
  fail "$config lists no pins"
}

# EVERY PORT ONCE
set block [ord::get_db_block]
set listed {}
foreach group $groups {
  foreach pin [lindex $group 4] {
    if { [$block findBTerm $pin] eq "NULL" } {
      fail "$pin is listed but is not a port"
    } elseif { [dict exists $listed $pin] } {
      fail "$pin is listed twice"
    }
    dict set listed $pin 1
  }
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} && ![dict exists $listed [$bterm getName]] } {
    fail "port [$bterm getName] is not listed"
  }
}

# SIDE, LAYER, SPAN AND ORDER
# A pin may sit one track outside its span, since the flow takes the free
# track nearest to its share, and that can lie beyond the end of the span.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set tech [ord::get_db_tech]
set checked 0
set worst_outside 0.0
foreach group $groups {
  lassign $group side layers from to pins
  set last_position ""
  set last_pin ""
  foreach pin $pins {
    set bterm [$block findBTerm $pin]
    if { $bterm eq "NULL" } {
      continue
    }
    set bpins [$bterm getBPins]
    if { [llength $bpins] != 1 || [[lindex $bpins 0] getPlacementStatus] eq "NONE" } {
      fail "$pin has [llength $bpins] pin shapes or is not placed"
      continue
    }
    set box [[lindex $bpins 0] getBBox]
    set layer [[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer]
    switch $side {
      west  { set on_side [expr { [$box xMin] == [$die xMin] }] }
      east  { set on_side [expr { [$box xMax] == [$die xMax] }] }
      south { set on_side [expr { [$box yMin] == [$die yMin] }] }
      north { set on_side [expr { [$box yMax] == [$die yMax] }] }
    }
    if { $side in {west east} } {
      set position [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
    } else {
      set position [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    }
    set tolerance [expr { [$layer getPitch] / double($dbu) }]
    set outside [expr { max($from - $position, $position - $to, 0.0) }]
    set worst_outside [expr { max($worst_outside, $outside) }]
    incr checked
    if { !$on_side } {
      fail "$pin is not on the $side edge"
    }
    if { [$layer getName] ni $layers } {
      fail "$pin is on [$layer getName], not on [join $layers { or }]"
    }
    if { $outside > $tolerance } {
      fail [format "%s at %.3f um is outside its span %.2f to %.2f um" $pin $position $from $to]
    }
    if { $last_position ne "" && $position <= $last_position } {
      fail [format "%s at %.3f um is not after %s at %.3f um" $pin $position $last_pin $last_position]
    }
    set last_position $position
    set last_pin $pin
  }
}

# VERDICT
if { $failures } {
  puts "check_pin_order: $failures failures"
  exit 1
}
puts [format "check_pin_order: passed, %d pins in %d groups on side, layer and span, in order" $checked [llength $groups]]
puts [format "check_pin_order: at most %.3f um outside a span" $worst_outside]
