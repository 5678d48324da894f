source $::env(SCRIPTS_DIR)/load.tcl
set stem $::env(ACL_ROUTE_STEM)
set round $::env(ACL_ROUTE_ROUND)
set last_round $::env(ACL_ROUTE_LAST_ROUND)
if { $round == 1 } {
  file delete -force $::env(RESULTS_DIR)/${stem}_unrouted_again.odb $::env(RESULTS_DIR)/${stem}_route_every_net
  close [open $::env(RESULTS_DIR)/${stem}_freed.txt w]
  load_design ${stem}_unrouted.odb ${stem}_unrouted.sdc
} elseif { $round eq "full" } {
  load_design ${stem}_unrouted.odb ${stem}_unrouted.sdc
} else {
  load_design ${stem}_unrouted_again.odb ${stem}_unrouted.sdc
  file rename -force $::env(RESULTS_DIR)/${stem}_unrouted_again.odb $::env(RESULTS_DIR)/${stem}_unrouted_$round.odb
}
source /opt/signoff/sdc.tcl
source [file dirname $::env(ACL_FLOW_SDC)]/eco_nets.tcl
source [file dirname $::env(ACL_FLOW_SDC)]/eco_sram_taps.tcl
set block [ord::get_db_block]

# Guides of the given nets from the guides that the first session wrote,
# since holding a net clears its guides and a freed net needs them again.
# read_guides clears the guides of every net that its file leaves out, so it
# runs once a session, for every net that the session routes.
proc restore_guides { names } {
  if { [llength $names] == 0 } {
    return
  }
  set wanted {}
  foreach name $names {
    dict set wanted $name 1
  }
  set stem $::env(ACL_ROUTE_STEM)
  set input [open $::env(RESULTS_DIR)/${stem}_guides.txt]
  set output [open $::env(RESULTS_DIR)/${stem}_guides_restored.txt w]
  set keep 0
  while { [gets $input line] >= 0 } {
    if { [llength $line] == 1 && $line ne "(" && $line ne ")" } {
      set keep [dict exists $wanted $line]
    }
    if { $keep } {
      puts $output $line
    }
  }
  close $input
  close $output
  read_guides $::env(RESULTS_DIR)/${stem}_guides_restored.txt
}

# ROUTING OF THE CHANGED NETS
# The nets that the repair or the trim changed have no wires. Every other
# routed net is held as a special net while the router runs: its wire is
# detached and copied into special boxes, which the router reads as fixed
# shapes of that net, and the wire is attached again afterwards, as it was.
# The router writes back only regular nets, and it destroys the wire of any
# other net that still has one. With the kept nets as routed regular nets
# instead, the router took the block as routed and swept every gcell in its
# first pass to route the few nets without wires, which took 23 minutes and
# 38 GB, as long as the full route's first pass.

set nets {}
set lists [list $::env(RESULTS_DIR)/${stem}_nets.txt]
if { $round > 1 } {
  lappend lists $::env(RESULTS_DIR)/${stem}_freed.txt
}
foreach list $lists {
  set stream [open $list]
  foreach name [split [read $stream] \n] {
    if { $name ne "" && [set net [$block findNet $name]] ne "NULL" } {
      dict set nets $name $net
    }
  }
  close $stream
}

