# NETS THAT A REPAIR AFTER ROUTING CHANGES
# Sourced by flow/eco.tcl and flow/eco_trim.tcl. The changed nets lose their
# wires and are listed, and the block is written for flow/eco_route.tcl,
# which routes those nets again and keeps every other wire.

# Nets changed by the repair: their cells are new, resized or moved, or their
# pins changed. Pin swaps, gate cloning and buffer removal would change
# nets without changing cells, so flow/eco.tcl leaves them out of the repair.
proc eco_net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc eco_changed_nets { before net_pins } {
  set block [ord::get_db_block]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if { [dict exists $before $name] && [dict get $before $name] eq $state } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set changed [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if { ![$net isSpecial] && (![dict exists $net_pins $name] || [dict get $net_pins $name] ne [eco_net_pins $net]) } {
      dict set changed $name $net
    }
  }
  return $changed
}

proc eco_write_nets { nets file } {
  set stream [open $file w]
  foreach name [lsort [dict keys $nets]] {
    puts $stream $name
  }
  close $stream
}

# The access points of every pin are found here, with all nets regular, and
# stored in the database. The routing session holds the kept nets as special
# nets and takes the stored access points: with the access search in that
# session, the router stopped on DRT-0300 while writing them back, since it
# skips the pins of special nets.
proc eco_write_unrouted { nets stem } {
  dict for { name net } $nets {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  eco_write_nets $nets $::env(RESULTS_DIR)/${stem}_nets.txt
  set access_args [list -verbose 1]
  append_env_var access_args dbProcessNode -db_process_node 1
  append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  pin_access {*}$access_args
  orfs_write_db $::env(RESULTS_DIR)/${stem}_unrouted.odb
  orfs_write_sdc $::env(RESULTS_DIR)/${stem}_unrouted.sdc
}

proc eco_report_state { label } {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  utl::info FLW 791 [format "%s: setup %.1f ps (%d endpoints), hold %.1f ps (%d endpoints), slew %d, capacitance %d" \
    $label $setup [sta::endpoint_violation_count max] $hold [sta::endpoint_violation_count min] $slews $caps]
  return [expr { $setup < 0 || $hold < 0 || $slews > 0 || $caps > 0 }]
}
