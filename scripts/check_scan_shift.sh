#!/bin/sh
# Usage: scripts/check_scan_shift.sh NETLIST CHAINS_FILE
set -eu
if [ $# -ne 2 ]; then
  echo "usage: $0 NETLIST CHAINS_FILE"; exit 2
fi
netlist=$1
chains=$2
for input in "$netlist" "$chains"; do
  [ -r "$input" ] || { echo "check_scan_shift: FAIL cannot read $input"; exit 1; }
done
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
work=build/checks/scan_shift/$(basename "$netlist" .v)
rm -rf "$work"
mkdir -p "$work"

# CHAIN FILE
# Every chain must be listed once with the flop count that its lines give,
# chain 15 on axi_clk and the others on clk.
awk -v lengths="$work/lengths.hex" -v flops="$work/listed_flops.txt" '
  /^chain / {
    if (chain != "" && count != given) { print "chain " chain " lists " count " flops, its header says " given; bad++ }
    chain = $2; domain = $3; given = $4; count = 0
    if (chain in seen) { print "chain " chain " is listed twice"; bad++ }
    seen[chain] = 1; listed++
    if (domain != (chain == 15 ? "axi_clk" : "clk")) { print "chain " chain " is on " domain; bad++ }
    sizes[chain] = given
    next
  }
  /^  [^ ]+$/ && chain != "" { count++; name = $1; gsub(/\\/, "", name); print name > flops; next }
  { print "unreadable line " NR ": " $0; bad++ }
  END {
    if (chain != "" && count != given) { print "chain " chain " lists " count " flops, its header says " given; bad++ }
    for (chain = 0; chain < 16; chain++) {
      if (!(chain in seen) || sizes[chain] < 1) { print "chain " chain " is missing or empty"; bad++ }
      else printf "%x\n", sizes[chain] > lengths
    }
    if (listed != 16) { print listed " chains listed, expected 16"; bad++ }
    exit bad > 0
  }' "$chains" > "$work/chains.log" || {
  sed 's/^/check_scan_shift: FAIL /' "$work/chains.log"; exit 1; }

# FLOPS OF THE NETLIST
# The listed flops must be the netlist's scan flops, so a chain file from
# another build does not pass.
awk '$1 ~ /^SDFH/ { name = $2; sub(/^\\/, "", name); print name }' "$netlist" | sort > "$work/netlist_flops.txt"
sort "$work/listed_flops.txt" > "$work/listed_sorted.txt"
if ! cmp -s "$work/netlist_flops.txt" "$work/listed_sorted.txt"; then
  echo "check_scan_shift: FAIL the chain file and the netlist name different scan flops" \
    "($(wc -l < "$work/listed_sorted.txt") listed, $(wc -l < "$work/netlist_flops.txt") in the netlist)"
  comm -3 "$work/netlist_flops.txt" "$work/listed_sorted.txt" | head -5
  exit 1
fi

# CELL MODELS
# Cell functions come from the typical Liberty of both flavours in use. Yosys
# skips the clock gates, whose Liberty function is a state table, so every
# clock gate of the netlist gets the four-state latch model of the ICG cell.
libs=$FLOW_HOME/platforms/asap7/lib/NLDM
liberty=""
for flavour in LVT SLVT; do
  for group in AO OA INVBUF SIMPLE SEQ; do
    file=$(ls "$libs"/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib* 2>/dev/null | head -1)
    [ -n "$file" ] || { echo "check_scan_shift: FAIL no $group $flavour Liberty in $libs"; exit 1; }
    liberty="$liberty $file"
  done
done
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/cells.v" > "$work/cells.log" 2>&1 || {
  echo "check_scan_shift: FAIL Yosys could not read the Liberty, see $work/cells.log"; exit 1; }
for gate in $(awk '$1 ~ /^ICG/ { print $1 }' "$netlist" | sort -u); do
  sed "s/ICGx1_ASAP7_75t_L/$gate/" tests/xprop/ICGx1_ASAP7_75t_L.v >> "$work/cells.v"
done

# BUILD AND RUN
verilator --binary --timing -j 2 --top-module scan_shift_tb -Mdir "$work/obj" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-PINMISSING --x-assign fast --x-initial unique \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" scripts/scan_shift_tb.v "$netlist" "$work/cells.v" \
  tb/sram/fakeram7_64x256.v tb/sram/fakeram_256x64.v tb/sram/fakeram7_256x32.v \
  > "$work/build.log" 2>&1 || {
  echo "check_scan_shift: FAIL the simulation did not build, see $work/build.log"
  grep -m 5 '%Error' "$work/build.log" || true
  exit 1; }
timeout 600 "$work/obj/Vscan_shift_tb" +lengths="$work/lengths.hex" +verilator+rand+reset+2 > "$work/run.log" 2>&1 || {
  echo "check_scan_shift: FAIL the simulation stopped or timed out, see $work/run.log"; exit 1; }
grep '^SCAN' "$work/run.log"
if grep -q '^SCAN PASS' "$work/run.log"; then
  echo "check_scan_shift: passed"
else
  echo "check_scan_shift: FAIL, see $work/run.log"; exit 1
fi