# Any other net without wires is routed too, so it is named.
set bare {}
foreach net [$block getNets] {
  set type [$net getSigType]
  if { [$net isSpecial] || $type eq "POWER" || $type eq "GROUND" } {
    continue
  }
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
    continue
  }
  if { [$net getWire] eq "NULL" && ![dict exists $nets [$net getName]] } {
    lappend bare [$net getName]
  }
}
set unrouted 0
dict for { name net } $nets {
  if { [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    incr unrouted
  }
}
utl::info FLW 841 "$unrouted listed nets to route, [llength $bare] other nets without wires"
if { $round == 1 } {
  write_guides $::env(RESULTS_DIR)/${stem}_guides.txt
}
if { [llength $bare] > 0 } {
  utl::warn FLW 842 "nets without wires that were not changed: [lrange $bare 0 9]"
}

# Shapes of a net's wire: {layer x1 y1 x2 y2} for a segment or a patch,
# {via x y} for a via. Segments and vias are read by the database's own
# shape function; a patch is stored as offsets from the point before it.
proc wire_shapes { wire } {
  set shapes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set path_start 1
  set layer NULL
  set point {}
  while { [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
    set id [$decoder getJunctionId]
    if { $opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
         || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE } {
      set path_start 1
      set layer [$decoder getLayer]
    } elseif { $opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT } {
      if { $opcode == $odb::dbWireDecoder_POINT } {
        set point [$decoder getPoint]
      } else {
        set point [lrange [$decoder getPoint_ext] 0 1]
      }
      if { !$path_start } {
        set shape [$wire getShape $id]
        lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
      set path_start 0
    } elseif { $opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA } {
      set shape [$wire getShape $id]
      if { [$shape getTechVia] ne "NULL" } {
        lappend shapes [list [$shape getTechVia] {*}[$shape getViaXY]]
      } else {
        lappend shapes [list [$shape getVia] {*}[$shape getViaXY]]
      }
      set layer [$decoder getLayer]
      set path_start 0
    } elseif { $opcode == $odb::dbWireDecoder_RECT } {
      lassign $point x y
      set offsets {}
      for { set index 0 } { $index < 4 } { incr index } {
        lappend offsets [$wire getData [expr { $id + $index }]]
      }
      lassign $offsets x1 y1 x2 y2
      lappend shapes [list $layer [expr { $x + $x1 }] [expr { $y + $y1 }] [expr { $x + $x2 }] [expr { $y + $y2 }]]
    }
  }
  return $shapes
}

# The router reads a special box as a path along one side with the other
# side as its width, halved about the centre line, so the width must be even.
# A box whose sides are both odd is laid as two overlapping boxes one unit
# narrower. The shape type is COREWIRE, since the router extends a box of
# type NONE by half its width at both ends.
proc hold_box { swire layer x1 y1 x2 y2 } {
  set dx [expr { $x2 - $x1 }]
  set dy [expr { $y2 - $y1 }]
  if { $dy % 2 == 0 && ($dx >= $dy || $dx % 2) } {
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 COREWIRE 1 $dy
  } elseif { $dx % 2 == 0 } {
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 COREWIRE 2 $dx
  } else {
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 [expr { $y2 - 1 }] COREWIRE 1 [expr { $dy - 1 }]
    odb::dbSBox_create $swire $layer $x1 [expr { $y1 + 1 }] $x2 $y2 COREWIRE 1 [expr { $dy - 1 }]
  }
}

# The held nets' guides are cleared, since the router rejects a special net
# with guides (DRT-0218).
proc hold_routed_nets {} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] || [set wire [$net getWire]] eq "NULL" } {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes $wire] {
      if { [llength $shape] == 3 } {
        odb::dbSBox_create $swire {*}$shape COREWIRE
      } else {
        hold_box $swire {*}$shape
      }
    }
    $net clearGuides
    $wire detach
    $net setSpecial
    lappend held [list $net $wire]
  }
  return $held
}

proc release_nets { held } {
  foreach entry $held {
    lassign $entry net wire
    $net destroySWires
    $net clearSpecial
    $wire attach $net
  }
}

# The router takes the settings of the route stage, and the access points
# that flow/eco_nets.tcl stored.
proc route_unrouted { stem iterations } {
  set start [clock seconds]
  set held [hold_routed_nets]
  utl::info FLW 844 "[llength $held] routed nets held as special nets in [expr { [clock seconds] - $start }] s"
  if { $::env(ACL_ROUTE_ROUND) > 1 } {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
      if { ![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
        lappend names [$net getName]
      }
    }
    restore_guides $names
  }
  set route_args [list -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt -verbose 1 -no_pin_access]
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  if { $iterations ne "" } {
    lappend route_args -droute_end_iter $iterations
  } else {
    append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  }
  detailed_route {*}$route_args
  release_nets $held
}

proc route_every_net { stem } {
  foreach net [[ord::get_db_block] getNets] {
    if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set route_args [list -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt -verbose 1]
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  detailed_route {*}$route_args
}

# A violation that only a kept wire can clear stays from pass to pass:
# after five passes on run 18's repair, 77 remained, 57 of them M2 shorts,
# and the count fell by a few a pass. So each session but the last stops
# early: the first after five passes, since each of its passes sweeps the
# block (1 to 10 min a pass in trial 19d), the later ones after ten, since
# after their first two passes a pass took 5 to 30 s there. Where
# violations remain, the nets that they name lose their wires, the kept
# ones among them are listed as freed, and the next session routes them
# with the changed nets again.

if { $round eq "full" } {
  route_every_net ${stem}_full
} elseif { $round == 1 && $round < $last_round } {
  route_unrouted ${stem}_$round 4
} elseif { $round < $last_round } {
  route_unrouted ${stem}_$round 9
} else {
  route_unrouted ${stem}_$round ""
}

# The violations of a session's report: a list of {sources bbox}, with the
# box in database units. The sources are split as plain words, since a net
# name keeps the backslashes of its escaped brackets (beat_data\[365\]) and
# reading the line as a Tcl list would drop them.
proc read_markers { path } {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set markers {}
  set sources {}
  set stream [open $path]
  foreach line [split [read $stream] \n] {
    if { [regexp {^\s*srcs:(.*)$} $line -> words] } {
      set sources [regexp -all -inline {\S+} $words]
      continue
    }
    if { [regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2] } {
      lappend markers [list $sources [lmap value [list $x1 $y1 $x2 $y2] { expr { round($value * $units) } }]]
      set sources {}
    } elseif { [string match "violation type:*" $line] } {
      set sources {}
    } elseif { [string trim $line] ne "" } {
      close $stream
      error "unparsed line in $path: $line"
    }
  }
  close $stream
  return $markers
}

proc boxes_touch { a b margin } {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr { $ax2 + $margin >= $bx1 && $bx2 + $margin >= $ax1 && $ay2 + $margin >= $by1 && $by2 + $margin >= $ay1 }
}

# Signal nets, clock nets left out, with a wire shape or a pin within
# margin of one of the boxes.
proc nets_near { boxes margin } {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] || [$net getSigType] ni {SIGNAL RESET SCAN TIEOFF} } {
      continue
    }
    foreach it [$net getITerms] {
      set bbox [[$it getInst] getBBox]
      set pin [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
      foreach box $boxes {
        if { [boxes_touch $pin $box $margin] } {
          dict set found [$net getName] 1
        }
      }
    }
    if { [dict exists $found [$net getName]] || [set wire [$net getWire]] eq "NULL" } {
      continue
    }
    foreach shape [wire_shapes $wire] {
      if { [llength $shape] == 3 } {
        lassign $shape via x y
        set shape_box [list $x $y $x $y]
      } else {
        set shape_box [lrange $shape 1 4]
      }
      foreach box $boxes {
        if { [boxes_touch $shape_box $box $margin] } {
          dict set found [$net getName] 1
          break
        }
      }
      if { [dict exists $found [$net getName]] } {
        break
      }
    }
  }
  return [dict keys $found]
}

