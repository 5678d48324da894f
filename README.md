# Mandyas-ACL

Mandyas-ACL is the IPv6 and SRv6 extension-header ACL classifier of a provider edge router ASIC, one copy per 200G
ingress pipeline. It takes the first 128 bytes of each packet as two 512-bit beats, walks the IPv4 header or the IPv6
extension-header chain (hop-by-hop, destination options, routing type 4 with its active SID, fragment) into a 64-byte
field vector, builds a 320-bit key under one of 16 formats, walks an eight-level decision tree and returns a 32-bit
action with the packet's handle. It sustains one packet every two cycles at 1.0625 GHz (531 Mpps). Tables, formats and
counters are reached over AXI4-Lite. The block is laid out flat in ASAP7 with OpenROAD-flow-scripts and 20 SRAM
macros.

![floorplan, run 21](doc/floorplan.png)

*Floorplan of the routed block of run 21, drawn by `scripts/floorplan_picture.py` from the final DEF: SRAMs by unit,
standard-cell density in grey, pin groups on the edges. The routed picture is `runs/21_routed_layout.png`.*

## Targets

Figures come from run 21 unless another source is named. Run 20 is `make signoff FLOW_CORES=8 SIGNOFF_FLAGS=--record`
at commit 5efb217 in a fresh clone with an empty build folder. It took 2 h 59 min and failed sign-off on one short
between two clock nets, left by a fault in the routing after the repair. Run 21 is the same command at 598eaf9, which
fixes it, in run 20's build folder: the stages through the detailed route were current by their input hashes, and the
rest ran again in 57 min. It gave **SIGNOFF PASS** with every one of the project's own scripts passing. This is
**release 1.2**: `signoff run signoff/mandyas_acl.toml --release` passed on run 21's build at commit 3099616,
where its figures in `runs/signoff.csv` were recorded (`runs/20_release_1_2.rst`). Figures that involve the SRAMs
rest on their typical-only views and are estimates.

| target | specification | measured | source |
|---|---|---|---|
| core clock `clk` | 941 ps at SS, 0.63 V, 100 C, OCV 5%, 28 ps setup uncertainty | sign-off: WNS +18.0 ps at SS (an estimate, with the SRAM views); +146.6 ps at TT, +210.1 ps at FF | run 21 |
| AXI clock `axi_clk` | 1882 ps, synchronous to `clk` | included in the run above | run 21 |
| hold | 8 ps uncertainty, SS and FF | +3.9 ps at FF (`tree[3].hi` write data), +12.1 ps at TT, +18.9 ps at SS | run 21 |
| clock tree | own check: 350 ps latency, 100 ps skew, no SRAM clocked after its drivers or more than 60 ps before | `clk` 259.7 to 322.1 ps, skew 62.4 ps; `axi_clk` 271.4 to 300.6 ps, skew 29.2 ps; SRAMs 4.0 to 51.2 ps before their drivers | run 21 |
| port skew | 47 ps for `clk` (sign-off) | 41.7 ps at SS, 44.7 ps at FF | run 21 |
| data slew, clock slew | Liberty limit 320 ps; 60 ps clock (sign-off) | data 239.7 ps at most (SS); clock 41.2 ps at TT | run 21 |
| ports registered at their pins | plan: every port registered next to its pin | every registered port within the 30 um reach (own check, in CI on the placed block) | CI at b2f15c0 |
| throughput | at most 2.0 cycles per packet | 2.000 | bench `+test=workload` |
| key to action | at most 20 cycles | 18 | bench `+test=workload` |
| size | about 50,000 cells, 20 macros (ceiling 100,000 cells) | 82,118 cells at synthesis, 83,549 routed (2,657 of them hold cells), 20 macros | run 21 |
| outline | 336.96 x 168.48 um, fixed at RTL freeze | 56,771 um2 | run 21 |
| SLVT share | at most 35% of cells | 5.7% routed (own check) | run 21 |
| starting utilization | 48% | 48.3% of 336.96 x 168.48 um | run 01c |
| static IR drop | at most 3% per rail | 1.68% VDD, 1.76% VSS | run 21 |
| DRC and LVS | no class of error beyond a stock block's | both pass | run 21 |
| sign-off | SIGNOFF PASS at every check | SIGNOFF PASS, 27 checks pass; `--release` passes (29 checks) | run 21 |
| timing models | own check: each model and min library within 2 ps of the flat block | within 1.6 ps at SS, TT and FF | run 21 views |
| coverage | 90% of lines and branches, in CI from RTL freeze | 100% lines, 99.3% branches; mutants 28 of 30 and 20 of 20 | `make bench` |
| hold cells | at most 1,000 on scan inputs and 3,500 in all | 359 on scan inputs, 2,657 in all (270.9 um2) | run 21 |
| build time | `make signoff` from an empty build folder within 3 h 45 min at 8 threads | 2 h 59 min (run 20, which failed on one short); 2 h 46 min for run 20's stages through the detailed route and run 21's later ones; no build of 598eaf9 from an empty folder was run | runs 20 and 21 |
| wires kept by the repair after routing | own target: at least 99% of the nets that the repair did not change keep their wires; that routing within 20 min | 99.91% (83,797 of 83,865; release 1.1: 47.51%); the routing took 26.1 min in two sessions, over its target | run 21 |

