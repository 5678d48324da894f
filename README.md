# Mandyas-ACL

Mandyas-ACL is the IPv6 and SRv6 extension-header ACL classifier of a provider edge router ASIC, one copy per 200G
ingress pipeline. It takes the first 128 bytes of each packet as two 512-bit beats, walks the IPv4 header or the IPv6
extension-header chain (hop-by-hop, destination options, routing type 4 with its active SID, fragment) into a 64-byte
field vector, builds a 320-bit key under one of 16 formats, walks an eight-level decision tree and returns a 32-bit
action with the packet's handle. It sustains one packet every two cycles at 1.0625 GHz (531 Mpps). Tables, formats and
counters are reached over AXI4-Lite. The block is laid out flat in ASAP7 with OpenROAD-flow-scripts and 20 SRAM
macros.

![floorplan, run 15](doc/floorplan.png)

*Floorplan of the routed block of run 15, drawn by `scripts/floorplan_picture.py` from the final DEF: SRAMs by unit,
standard-cell density in grey, pin groups on the edges. The routed picture is `runs/15_routed_layout.png`.*

## Targets

Figures come from run 15 (flow inputs of commit 5cf3a32, sign-off at commit 15310f8), a `make signoff` that started at
the clock tree stage on run 14's placed block, which `make signoff` had built from an empty folder, unless another
source is named. Run 15 is **signed off**: `signoff` gives SIGNOFF PASS and every one of the project's own scripts
passes (`make signoff: passed`). Figures that involve the SRAMs rest on their typical-only views and are estimates.

| target | specification | measured | source |
|---|---|---|---|
| core clock `clk` | 941 ps at SS, 0.63 V, 100 C, OCV 5%, 28 ps setup uncertainty | sign-off: WNS +8.8 ps at SS (an SRAM address path, an estimate); +141.6 ps at TT, +207.3 ps at FF | run 15 |
| AXI clock `axi_clk` | 1882 ps, synchronous to `clk` | included in the run above | run 15 |
| hold | 8 ps uncertainty, SS and FF | +8.1 ps at FF, +16.9 ps at TT, +27.5 ps at SS; SRAM inputs +14.9 ps or more at FF | run 15 |
| clock tree | own check: 350 ps latency, 100 ps skew, no SRAM clocked after its drivers | `clk` 262.0 to 315.5 ps, skew 53.5 ps; `axi_clk` 281.0 to 303.2 ps, skew 22.2 ps; SRAMs 11.2 to 45.7 ps before their drivers | run 15 |
| port skew | 47 ps for `clk` (sign-off) | 24.4 ps at SS | run 15 |
| data slew, clock slew | Liberty limit 320 ps; 60 ps clock (sign-off) | 251.8 ps at FF; 48.2 ps at TT | run 15 |
| throughput | at most 2.0 cycles per packet | 2.000 | bench `+test=workload` |
| key to action | at most 20 cycles | 18 | bench `+test=workload` |
| size | about 50,000 cells, 20 macros (ceiling 100,000 cells) | 82,118 cells at synthesis, 87,922 placed, 20 macros | run 15 |
| outline | 336.96 x 168.48 um, fixed at RTL freeze | 56,771 um2 | run 15 |
| SLVT share | at most 35% of cells | 5.2% routed (own check) | run 15 |
| starting utilization | 48% | 48.3% of 336.96 x 168.48 um | run 01c |
| static IR drop | at most 3% per rail | 1.56% VDD, 1.87% VSS | run 15 |
| DRC and LVS | no class of error beyond a stock block's | both pass | run 15 |
| sign-off | SIGNOFF PASS at every check | SIGNOFF PASS: 27 checks pass, none fails (lock, frozen, antenna, rebuilt, levels, faults and record not applicable) | run 15 |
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
every stage from an empty build folder; run 15 rebuilt every stage from the clock tree on, with the SRAM taps and the
slew split of design review C5 and C6, and gave SIGNOFF PASS with every own script passing. The block is signed off;
the commits after 15310f8 change only documents and records.

Open, in `signoff/pending` and the design review (H2): the timing models' result outputs read 3.7 to 6.5 ps early,
because the `res_valid` and `res_status` registers sit about 110 um from their pins (a placement change), and the
models have no minimum clock-to-output arcs. `signoff run --release` passes on run 15's build, but release 1.0 has
not been made, since `check-liberty` is open and those registers break the plan's rule that every port is registered
next to its pin. Most of
the 4,693 hold cells on scan inputs stay too (design review C1), since the repair has one margin for every input.

Hand-off views (`make views`, or `make views-only` on a routed database): GDS, routed netlist, SPEF, the abstract LEF
(M1 to M7 obstructed except the top's M7 tracks, checked by `make check-abstract`), Liberty models at SS, TT and FF
(compared with the flat block by `make check-liberty`), the SDC of each mode and the pin order. The integration notes
are in `doc/integration.rst`.
