=====================================================================
Run 16: port registers at their pins, and a clock for the lone one
=====================================================================

Run 16 is ``make signoff FLOW_CORES=8 SIGNOFF_FLAGS=--record`` on a copy of run 15's build folder. Synthesis and
floorplan were current by their input hashes and were kept, so the run started at placement and ran every later stage
from the committed files: placement 9.6 min, clock tree 11.8 min, global route 9.0 min, detailed route 79.2 min
(peak 37.6 GB), repair after routing 91 min with its reroute (80.7 min, peak 39.1 GB), final stage 7.8 min, then
``signoff run`` and the project's scripts. The flow inputs of every stage are those of commit 75cf804. Two attempts before it were stopped at
placement and one at the clock tree, as told below.

It closes design review C7, the part of H2 that was a placement fault: in run 15 the ``res_valid`` and
``res_status`` registers sat 128 um from their east pins and ``hdr_ready``'s 180 um from its west pin, against the
plan's rule that every port is registered next to its pin, and 63 ports had a register or port buffer more than 30 um
from the pin.

Port registers
==============

``flow/port_registers.tcl`` runs right after global placement, ahead of the chain order. It walks from each port
through buffers and inverters to its register and moves every port with such a cell more than 15 um from the pin onto
the pin, where ``repair_design`` and the detailed placement take over:

.. code-block:: text

   [INFO FLW-0826] hdr_ready         4 cells moved to the pin, the furthest 180.4 um away
   [INFO FLW-0826] res_valid         3 cells moved to the pin, the furthest 128.1 um away
   [INFO FLW-0827] 521 port cells moved to their pins

161 ports moved: every ``res_*``, ``s_axi_rdata`` and ``s_axi_wdata`` port, ``hdr_ready``, ``s_axi_rresp``,
``s_axi_rvalid``, ``s_axi_arready`` and ``s_axi_awready``, 36 of the 512 ``hdr_data`` inputs and 6 of ``hdr_meta``.

Two attempts failed ``make check-floorplan`` on their placed block and were stopped there:

* The first moved a port only when a cell lay beyond the full reach of 30 um. Legalization then nudged
  ``s_axi_rdata[5]``'s register, which had not moved, from 29.0 to 30.3 um, and spread the cells piled on the
  ``s_axi_wdata`` pins by up to 20 um. Ports now move at half the reach.
* The second moved the register that drives both ``s_axi_awready`` and ``s_axi_wready`` to the first pin alone, since
  only that port was far, and it ended 37.8 um from the other. A cell on the paths of several ports now goes to the
  mean of all their pins.

On run 16's placed block every one of the 667 registered ports lies within 30 um; the furthest is ``s_axi_awready``
at 27.0 um, whose register also serves ``s_axi_wready`` 23 um away. ``make check-floorplan`` holds that in CI.

The lone register
=================

The third attempt ran on to global route before it was stopped. At the west pin, ``hdr_ready``'s register is the only
register near that edge that is not behind a clock gate. The tree builder hung it on the net of a buffer 275 um east,
the net repair added two wire buffers, and the tree stage printed:

.. code-block:: text

   [INFO FLW-0782] 0 clock nets split for slew, worst register clock slew now 144.6 ps

The split takes nets of four loads or more, so it had passed over the lone register. The nearest register net's
driver is 85 um away, and on the placement estimate a copy of that driver driving the 85 um alone still gave 95 ps of
slew at the register. The tree stage now hangs a register left alone on a far net on the nearest earlier tree net
within 30 um, through a chain of ``BUFx8`` beside it that stops once the register is within half a buffer of the
clock's median latency:

.. code-block:: text

   [INFO FLW-0829] ingress.hdr_ready$_SDFF_PN0_/CLK: alone on net19574 132 um from its driver, now 5 buffers below delaynet_14_clk (16 um), at 303.1 ps against a median of 307.9 ps
   [INFO FLW-0782] 0 clock nets split for slew, worst register clock slew now 54.3 ps

Routed block and repair
=======================

.. code-block:: text

   [INFO FLW-0791] routed: setup -3.2 ps (1 endpoints), hold 2.1 ps (0 endpoints), slew 14, capacitance 0
   [WARNING FLW-0797] action_table.bank1.memory clocked -77.3 ps from its earliest driver, no free tap within 100 um predicts 10 to 40 ps before it
   [INFO FLW-0800] 6 SRAM clock buffers moved to other taps
   [INFO FLW-0802] 199 buffers added to split columns of loads
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0791] repaired: setup 11.4 ps (0 endpoints), hold 7.3 ps (0 endpoints), slew 0, capacitance 0

The six moves landed -3.0 to +15.4 ps from their predictions (run 15: -6.0 to +11.3 ps). The tree stage had hung
``window.sram_b``'s clock buffer on one of the lone register's chain nets, since those are tree nets too; the repair
after routing moved it to ``clknet_leaf_30_clk``. After the reroute every SRAM is clocked 8.1 to 77.3 ps before its
earliest driver (flow figures at SS). ``action_table.bank1`` stayed 77.3 ps early: the tree stage left it 67 ps early,
and no free tap within 100 um of it predicts 10 to 40 ps before its drivers. The east end, where it sits, now holds the
result registers too.

At FF the SRAM inputs read (own probe, flow parasitics of the final block):

