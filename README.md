# Mandyas-ACL

Mandyas-ACL is the IPv6 and SRv6 extension-header ACL classifier of a provider edge router ASIC, one copy per 200G
ingress pipeline. It takes the first 128 bytes of each packet as two 512-bit beats, walks the IPv4 header or the IPv6
extension-header chain (hop-by-hop, destination options, routing type 4 with its active SID, fragment) into a 64-byte
field vector, builds a 320-bit key under one of 16 formats, walks an eight-level decision tree and returns a 32-bit
action with the packet's handle. It sustains one packet every two cycles at 1.0625 GHz (531 Mpps). Tables, formats and
counters are reached over AXI4-Lite. The block is laid out flat in ASAP7 with OpenROAD-flow-scripts and 20 SRAM
macros.

![routed block, run 13](runs/13_routed_layout.png)

*Routed block (run 13), routes on M4 to M7: header window SRAMs at the west end, tree level pairs alternating north
and south, action SRAMs at the east end, logic in the middle band. The dense vertical band near the west end is the
header and field-vector bus.*

## Targets

Figures come from the runs named. The block is signed off in run 13 (commit b40aa8b): `signoff` gives SIGNOFF PASS
in every mode and corner, and every one of the project's own scripts passes (`make signoff: passed`). Hold at FF passes
by 2.2 ps, which leaves little for a chip top whose flat timing reads the block a few ps worse. Figures that involve the
SRAMs rest on their typical-only views and are estimates.

| target | specification | measured | source |
|---|---|---|---|
| core clock `clk` | 941 ps at SS, 0.63 V, 100 C, OCV 5%, 28 ps setup uncertainty | sign-off: WNS +10.3 ps at SS, +144.0 ps at TT (SRAM paths are estimates) | run 13 |
| AXI clock `axi_clk` | 1882 ps, synchronous to `clk` | included in the run above | run 13 |
| hold | 8 ps uncertainty, SS and FF | sign-off: +16.2 ps at SS, +10.8 ps at TT, +2.2 ps at FF | run 13 |
| clock tree | own check: 350 ps latency, 100 ps skew, no SRAM clocked after its drivers | `clk` 264.2 to 343.9 ps, skew 79.7 ps; `axi_clk` 280.9 to 302.9 ps, skew 21.9 ps; -26.0 to 49.8 ps between them at the registers that cross; every SRAM 0.9 to 44.1 ps before its drivers | run 13 |
| clock slew | 60 ps at TT (sign-off) | 47.6 ps | run 13 |
| port skew | 47 ps for `clk` (sign-off) | 25.1 ps at SS | run 13 |
| data slew | Liberty limit, 320 ps | none over; worst 250.8 ps at FF | run 13 |
| throughput | at most 2.0 cycles per packet | 2.000 | bench `+test=workload` |
| key to action | at most 20 cycles | 18 | bench `+test=workload` |
| size | about 50,000 cells, 20 macros (ceiling 100,000 cells) | 82,118 cells at synthesis, 20 macros | run 13 |
| SLVT share | at most 35% of cells | 5.1% routed (own check) | run 13 |
| starting utilization | 48% | 48.3% of 336.96 x 168.48 um | run 01c |
| static IR drop | at most 3% per rail | 1.50% VDD, 1.87% VSS, fed at the 17 M9 supply pins of each rail | run 13 |
| DRC and LVS | no class of error beyond a stock block's | both pass | run 13 |
| sign-off | SIGNOFF PASS at every check | SIGNOFF PASS, 28 checks pass (6 not applicable, the record among them, since the run wrote it) | run 13 |
| coverage | 90% of lines and branches, in CI from RTL freeze | 100% lines, 99.3% branches; mutants 28 of 30 and 20 of 20 | `make bench` |

## Using it

The project needs the installed `signoff` command (the sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7
platform, Yosys, OpenROAD, Verilator, Icarus Verilog and KLayout.

The test command, which CI runs, is:

    make ci

It runs the bench, mutants and coverage through `signoff`, the four-state check, the flow through placement, the
project's floorplan, flow-report, scan-shift, SLVT and pin-order checks on the placed database, `signoff --early` on
it, and the bad-input cases of the project's own checks. `make help` lists the other targets: the flow stages to GDS
(`make final`), the repair after routing (`make eco`), the hand-off views (`make views`), `make signoff` (every stage,
then `signoff` and the own checks, a few hours) and `make model` (pass-count enumeration of the reference model).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file, top `mandyas_acl` |
| `model/` | reference model (SystemVerilog package) and its pass-count enumeration |
| `tb/` | self-checking testbench, twelve runs, and the SRAM simulation models |
| `flow/` | ORFS configuration, constraints by mode, floorplan, pin, grid and scan hooks |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review, flow and integration notes |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/` | inputs of the project's own checks (`tests/cases/`) and the four-state bench |

## Status

RTL freeze: the RTL in `rtl/` is frozen as of commit 207aa50, its last change. The die outline is 336.96 x 168.48 um,
48.3% utilized by the trial netlist at the floorplan. From here on an RTL change needs a reason from a report, a
review or a failing test, and coverage runs in CI.

Closed: specification and review table, RTL at full size, reference model and testbench (all twelve runs pass),
constraints for `func` and `shift`, floorplan, power grid, scan chains, placement, clock trees with clock gate and SRAM
taps, routing and GDS, repair after routing with load splits and a full reroute, final SLVT swaps, `make signoff` (run
13: SIGNOFF PASS and every own script passes, its figures in `runs/signoff.csv`, written by
`make signoff SIGNOFF_FLAGS=--record`), hand-off views written from run 13's database. `signoff/pending` is empty.
Run 13 started at the repair after routing, since the earlier stages were current from run 12. A `make signoff` from an
empty build folder at this commit has not been run. Run 12 rebuilt the floorplan, placement and tree stages at 8
threads and matched its databases byte for byte.