## Releases

| release | commit | built by | hold cells |
|---|---|---|---|
| 1.2 | 3099616 | run 21: `make signoff` at 598eaf9 in run 20's build folder (run 20: from an empty build folder at 5efb217), 57 min after 2 h 59 min | 2,657 (359 on scan inputs) |
| 1.1 | 9663806 | run 18: `make signoff` from an empty build folder at b2f15c0, 4 h 56 min at 8 threads | 2,657 (359 on scan inputs) |
| 1.0 | 9f41c3e | run 17: the repair after routing, trim and final stage on run 16's routed block, earlier stages current by their input hashes | 6,778 (4,463 on scan inputs) |

Each release is rebuilt from a clean checkout of its commit with an empty build folder:

    git checkout 3099616          # 1.2; 9663806 for 1.1, 9f41c3e for 1.0
    mkdir -p /var/cache/mandyas-acl/build && ln -s /var/cache/mandyas-acl/build build
    make signoff FLOW_CORES=8
    make views FLOW_CORES=8

Release 1.2's commit differs from 598eaf9, which run 21 built, only in `runs/signoff.csv`, so a build of it runs the
same commands as runs 20 and 21. In run 17 the trim stage of 9f41c3e shortened a delay chain and routed every signal net again (73 min), which the flow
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

Routing after the repair (release 1.2, design review C10): the repair after routing routes only the nets that it
changed and keeps every other wire (`flow/eco_route.tcl`). The kept nets are held as special nets while the router
runs, and the nets named by violations left after a session are freed for the next one. In run 21 the repair's 775
nets were routed in two sessions (26.1 min, against 101.2 min for routing every net in release 1.1), and 99.91% of
the untouched nets kept their wires, against 47.51%. `make check-wires` counts them in `make signoff`.

Open, and weaknesses seen in runs 20 and 21:

- The routing after the repair misses its 20 min target: its first session sweeps the whole block twice with every
  kept wire loaded as fixed shapes (13.4 min of routing).
- No build of the release commit from an empty folder was run. Run 20 was, at 5efb217, and failed on one short that
  the fix of 610f684 removes. Run 21 redid the stages from the repair after routing on.
- The worst hold at FF is +3.9 ps, at `tree[3].hi`'s write data (+4.7 ps in release 1.1, at a scan link). That SRAM's
  moved clock tap lands 16 ps later than predicted, 3.6 ps later than in release 1.1.
- The port skew of `clk` is 44.7 ps at FF against 47.05 ps, at `walker.recirc5_select[4]`.
- The SRAM delay chain's wire allowance (4.65 ps a buffer) rests on one chain.
- The router checks new wires against held ones, never two held nets against each other, so such a short shows only
  at sign-off (run 20's came from nets that the flow failed to free).
- The fallback that routes every net again when the last session leaves violations has not run. Two nets lose their
  wires in the repair's session without a change of pins, and the cause is not known.
- Power is 111.9 mW, as in release 1.1.

Hand-off views (`make views`, or `make views-only` on a routed database): GDS, routed netlist, SPEF, the abstract LEF
(M1 to M7 obstructed except the top's M7 tracks, checked by `make check-abstract`), Liberty models at SS, TT and FF
with a min library for each (compared with the flat block by `make check-liberty`), the SDC of each mode and the pin
order. The integration notes are in `doc/integration.rst`, and run 21's views, release 1.2's, are listed in
`runs/21_views.rst`.