.. list-table::
   :header-rows: 1

   * - SRAM inputs at FF (1,796)
     - run 15
     - run 16
   * - under 0 ps
     - 0
     - 0
   * - under 10 ps
     - 0
     - 3
   * - under 20 ps
     - 21
     - 22
   * - median
     - 63.4 ps
     - 72.1 ps
   * - worst
     - +14.9 ps (``tree[3].lo``)
     - +7.3 ps (``tree[5].hi``, ``ce_in``)

The three inputs under 10 ps sit on ``tree[5].hi`` and ``tree[3].hi``, whose moves landed 15.4 and 12.8 ps later than
predicted, closer to their drivers.

Hold cells
==========

Counted by name from the stage databases: 6,543 after the tree stage, 6,701 after global route and 6,773 in the
final block (run 15: 6,825, 6,976 and 7,082). In the final block 4,458 sit directly on scan inputs (run 15: 4,693),
552 on flop data inputs, and the rest drive logic in front of such inputs (design review C1).

Port registers in the final block
=================================

Every registered port has its register and the cells between it and the pin within 27.0 um of the pin (own probe on
``6_final.odb``, the measure of ``make check-floorplan``). Read at SS on the final block:

.. list-table::
   :header-rows: 1

   * - register
     - from its pin, run 15
     - run 16
     - setup slack at D, run 15
     - run 16
   * - ``res_valid``
     - 128 um
     - 5 um
     - 172.9 ps
     - 67.8 ps
   * - ``res_status[0..3]``
     - 127 to 129 um
     - 5 um
     - 401.3 to 408.0 ps
     - 315.9 to 324.4 ps
   * - ``hdr_ready``
     - 180 um
     - 4 um
     - 178.3 ps
     - 31.8 ps

The ``hdr_ready`` and ``res_valid`` registers now carry their next state across the block, so their D inputs lost most
of their slack, which they had to spare. The paths from ``res_valid`` and ``res_status`` to the result counters have
75 to 98 ps (run 15: 87 to 184 ps). Distances are from the pin's centre to the cell's origin, slacks from an own probe
on the final block with the flow's parasitics.

Sign-off
========

.. code-block:: text

   PASS  slack        36 of 36 items passed
   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 71.689 ps (at most 60), key_builder.store[9].value[5]$_DFF_P_/CLK; 9 of 14802 pins over
         fail slew/shift/TT: 71.689 ps (at most 60), key_builder.store[9].value[5]$_DFF_P_/CLK; 9 of 14802 pins over
   SIGNOFF FAIL mandyas_acl (not signed off): 26 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   check_clocks: FAIL SRAM action_table.bank1.memory is clocked 73.6 ps before its earliest driving register, limit 60 ps
   make signoff: failed:signoff check-clocks

Run 16 is not signed off. It misses on two items, both listed in ``signoff/pending``:

* The clock slew of one key store net. ``clknet_3_2_0_key_builder.store[9].entry_clk`` is driven by a ``BUFx16f`` 25 to
  35 um from its 13 registers, and 9 of them see 60.2 to 71.7 ps at TT on the routed block. On the placement estimate
  at the tree stage the worst of them read 50.8 ps at SS, under the 55 ps at which the tree stage splits a net, so the
  net was not split. Run 15 split ``store[1]``'s net of the same shape at the tree stage and met the limit with
  48.2 ps. The routed slew came out 41% above the estimate, so the split threshold leaves too little room (design
  review C8).
* ``action_table.bank1`` clocked 73.6 ps before its earliest driver, against the clock check's 60 ps (design review
  C9).

Setup, hold, port skew, IR drop, DRC and LVS pass:

.. list-table::
   :header-rows: 1

   * - figure
     - run 15
     - run 16
   * - setup, SS / TT / FF
     - +8.8 / +141.6 / +207.3 ps
     - +11.4 / +144.1 / +210.0 ps
   * - hold, SS / TT / FF
     - +27.5 / +16.9 / +8.1 ps
     - +28.7 / +16.7 / +7.3 ps
   * - ``clk`` port skew at SS (limit 47.05 ps)
     - 24.4 ps
     - 40.4 ps (``walker.recirc4_valid``)
   * - ``clk`` registers at SS, own check
     - 262.0 to 315.5 ps, skew 53.5 ps
     - 258.9 to 319.9 ps, skew 61.0 ps
   * - worst register clock slew at TT
     - 48.2 ps
     - 71.7 ps (fails)
   * - static IR drop, VDD / VSS
     - 1.56% / 1.87%
     - 1.68% / 1.76%
   * - power at TT
     - 111.7 mW
     - 111.9 mW
   * - standard cell area
     - 13,418 um2
     - 13,393 um2
   * - hold cells
     - 7,082
     - 6,773

The other own scripts pass: ``check_scan_shift`` (16 chains), ``check_slvt_share`` (5.4% of 87,656 cells),
``check_withdrawn_absent`` and ``check_pin_order``.

Views
=====

``make views-only`` wrote run 16's views with the min libraries, and ``check-liberty`` passes at every corner: every
input, output and insertion figure agrees within 1.5 ps (``runs/16_views.rst``).

Next
====

* Split a register clock net at the tree stage from a lower slew on the estimate, or split it on the routed block in
  the repair after routing, which already reroutes every signal wire.
* Give the repair after routing a wider search for an SRAM that is clocked far before its drivers, or keep the tree
  stage from tapping the action SRAMs so early.

The routed picture is ``runs/16_routed_layout.png``.
