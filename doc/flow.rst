==========
Flow notes
==========

Mandyas-ACL is laid out flat, as one level, in ASAP7 with OpenROAD-flow-scripts. The flow's own parts are the design
configuration ``flow/config.mk`` with the settings of later stages in ``flow/floorplan.mk`` and ``flow/place.mk``, the
technology set-up ``flow/tech.mk`` and a set of Tcl hooks that ORFS sources at fixed points. Every hook finds its
objects by query (master names, instance paths, ports), so instance names may move with the RTL.

Running the flow
================

The targets run from the project root, which both ORFS and signoff need because the constraints source each other by
paths relative to it. The work folder is ``build/flow``.

.. list-table::
   :header-rows: 1

   * - target
     - database
     - what it adds
   * - ``make synth``
     - ``1_synth.odb``, ``1_2_yosys.v`` (copied to ``1_synth.v``)
     - Yosys at the slow corner, macro list from ``flow/tech.mk``
   * - ``make floorplan``
     - ``2_floorplan.odb``
     - pins, scan flop swap, macros, taps, power grid
   * - ``make place``
     - ``3_place.odb``
     - global placement, scan chains, port buffers, repair, detailed placement
   * - ``make place-timing``
     - reports ``3_timing_*.rpt``
     - setup at the slow corner, hold at the fast corner, both modes
   * - ``make cts``
     - ``4_cts.odb``
     - clock trees, clock gate and SRAM taps, root balance, repair at both corners
   * - ``make route``
     - ``5_route.odb``
     - global route with repair, detailed route, filler cells
   * - ``make eco``
     - ``5_route.odb`` (rewritten), ``5_4_eco.odb``
     - clock and timing repair on the extracted routed block, then only the changed nets routed again
   * - ``make trim``
     - ``5_route.odb`` (rewritten)
     - SRAM delay chains shortened where they landed late and the joined nets routed again; otherwise the repaired
       database is kept
   * - ``make final``
     - ``6_final.odb``, ``6_final.gds``, ``6_final.spef``
     - metal fill, final report, GDS
   * - ``make signoff``
     - ``build/signoff``
     - every stage, then ``signoff`` in both modes, the own checks and the hold cell table
   * - ``make hold-cells``
     - none
     - the final block's hold cells by inserting stage and by what they protect, with area and power

A stage runs again only when the content of its inputs changes. Each stage keeps a stamp in ``build/flow/stamps`` with a
hash of its inputs, and the stamp of the stage before is one of them, so a changed RTL file reruns all three stages and
a changed pin order only the floorplan and placement. ORFS's own date checks are bypassed by calling its ``do-`` targets.
``FLOW_CORES`` (8 by default) sets the threads.

Outline
=======

The outline is set once, in ``flow/floorplan.mk``, as 336.96 x 168.48 um with a core margin of 2.16 um. It is
derived from the trial netlist and is fixed at RTL freeze.

* The trial netlist has 12,259 um2 of cells once the flops are swapped for scan flops (82,138 cells and 14,802 flops
  at synthesis), against about 9,700 um2 in the plan's estimate. With the 15,050 um2 of macros at 48%, that asks for
  56,900 um2.
* The die is 2:1, its height a multiple of 4.32 um (16 rows of 0.27 um and 90 M4 tracks of 0.048 um) and its width
  a multiple of 8.64 um, which is also a whole number of M7 track triples (0.192 um). The nearest such outline is
  336.96 x 168.48 um (39 steps of 4.32 um), 56,771 um2. The plan's 319.68 x 159.84 um would start at 53%.
* 2.16 um is the smallest margin that is whole in both rows and M4 pitches, so the core origin stays on the M4 grid and
  the core holds 608 rows.

``scripts/check_floorplan.tcl`` fails when cells and macros fill more than 55% of the die, which is the 48% at the
floorplan plus what placement adds. A netlist that grows past that needs a new outline, and the pin spans in
``flow/pin_order.cfg`` follow it.

Floorplan
=========

Data flows west to east. The macros stand in two rows, flush with the north and south core edges, and the logic fills
the middle band between them (80.2 um high under the tree rows).

* Header window. Both ``fakeram7_64x256`` sit at the west end with their pins facing east. SRAM A holds the first
  32 bytes of each beat, which are ``hdr_data[511:256]``, so it is placed north (R180) next to those pins, and SRAM B
  south (MY).
* Tree levels. Each pair is two ``fakeram_256x64`` with their pin edges facing each other across a 12 um channel that
  holds the node register and the hold cells, ``lo`` west of ``hi``. A pair is 45.44 um wide. Even levels are in the
  north row (``lo`` R180, ``hi`` MX) and odd levels in the south row (``lo`` MY, ``hi`` R0), so the address pins at
  the top of each macro face the middle band. Level ``n`` starts 28.37 um east of level ``n-1``, which leaves 11.30 um
  between pairs of one row.
* Action table. Both ``fakeram7_256x32`` sit 20 um from the east core edge with their pins facing east, north (R180)
  and south (MY). The 20 um hold the result register and the hold cells in front of the pins.
* Room. 22 um between the header window and level 0 for the ingress registers and the front of the walker, 5 um
  between the last pair and the action table.
* Keep-outs. Rows stop 2 um short of every macro edge, so no cell is placed closer.

