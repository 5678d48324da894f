# Mandyas-ACL

Mandyas-ACL is the IPv6 and SRv6 extension-header ACL classifier of a provider edge router ASIC, one copy per 200G
ingress pipeline. It takes the first 128 bytes of each packet as two 512-bit beats, walks the IPv4 header or the IPv6
extension-header chain (hop-by-hop, destination options, routing type 4 with its active SID, fragment) into a 64-byte
field vector, builds a 320-bit key under one of 16 formats, walks an eight-level decision tree and returns a 32-bit
action with the packet's handle. It sustains one packet every two cycles at 1.0625 GHz (531 Mpps). Tables, formats and
counters are reached over AXI4-Lite. The block is laid out flat in ASAP7 with OpenROAD-flow-scripts and 20 SRAM
macros.

![floorplan, run 18](doc/floorplan.png)

*Floorplan of the routed block of run 18, drawn by `scripts/floorplan_picture.py` from the final DEF: SRAMs by unit,
standard-cell density in grey, pin groups on the edges. The routed picture is `runs/18_routed_layout.png`.*

## Targets

Figures come from run 18 unless another source is named. Run 18 is `make signoff FLOW_CORES=8 SIGNOFF_FLAGS=--record`
at commit b2f15c0 in a fresh clone with an empty build folder, and it gave **SIGNOFF PASS** with every one of the
project's own scripts passing in 4 h 56 min. This is **release 1.1**: `signoff run signoff/mandyas_acl.toml --release`
passed on run 18's build at commit 9663806, where its figures in `runs/signoff.csv` were recorded. Figures that
involve the SRAMs rest on their typical-only views and are estimates.

| target | specification | measured | source |
|---|---|---|---|
| core clock `clk` | 941 ps at SS, 0.63 V, 100 C, OCV 5%, 28 ps setup uncertainty | sign-off: WNS +15.6 ps at SS (an estimate, with the SRAM views); +146.7 ps at TT, +211.0 ps at FF | run 18 |
| AXI clock `axi_clk` | 1882 ps, synchronous to `clk` | included in the run above | run 18 |
| hold | 8 ps uncertainty, SS and FF | +4.7 ps at FF (a scan link), +11.1 ps at TT, +20.5 ps at SS; SRAM inputs +8.2 ps or more at FF | run 18 |
| clock tree | own check: 350 ps latency, 100 ps skew, no SRAM clocked after its drivers or more than 60 ps before | `clk` 258.4 to 322.2 ps, skew 63.7 ps; `axi_clk` 271.1 to 299.4 ps, skew 28.3 ps; SRAMs 7.5 to 50.0 ps before their drivers | run 18 |
| port skew | 47 ps for `clk` (sign-off) | 43.3 ps at SS, 46.6 ps at FF | run 18 |
| data slew, clock slew | Liberty limit 320 ps; 60 ps clock (sign-off) | data within the limit; clock 41.2 ps at TT | run 18 |
| ports registered at their pins | plan: every port registered next to its pin | every registered port within the 30 um reach (own check, in CI on the placed block) | CI at b2f15c0 |
| throughput | at most 2.0 cycles per packet | 2.000 | bench `+test=workload` |
| key to action | at most 20 cycles | 18 | bench `+test=workload` |
| size | about 50,000 cells, 20 macros (ceiling 100,000 cells) | 82,118 cells at synthesis, 83,549 routed (2,657 of them hold cells), 20 macros | run 18 |
| outline | 336.96 x 168.48 um, fixed at RTL freeze | 56,771 um2 | run 18 |
| SLVT share | at most 35% of cells | 5.7% routed (own check) | run 18 |
| starting utilization | 48% | 48.3% of 336.96 x 168.48 um | run 01c |
| static IR drop | at most 3% per rail | 1.70% VDD, 1.78% VSS | run 18 |
| DRC and LVS | no class of error beyond a stock block's | both pass | run 18 |
| sign-off | SIGNOFF PASS at every check | SIGNOFF PASS, 27 checks pass; `--release` passes | run 18 |
| timing models | own check: each model and min library within 2 ps of the flat block | within 1.6 ps at SS, TT and FF | run 18 views |
| coverage | 90% of lines and branches, in CI from RTL freeze | 100% lines, 99.3% branches; mutants 28 of 30 and 20 of 20 | `make bench` |
| hold cells | at most 1,000 on scan inputs and 3,500 in all | 359 on scan inputs, 2,657 in all (270.9 um2) | run 18 |
| build time | `make signoff` from an empty build folder within 5 h at 8 threads | 4 h 56 min | run 18 |
| wires kept by the repair after routing | own target: at least 99% of the nets that the repair did not change keep their wires; that routing within 20 min | 47.51% (every net routed again, 101.2 min); 99.91% with the new routing but one violation left after 55 min, not signed off | run 18; trial 19d |

