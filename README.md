# Mandyas-ACL

Mandyas-ACL is the IPv6 and SRv6 extension-header ACL classifier of a provider edge router ASIC, one copy per 200G
ingress pipeline. It takes the first 128 bytes of each packet as two 512-bit beats, walks the IPv4 header or the IPv6
extension-header chain (hop-by-hop, destination options, routing type 4 with its active SID, fragment) into a 64-byte
field vector, builds a 320-bit key under one of 16 formats, walks an eight-level decision tree and returns a 32-bit
action with the packet's handle. It sustains one packet every two cycles at 1.0625 GHz (531 Mpps). Tables, formats and
counters are reached over AXI4-Lite. The block is laid out flat in ASAP7 with OpenROAD-flow-scripts and 20 SRAM
macros.

![floorplan, run 14](doc/floorplan.png)

*Floorplan of the routed block of run 14, drawn by `scripts/floorplan_picture.py` from the final DEF: SRAMs by unit,
standard-cell density in grey, pin groups on the edges. The routed picture is `runs/14_routed_layout.png`.*

## Targets

Figures come from run 14 (commit 1b726b4), a `make signoff` from an empty build folder, unless another source is named.
Run 14 is **not signed off**: `signoff` fails hold at FF on 64 inputs of two SRAMs and the port skew of `clk`, and the
project's clock check fails on the same two SRAMs. Each miss is listed in `signoff/pending` and traced in
`runs/14_clean_build.rst`. Run 13 (commit b40aa8b, an earlier flow assembled from the builds of runs 09, 12 and 13)
gave SIGNOFF PASS. Figures that involve the SRAMs rest on their typical-only views and are estimates.

| target | specification | measured | source |
|---|---|---|---|
| core clock `clk` | 941 ps at SS, 0.63 V, 100 C, OCV 5%, 28 ps setup uncertainty | sign-off: WNS +5.1 ps at SS (SRAM paths are estimates) | run 14 |
| AXI clock `axi_clk` | 1882 ps, synchronous to `clk` | included in the run above | run 14 |
| hold | 8 ps uncertainty, SS and FF | **fails at FF: -13.1 ps on 64 inputs of `window.sram_a` and `tree[0].lo`**; every other endpoint passes | run 14 |
| clock tree | own check: 350 ps latency, 100 ps skew, no SRAM clocked after its drivers | `clk` 263.1 to 343.7 ps, skew 80.7 ps; `axi_clk` 280.8 to 302.9 ps, skew 22.1 ps; **`sram_a` 30.4 ps and `tree[0].lo` 22.3 ps after their drivers** | run 14 |
| port skew | 47 ps for `clk` (sign-off) | **55.6 ps at SS** (one register of 730) | run 14 |
| data slew, clock slew | Liberty limit 320 ps; 60 ps clock (sign-off) | both pass | run 14 |
| throughput | at most 2.0 cycles per packet | 2.000 | bench `+test=workload` |
| key to action | at most 20 cycles | 18 | bench `+test=workload` |
| size | about 50,000 cells, 20 macros (ceiling 100,000 cells) | 82,118 cells at synthesis, 20 macros | run 14 |
| outline | 336.96 x 168.48 um, fixed at RTL freeze | 56,771 um2 | run 14 |
| SLVT share | at most 35% of cells | 5.3% routed (own check) | run 14 |
| starting utilization | 48% | 48.3% of 336.96 x 168.48 um | run 01c |
| static IR drop | at most 3% per rail | 1.70% VDD, 1.84% VSS (final stage report; sign-off passes) | run 14 |
| DRC and LVS | no class of error beyond a stock block's | both pass | run 14 |
| sign-off | SIGNOFF PASS at every check | SIGNOFF FAIL: 25 checks pass, slack and clocks fail | run 14 |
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
constraints for `func` and `shift`, floorplan, power grid, scan chains (ordered again on the clock tree), placement,
clock trees with clock gate and SRAM taps, routing and GDS, repair after routing, final SLVT swaps. Run 14 rebuilt
everything from an empty build folder; its placement equals run 09's in every instance.

Open, each in `signoff/pending` and the design review (C5, H2): hold at FF and the clock check on two SRAMs whose clock
buffers hang on a 132 um branch that the reroute after the repair made slower; port skew on `clk` at one register;
the timing models' result outputs (registers about 110 um from their pins) and their missing minimum
clock-to-output arcs. The block is not signed off at this commit, and release 1.0 has not been made.

Hand-off views (`make views`, or `make views-only` on a routed database): GDS, routed netlist, SPEF, the abstract LEF
(M1 to M7 obstructed except the top's M7 tracks, checked by `make check-abstract`), Liberty models at SS, TT and FF
(compared with the flat block by `make check-liberty`), the SDC of each mode and the pin order. The integration notes
are in `doc/integration.rst`.
