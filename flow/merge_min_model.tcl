#!/usr/bin/env tclsh
# The min library is the timing model with the pin groups of its outputs
# taken from the model written at the low end of the capacitance ranges. The
# inputs keep their setup and hold from the full model, since closing the
# ranges also makes the clock inside the block early, and hold at an input
# would then read too easy.
if { [llength $argv] != 3 } {
  puts "usage: merge_min_model.tcl MODEL CAPACITANCE_MODEL MIN_LIBRARY"
  exit 2
}
lassign $argv model_path capacitance_path min_path

proc read_lines { path } {
  if { [catch { open $path } stream] } {
    puts "merge_min_model: FAIL cannot read $path"
    exit 1
  }
  set lines [split [read $stream] "\n"]
  close $stream
  return $lines
}

# Output pin groups, {name {first last}} by line index
proc output_pins { lines } {
  set pins {}
  for { set index 0 } { $index < [llength $lines] } { incr index } {
    if { ![regexp {^(\s*)pin\("([^"]+)"\) \{$} [lindex $lines $index] -> indent name] } {
      continue
    }
    set last [lsearch -exact -start $index $lines "$indent\}"]
    if { $last < 0 } {
      puts "merge_min_model: FAIL pin $name has no end"
      exit 1
    }
    if { [lsearch -regexp [lrange $lines $index $last] {^\s*direction : output;}] >= 0 } {
      dict set pins $name [list $index $last]
    }
    set index $last
  }
  return $pins
}

set model [read_lines $model_path]
set capacitance [read_lines $capacitance_path]
set model_pins [output_pins $model]
set capacitance_pins [output_pins $capacitance]
if { [dict size $model_pins] == 0 } {
  puts "merge_min_model: FAIL $model_path has no output pin"
  exit 1
}
if { [lsort [dict keys $model_pins]] ne [lsort [dict keys $capacitance_pins]] } {
  puts "merge_min_model: FAIL the two models have different outputs"
  exit 1
}

# MERGE
set library [file rootname [file tail $min_path]]
set merged {}
set index 0
foreach { name span } [lsort -stride 2 -integer -index {1 0} $model_pins] {
  lassign $span first last
  lappend merged {*}[lrange $model $index [expr { $first - 1 }]]
  lassign [dict get $capacitance_pins $name] from to
  lappend merged {*}[lrange $capacitance $from $to]
  set index [expr { $last + 1 }]
}
lappend merged {*}[lrange $model $index end]
if { ![regsub {^library \(\S+\) \{$} [lindex $merged 0] "library ($library) \{" first_line] } {
  puts "merge_min_model: FAIL $model_path does not open with a library group"
  exit 1
}
lset merged 0 $first_line
set comment [lsearch -regexp $merged {^\s*comment\s*:}]
if { $comment >= 0 } {
  lset merged $comment "  comment : \"timing model with output arcs at the low end of the pin capacitance ranges, written by flow/merge_min_model.tcl\";"
}

set stream [open $min_path w]
puts -nonewline $stream [join $merged "\n"]
close $stream
puts "merge_min_model: $min_path, [dict size $model_pins] output pins from $capacitance_path"
