#!/bin/sh
# Four-state simulation in Icarus: no control output may be unknown after reset.
# Usage: scripts/check_xprop.sh [RTL_DIR]   (default rtl)
set -eu
rtl=${1:-rtl}
work=build/xprop/$(echo "$rtl" | tr / _)
mkdir -p "$work"

iverilog -g2005 -o "$work/sim" -s xprop_tb tests/xprop/xprop_tb.v tests/xprop/ICGx1_ASAP7_75t_L.v \
  tb/sram/fakeram7_64x256.v tb/sram/fakeram_256x64.v tb/sram/fakeram7_256x32.v "$rtl"/*.v > "$work/build.log" 2>&1 || {
  echo "check_xprop: the simulation did not build, see $work/build.log"; exit 1; }
timeout 600 vvp -n "$work/sim" > "$work/run.log" 2>&1 || true
grep '^XPROP' "$work/run.log" | tail -6
grep -q '^XPROP PASS' "$work/run.log"
