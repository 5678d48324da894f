# Mandyas-ACL

Mandyas-ACL is the IPv6 and SRv6 extension-header ACL classifier of a provider edge router ASIC, one copy per 200G
ingress pipeline. It takes the first 128 bytes of each packet as two 512-bit beats, walks the IPv4 header or the IPv6
extension-header chain (hop-by-hop, destination options, routing type 4 with its active SID, fragment) into a 64-byte
field vector, builds a 320-bit key under one of 16 formats, walks an eight-level decision tree and returns a 32-bit
action with the packet's handle. It sustains one packet every two cycles at 1.0625 GHz (531 Mpps). Tables, formats and
counters are reached over AXI4-Lite. The block is laid out flat in ASAP7 with OpenROAD-flow-scripts and 20 SRAM
macros.

![floorplan, run 17](doc/floorplan.png)

*Floorplan of the routed block of run 17, drawn by `scripts/floorplan_picture.py` from the final DEF: SRAMs by unit,
standard-cell density in grey, pin groups on the edges. The routed picture is `runs/17_routed_layout.png`.*

## Targets

Figures come from run 17 (flow inputs of commit 2623550), unless another source is named. Every earlier stage was
current by its input hashes, so run 17 took run 16's routed block through the repair after routing, a trim of one
SRAM's clock delay chain and the final stage, and the sign-off steps of `make signoff` gave **SIGNOFF PASS** with
every one of the project's own scripts passing. The last `make signoff` from an empty build folder was run 14's. This is **release 1.0**:
`signoff run signoff/mandyas_acl.toml --release` passed on run 17's build at commit 6b7cf40, where the sign-off figures
in `runs/signoff.csv` were recorded. Figures that involve the SRAMs rest on their typical-only views and are
estimates.

| target | specification | measured | source |
|---|---|---|---|
| core clock `clk` | 941 ps at SS, 0.63 V, 100 C, OCV 5%, 28 ps setup uncertainty | sign-off: WNS +19.1 ps at SS (an SRAM address path, an estimate); +144.9 ps at TT, +209.7 ps at FF | run 17 |
| AXI clock `axi_clk` | 1882 ps, synchronous to `clk` | included in the run above | run 17 |
| hold | 8 ps uncertainty, SS and FF | +8.0 ps at FF, +16.5 ps at TT, +28.9 ps at SS | run 17 |
| clock tree | own check: 350 ps latency, 100 ps skew, no SRAM clocked after its drivers or more than 60 ps before | `clk` 259.2 to 319.6 ps, skew 60.4 ps; `axi_clk` 272.1 to 298.9 ps, skew 26.7 ps; SRAMs 6.0 to 47.3 ps before their drivers | run 17 |
| port skew | 47 ps for `clk` (sign-off) | 40.0 ps at SS, 43.5 ps at FF | run 17 |
| data slew, clock slew | Liberty limit 320 ps; 60 ps clock (sign-off) | data within the limit; clock 42.9 ps at TT | run 17 |
| ports registered at their pins | plan: every port registered next to its pin | every registered port within 27.0 um of its pin (own check, 30 um) | run 16 placement, kept by run 17 |
| throughput | at most 2.0 cycles per packet | 2.000 | bench `+test=workload` |
| key to action | at most 20 cycles | 18 | bench `+test=workload` |
| size | about 50,000 cells, 20 macros (ceiling 100,000 cells) | 82,118 cells at synthesis, 87,669 routed, 20 macros | run 17 |
| outline | 336.96 x 168.48 um, fixed at RTL freeze | 56,771 um2 | run 17 |
| SLVT share | at most 35% of cells | 5.4% routed (own check) | run 17 |
| starting utilization | 48% | 48.3% of 336.96 x 168.48 um | run 01c |
| static IR drop | at most 3% per rail | 1.68% VDD, 1.76% VSS | run 17 |
| DRC and LVS | no class of error beyond a stock block's | both pass | run 17 |
| sign-off | SIGNOFF PASS at every check | SIGNOFF PASS, 27 checks pass; `--release` passes | run 17 |
| timing models | own check: each model and min library within 2 ps of the flat block | within 1.5 ps at SS, TT and FF | run 17 views |
| coverage | 90% of lines and branches, in CI from RTL freeze | 100% lines, 99.3% branches; mutants 28 of 30 and 20 of 20 | `make bench` |

## Using it

The project needs the installed `signoff` command (the sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7
platform, Yosys, OpenROAD, Verilator, Icarus Verilog and KLayout.

The test command, which CI runs, is:

    make ci

It runs the bench, mutants and coverage through `signoff`, the four-state check, the flow through placement, the
project's floorplan, flow-report, scan-shift, SLVT and pin-order checks on the placed database, `signoff --early` on
it, and the bad-input cases of the project's own checks. `make help` lists the other targets: the flow stages to GDS
(`make final`), the repair after routing (`make eco`) and its trim (`make trim`), the hand-off views (`make views`), `make signoff` (every stage,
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
with every port register at its pin, clock trees with clock gate and SRAM taps, routing and GDS, repair after routing
(SRAM taps and delay chains, register clock nets split for slew), the trim of SRAM delay chains, final SLVT swaps, and
timing models with min libraries that agree with the flat block. The open-items list is `tb/pending`, which the
locked bench holds, and it is empty.

Open, in the design review: most of the 6,778 hold cells (4,458 of them on scan inputs in run 16) stay (C1), since the
repair has one margin for every input. Run 17's SRAM input hold at FF was not measured apart from the sign-off's
slack. A comment in `flow/eco.tcl` gives one register's clock slew (65.1 ps) for `key_builder.store[9]`'s net, whose
worst was 77.8 ps; it is left as run 17 ran it, so that the stage stays current.

Hand-off views (`make views`, or `make views-only` on a routed database): GDS, routed netlist, SPEF, the abstract LEF
(M1 to M7 obstructed except the top's M7 tracks, checked by `make check-abstract`), Liberty models at SS, TT and FF
with a min library for each (compared with the flat block by `make check-liberty`), the SDC of each mode and the pin
order. The integration notes are in `doc/integration.rst`, and run 17's views, the release's, are listed in `runs/17_views.rst`.