Mirrored macros (MX and R180) flush with the north edge put their M4 pins half a track off the M4 grid, because the
pins lie at 0.060 um plus whole tracks from the macro origin and mirroring flips that offset. The macro placer moves
each macro inwards until its first signal pin is on a track, which takes 24 nm off every north macro. The core origin
on the M4 grid alone does not give this for mirrored macros, so the floorplan check holds every macro signal pin to an
M4 track.

Pins
----

``flow/pin_order.cfg`` gives each group of pins its side, layers and span, and ``flow/place_pins.tcl`` spreads the
group evenly over the span, each pin on the free track nearest its share. The pins are fixed, so the placer's own pin
step leaves them alone.

.. list-table::
   :header-rows: 1

   * - side
     - pins
     - layers
     - span (um)
   * - west
     - ``hdr_data[255:0]``, ``hdr_valid``, ``hdr_ready``, ``hdr_last``, ``hdr_meta``, ``hdr_data[511:256]``
     - M4, M6
     - 49.6 to 118.8, between the header window SRAMs
   * - east
     - ``res_valid``, ``res_status``, ``res_handle``, ``res_action``
     - M4, M6
     - 66 to 102.5
   * - south
     - ``rst_n``, ``clk``, ``axi_clk``, ``axi_aresetn``, AXI4-Lite, ``scan_en``, ``test_mode``, ``scan_in[15]``,
       ``scan_out[15]``
     - M5
     - 126 to 209
   * - south
     - ``scan_in[n]``, ``scan_out[n]`` for chains 0 to 14
     - M5
     - one pair every 22.18 um, from 12.5 um

Tracks and power grid
=====================

The top owns M7 tracks 0 modulo 3 of the platform's pattern (0.016 um plus steps of 0.064 um, from the die origin).
``flow/make_tracks.tcl`` rebuilds the M7 track grid with the other two tracks of each triple, so neither the router
nor pdngen can use the top's tracks, and global routing sees two thirds of the M7 capacity.

.. list-table::
   :header-rows: 1

   * - layer
     - straps
     - width (um)
     - pitch (um)
   * - M1, M2
     - follow-pin rails
     - 0.018
     - 0.54
   * - M5
     - vertical, as in the platform
     - 0.12
     - 5.4
   * - M6
     - horizontal, as in the platform
     - 0.288
     - 5.4
   * - M7
     - vertical, VDD on track 1 and VSS on track 2 of a triple
     - 0.032
     - 5.376 (28 triples)
   * - M8
     - horizontal, VDD and VSS pairs centred in the core
     - 1.6
     - 20
   * - M9
     - vertical, the block's supply pins, pairs centred in the core
     - 1.6
     - 20

A wider M7 strap would need 72 nm of spacing, which the gap to a top track cannot give, so M7 straps are single 32 nm
wires. The M8 and M9 pairs are centred so that each lies whole inside the core. With the first pair 4 um from the core
edge, the last M8 pair was cut by the north core edge and left a V7 at the very end of each M7 strap, without the
line-end enclosure that the DRC deck wants (three ``V7.M7.EN.1`` markers in run 04). The M6 to M7 and M8 to M9 via arrays have explicit cut pitches (0.08 and 0.114 um) to keep the cut spacing of
the DRC deck. The SRAM supply rails on M4 join the M5 straps that pass over them. The flow's own IR analysis needs
resistances for M8 and M9, which the platform lacks, so the final report must set them (``set_layer_rc``) before
``analyze_power_grid``.

Constraints
===========

``flow/mandyas_acl_func.sdc`` and ``flow/mandyas_acl_shift.sdc`` set the mode and source ``flow/mandyas_acl.sdc``,
which holds the constraints by clock and interface, in ps and fF. The flow reads ``flow/mandyas_acl_flow.sdc``, which
is the functional mode with ``scan_en`` and ``test_mode`` left free. Under case analysis their nets are constant, and
both ``buffer_ports`` and ``repair_design`` pass them by, although ``scan_en`` reaches all 14,802 scan flops. Left
free, the nets are buffered and the shift paths are timed and repaired with the rest.

Port delays count from the mean clock arrival through ``at_mean_arrival``. Before the tree that gives plain ``-clock``
delays. A script that sets ``::clock_tree_built`` to 1 and sources the flow file again after clock tree synthesis gets
propagated clocks and reference pins.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - functional (max, min)
     - shift (max, min)
   * - ``hdr_*`` in and ``hdr_ready`` out
     - ``clk``
     - 425, 0
     - 4000, 0
   * - ``res_*``
     - ``clk``
     - 375, 0
     - 4000, 0
   * - ``s_axi_*`` both ways
     - ``axi_clk``
     - 940, 0
     - 4000, 0
   * - ``rst_n``, ``scan_en``, ``test_mode``, scan chains 0 to 14
     - ``clk``
     - 470.5, 0
     - 4000, 0
   * - ``axi_aresetn``, scan chain 15
     - ``axi_clk``
     - 941, 0
     - 4000, 0

Both clocks are timed together with no groups (941 and 1882 ps, both 10 ns in shift), with 28 ps setup and 8 ps hold
uncertainty. Derates are 5% early and late on cells and nets, and 10% on the SRAMs, whose views are typical only. Every
input is driven by ``BUFx4_ASAP7_75t_L`` and every output sees 5 fF. The only exceptions are the case analysis on
``scan_en`` and ``test_mode`` in the two modes.

Synthesis
=========

