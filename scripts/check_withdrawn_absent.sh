#!/bin/sh
# Usage: scripts/check_withdrawn_absent.sh NETLIST DATABASE [GDS]
# Without a GDS argument the layout is not checked, and the verdict says so.
set -u
if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: $0 NETLIST DATABASE [GDS]"; exit 2
fi
shape=fakeram_256x128
failures=0

fail() {
  echo "check_withdrawn_absent: FAIL $*"
  failures=$((failures + 1))
}

# NETLIST
if [ ! -r "$1" ]; then
  fail "cannot read the netlist $1"
elif ! grep -q '^ *module ' "$1"; then
  fail "the netlist $1 holds no module"
elif grep -q -w "$shape" "$1"; then
  fail "the netlist $1 names $shape:"
  grep -n -w -m 5 "$shape" "$1"
else
  echo "ok   netlist $1: no $shape"
fi

# DATABASE
# The masters count too, because a library that holds the shape lets any
# later step place it.
if [ ! -r "$2" ]; then
  fail "cannot read the database $2"
else
  report=$(CHECK_DESIGN=$2 CHECK_SHAPE=$shape SCRIPTS=$(dirname "$0") ${OPENROAD:-openroad} -exit -no_init -no_splash -threads 2 <<'TCL' 2>&1
source $::env(SCRIPTS)/read_design.tcl
read_design check_withdrawn_absent $::env(CHECK_DESIGN)
set masters 0
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    incr masters
    if { [$master getName] eq $::env(CHECK_SHAPE) } {
      puts "FOUND master [$master getName] in library [$lib getName]"
    }
  }
}
set insts 0
foreach inst [[ord::get_db_block] getInsts] {
  incr insts
  if { [[$inst getMaster] getName] eq $::env(CHECK_SHAPE) } {
    puts "FOUND instance [$inst getName]"
  }
}
if { $insts > 0 } {
  puts "READ $masters masters, $insts instances"
}
TCL
  )
  if ! echo "$report" | grep -q '^READ '; then
    fail "OpenROAD could not read $2, or it holds no instances:"
    echo "$report" | tail -5
  elif echo "$report" | grep -q '^FOUND '; then
    fail "the database $2 holds $shape:"
    echo "$report" | grep '^FOUND ' | head -5
  else
    echo "ok   database $2: no $shape among $(echo "$report" | sed -n 's/^READ //p')"
  fi
fi

# GDS
if [ $# -lt 3 ]; then
  gds_note=", GDS not given and not checked"
  echo "note GDS not given, so the layout is not checked"
elif [ ! -r "$3" ]; then
  gds_note=""
  fail "cannot read the GDS $3 (it is written by the final stage)"
else
  gds_note=""
  report=$(${PYTHON_EXE:-python3} - "$3" "$shape" <<'PYTHON' 2>&1
import sys
import klayout.db

layout = klayout.db.Layout()
layout.read(sys.argv[1])
names = [cell.name for cell in layout.each_cell()]
for name in names:
    if name == sys.argv[2]:
        print("FOUND cell", name)
if names:
    print("READ", len(names), "cells")
PYTHON
  )
  if ! echo "$report" | grep -q '^READ '; then
    fail "KLayout could not read $3, or it holds no cells:"
    echo "$report" | tail -5
  elif echo "$report" | grep -q '^FOUND '; then
    fail "the GDS $3 holds a cell $shape"
  else
    echo "ok   GDS $3: no $shape among $(echo "$report" | sed -n 's/^READ //p')"
  fi
fi

# VERDICT
if [ $failures -gt 0 ]; then
  echo "check_withdrawn_absent: $failures failures"
  exit 1
fi
echo "check_withdrawn_absent: passed$gds_note"
