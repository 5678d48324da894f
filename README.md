# Mandyas-ACL

Mandyas-ACL is the IPv6 and SRv6 extension-header ACL classifier of a provider edge router ASIC, one copy per 200G
ingress pipeline. It takes the first 128 bytes of each packet as two 512-bit beats, walks the IPv4 header or the IPv6
extension-header chain (hop-by-hop, destination options, routing type 4 with its active SID, fragment) into a 64-byte
field vector, builds a 320-bit key under one of 16 formats, walks an eight-level decision tree and returns a 32-bit
action with the packet's handle. It sustains one packet every two cycles at 1.0625 GHz (531 Mpps). Tables, formats and
counters are reached over AXI4-Lite. The block is laid out flat in ASAP7 with OpenROAD-flow-scripts and 20 SRAM
macros.

![floorplan, run 24](doc/floorplan.png)

*Floorplan of the routed block of run 24, drawn by `scripts/floorplan_picture.py` from the final DEF: SRAMs by unit,
standard-cell density in grey, pin groups on the edges. The routed picture is `runs/24_routed_layout.png`.*

## Targets

Figures come from run 24 unless another source is named. The `clk` and `axi_clk` pins may take their edges up to 20 ps
apart (integration notes, Clocks and resets), and every path between the two clocks is timed with that skew. Run 22
ran every stage through the detailed route from an empty build folder at 2a4f2c6 (2 h 7 min), whose inputs to those
stages the head keeps. Run 23 (`make signoff FLOW_CORES=8 SIGNOFF_FLAGS=--record` at 492cc7c in a copy of run 22's
build folder) repaired the block with the skew and failed sign-off on 9 hold endpoints at FF. Run 24, the same command
at 9372cdf in run 23's build folder, repaired hold again in the trim stage and gave **SIGNOFF PASS** with every one of
the project's own scripts passing, in 57 min. This is **release 1.3**: `signoff run signoff/mandyas_acl.toml
--release` passed (29 checks, in 19 min) on run 24's build at commit 7b898cf, where its figures in `runs/signoff.csv`
were recorded (`runs/22_clock_pin_skew.rst`). Figures that involve the SRAMs rest on their typical-only views and are
estimates.

| target | specification | measured | source |
|---|---|---|---|
| core clock `clk` | 941 ps at SS, 0.63 V, 100 C, OCV 5%, 28 ps setup uncertainty | sign-off: WNS +18.1 ps at SS (an estimate, with the SRAM views); +132.6 ps at TT, +192.2 ps at FF | run 24 |
| AXI clock `axi_clk` | 1882 ps, synchronous to `clk`; hand-off: the two pins within 20 ps of each other | every path between the clocks timed with the 20 ps skew: worst setup +15.8 ps (SS), hold +9.8 ps (FF, `clk` to `axi_clk`) and +10.9 ps (FF, `axi_clk` to `clk`); release 1.2's block read -16.1 ps there | runs 22 and 24, `make crossing-timing` |
| hold | 8 ps uncertainty, SS and FF | +8.5 ps at FF (`walker.first3_context[2]`), +14.2 ps at TT, +19.5 ps at SS | run 24 |
| clock tree | own check: 350 ps latency, 100 ps skew, no SRAM clocked after its drivers or more than 60 ps before | `clk` 259.7 to 322.7 ps, skew 63.0 ps; `axi_clk` 270.9 to 300.6 ps, skew 29.7 ps; SRAMs 2.9 to 51.6 ps before their drivers | run 24 |
| port skew | 47 ps for `clk` (sign-off) | 42.3 ps at SS, 45.0 ps at FF | run 24 |
| data slew, clock slew | Liberty limit 320 ps; 60 ps clock (sign-off) | data 282.1 ps at most (SS); clock 41.2 ps at TT | run 24 |
| ports registered at their pins | plan: every port registered next to its pin | every registered port within the 30 um reach (own check, in CI on the placed block) | CI at b2f15c0 |
| throughput | at most 2.0 cycles per packet | 2.000 | bench `+test=workload` |
| key to action | at most 20 cycles | 18 | bench `+test=workload` |
| size | about 50,000 cells, 20 macros (ceiling 100,000 cells) | 82,118 cells at synthesis, 83,627 routed (2,735 of them hold cells), 20 macros | run 24 |
| outline | 336.96 x 168.48 um, fixed at RTL freeze | 56,771 um2 | run 24 |
| SLVT share | at most 35% of cells | 5.7% routed (own check) | run 24 |
| starting utilization | 48% | 48.3% of 336.96 x 168.48 um | run 01c |
| static IR drop | at most 3% per rail | 1.68% VDD, 1.76% VSS | run 24 |
| DRC and LVS | no class of error beyond a stock block's | both pass | run 24 |
| sign-off | SIGNOFF PASS at every check | SIGNOFF PASS, 27 checks pass; `--release` passes (29 checks) | run 24 |
| timing models | own check: each model and min library within 2 ps of the flat block | within 1.6 ps at SS, TT and FF | run 24 views |
| coverage | 90% of lines and branches, in CI from RTL freeze | 100% lines, 99.3% branches; mutants 28 of 30 and 20 of 20 | `make bench` |
| hold cells | at most 1,000 on scan inputs and 3,500 in all | 368 on scan inputs, 2,735 in all (278.8 um2) | run 24 |
| build time | `make signoff` from an empty build folder within 3 h 45 min at 8 threads | 3 h 50 min in three parts, over the target: run 22's stages through the detailed route from an empty build folder (2 h 7 min, its detailed route 92.4 min against run 20's 76.2), run 23's repair after routing (46 min) and run 24's later stages (57 min), with other work beside runs 23 and 24; no build of the head from an empty folder was run | runs 22 to 24 |
| wires kept by the repair after routing | own target: at least 99% of the nets that the repair did not change keep their wires; that routing within 20 min | 99.91% (83,724 of 83,795 after the repair and the trim; release 1.1: 47.51%); the repair's routing took 32.3 min in two sessions (run 23) and the trim's 4.2 min in two, over the 20 min target | runs 23 and 24 |

## Releases

| release | commit | built by | hold cells |
|---|---|---|---|
| 1.3 | 7b898cf | run 24: `make signoff` at 9372cdf in run 23's build folder (run 23: at 492cc7c in a copy of run 22's, which ran the stages through the detailed route from an empty build folder at 2a4f2c6), 57 min after 46 min and 2 h 7 min | 2,735 (368 on scan inputs) |
| 1.2 | 3099616 | run 21: `make signoff` at 598eaf9 in run 20's build folder (run 20: from an empty build folder at 5efb217), 57 min after 2 h 59 min | 2,657 (359 on scan inputs) |
| 1.1 | 9663806 | run 18: `make signoff` from an empty build folder at b2f15c0, 4 h 56 min at 8 threads | 2,657 (359 on scan inputs) |
| 1.0 | 9f41c3e | run 17: the repair after routing, trim and final stage on run 16's routed block, earlier stages current by their input hashes | 6,778 (4,463 on scan inputs) |

Each release is rebuilt from a clean checkout of its commit with an empty build folder:

    git checkout 7b898cf          # 1.3; 3099616 for 1.2, 9663806 for 1.1, 9f41c3e for 1.0
    mkdir -p /var/cache/mandyas-acl/build && ln -s /var/cache/mandyas-acl/build build
    make signoff FLOW_CORES=8
    make views FLOW_CORES=8

Release 1.3's commit differs from 9372cdf, which run 24 built, only in `runs/signoff.csv` and documents, so a build of
it runs the same commands as runs 22 to 24 did in turn. Release 1.2's commit differs from 598eaf9, which run 21 built,
only in `runs/signoff.csv`, so a build of it runs the same commands as runs 20 and 21. In run 17 the trim stage of 9f41c3e shortened a delay chain and routed every signal net again (73 min), which the flow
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
6,778 to 2,735 (4,463 to 368 on scan inputs), since each scan chain now follows the clock tree. The open-items list is
`tb/pending`, which the locked bench holds, and it is empty.

Routing after the repair (release 1.2, design review C10): the repair after routing routes only the nets that it
changed and keeps every other wire (`flow/eco_route.tcl`). The kept nets are held as special nets while the router
runs, and the nets named by violations left after a session are freed for the next one. In run 21 the repair's 775
nets were routed in two sessions (26.1 min, against 101.2 min for routing every net in release 1.1), and 99.91% of
the untouched nets kept their wires, against 47.51%. `make check-wires` counts them in `make signoff`.

Clock pins (release 1.3, design review H5): the top brings `clk` and `axi_clk` to the pins within 20 ps of each
other, and the sign-off modes and the flow from the repair after routing on time every path between the two clocks
with that skew (`flow/mandyas_acl_pin_skew.sdc`). On release 1.2's block that skew failed hold at FF by up to 16.1 ps
on the staging words into `tree[3].hi` and by up to 8.6 ps on the AXI side of the handshake. The repair closes them,
and the trim stage repairs hold once more on the extracted block, since the repair sees a moved SRAM clock buffer
without its wire (`tree[3].hi`'s landed 17.1 ps late in run 23). `make crossing-timing` reports the paths between
the clocks in both modes at SS, TT and FF.

Open, and weaknesses seen in runs 20 to 24:

- The routing after the repair misses its 20 min target: its first session sweeps the whole block twice with every
  kept wire loaded as fixed shapes (19.4 min of routing in run 23).
- No build of the release commit from an empty folder was run. Run 22 ran the stages through the detailed route from
  empty at 2a4f2c6, whose inputs to them the head keeps, and runs 23 and 24 the later ones in copies of its folder.
- The repair's SRAM tap predictions are off by up to 17.1 ps (`tree[3].hi`, which is 2.9 ps before its drivers). The
  trim's second hold repair covers the result, not the cause.
- The worst hold at FF is +8.5 ps, at `walker.first3_context[2]`, whose driving net lost its wire in the trim's hold
  repair without a change of pins and was routed again as a net without wires.
- The port skew of `clk` is 45.0 ps at FF against 47.05 ps, at `walker.recirc5_select[4]`. The worst data slew is
  282.1 ps at SS, against 239.7 ps in release 1.2, since the trim's hold repair does not repair slew.
- In shift mode `make crossing-timing` leaves out the registers behind clock gates (the tool passes no edge through a
  gate whose test enable is held at 1); the sign-off times them.
- The SRAM delay chain's wire allowance (4.65 ps a buffer) rests on one chain.
- The router checks new wires against held ones, never two held nets against each other, so such a short shows only
  at sign-off (run 20's came from nets that the flow failed to free).
- The fallback that routes every net again when the last session leaves violations has not run. Nets lose their
  wires in the repair's sessions without a change of pins (`_010116_` every time), and the cause is not known.
- Power is 111.9 mW, as in release 1.1.

Hand-off views (`make views`, or `make views-only` on a routed database): GDS, routed netlist, SPEF, the abstract LEF
(M1 to M7 obstructed except the top's M7 tracks, checked by `make check-abstract`), Liberty models at SS, TT and FF
with a min library for each (compared with the flat block by `make check-liberty`), the SDC of each mode and the pin
order. The integration notes are in `doc/integration.rst`, and run 24's views, release 1.3's, are listed in
`runs/24_views.rst`.