* Slow corner (``CORNER = WC``), LVT first and SLVT allowed, ``ADDER_MAP_FILE`` empty and ``SYNTH_ARGS = -noabc``.
* ``DONT_USE_CELLS`` and ``MAKE_TRACKS`` are passed on make's command line, since the platform's config overwrites
  them. Synthesis, floorplan and placement keep the platform's bar on ``xp`` cells and add ``DFFHQx4``, ``DFFLQx4`` and
  ``DFFASRHQNx1``, which have no scan twin.
* The HB delay cells are ``xp`` cells. Freed in synthesis, they were ABC's cheapest buffer, 9,000 of them in the
  first trial netlist, so they stay barred up to placement. ``ACL_DONT_USE_HOLD`` in ``flow/tech.mk`` names the
  ``xp`` cells one by one less HB, for the stages that repair hold from the clock tree on.
* ``flow/tech.mk`` builds the macro list from the three shapes in use and drops ``fakeram_256x128`` from it, so an
  instance of the withdrawn shape has no view and stops synthesis at the hierarchy check.

Port registers
==============

Every port is registered next to its pin. Global placement pulls a port register that also feeds internal logic
towards that logic: in run 15 ``res_valid`` and ``res_status`` sat 128 um and ``hdr_ready`` 180 um from their pins, and
63 ports had a register or port buffer more than 30 um away. Right after global placement, ahead of the chain order,
``flow/port_registers.tcl`` therefore walks from each port through buffers and inverters to its register (for an
output, the register that drives it; for an input, the registers whose D pins it alone reaches). A port with any such
cell more than 15 um from its pin has all of them moved onto the pin, and ``repair_design`` then buffers the longer
internal nets. A cell on the paths of several ports goes to the mean of their pins (``s_axi_awready`` and
``s_axi_wready`` share a register). The 15 um are half of ``ACL_PORT_REGISTER_REACH``, because legalization spreads the
cells piled on the pins by up to 20 um. ``make check-floorplan`` holds every such cell within the 30 um reach.

Scan ports are left to the chains. 46 inputs meet a gate before their register: the header and AXI4-Lite handshakes,
the AXI4-Lite addresses and strobes, the resets and ``test_mode``. Their budgets cover that gate.

Scan
====

Right after the floorplan, ``flow/scan_swap.tcl`` replaces every ``DFFHQNx*`` by the ``SDFHx*`` of the same drive and
threshold and ties its SE pin to ``scan_en``. Any other flip-flop or latch stops the flow. After global placement,
``flow/scan_stitch.tcl`` stitches 16 chains by location.

* Chains 0 to 14 hold the ``clk`` flops, split into 15 strips of equal count from west to east. Chain 15 holds the
  ``axi_clk`` flops. A flop's domain is found by tracing its clock pin back through buffers and clock gates to a port,
  and a flop on neither clock stops the flow.
* Within a strip the chain runs up and down columns about 6 um wide, an even number of them, so it starts and ends near
  the south edge where its scan pins are.
* The chains invert, since SDFH has QN only. Each scan port gets a ``BUFx4`` next to its pin, because
  ``buffer_ports`` runs before the chains connect them.
* The chain order is written to ``3_scan_chains.txt`` beside the databases, one flop a line.
* After the clock tree, ``flow/cts_repair.tcl`` orders each chain again, keeping its flops and ports. The chain follows
  the tree depth first: from the scan-in buffer it takes the flops of a leaf nearest first, then moves to the nearest
  branch that still holds flops of the chain, and leaves a branch only when none are left in it. A scan link's hold
  slack is small to begin with, since a lightly loaded scan output launches in 20 to 30 ps at FF, and the 5% derates
  take more of it the higher up the tree its two clock paths part, because pessimism removal gives back only the shared
  part. At FF on run 17's tree stage, the links within a leaf had a median slack of 20.6 ps before repair and none had
  a hold cell, links between sibling leaves 3%, and links that part three or more levels up 91%, which held 4,474 of
  the 4,545 hold cells on scan inputs. The order of runs 14 to 17 (the nearest flop among those clocked within 2 ps of
  the latest) left 4,876 links parting that high. On run 16's placement the tree order gives 1,607 links between leaves,
  504 of them not between siblings, and 262 hold cells on scan inputs at the tree stage against 4,328, for 48.9 mm of
  chain against 37.9 mm. The new order is written to
  ``4_scan_chains.txt``, which the shift simulation reads from the tree stage on.

Clock trees
===========

The tree builder runs on both clocks with SLVT ``BUFx8``, ``BUFx12`` and ``BUFx16f`` buffers, clock wires estimated
as M5 (``flow/set_rc.tcl``). It takes the clock gates as macro sinks and would cluster them in fours over up to 94 um.
Such a net, once the gate moves below had joined it, carried 16 pins and 192 um of wire behind a ``BUFx8`` on run
11, and its registers came out the latest of ``clk``, at 366.6 ps. The gates are therefore clustered in twos within
40 um, and the larger buffer may drive the longer nets. With both, the tree stage's placement estimate put ``clk`` at
276.3 to 345.4 ps where the earlier settings gave 291.3 to 388.4 ps, and the stage inserted 51 hold buffers instead
of 815 (run 12). Clustering alone gave 284.2 to 371.6 ps. Routed, repaired and extracted, run 13 reached its
``clk`` registers at 264.2 to 343.9 ps. The SRAM clock pins are taken off the clock nets before the tree
(``flow/cts_macros.tcl``), because the builder otherwise gives them a macro tree of their own that clocks them apart from their drivers. After
the tree, ``flow/cts_repair.tcl`` does six things before the constraints are read again and timing is repaired.

