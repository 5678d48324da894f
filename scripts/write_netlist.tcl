#!/bin/sh
# Usage: scripts/write_netlist.tcl DATABASE NETLIST
# The shell runs the next line, and OpenROAD reads it as part of this comment \
exec env CHECK_ARGS="$*" ${OPENROAD:-openroad} -exit -no_init -no_splash -threads 2 "$0"

lassign $::env(CHECK_ARGS) database netlist
if { $netlist eq "" || ![file readable $database] } {
  puts "write_netlist: FAIL cannot read database '$database' or no netlist named"
  exit 1
}
read_db $database

# Taps, fill and decap have no function and no simulation model.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set signals [lsearch -all -inline -not -regexp [lmap mterm [$master getMTerms] { $mterm getSigType }] {POWER|GROUND}]
  if { [llength $signals] == 0 } {
    dict set physical [$master getName] 1
  }
}
file mkdir [file dirname $netlist]
write_verilog -remove_cells [dict keys $physical] $netlist
puts "write_netlist: $netlist without [join [dict keys $physical] {, }]"
