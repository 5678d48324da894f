# LOAD SPLITS FOR NETS THAT THE REPAIR AFTER ROUTING CHANGES
# Sourced by flow/eco.tcl. A net that the repair creates or changes is timed
# on estimated wire until the reroute, and the estimate misses most on a net
# with many loads in a column: the router chains them with an M2 jog and a
# via pair per load. In run 08, net28079 (64 loads over 43 um, 12 fF of wire)
# came out of the reroute with 329.8 ps of load slew at FF, over the 320 ps
# limit. The same repair, replayed on run 06's routed database, gave the
# matching net (61 loads) 94 ps without wire and 186 ps on the placement estimate. So a changed net
# with at least 24 loads and more than 160 ps of load slew on the estimate
# (half the limit) is split: its loads are halved across the longer side of
# their box until no group has more than 16, and each group gets a buffer at
# its centre, so that no chain spans more than about a quarter of the column.

proc eco_centre { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Halves a list of load pins across the longer side of their box until no
# group has more than max_group pins.
proc eco_groups { loads max_group } {
  if { [llength $loads] <= $max_group } {
    return [list $loads]
  }
  set xs {}
  set ys {}
  set keyed {}
  foreach iterm $loads {
    lassign [eco_centre $iterm] x y
    lappend xs $x
    lappend ys $y
    lappend keyed [list $x $y $iterm]
  }
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set index [expr { $width >= $height ? 0 : 1 }]
  set sorted [lmap row [lsort -integer -index $index $keyed] { lindex $row 2 }]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [eco_groups [lrange $sorted 0 [expr { $half - 1 }]] $max_group] \
    [eco_groups [lrange $sorted $half end] $max_group]]
}

# Splits the loads of each changed net with at least min_loads of them and a
# load slew above slew_limit into groups of at most max_group, each behind a
# buffer at its centre.
proc eco_split_loads { changed min_loads slew_limit max_group buffer } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach name [dict keys $changed] {
    set net [dict get $changed $name]
    if { [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] < $min_loads } {
      continue
    }
    set worst 0.0
    foreach iterm $loads {
      set slew [get_property [get_pins [$iterm getName]] slew_max]
      set worst [expr { max($worst, $slew) }]
    }
    if { $worst <= $slew_limit } {
      continue
    }
    set groups [eco_groups $loads $max_group]
    foreach group $groups {
      set sx 0
      set sy 0
      foreach iterm $group {
        lassign [eco_centre $iterm] x y
        incr sx $x
        incr sy $y
      }
      set n [llength $group]
      set location [list [expr { double($sx) / $n / $dbu }] [expr { double($sy) / $n / $dbu }]]
      insert_buffer -buffer_cell $buffer -net [get_nets $name] \
        -load_pins [lmap iterm $group { get_pins [$iterm getName] }] -location $location \
        -buffer_name eco_split_ -net_name eco_split_net_
      incr count
    }
    utl::info FLW 801 [format "%s: %d loads, load slew %.1f ps on estimated wire, split into %d groups" \
      $name [llength $loads] $worst [llength $groups]]
  }
  return $count
}
