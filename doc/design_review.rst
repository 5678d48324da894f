=============
Design review
=============

The plan was read against the requirements by reviewers who had no part in it, working concrete cases through it. A
second reading of the plan added five cases (R1 to R5). Each row gives the failing case, its severity, the fix now in the
specification, and the bench run (``+test=NAME``) or flow run that covers it. The bench runs are described in the
verification notes and the flow runs in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - IPv6 behind 14 bytes of L2 with an 8-byte hop-by-hop header and a two-segment SRH at 62: the second pass's window
       cuts the active SID and misses the TCP ports, with no flag
     - serious
     - a pass that finds the SID or the L4 fields past its window adds a SID pass or an L4 pass at the chunk that holds
       them. The specification counts the passes of every chain in 128 bytes.
     - ``extensions``, and the pass-count enumeration of the reference model
   * - 2
     - a reset of one domain replays or loses an AXI handshake, since the toggles of the other side stay set
     - serious
     - both domains clear their toggles and copies while either reset is seen and for 4 ``clk`` cycles after both end.
       A transfer that the core can no longer execute is answered SLVERR. Minimum reset lengths let each domain sample
       the other's reset.
     - ``reset_axi``, ``reset_core``, ``reset_both``
   * - 3
     - a full FIFO admits a ninth packet when the head is popped for its pass, and contexts leak
     - serious
     - a packet keeps its FIFO entry until its walk ends. An arrival is admitted only while walks in progress are fewer
       than 8.
     - ``framing`` (long run of packets with three or more extension headers at full rate, free contexts back to 32)
   * - 4
     - beats out of step with the walker's slots shift the framing of every later packet
     - serious
     - beat 0 only in a slot's first cycle, beat 1 at once after it with ``hdr_last``, framing exception and discard up
       to ``hdr_last`` otherwise
     - ``framing``
   * - 5
     - a registered port ready stays high in the first reset cycle, so a beat enters logic that is being reset
     - serious
     - port flops take the pin's reset at once and the logic takes it two cycles later. The AXI slave stops accepting at
       its first edge that samples ``rst_n`` low.
     - ``reset_core``, ``reset_axi``
   * - 6
     - a 160 um core puts the north macros' M4 pins off the track grid
     - serious
     - die height a multiple of 4.32 um, core origin on the M4 grid
     - floorplan run: pin access and global route with no unreachable macro pin
   * - 7
     - a 320 um width puts the top's M7 tracks on different local indices in abutted copies, and wide M7 straps break
       spacing
     - serious
     - width a multiple of 8.64 um, 0.192 um placement pitch, M7 straps as single-track 32 nm wires
     - ``scripts/check_floorplan`` M7 track check on the floorplan and the final layout
   * - 8
     - a format or root written a word at a time keys a packet with a mixed format
     - minor
     - staging words and one commit on an even edge
     - ``tables``
   * - 9
     - non-first fragments keyed with payload as ports
     - minor
     - the walk stops with ``fragment`` and zero L4 fields
     - ``extensions``
   * - 10
     - the kit's SRAM models OR writes and wipe the array on an unknown address, and one is a stub
     - minor
     - each wrapper has our own model
     - ``tables``
   * - 11
     - reads past byte 127 reach the next context
     - minor
     - captured length clamped to 128, every fixed part and field checked against it, no chunk 4 read
     - ``extensions``
   * - 12
     - L3 offsets of 26 to 30 bytes had no path
     - minor
     - the first pass takes the whole offset range
     - ``extensions``
   * - 13
     - ten tree levels cannot meet the 20-cycle budget
     - minor
     - ``TREE_LEVELS`` lies between 6 and 9
     - no test. The latency figure of ``workload`` covers the chosen depth.
   * - 14
     - with the south orientation in the north row, address pins sit at the far end of the channel
     - minor
     - north macros MX and R180
     - placed timing of the level-to-level paths, and ``scripts/check_floorplan`` orientation check
   * - 15
     - scan flops swapped after placement add area that placement did not see
     - minor
     - swap right after the floorplan, stitch after global placement
     - CI placement check of the chains
   * - 16
     - the outline estimate and the size table disagreed
     - minor
     - outline derived from the trial netlist
     - trial synthesis record in ``runs/``
   * - 17
     - 50 ps macro hold against a fast clock-to-output needs delay on about 1,800 macro inputs
     - minor
     - room in front of each pin edge, HB delay cells freed for hold repair, no macro clocked after its drivers
     - first full pass, hold cell count in ``runs/``
   * - 18
     - the level-0 key copy is overwritten while level 0's index logic still needs it
     - minor
     - each level's key register loads on the same edge as its node register
     - ``workload`` and ``tables`` (every result checked against the model)
   * - R1
     - captured length 128, L3 offset 14, a 48-byte hop-by-hop header and an SRH at 102 with segments left 1: the pass at
       chunk 3 would read the SID from chunk 0 of the next context
     - serious
     - chunk 4 is never read. The SID's last byte is checked against the captured length, and a SID past it is zero with
       ``truncated``.
     - ``extensions``
   * - R2
     - after an odd number of requests, ``axi_aresetn`` alone clears the core's copy before the AXI toggle, which looks
       like a new request and commits half-rewritten staging words
     - serious
     - each domain detects nothing from the first edge that sees either reset until both have been released for
       4 ``clk`` cycles, with toggles and copies held at zero meanwhile
     - ``reset_axi``
   * - R3
     - port flops released two cycles before their logic accept a beat or an AXI write that is then lost
     - serious
     - port flops are held in reset while the pin or the delayed reset is asserted, and one cycle longer
     - ``reset_core``, ``reset_axi``
   * - R4
     - beat 1 left over from before a core reset is taken as a packet with a false handle
     - serious
     - a beat with ``hdr_last`` offered as beat 0 is discarded without a result
     - ``framing``, ``reset_core``
   * - R5
     - a format commit between the key build and the level-0 read pairs an old-format key with the new root
     - serious
     - the root is registered with the format on one edge and travels with the key
     - ``tables``

