# Mandyas-ACL

Mandyas-ACL is the IPv6 and SRv6 extension-header ACL classifier of a provider edge router ASIC, one copy per 200G
ingress pipeline. It takes the first 128 bytes of each packet as two 512-bit beats, walks the IPv4 header or the IPv6
extension-header chain (hop-by-hop, destination options, routing type 4 with its active SID, fragment) into a 64-byte
field vector, builds a 320-bit key under one of 16 formats, walks an eight-level decision tree and returns a 32-bit
action with the packet's handle. It sustains one packet every two cycles at 1.0625 GHz (531 Mpps). Tables, formats and
counters are reached over AXI4-Lite. The block is laid out flat in ASAP7 with OpenROAD-flow-scripts and 20 SRAM
macros.

![floorplan, run 16](doc/floorplan.png)

*Floorplan of the routed block of run 16, drawn by `scripts/floorplan_picture.py` from the final DEF: SRAMs by unit,
standard-cell density in grey, pin groups on the edges. The routed picture is `runs/16_routed_layout.png`.*

## Targets

Figures come from run 16 (flow inputs of commit 75cf804), a `make signoff` that started at placement on run 15's
synthesized and floorplanned block, unless another source is named. Run 16 is **not signed off**: `signoff` fails on
the clock slew of one key store clock net at TT, and the project's clock check fails on one action SRAM clocked
73.6 ps before its drivers. Both are listed in `signoff/pending`. Run 15 (flow inputs of 5cf3a32, sign-off at
15310f8) gave SIGNOFF PASS, but with the result and ready registers far from their pins, which run 16 corrects.
Figures that involve the SRAMs rest on their typical-only views and are estimates.

| target | specification | measured | source |
|---|---|---|---|
| core clock `clk` | 941 ps at SS, 0.63 V, 100 C, OCV 5%, 28 ps setup uncertainty | sign-off: WNS +11.4 ps at SS (an SRAM address path, an estimate); +144.1 ps at TT, +210.0 ps at FF | run 16 |
| AXI clock `axi_clk` | 1882 ps, synchronous to `clk` | included in the run above | run 16 |
| hold | 8 ps uncertainty, SS and FF | +7.3 ps at FF, +16.7 ps at TT, +28.7 ps at SS | run 16 |
| clock tree | own check: 350 ps latency, 100 ps skew, no SRAM clocked after its drivers or more than 60 ps before | `clk` 258.9 to 319.9 ps, skew 61.0 ps; `axi_clk` 272.2 to 298.6 ps, skew 26.5 ps; **fails**: `action_table.bank1` 73.6 ps before its drivers | run 16 |
| port skew | 47 ps for `clk` (sign-off) | 40.4 ps at SS | run 16 |
| data slew, clock slew | Liberty limit 320 ps; 60 ps clock (sign-off) | data within the limit; clock **71.7 ps at TT on 9 registers** of `key_builder.store[9]` | run 16 |
| ports registered at their pins | plan: every port registered next to its pin | every registered port within 27.0 um of its pin (own check, 30 um) | run 16 |
| throughput | at most 2.0 cycles per packet | 2.000 | bench `+test=workload` |
| key to action | at most 20 cycles | 18 | bench `+test=workload` |
| size | about 50,000 cells, 20 macros (ceiling 100,000 cells) | 82,118 cells at synthesis, 87,656 routed, 20 macros | run 16 |
| outline | 336.96 x 168.48 um, fixed at RTL freeze | 56,771 um2 | run 16 |
| SLVT share | at most 35% of cells | 5.4% routed (own check) | run 16 |
| starting utilization | 48% | 48.3% of 336.96 x 168.48 um | run 01c |
| static IR drop | at most 3% per rail | 1.68% VDD, 1.76% VSS | run 16 |
| DRC and LVS | no class of error beyond a stock block's | both pass | run 16 |
| sign-off | SIGNOFF PASS at every check | SIGNOFF FAIL: 26 checks pass, clocks fails (clock slew) | run 16 |
| timing models | own check: each model and min library within 2 ps of the flat block | within 1.5 ps at SS, TT and FF | run 16 views |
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
constraints for `func` and `shift`, floorplan, power grid, scan chains (ordered again on the clock tree), placement
with every port register at its pin, clock trees with clock gate and SRAM taps, routing and GDS, repair after routing,
final SLVT swaps, and timing models with min libraries that agree with the flat block. Run 16 rebuilt every stage from
placement on.

Open, in `signoff/pending` and the design review: the clock slew of `key_builder.store[9]`'s leaf net (C8), which the
tree stage did not split because its slew on the placement estimate was 50.8 ps, under the 55 ps at which it splits,
and `action_table.bank1` clocked 73.6 ps before its drivers (C9). Most of the 4,458 hold cells on scan inputs stay too
(C1), since the repair has one margin for every input. Release 1.0 has not been made, since the block at the head is
not signed off.

Hand-off views (`make views`, or `make views-only` on a routed database): GDS, routed netlist, SPEF, the abstract LEF
(M1 to M7 obstructed except the top's M7 tracks, checked by `make check-abstract`), Liberty models at SS, TT and FF
with a min library for each (compared with the flat block by `make check-liberty`), the SDC of each mode and the pin
order. The integration notes are in `doc/integration.rst`, and run 16's views are listed in `runs/16_views.rst`.