set markers [read_markers $::env(REPORTS_DIR)/${stem}_${round}_drc.rpt]
set freed {}
foreach marker $markers {
  foreach source [lindex $marker 0] {
    if { [string match net:* $source] } {
      dict set freed [string range $source 4 end] 1
    }
  }
}
utl::info FLW 846 "round $round: [llength $markers] violations left, on [dict size $freed] nets"
# A violation that stands where one stood after the session before was not
# cleared by routing its own nets again, so the signal nets with a pin or a
# wire within 1 um of it are freed too, to give the next session room.
if { [llength $markers] > 0 && $round ne "full" && $round > 1 && $round < $last_round } {
  set margin [expr { [$block getDbUnitsPerMicron] }]
  set before [read_markers $::env(REPORTS_DIR)/${stem}_[expr { $round - 1 }]_drc.rpt]
  set standing {}
  foreach marker $markers {
    foreach old $before {
      if { [boxes_touch [lindex $marker 1] [lindex $old 1] 0] } {
        lappend standing [lindex $marker 1]
        break
      }
    }
  }
  if { [llength $standing] > 0 } {
    set near [nets_near $standing $margin]
    foreach name $near {
      dict set freed $name 1
    }
    utl::info FLW 848 "[llength $standing] violations stand from round [expr { $round - 1 }]: [llength $near] nets within 1 um of them freed"
  }
}
set markers [llength $markers]
if { $markers > 0 && $round ne "full" && $round < $last_round } {
  set stream [open $::env(RESULTS_DIR)/${stem}_freed.txt a]
  foreach name [lsort [dict keys $freed]] {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      error "net $name of the routing report is not in the block"
    }
    if { [$net isSpecial] } {
      continue
    }
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    if { ![dict exists $nets $name] } {
      puts $stream $name
    }
  }
  close $stream
  orfs_write_db $::env(RESULTS_DIR)/${stem}_unrouted_again.odb
  exit
}
# Where the last session still leaves violations, the block is routed as
# until release 1.1: every signal wire is destroyed and the changed block is
# routed again on its guides, in a session of its own.
if { $markers > 0 && $round ne "full" } {
  utl::warn FLW 847 "$markers routing violations left after round $round, every net is routed again"
  close [open $::env(RESULTS_DIR)/${stem}_route_every_net w]
  orfs_write_db $::env(RESULTS_DIR)/${stem}_partial.odb
  exit
}
if { $markers > 0 } {
  utl::warn FLW 849 "$markers routing violations left after routing every net again"
}

# ANTENNAS
# As in the route stage. A net that the repair breaks loses its wire and is
# routed again the same way.
if { [check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log] } {
  repair_antennas
  set count 0
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      incr count
    }
  }
  utl::info FLW 845 "$count nets routed again after antenna repair"
  route_unrouted ${stem}_antennas ""
  check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log
}
if { ![design_is_routed] } {
  error "$stem left unrouted nets"
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

# TIMING AFTER ROUTING
# The database is written before the block is extracted, since extraction
# drops the router's patches from the wires in memory (run 07).
set ::clock_tree_built 1
read_sdc $::env(ACL_FLOW_SDC)
read_sdc [file dirname $::env(ACL_FLOW_SDC)]/mandyas_acl_pin_skew.sdc
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/$::env(ACL_ROUTE_SPEF)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set label $::env(ACL_ROUTE_LABEL)
eco_report_state $label
set worst_clock_slew 0.0
foreach pin [all_registers -clock_pins] {
  set worst_clock_slew [expr { max($worst_clock_slew, [get_property $pin slew_max_rise]) }]
}
utl::info FLW 835 [format "%s: worst register clock slew %.1f ps" $label $worst_clock_slew]
eco_taps::report_srams $label
set predictions $::env(RESULTS_DIR)/${stem}_predictions.txt
if { [file exists $predictions] } {
  set stream [open $predictions]
  foreach line [split [read $stream] \n] {
    if { [llength $line] == 2 } {
      dict set eco_taps::predictions {*}$line
    }
  }
  close $stream
  eco_taps::report_predictions
}