Later findings
==============

These came from mutant runs and reading the finished RTL, not from the review. None changes the function.

* Only contexts 0 to 7 are ever allocated. A walk holds one context, at most 8 walks are in progress, and the lowest
  free context is taken first, so the 32-context free map never runs short and its upper 24 entries stay free. The
  header window keeps 32 contexts because 64 rows is the smallest shape of the 256-bit macro. A mutant that frees the
  wrong context survives for this reason.
* The L4 "inside the window" flag of a SID or fragment pass cannot matter for UDP: after an 8-byte fragment header the
  UDP header always lies inside the window, and a SID is left to its own pass only at byte 81 or later, where the
  window runs past the captured length. The mutant on that flag survives.
* The 4-cycle hold-off of the core side of the handshake is never seen at the ports within the minimum reset lengths,
  because the AXI side's own hold-off already covers it. It is kept because the specification states it.

Closure and hand-off findings
=============================

A reading of the records, layout pictures, flow scripts and integration notes at the end of run 13 gave the cases
below, run 14 added C5 and C6, run 15 added C7, run 16 added C8 and C9, run 19 added C10, and a reading of the
integration notes after run 21 added H5. Rows C1 to C10 concern closure, rows H1 to H5 the hand-off views. Figures name
the run that measured them.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - no.
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - C1
     - the final report of run 13 counts 9,994 hold cells, while the logs of the stages that built the block report
       about 260 hold buffers
     - serious
     - The count is right and the logs are not: the repair prints the buffers of its last pass only (``RSZ-0032``),
       and the tree stage of run 13 ran five passes of 8,526, 294, 303, 416 and 51 buffers. Named by stage from the
       stage databases, run 13 has 9,608 hold cells from the tree stage, 239 from global route and 147 from the repair
       after routing (run 12's repair is not in it, since run 13 started again from the router's database). By what
       they protect, 7,196 sit directly on scan inputs, 549 on flop data inputs, 61 on SRAM inputs, and 2,188 drive
       logic in front of flop inputs (571 of those also feed a scan input, 356 an SRAM input, 11 a clock gate
       enable). None is on an output port. Skew between clock leaves is not the main cause: at FF the scan links with a
       hold cell have a mean skew of +0.7 ps, those without one -0.8 ps. A first fix ordered the chains again on the
       tree by clock arrival, so that each link runs from a flop clocked later, or at most 2 ps earlier, than the one
       it feeds (run 14: 7,137 hold cells at the tree stage against 9,608). The cause of the rest was measured on run
       17 at FF: where a link's two clock paths part. Links within one leaf had a median slack of 20.6 ps before
       repair and none had a hold cell, links between sibling leaves 3%, and links whose paths part three or more
       levels above the leaf 91%, because the 5% derates act on the unshared part of both paths and pessimism removal
       returns only the shared part. The arrival order left 4,876 such links, and they carried 4,474 of the 4,545
       hold cells on scan inputs. A scan margin apart from the functional one would not have reached it: links within
       20 ps changed by at most -6.8 ps from the tree stage to sign-off, but even a zero margin would have left an
       estimated 1,840 links needing a cell. Each chain now follows the tree depth first, keeping its flops and its
       ports (``flow/cts_repair.tcl``). On run 16's placement the tree stage then left 2,441 hold cells, 262 on scan
       inputs, against 6,543 and 4,328
     - run 14: 7,480 hold cells against 9,994, 4,599 of them on scan inputs against 7,196; run 15: 7,082, 4,693 on
       scan inputs; run 16: 6,773, 4,458 on scan inputs; run 17: 6,778, 4,463 in front of scan inputs (``make
       hold-cells``); run 18, from an empty build folder: 2,657, 359 in front of scan inputs, 270.9 um2 against
       691.5 um2, and hold at FF +4.7 ps in both modes. Fixed
   * - C2
     - ``tree[3].hi`` was clocked 18 ps later than the repair after routing predicted, in runs 12 and 13, and ended
       0.9 ps before its earliest driver
     - serious
     - Measured on the eleven SRAM moves of runs 11 and 13 at SS, before the repair and on the final block, the tap
       net came out 1.3 to 10.6 ps later because the buffer input and its stub load it, the stub cost 0.03 to
       0.20 ps a um, and the buffer's own delay changed by -5.9 to +2.5 ps. The prediction took 0.4 ps a um of stub
       less 14 ps for a sharper edge, a term taken from moves that left long stubs for short ones. ``tree[3].hi`` moved
       from a 30 ps edge to a 34 ps one over 5.7 um, so the 14 ps never came and it landed +17.1 ps off. The
       prediction is now the tap's arrival plus 0.135 ps a um plus 2.1 ps, a fit to those eleven moves, whose errors
       go from -15.4 to +17.1 ps to -7.5 to +10.8 ps. The fit is judged on the moves it was fitted to. The repair
       now prints the predicted and landed offset of every SRAM it moved (``FLW-803``).
     - run 14: its six moves landed -7.5 to +12.5 ps from their prediction. Four SRAMs found no tap in the window and
       stayed, which led to C5
   * - C3
     - the worst hold at FF, +2.2 ps from ``ingress.beat_data[203]`` into ``window.sram_b``, lies on SRAM arcs that
       are known only at typical, and the repair after routing had left it at +12.6 ps
     - serious
     - Compared path by path on run 13, the data path did not change (3.2 ps faster after the reroute), and the SRAM
       was clocked 7.2 ps later. ``window.sram_a``'s buffer had moved onto ``delaynet_22_clk`` with 96 um of stub,
       which added 17.6 fF to the net two buffers above ``sram_b``'s clock. The repair session cannot see a moved
       buffer's stub, so it left the path at +12.6 ps. For the hold repair after routing, the SRAM clock pins now carry
       16 ps of hold uncertainty in place of 8 ps, so SRAM inputs are repaired to +18 ps and keep +7 ps through a
       shift as large as the largest seen (10.6 ps). At FF in run 13, 20 of the 1,796 SRAM inputs were under 10 ps
       (19 of them ``sram_b`` write data), 89 under 20 ps, and the median was 63.7 ps.
     - run 14: ``sram_b``'s worst input +19.1 ps at FF, and every SRAM input outside C5 +13.0 ps or more; run 15:
       +14.9 ps or more; run 16: +7.3 ps (``tree[5].hi``), 3 inputs under 10 ps, on the two SRAMs whose moves after
       routing landed 12.8 and 15.4 ps later than predicted
   * - C4
     - no ``make signoff`` from an empty build folder had been run at the head; run 13 was assembled from the builds of
       runs 09, 12 and 13
     - serious
     - run 14 is ``make signoff`` at commit 1b726b4 in a new, empty build folder. Its placement equals run 09's in
       every instance, its synthesized netlist equals run 13's but for source paths, and it reached the routed block
       with setup +3.5 ps and hold -0.6 ps. It does not sign off, because of C5; the misses are in ``signoff/pending``
     - run 14
   * - C5
     - run 14: ``window.sram_a`` and ``tree[0].lo`` were clocked 4.0 and 8.9 ps before their drivers, found no tap
       whose prediction lay 10 to 40 ps early, stayed, and came out of the reroute at +31.9 and +23.4 ps, so 64 of
       their inputs miss hold at FF by up to 13.1 ps and the clock check fails
     - serious
     - Both buffers hung on ``clknet_leaf_15_clk``, 132 and 93 um west of its driver, with three more SRAM buffers:
       the tree stage took any load pin of a tree net as a tap, so SRAM buffers were tapped at the inputs of other
       SRAM buffers, each adding its stub to the far end of a branch that was already long. The reroute laid that
       branch with more resistance: at SS the arrival at ``sram_a``'s buffer went from 244.5 to 272.3 ps and its
       slew from 85.9 to 154.6 ps. Fixed at the tree stage: a tap is now a net, placed at its driver, and a net feeds
       one SRAM buffer at most. The repair after routing measures its stub from the tap net's driver too, and moves
       an SRAM clocked more than 50 ps before its earliest driver as well as one less than 15 ps before it, since
       with one SRAM to a net the tree stage can leave an SRAM near the clock check's 60 ps
     - run 15: after the reroute every SRAM is clocked 11.7 to 47.9 ps before its earliest driver (flow figures at
       SS); the four moves landed -6.0 to +11.3 ps from their prediction
   * - C6
     - run 14: port skew of ``clk`` at SS is 55.6 ps against 47.05 ps, at ``key_builder.store[1].value[11]``
     - serious
     - The tree stage split the one register clock net over 55 ps of slew by putting a ``BUFx8`` below its driver for
       the farther half of its loads, after the clock gates had been balanced. That clocked half of the
       ``key_builder.store[1]`` registers 36.6 ps later than the rest. The far half now gets a copy of the net's
       driver, fed from the driver's own inputs, so both halves keep the depth of tree that the builder balanced, and
       the split comes before the clock gates are moved
     - run 15
   * - C7
     - run 15: the ``res_valid`` and ``res_status`` registers sit 128 um from their east pins and ``hdr_ready``'s
       180 um from its west pin, against the plan's rule that every port is registered next to its pin; 63 ports
       have a register or port buffer more than 30 um from the pin
     - serious
     - Global placement pulled each register towards the internal logic it also feeds (the result counters, the
       ingress allocation). ``flow/port_registers.tcl`` now moves every port whose register, or a buffer or inverter
       between register and pin, lies more than 15 um from the pin onto the pin, right after global placement and
       ahead of the chain order, and ``make check-floorplan`` fails on any such cell more than 30 um away. The move
       left the ``hdr_ready`` register alone in the west, where every nearby register is behind a clock gate: the
       tree builder hung it on a net 132 um long behind two wire buffers, 144.6 ps of clock slew on the placement
       estimate. The tree stage now hangs such a lone register on the nearest earlier tree net within 30 um through a
       chain of ``BUFx8`` that brings it to the clock's median latency (5 buffers, 303.1 ps against 307.9 ps)
     - CI placement check; run 16
   * - C8
     - run 16: clock slew 71.7 ps at TT against 60 ps on 9 registers of ``key_builder.store[9]``, whose leaf net's
       ``BUFx16f`` sits 25 to 35 um from its 13 registers
     - serious
     - The tree stage splits a register clock net whose slew on the placement estimate exceeds 55 ps. This net read
       50.8 ps at SS there and 77.8 ps at SS once routed. The repair after routing now splits every register clock net
       over 45 ps at SS on the extracted block in two, with the driver and a copy of it at the centres of the halves,
       ahead of its reroute. Run 17 split five such nets (48.1 to 77.8 ps), and the worst register clock slew after the
       reroute was 43.1 ps at SS
     - run 17: clock slew 40.3 ps at TT at sign-off, both modes pass
   * - C9
     - run 16: ``action_table.bank1`` is clocked 73.6 ps before its earliest driving register, against the clock
       check's 60 ps
     - minor
     - The tree stage left it 67 ps early, and the repair after routing found no free tap within 100 um that predicts
       10 to 40 ps before its drivers. The repair now puts a chain of ``BUFx8`` in front of such an SRAM's clock buffer.
       Timed without wire in the session, run 17's four buffers were predicted to bring it to 14.1 ps early, and it
       landed 4.3 ps after its driver: routed, the chain cost 20.5 ps a buffer on average against 15.8 ps. A trim stage after
       the repair reads the chain again on the extracted block and takes buffers off where the SRAM landed less than
       10 ps early; it removed one, predicted 16.2 ps early, and the SRAM landed 16.4 ps early. Since run 18 each
       chain buffer is timed at its delay without wire plus 4.65 ps, the difference on run 17's chain, so that the
       trim normally keeps the repaired block
     - run 17: clock check passes, ``action_table.bank1`` 15.6 ps before its earliest driver, every SRAM 6.0 to
       47.3 ps before; run 18: three buffers predicted 20.2 ps early, landed 15.2 ps early, and the trim kept the
       repaired block
   * - C10
     - release 1.1 (run 18): the repair after routing destroys every signal wire and routes the block again, 101.2
       of its 114 min in a build of 4 h 56 min, so any later fix costs a full route and moves every wire
     - minor
     - Only the nets that the repair changed are routed again (``flow/eco_route.tcl``): every other routed net is held
       as a special net, its wire detached and its shapes copied into special boxes, while the router runs on stored
       access points, and the wire is attached again afterwards. Violations left after a session free the nets that
       they name for a further session, up to five, with every signal net within 1 um of a violation that stands
       from the session before, and only if the fifth leaves violations is every net routed again. The routed block is extracted in a session of its own, since extraction drops patches from the wires
       in memory. ``make check-wires`` counts the nets whose wires changed
     - run 19 (trials, ``runs/19_eco_routing.rst``); runs 20 and 21 (``runs/20_release_1_2.rst``): 99.91% of the
       untouched nets keep their wires, ``make check-wires`` in ``make signoff``. Fixed, with the routing at 26.1 min
       against a 20 min target
   * - H1
     - the LEF gave the exact shapes of every layer, so a top router saw every free track of M1 to M7 over the block;
       read on run 13's LEF, its merged obstructions blocked 362 of the top's M7 tracks and covered 744 pin shapes
     - serious
     - ``flow/write_abstract.tcl`` writes the abstract: M1 to M6 obstructed over the whole block, cut back around each
       pin by its layer's spacing; M7 obstructed except an opening of wire width plus twice the spacing (96 nm) on
       every top track, south edge to north edge; M8 straps as obstructions; the supply pins as the M9 straps. The
       writer stops if any M7 shape of the block lies in an opening. ``scripts/check_abstract.tcl`` reads the written
       LEF and fails on a blocked top track, an open area of M1 to M7, or a pin off its side, layer or span in the pin
       order; its bad inputs are in ``tests/cases/abstract/``
     - ``make check-abstract`` on the views of run 14, ``make check-abstract-bad`` in CI
   * - H2
     - the timing models had not been compared with the flat routed block; a top timed against them could read the
       block differently
     - serious
     - ``scripts/compare_liberty.tcl`` times the flat block and its model at each corner under the same constraints,
       transition and load, and fails on a difference over 2 ps (the model comes from the same timer and parasitics,
       so only table interpolation and the slew at the pin should differ, about 1 ps each). On run 13's models at TT
       it found four causes, all now fixed. The output load of the constraints stayed in the reduced parasitics while
       the model was written, so every clock-to-output held 5 fF twice (3.8 to 14.7 ps late); the views constraints
       now set no load. The ``res_valid`` and ``res_status`` registers and port buffers sat about 110 um from their
       pins, so the model, which puts the top's load at the buffer, missed that wire and read 3.7 to 6.5 ps early; the
       port registers now stand at their pins (C7). The writer gives late arcs only, and the timer takes the high end
       of each cell pin's capacitance range for late paths and the low end for early ones, so the block's earliest
       clock to output was 6.4 to 10.9 ps before the model's at FF (run 15). Each corner now also has a min library:
       the model with the outputs' arcs written from a session at the low end of the ranges, which the top reads with
       ``read_liberty -min``; the inputs keep the model's setup and hold, since the low end also makes the inside
       clock early and input hold 5 to 7 ps too easy. The model's minimum ``clk`` insertion is the earliest clock pin
       with a check, an SRAM; the comparison measured registers only on the block, and now measures the same pins on
       both sides. On run 16's views every figure agrees within 1.5 ps at every corner
     - ``make check-liberty`` on run 16's views: passes at SS, TT and FF
   * - H3
     - the integration notes asked for an origin on a 0.192 um pitch, which aligns the top's M7 tracks only
     - minor
     - the legal origin steps are derived in the integration notes from the rows, the site and every routing layer's
       pitch: 8.64 um in x and in y. The block may be placed in R0 only
     - integration notes, Placement
   * - H4
     - the README picture was dominated by power straps and routes, so the floorplan did not read at its size
     - minor
     - ``scripts/floorplan_picture.py`` renders ``doc/floorplan.png`` from the final DEF with each macro named by its
       unit, the standard cells as a density map, the pin sides marked, and no power grid or routes; the routed
       picture stays in ``runs/``
     - run 14's picture, drawn again from run 16
   * - H5
     - the integration notes asked the top to balance each clock pin to its register mean, which brings ``axi_clk``'s
       pin 29.8 ps before ``clk``'s at SS (run 21), while the block timed the paths between the two clocks with both
       pins at phase 0. The worst of them, the staging words into ``tree[3].hi``'s write data, had 3.9 ps of hold at
       FF, so a wrong node could be written
     - serious
     - the top brings the two pins within 20 ps of each other, derived in the integration notes. Both sign-off modes
       and the flow from the repair after routing on time every path between the clocks with that skew as an
       inter-clock uncertainty (``flow/mandyas_acl_pin_skew.sdc``), and the repair closes them on the routed block.
       The timing models leave the skew out, and the hand-off constraints state it
     - runs 22 and 23 (``runs/22_clock_pin_skew.rst``), ``make crossing-timing``
