# SRAM CLOCK PINS OFF THE TREE
# The tree builder gives the SRAMs a macro tree of their own, which clocks
# them apart from the registers that drive their inputs. Their clock pins are
# taken off the clock nets here and hung on the register tree after it is
# built (flow/cts_repair.tcl), so every SRAM input keeps the hold margin of a
# register to register path.
set block [ord::get_db_block]

set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_name $source]]
    if { $port ne "NULL" && [$port getNet] ne "NULL" } {
      lappend clock_nets [$port getNet]
    }
  }
}

set ::acl_macro_clock_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set found 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] in $clock_nets } {
      lappend ::acl_macro_clock_pins $iterm
      $iterm disconnect
      incr found
    }
  }
  if { $found != 1 } {
    utl::error FLW 771 "[$inst getName] has $found pins on a clock port net, expected one"
  }
}
utl::info FLW 772 "[llength $::acl_macro_clock_pins] SRAM clock pins taken off the clock nets for the tree"