* A register clock net with a load over 55 ps of slew at the slow corner is split, the farther half of its loads
  getting a copy of the net's driver at their centre, fed from the driver's own inputs. In run 05 one key store leaf
  net reached 61.6 ps at TT at its far end against the 60 ps limit, with 18.5 ps at its driver. Until run 14 the far
  half got a ``BUFx8`` below the driver, after the clock gates had been balanced, which clocked half of the
  ``key_builder.store[1]`` registers 36.6 ps later than the rest and 55.6 ps after the mean of the port registers at
  SS, past the port skew limit of 47 ps. The copy keeps the depth of tree that the builder balanced, and the split
  now comes first, so the gates are moved on the registers' final clocks. The 55 ps leave too little room: in run 16
  ``key_builder.store[9]``'s leaf net read 50.8 ps on the estimate, was not split, and reached 71.7 ps at TT once
  routed (design review C8, open).
* A register left alone on a far net, fewer than four loads, gets a chain of ``BUFx8`` beside it from the nearest
  tree net within 30 um that arrives before the clock's median, one buffer more until it is within half a buffer of
  the median. In run 16 the ``hdr_ready`` register, placed at its west pin where every other register is behind a
  clock gate, sat on a net 132 um long behind two wire buffers (144.6 ps of slew on the estimate). It now hangs five
  buffers below ``delaynet_14_clk``, 16 um away, at 303.1 ps against a median of 307.9 ps. A single wire from the
  nearest register net, 85 um away, read 95 ps of slew.
* Clock gates are moved to better taps. The builder treats a gate as a sink carrying the delay of the tree below it
  and balances small gated branches coarsely. In run 04 a gate of 26 registers was tapped at a leaf and its registers
  were clocked 180 ps after the median. A gate whose registers miss the median of their clock by more than 12 ps is
  moved to a pin of an ungated tree net within 50 um whose arrival makes up the difference, in three rounds.
* Each SRAM clock pin gets a ``BUFx12`` of its own beside the pin, fed from an ungated tree net. The tap is chosen so
  that the SRAM is clocked up to 10 ps before the earliest ``clk`` register that drives its inputs. Never after it,
  so that every SRAM input keeps the hold margin of a path between registers, and not much before it, because the
  address path is the tight cycle. A tap is a net, placed at its driver's output, and a net feeds one SRAM buffer
  at most. The search starts within 60 um of the driver and widens to 100, 150 and 200 um only when no nearer tap
  is early enough. Until run 14 a tap was any load pin of such a net, so SRAM buffers were tapped at the inputs of
  other SRAM buffers. In run 14 ``clknet_leaf_15_clk`` carried five of them, ``window.sram_a``'s 132 um from the
  driver, and the reroute after the repair slowed that branch by 28 ps. Four more rounds read the timing again, move the buffer of any SRAM still more than 10 ps late
  or 20 ps early, and take back a move that left it further off. In run 04 the SRAMs were hung straight on leaf nets,
  which slowed those nets' registers by up to 80 ps and took their clock slew past the limit. In run 05 a ``BUFx4``
  took 55 ps and gave 77 ps of slew into the 25 fF of an SRAM pin and its wire, and the action table's north bank
  found no early tap within 60 um (40.6 ps late after routing).
* Buffers that a move left without loads are removed.
* ``axi_clk`` gets delay buffers at its root until the mean latencies of the two clocks agree within a buffer delay,
  since the two are timed together.

Routing and repair after routing
================================

Global routing repairs timing at both corners from its own parasitics, with setup 15 ps past zero and slew and
capacitance 10% inside their limits. Run 05 lost 9 ps of setup from global route to the extracted routed block, and
60 pins crossed the slew limit there. Detailed routing and filler cells follow in the stock scripts.