## Releases

| release | commit | built by | hold cells |
|---|---|---|---|
| 1.1 | 9663806 | run 18: `make signoff` from an empty build folder at b2f15c0, 4 h 56 min at 8 threads | 2,657 (359 on scan inputs) |
| 1.0 | 9f41c3e | run 17: the repair after routing, trim and final stage on run 16's routed block, earlier stages current by their input hashes | 6,778 (4,463 on scan inputs) |

Either release is rebuilt from a clean checkout of its commit with an empty build folder:

    git checkout 9f41c3e          # or the commit of 1.1
    mkdir -p /var/cache/mandyas-acl/build && ln -s /var/cache/mandyas-acl/build build
    make signoff FLOW_CORES=8

In run 17 the trim stage of 9f41c3e shortened a delay chain and routed every signal net again (73 min), which the flow
of 1.1 normally skips. A `make signoff` of 9f41c3e from an empty build folder has not been run to its end here. Release
1.0 kept its open items in `signoff/pending`, before the bench was locked with the limits.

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
constraints for `func` and `shift`, floorplan, power grid, scan chains (ordered along the clock tree), placement with
every port register at its pin, clock trees with clock gate and SRAM taps, routing and GDS, repair after routing (SRAM
taps and delay chains, register clock nets split for slew), the trim of SRAM delay chains, final SLVT swaps, and
timing models with min libraries that agree with the flat block. The hold cells of design review C1 are down from
6,778 to 2,657 (4,463 to 359 on scan inputs), since each scan chain now follows the clock tree. The open-items list is
`tb/pending`, which the locked bench holds, and it is empty.

Open, and weaknesses seen in run 18: the port skew of `clk` is 46.6 ps at FF against 47.05 ps (43.5 ps in run 17),
at `walker.recirc5_select[4]`; the worst hold at FF is +4.7 ps (a scan link between two key stores), and the worst
SRAM input +8.2 ps (`tree[3].hi`, whose clock tap landed 12.3 ps later than predicted). The SRAM delay chain's wire
allowance (4.65 ps a buffer) rests on one chain. The clean build took 4 h 56 min against 5 h, and its two routing
passes took 99.7 and 101.2 min. Power is unchanged at 111.9 mW: the hold cells that went were on scan links, which the
functional workload hardly toggles.

Routing after the repair (run 19, in progress toward release 1.2): the repair after routing now routes only the nets
that it changed and keeps every other wire (`flow/eco_route.tcl`, design review C10). The kept nets are held as
special nets while the router runs, violations left after five passes free the nets that they name for a further
session, and where the fourth session still leaves violations every net is routed again as in release 1.1. On run 18's
routed block the first session routed the repair's 775 nets in 22.8 min, against 101.2 min for routing every net,
and after four sessions (55 min in all) 99.91% of the untouched nets kept their wires, against 47.51% in release 1.1;
but one M2 short was still left, which would send the flow on to route every net again
(`runs/19_eco_routing.rst`). The 20 min target for this routing is not met. `make check-wires` counts the kept wires. A `make signoff` from an empty build
folder with this flow, release 1.2 and its views have not been run yet; the figures above are release 1.1's.

Hand-off views (`make views`, or `make views-only` on a routed database): GDS, routed netlist, SPEF, the abstract LEF
(M1 to M7 obstructed except the top's M7 tracks, checked by `make check-abstract`), Liberty models at SS, TT and FF
with a min library for each (compared with the flat block by `make check-liberty`), the SDC of each mode and the pin
order. The integration notes are in `doc/integration.rst`, and run 18's views, release 1.1's, are listed in
`runs/18_views.rst`.
