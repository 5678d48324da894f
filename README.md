# Mandyas-ACL

Mandyas-ACL is the IPv6 and SRv6 extension-header ACL classifier of a provider edge router ASIC, one copy per 200G
ingress pipeline. It takes the first 128 bytes of each packet as two 512-bit beats, walks the IPv4 header or the IPv6
extension-header chain (hop-by-hop, destination options, routing type 4 with its active SID, fragment) into a 64-byte
field vector, builds a 320-bit key under one of 16 formats, walks an eight-level decision tree and returns a 32-bit
action with the packet's handle. It sustains one packet every two cycles at 1.0625 GHz (531 Mpps). Tables, formats and
counters are reached over AXI4-Lite. The block is laid out flat in ASAP7 with OpenROAD-flow-scripts and 20 SRAM
macros.

![routed block, run 09](runs/09_routed_layout.png)

*Routed block (run 09), routes on M4 to M7: header window SRAMs at the west end, tree level pairs alternating north
and south, action SRAMs at the east end, logic in the middle band. The dense vertical band near the west end is the
header and field-vector bus.*

## Targets

Figures come from the runs named. The block is **not signed off**. The last `signoff` run (run 09, a clean build
with the repair after routing) passes setup, data slew, DRC, LVS and routing, and misses hold at FF by 13.5 ps on 81
SRAM inputs, where the repair's SRAM clock moves had loaded the clock nets of two SRAMs. The own clock check fails on
the same moves. Run 08 had passed hold (+3.4 ps) and missed data slew at FF. `signoff/pending` lists each miss.
Figures that involve the SRAMs rest on their typical-only views and are estimates.

| target | specification | measured | source |
|---|---|---|---|
| core clock `clk` | 941 ps at SS, 0.63 V, 100 C, OCV 5%, 28 ps setup uncertainty | sign-off: WNS +2.7 ps at SS, +151.5 ps at TT (SRAM paths are estimates) | run 09 |
| AXI clock `axi_clk` | 1882 ps, synchronous to `clk` | included in the run above | run 09 |
| hold | 8 ps uncertainty, SS and FF | sign-off: +9.1 ps at SS, -13.5 ps at FF (81 SRAM inputs); run 08 +3.5 and +3.4 ps | run 09 |
| clock tree | own check: 350 ps latency, 100 ps skew, no SRAM clocked after its drivers | `clk` 267.3 to 364.5 ps (over 350), skew 97.1 ps; `axi_clk` skew 24.5 ps; -47.6 to 12.6 ps between them; 3 SRAMs 6.5 to 8.7 ps after their drivers, the other 17 before theirs | run 09 |
| clock slew | 60 ps at TT (sign-off) | 52.1 ps | run 09 |
| port skew | 47 ps for `clk` (sign-off) | 30.3 ps at SS | run 09 |
| data slew | Liberty limit, 320 ps | none over; worst 312.5 ps at FF | run 09 |
| throughput | at most 2.0 cycles per packet | 2.000 | bench `+test=workload` |
| key to action | at most 20 cycles | 18 | bench `+test=workload` |
| size | about 50,000 cells, 20 macros (ceiling 100,000 cells) | 82,118 cells at synthesis, 20 macros | run 09 |
| SLVT share | at most 35% of cells | 6.1% routed (own check) | run 09 |
| starting utilization | 48% | 48.3% of 336.96 x 168.48 um | run 01c |
| static IR drop | at most 3% per rail | 1.44% VDD, 1.76% VSS, fed at the 17 M9 supply pins of each rail | run 09 |
| DRC and LVS | no class of error beyond a stock block's | both pass | run 09 |
| sign-off | SIGNOFF PASS at every check | SIGNOFF FAIL: 26 checks pass; slack fails on hold at FF; electrical and record failed only on pending rows that nothing failed any more (the slew row is now removed, and the record is kept for a passing run) | run 09 |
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
taps, routing and GDS, repair after routing with load splits and a full reroute, final SLVT swaps, data slew (run
09), hand-off views written from run 08.
Open: the items in `signoff/pending` (hold at FF on SRAM inputs, the own clock check, both from the SRAM clock moves
of run 09's repair, and the record), and the hand-off views on a signed-off database.
