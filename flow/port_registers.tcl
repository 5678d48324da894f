# PORT REGISTERS
# Every port is registered next to its pin. Global placement pulls a port
# register that also feeds internal logic towards that logic, so res_valid
# and res_status sat 110 um and hdr_ready 135 um from their pins. A port whose
# register, or an inverter or buffer between register and pin, lies beyond
# half the reach is moved to the pin as a whole, ahead of the chain order and
# of repair_design, which then buffers the longer internal nets. Half, because
# legalization spreads the cells piled on the pins by up to 20 um and nudges
# the others by a few. Scan ports are left to the chains. An input that passes
# a gate before its register (the handshakes and rst_n) has no register of its
# own on the port net.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr { $::env(ACL_PORT_REGISTER_REACH) * $dbu / 2 }]
set core [$block getCoreArea]

proc is_register { inst } {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc is_repeater { inst } {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc output_path { bterm } {
  set cells {}
  set net [$bterm getNet]
  while { $net ne "NULL" } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      return {}
    }
    lappend cells $driver
    if { [is_register $driver] } {
      return $cells
    }
    if { ![is_repeater $driver] } {
      utl::error FLW 825 "output [$bterm getName] is driven by [$driver getName] ([[$driver getMaster] getName]), not by a register"
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

proc input_path { bterm } {
  set cells {}
  set nets [list [$bterm getNet]]
  while { [llength $nets] } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_repeater $inst] && [[$inst getFirstOutput] getNet] ne "NULL" } {
        lappend cells $inst
        lappend nets [[$inst getFirstOutput] getNet]
      } elseif { [is_register $inst] && [[$iterm getMTerm] getName] eq "D" } {
        lappend cells $inst
      } else {
        return {}
      }
    }
  }
  return $cells
}

proc distance { inst x y } {
  set box [$inst getBBox]
  return [expr { abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y) }]
}

# TARGETS
# A cell on the paths of several ports (one register for s_axi_awready and
# s_axi_wready) goes to the mean of all their pins, whether or not each of
# those ports is far.
set pins_of {}
set moved {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [regexp {^scan_} $name] || [$bterm getNet] eq "NULL" || [[$bterm getNet] getSigType] ne "SIGNAL" } {
    continue
  }
  if { [$bterm getIoType] eq "OUTPUT" } {
    set cells [output_path $bterm]
  } else {
    set cells [input_path $bterm]
  }
  set box [$bterm getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set far 0
  foreach inst $cells {
    dict lappend pins_of $inst [list $x $y]
    if { [distance $inst $x $y] > $reach } {
      set far 1
    }
  }
  if { !$far } {
    continue
  }
  utl::info FLW 826 [format "%-16s %2d cells moved to the pin, the furthest %.1f um away" $name [llength $cells] \
    [expr { [tcl::mathfunc::max {*}[lmap inst $cells { distance $inst $x $y }]] / double($dbu) }]]
  lappend moved {*}$cells
}

# MOVES
# Cells are put on the pin, clamped to the core, and legalized by the
# detailed placement that follows.
set moved [lsort -unique $moved]
foreach inst $moved {
  set points [dict get $pins_of $inst]
  set x [expr { round([::tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points])) }]
  set y [expr { round([::tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points])) }]
  set master [$inst getMaster]
  set x [expr { min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth]) }]
  set y [expr { min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight]) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
utl::info FLW 827 "[llength $moved] port cells moved to their pins"