``make eco`` (``flow/eco.tcl``) then reads the router's database and the SPEF that ``flow/extract.tcl`` extracts from
it with the platform's rules in a session of its own, once for each corner in turn. It then reads each SRAM's clock against the earliest ``clk`` register that drives its
inputs (``flow/eco_sram_taps.tcl``). When nothing misses and every SRAM is clocked 15 to 50 ps before that register,
the router's database file is kept as it is. Otherwise the clock buffer of each such SRAM, all found before the first
move, moves its input to another net of the ungated ``clk`` tree. The SRAM's new clock is predicted from the extracted
arrivals: its present clock, less the arrival at the buffer input, plus the arrival at the new net's driver output,
0.135 ps for each um of new stub wire from that driver and 2.1 ps. Until run 14 the new pin was any load pin of the
net, and a pin at the far end of a long net hid the wire ahead of it. The two figures are a fit to the eleven moves of runs 11 and 13. On those moves the
tap net came out 1.3 to 10.6 ps later, loaded by the buffer input and its stub, the stub cost 0.03 to 0.20 ps a um,
and the buffer's delay changed by -5.9 to +2.5 ps with its input slew. Until run 13 the model took 0.4 ps a um less
14 ps for the sharper edge that a buffer gets over a short stub after a long one, and it missed ``tree[3].hi`` by
17.1 ps in run 13, whose 5.7 um stub gave no such edge. The repair prints the predicted and landed offset of every
SRAM it moved. A pin is taken only if the prediction lies 10 to 40 ps before the
driver, aiming at 20 ps, with nearer pins preferred by 0.25 ps a um. A pin on a net that already feeds an SRAM clock
buffer is never taken, so each net takes at most one. In run 09, seven of eight moves joined such nets (one of them a
net that an earlier move had joined), the eleven SRAMs already on them came out 0.7 to 25.3 ps later after the
reroute, and hold at FF fell to -13.5 ps on 81 inputs, 76 of them of ``window.sram_a`` and ``tree[0].lo``. Those two
sat on ``clknet_leaf_0_clk``, whose ``BUFx8`` drove two moved buffers and 120 um of new stub besides sram_a's own and
took 70 ps at FF. The one move to a free net (``tree[3].lo``) landed 2.5 ps from its prediction. The clock check
allows 0 to 60 ps, but every ps that an SRAM is clocked earlier comes off the paths into it: run 08 aimed at 30 ps,
and its worst setup endpoint was the input of ``tree[5].lo``, which it had moved to 16.5 ps early. Extracted, run 06
clocked ``tree[3].lo`` 18.8 ps after its driver: the clock tree hook had found a tap 44 ps early on estimated wires
and took it back as further from its aim of 10 ps early, though it was inside the window that the clock check allows.
The 15 ps allowed for the reroute that until release 1.1 moved every clock wire: run 08 moved SRAMs only when less
than 8 ps early, and an SRAM that it left 10.0 ps early (``tree[6].lo``) came out of the reroute 0.8 ps late. They are
kept, since the moved buffer's own stub is still routed after the repair: in run 21 ``tree[3].hi`` landed 15.9 ps
later than predicted, 4.2 ps before its earliest driver. The 50 ps keep
10 ps inside the clock check, since with one SRAM to a tap net the tree stage of run 15 left ``tree[0].lo`` 58.2 ps
early on the placement estimate. The stage then
repairs slew to 30% under its limit and capacitance to 20% under it, then setup and hold (margins of 12 and 10 ps),
without pin swaps, gate cloning or buffer removal. For the hold repair the SRAM clock pins carry 16 ps of hold
uncertainty in place of 8 ps (and the 28 ps of setup uncertainty again, since a pin's uncertainty replaces the
clock's), so SRAM inputs are repaired to +18 ps. In run 13 ``window.sram_a``'s move added 96 um of stub to the net two
buffers above ``window.sram_b``'s clock, which the session cannot see, and ``sram_b`` came out 7.2 ps later, taking
its write data from +12.6 ps to +2.2 ps at FF. The reroute moves the wires of unchanged nets too. At a 20% slew
margin (256 ps), run 12 left ``net16555`` (80 loads in a 41 um column) at 253.7 ps, and it came out of the reroute at
337.0 ps at FF. Over 402 nets that read more than 150 ps before the reroute, no load slew rose by more than that factor
of 1.33, and 224 ps times 1.33 is 298 ps. Setup was repaired to +3 ps until run 12, whose worst endpoint came out of
the reroute 11.7 ps lower. With both margins, run 13 came out of the reroute with no slew pin (worst 250.8 ps at FF)
and setup at +10.3 ps. These margins were set while the stage routed every net again after the repair, and they are
kept, although the nets that the repair does not change now keep their wires and parasitics. A moved buffer input has no wire in the session, and the extracted network of its new net
does not include it, so the repair does not see the load that the stub adds to that net. In run 10 the clock gate of
``tree[1]`` on ``delaynet_1_clk``, which took ``tree[1].hi``'s buffer, kept its arrival in the repair's view and came
out 4.2 ps later after the reroute, and two scan inputs behind it that the repair had left at +5 ps ended at -2.0 ps
at FF. The hold margin was 5 ps until then. At 10 ps, run 11 repaired 490 endpoints with 134 buffers and came out
of the reroute at +2.1 ps. After the SRAM moves, the resizer's parasitic source is set to the placement estimate
without estimating any net, so that a net the repair changes is timed on estimated wire instead of none while the
others keep their extracted parasitics (set before the moves, it stopped the repair on EST-0104). Run 08 repaired at
5% margins with no wire on the changed nets; its reroute left 12 slew pins where the repair had left none, and many
unchanged nets read 240 to 300 ps against the 320 ps limit before it. A changed net with at least 24 loads and more
than 160 ps of load slew on the estimate has its loads halved across the longer side of their box until each group has
at most 16, each group behind a ``BUFx4f`` at its centre, and slew and capacitance are repaired once more
(``flow/eco_split.tcl``). Such a net is a column of loads that the router chains with an M2 jog and a via pair per
load: run 08's ``net28079`` (64 loads over 43 um) came out of the reroute at 329.8 ps at FF. Replayed on run 06's
routed database, the matching net (61 loads) read 94 ps without wire and 186 ps on the estimate; split, its groups
read 56 ps, and setup went from -0.4 to +0.7 ps (a trial session on a copy, run 09's settings). In run 09 the split
took 24 columns of 25 to 118 loads apart with 124 buffers, and the rerouted block had no slew pin at any corner.
Unchanged cells are locked while the new and resized ones are legalized. The nets that the repair changed (a new,
resized or moved cell on them, or another set of pins) then lose their wires, and only they are routed again. Every
other wire is kept as it was. Global routing ends its incremental run with ``-allow_congestion``: the kept wires use
much of its capacity, and in the tool's source its incremental update otherwise destroys the wires of the nets in
each overflowed gcell. The repair's session then finds the access points of every pin, with every net regular, and
writes the block with the changed nets unrouted (``5_4_eco_unrouted.odb``) and their names (``5_4_eco_nets.txt``).

A session of its own (``flow/eco_route.tcl``) routes them. Each kept net is held as a special net while the router
runs: its wire is detached from the net, and its segments, vias and patches are copied into special boxes, which the
router reads as fixed shapes of that net and never moves. The router runs on the stored access points
(``-no_pin_access``), and the wires are then attached again, unchanged, and the boxes removed. The wires are detached
because the router, when it writes its result, destroys the wire of every net that is not regular and routed by it.
A violation that only a kept wire can clear stays from pass to pass, so each session but the last of five stops early,
the first after five passes and the others after ten. Each pass of the first sweeps the whole block, while after
their first two passes the later sessions take seconds a pass. Where violations remain, the nets named in them lose
their wires, the kept ones among them are listed as freed (``5_4_eco_freed.txt``), and the next session routes them
with the changed nets again, on the guides that the first session saved (holding a net clears its guides). A
violation whose box touches one that the session before left is standing, since routing its own nets again did not
clear it. Every signal net with a pin or a wire shape within 1 um of a standing violation is then freed as well
(``FLW-0848``), clock nets excepted. The nets are found by the names in the router's report, which keep the
backslashes of escaped brackets (``beat_data\[365\]``). Until 610f684 the report's lines were read as Tcl lists,
which drop them, so such a net was not found and stayed held without a message. That kept the M2 short of trials 19c
and 19d through four sessions, and in run 20 it let a short between two clock nets reach the GDS. A name that is not
in the block now stops the stage. A freed net counts as a
changed wire in ``make check-wires`` below. Where the fifth session still leaves violations, every signal wire is
destroyed and the block is routed again on its guides, as until release 1.1. The antenna check and repair follow as in the route stage, and then fill
and the supplies. The repaired database replaces ``5_route.odb``, and the final stage reads it. It is written before
the block is extracted again, because ``extract_parasitics`` drops the router's patch shapes from the wires in memory:
run 07 wrote its database after that extraction and lost thousands of them (corner spacing and V1 enclosure at
sign-off). For the same reason the routed block is extracted for the repair in a session of its own
(``flow/extract.tcl``), since the repair's session keeps those wires. The stage reads ``5_3_fillcell.odb``, so it can
run again without routing again.

Until release 1.1 the stage destroyed every signal wire and routed the block again on its guides, which took as long
as the first detailed route (101 minutes in run 18). Three ways of keeping the other wires failed before the one
above, and ``runs/19_eco_routing.rst`` records them. With the kept nets as routed regular nets the router takes the
block as routed and routes only the nets without wires in its first passes, but it sweeps every gcell in each pass:
on run 18's repair its first pass took 23 minutes and 38 GB and left 5,575 violations that the kept wires blocked.
With the kept nets special but their own access search in the session, the router stopped on DRT-0300 while writing
the access points back. Runs 05 and 17 had failed in the same setting without ``-allow_congestion``, probably by the
wires that global routing destroyed, which was not reproduced.

``make check-wires`` (``scripts/compare_wires.tcl``, run by ``make signoff``) compares every signal and clock net's
wire in ``5_3_fillcell.odb`` with the one in ``5_route.odb``, as an unordered set of segments, vias and patches. The
nets in the repair's and the trim's lists may differ, and so may nets that exist in only one database. Of the other
nets at least 99% must keep their wires exactly, and the script names the worst that do not. ``make
check-wires-bad`` moves one segment of one port net by a track in a copy of the router's database and must fail.

Two more clock repairs come after the SRAM moves and before the repair of slew and timing. An SRAM still clocked more
than 50 ps before its earliest driver, because no free tap predicted 10 to 40 ps, gets a chain of ``BUFx8`` in front of
its clock buffer, one more for as long as it would still be clocked more than half a buffer before the 20 ps aim. In
run 16, ``action_table.bank1`` at the east end found no tap within 100 um, stayed 77.3 ps early and read 73.6 ps at
sign-off, past the clock check's 60 ps. Its address inputs held the block's worst setup path (+11.4 ps at SS), which
a later clock also relieves. An SRAM moved to another tap is left out, since its new stub has no wire in the session
and it reads too early: in a trial session on run 16's routed block, ``tree[0].lo`` and ``window.sram_b`` read 51 ps
early once moved, against predictions of 35 and 38 ps. Then every register clock net with more than 45 ps of slew at
SS is split in two across the longer side of its loads' box, and the driver and a copy of it, fed from the same net,
go to the centres of the halves. The tree stage splits at 55 ps on the placement estimate, and in run 16
``key_builder.store[9]``'s leaf net read 50.8 ps there, 77.8 ps at SS on the routed block and 71.7 ps at TT at
sign-off, where the limit is 60 ps. Its ``BUFx16f`` stood 26 um from the centre of its 13 registers. On run 16's final
block SS read 2 to 6% above TT on these pins.

The delay chain's new nets have no wire in the session. In run 17, timed without wire, ``action_table.bank1``'s four
buffers cost 20.5 ps a buffer once routed, against 15.8 ps in the session, so it landed 4.5 ps after its earliest
driver where 14.1 ps before was predicted. Each buffer is now counted at its delay without wire plus 4.65 ps, the
difference seen on that one chain, so that the trim normally finds nothing to do. ``make trim`` (``flow/eco_trim.tcl``)
reads the repaired block again, extracted, and takes
buffers off the clock buffer's end of a chain whose SRAM is clocked less than 10 ps before its earliest driver, as many
as bring it nearest to 20 ps before on the chain's extracted delays. It then repairs hold once more, 10 ps past zero,
since the repair sees a moved SRAM clock buffer without the wire to its new tap: in run 23 ``tree[3].hi``'s landed
17.1 ps later than predicted, and its write data from the staging words came out 10.2 ps short of hold at FF under the
skew between the clock pins. Every net first takes the guides that the repair's first routing session wrote, since
the repaired block comes from a session that clears the guides of the nets it holds, and a held net freed by a
violation must be routed on its guides. The joined and repaired nets are then routed again as in the repair stage,
with every other wire kept. Where nothing changes the repaired database is kept.

The trim's new wires give new parasitics, which the stage does not repair again, since that would take one more
repair session and routing. The final stage therefore times the filled block once more before its report (``flow/final_vt.tcl``,
``PRE_FINAL_REPORT_TCL``), on the SPEF that the repair or the trim extracted from the same wires (``5_route.spef``), and, where setup misses
by less than 2 ps of margin or a pin is over its slew limit, swaps LVT cells on those paths and those pins' drivers
for their SLVT twins, which share footprint and pins and need no new placement or routing. Registers, clock gates,
clock tree cells and SRAMs are left alone. A round that takes hold below 2 ps, and below where it stood, at either
corner is taken back, and the swaps stop. On run 06's filled block, with no repair after routing, one round of 14
swaps took setup from -5.8 to +8.3 ps with hold unchanged at +4.2 ps (a trial session on a copy). The 27 slew pins
there stayed: they are 27 of the 64 loads of one ``BUFx24`` (``place18185``), which was swapped in that round without
bringing them under the limit. In run 07, one round of 67 swaps took setup from -39.3 to +17.0 ps, with hold at +4.7
ps, and left 16 slew pins; in run 08, one round of 52 swaps took it from -35.9 to +4.4 ps, with hold at +3.4 ps, and
left 11.

Checks
======

.. list-table::
   :header-rows: 1

   * - target
     - what fails it
     - bad input
   * - ``make check-floorplan``
     - outline, utilization over 55%, rows inside a macro keep-out, a pin on the wrong side or above M6, a macro out of
       its row or orientation or rotated, a macro pin off the M4 tracks, a plain flip-flop, chains that are not 16
       domain-pure chains ending at their own ``scan_out``, SE not from ``scan_en``, routing layers outside M1 to M7,
       routed signal wires (not covered yet), M7 metal or M7 tracks within spacing of a top track, a port register or
       a buffer or inverter between it and its pin more than 30 um from the pin, an output not driven by a register
     - ``make check-floorplan-bad``, ``tests/cases/check_floorplan``
   * - ``make check-flow-reports``
     - an error in a stage log, a constraint that matches nothing, a ``check_setup`` warning such as an unconstrained
       endpoint, a power grid warning, placement violations, an illegal macro or an unconnected supply pin in
       ``3_place_checks.rpt``, a missing or unfinished log
     - ``make check-flow-reports-bad``, ``tests/cases/flow_reports``
   * - ``make check-withdrawn-macro``
     - an instance of ``fakeram_256x128`` that passes synthesis, or the same memory on two ``fakeram_256x64`` that
       fails
     - ``tests/cases/withdrawn_macro``

Each bad-input target passes only when the check fails and prints every planted fault. ``make check-flow-tests`` runs
all three. The logs under ``tests/cases/flow_reports`` are written by hand for the test.

Placed results
==============

Figures from ``make place`` and ``make place-timing`` on the RTL as of the first complete netlist, with ideal clocks and
placement parasitics. Timing rests on the SRAMs' typical-only views and is an estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells at synthesis
     - 82,138, of which 14,802 flops and 9,236 ABC buffers
   * - cells after placement
     - 78,384 and 9,083 taps, 3.6% SLVT
   * - cell area, utilization
     - 12,370 um2, 48.3% of the die with the macros
   * - setup, functional, slow corner
     - WNS -6.9 ps, TNS -12.2 ps, 2 endpoints
   * - hold, functional, fast corner
     - WNS -13.1 ps, TNS -385.6 ps, 89 endpoints, before any hold repair
   * - shift mode
     - setup +5,501 ps at the slow corner, hold +11.7 ps at the fast corner
   * - scan chains
     - 15 of 972 or 973 flops on ``clk``, 1 of 209 on ``axi_clk``
   * - run time on 8 threads
     - synthesis 2:20, floorplan 1:10, placement 11:00 to 12:00 (global placement 7:15 to 7:30)

The tight cycle is the index logic into the next level's address pins, and it is tightest from an odd (south) level
to an even (north) one. The worst input slack of each node memory pair is given below.

.. list-table::
   :header-rows: 1

   * - into level
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - slack (ps)
     - 83
     - -7
     - 94
     - 51
     - 75
     - 56
     - 89

The action table inputs have 51 ps. The header window inputs have more than 450 ps.

* Global placement ends short of its routability target (weighted congestion 1.11). A trial global route of the placed
  database, outside the flow, finished with no overflow and 20% of the tracks in use (M2 and M3 at 32%, M7 at 3%).
* The logic packs into the west two thirds of the middle band. The walker, key builder and ingress fill the west, and
  the tree levels' logic lies in columns about 17 um apart, against 28.4 um between the pairs, so the node registers of
  levels 5 to 7 sit west of their channels. A trial at ``PLACE_DENSITY`` 0.45, to spread that logic over its pairs,
  ended at WNS -41.9 ps and TNS -5,137 ps with a congestion estimate of 1.15, so the density stays at 0.60.

Sign-off before routing
=======================

``signoff run signoff/mandyas_acl.toml --early build/flow/results/asap7/mandyas_acl/base/3_place.odb`` needs these
entries in the sign-off configuration:

* ``[files]`` ``synth = "build/flow/results/asap7/mandyas_acl/base/1_synth.v"``
* ``[[mode]]`` ``func`` with ``sdc = ["flow/mandyas_acl_func.sdc"]`` and ``shift`` with
  ``sdc = ["flow/mandyas_acl_shift.sdc"]``
* a ``[[macro]]`` entry for each of the three SRAM shapes
* ``[[inserted]]`` with ``ports = ["scan_in*", "scan_out*"]``, ``hold = { scan_en = 0, test_mode = 0 }`` and
  ``stage = "layout"``

An early run with these entries on the placed database of the table above passed placement (taps), sdc, constrained
and exceptions in both modes, with 63,176 timed endpoints and one exception. It ran from a copy of the project without
the locked files beside it, so lock was not compared.

Own checks
==========

The sign-off command does not trace scan chains, count threshold flavours, look for the withdrawn SRAM shape, judge
the clock tree's latency and skew or compare the pins with ``flow/pin_order.cfg``. Five scripts in ``scripts/`` do.
Each takes its inputs as arguments and fails with a message when an input cannot be read or holds nothing to check.
The make targets are in ``scripts/checks.mk``. ``CHECK_STAGE`` picks the database (``place`` for ``3_place.odb``, the
default, ``cts`` for ``4_cts.odb`` and ``final`` for ``6_final.odb``), and ``make signoff`` runs all five on the final
one. Scratch files go to ``build/checks``.

.. list-table::
   :header-rows: 1

   * - target and script
     - what fails it
     - bad input
   * - ``make check-scan-shift``, ``check_scan_shift.sh``
     - a chain whose bits do not leave ``scan_out`` after exactly its length in the chain file, with one
       inversion per flop, or a chain file that does not name the netlist's scan flops
     - ``tests/cases/scan_shift``: chain 3 skips a flop, chain 7 has an inverter, ``scan_out[12]`` is tied low
   * - ``make check-slvt-share``, ``check_slvt_share.tcl``
     - more than 35% of the standard cells in SLVT (taps, fill and decap are not counted), a cell of unknown flavour
     - ``tests/cases/slvt_share``: three SLVT cells of five
   * - ``make check-withdrawn-absent``, ``check_withdrawn_absent.sh``
     - ``fakeram_256x128`` in the flow's netlist, among the database's masters or instances, or as a GDS cell, or a
       GDS that is named and missing
     - ``tests/cases/withdrawn_absent``: the shape in a netlist, a DEF and a GDS that ``write_gds.py`` writes
   * - ``make check-clocks``, ``check_clocks.tcl``
     - no tree, register latency or skew of either clock, an SRAM clocked after the earliest register of its clock
       that drives it or too long before it, skew between the registers of a crossing path
     - ``tests/cases/clocks``: a late branch of 16 buffers, two SRAMs, one path each way between the clocks
   * - ``make check-pin-order``, ``check_pin_order.tcl``
     - a port on the wrong edge or layer, outside its span by more than a track, out of order, listed twice or not at
       all, a listed name that is not a port
     - ``tests/cases/pin_order``: six planted faults

``make check-own`` runs the five checks and ``make check-own-tests`` the five bad inputs. Each bad-input target passes
only when its check fails and prints every planted fault.

The shift simulation writes the netlist from the database without taps, fill and decap
(``scripts/write_netlist.tcl``), takes the cell functions from the typical Liberty through Yosys and the clock gate's
latch model from the four-state check, and runs in Verilator with ``scan_en`` and ``test_mode`` high. Both clocks run,
``axi_clk`` at half the rate of ``clk`` and rising with it, and each chain gets its own pseudo-random stream. Every
chain must deliver at least 256 bits as they were sent, inverted once by each flop. A failing chain is searched for
the delay and polarity that it does have.

The clock check reads the functional constraints at the slow corner, without their OCV derates, with parasitics
estimated from placement up to the tree and the final SPEF after routing. Its limits stand at the top of the script
with their reasons: 350 ps of latency, 100 ps of skew at the registers of one clock and on a crossing path, and an SRAM
clocked no later than the earliest register of its clock that drives it and at most 60 ps before it. The clock check
fails before the tree, and the withdrawn-shape check fails before the final stage when it is given the GDS.

Results on the placed database
------------------------------

The checks ran on the placed database of the table under "Placed results".

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - passed: 16 chains, 972 or 973 flops on ``clk`` and 209 on ``axi_clk``, at least 256 bits each, 1 min 50 s
   * - SLVT share
     - passed: 2,813 of 78,384 cells (3.6%, 2.4% of the cell area)
   * - withdrawn shape
     - netlist (``1_synth.v``) and database (427 masters, 87,487 instances) clean. Fails on the missing ``6_final.gds``,
       and passes with ``CHECK_GDS=`` empty, which it then states.
   * - clocks
     - fails, since the placed database has no tree (``key_builder.capture_clk`` drives 624 clock pins)
   * - pin order
     - passed: 748 pins in 20 groups, none outside its span
