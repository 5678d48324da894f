===============================================
Run 07: repair after routing, run to its end
===============================================

Run 07 is run 06's routed block (the router's ``5_3_fillcell.odb``) taken through the repair stage after routing to
its end for the first time, then through the final stage with the threshold-voltage swaps and ``signoff run``, with
the flow of commit 8dafad4, 8 threads. It decided three changes, listed at the end, which run 08 carries.

Repair after routing
====================

.. code-block:: text

   [INFO FLW-0791] routed: setup -5.8 ps (2 endpoints), hold 4.2 ps (0 endpoints), slew 27, capacitance 0
   [INFO FLW-0798] tree\[3\].tree_level.lo.memory clocked +19.8 ps from its earliest driver (299.7 ps): buffer input
                   moved from clknet_2_2_0_clk_regs to clknet_1_0_0_clk_regs beside clkbuf_2_0_0_clk_regs/A, 21.0 um,
                   predicted -31.6 ps
   [INFO FLW-0800] 3 SRAM clock buffers moved to other taps
   [INFO RSZ-0038] Inserted 6 buffers in 6 nets.
   [INFO RSZ-0051] Resized 139 instances: 14 up, 0 up match, 0 down, 125 VT
   [INFO RSZ-0032] Inserted 1 hold buffers.
   [INFO FLW-0793] 370 nets changed by the repair
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0791] repaired: setup -39.3 ps (11 endpoints), hold 3.7 ps (0 endpoints), slew 18, capacitance 0

The stage took 95 minutes, most of it in the full reroute, which ended with no router violations. The repair reached
+3.3 ps of setup on its own view, and the rerouted block read -39.3 ps. The worst path runs from a ``tree[0]`` cut
register through ``place18185`` (``BUFx24``) to ``tree[1].hi`` ``addr_in[7]``. The slew repair had put a ``BUFx8``
(``wire28081``) after that ``BUFx24`` to drive its 64 loads, and the extracted wire gave 124.7 ps of slew there and
112 ps through the next gate. In the repair's own view the new nets carried no extracted wire.

.. list-table::
   :header-rows: 1

   * - SRAM moved
     - before (ps from the driver)
     - predicted
     - after routing
   * - ``tree[3].lo``
     - +19.8
     - -31.6
     - -44.6
   * - ``tree[4].hi``
     - -6.1
     - -47.3
     - -58.0
   * - ``tree[5].lo``
     - -5.2
     - -33.8
     - -49.8

The three moved SRAMs came out 11 to 16 ps earlier than predicted. ``tree[4].lo`` was not moved: it read 7.2 ps
early before any move, and past the 8 ps mark once ``tree[4].hi`` had left its net, with that net's extracted wire
still in place. After routing it was 0.1 ps late.

Final stage
===========

.. code-block:: text

   [INFO FLW-0811] routed: setup -39.3 ps (11 endpoints), hold 3.7 ps (0 endpoints), slew 18
   [INFO FLW-0811] round 1, 67 cells to SLVT: setup 17.0 ps (0 endpoints), hold 4.7 ps (0 endpoints), slew 16
   [INFO FLW-0812] round 2: no LVT cell left to swap
   [INFO FLW-0781] hold cells: 8415, on macro inputs: 45, HB delay cells in the design: 8417

Sign-off
========

.. code-block:: text

   OPEN  electrical  slew/func/FF: 16 pins over; worst _119227_/A1 0.3313 ns (at most 0.32)
   FAIL  slack       hold/func/FF: -0.002888 ns (at least 0), scan_in[9] to recirc_fifo.order[5][1]$_DFFE_PP_/SI;
                     1 of 31481 endpoints miss
   FAIL  lvs         gds/wires: 14 wires, vias or pins of the database are missing from the GDS
   FAIL  drc         rule/V1.M2.EN.2: 33253; rule/M3.S.6: 3330; rule/M2.S.6: 617 and 4 more rules; stock blocks have none
   FAIL  routing     rules/Corner_Spacing/M3: 8201 ... note: no wire has a patch: extract_parasitics drops them,
                     so write the database and the DEF before it
   figures: cell_area_um2=13473 power_mw=110.98 setup_slack_ns=0.016986 hold_slack_ns=-0.002888
   SIGNOFF FAIL mandyas_acl (not signed off): 23 passed; failed: routing, drc, lvs, slack; open: electrical, record

Setup passed at every corner and mode (+17.0 ps at SS). The own checks passed scan shift, SLVT share (6.4%), the
withdrawn shape and pin order; the clock check failed on ``tree[4].lo``, 0.1 ps after its driver.

Causes
======

* The repair stage wrote its database after extracting the rerouted block, and the final stage's swaps extracted the
  block again before the final report wrote it. ``extract_parasitics`` drops the router's patch shapes from the wires
  in memory, so both databases lost them: the corner spacing, end-of-line and V1 enclosure markers at sign-off, and
  the 14 wire pieces missing from the GDS. The same sign-off version (1.6d), run with ``--only drc,lvs`` on run 05's
  GDS, whose wires came straight from the router, passed both.
* The hold miss is an input path: ``scan_in[9]`` through its port buffer to a scan input under
  ``clknet_1_0_0_clk_regs``, which carried two moved SRAM clock buffers and their stubs (68 um in all) after the
  repair. The repair saw that net without the new stubs.
* The slew misses are loads of ``load_slew28083`` (a ``BUFx8`` that the slew repair added), rerouted after the
  repair that sized it.

Changes for run 08
==================

* ``flow/eco.tcl`` writes the repaired database before extracting it, and a kept database is copied as a file.
* ``flow/final_vt.tcl`` reads the repair stage's SPEF of the same wires, and extracts nothing.
* ``flow/eco_sram_taps.tcl`` moves every SRAM that was found late before the first move, and takes 14 ps off its
  prediction for the sharper edge of a short stub.

Not changed, and still open: the repair's blind spot for the nets that it changes (they carry no extracted wire
until the reroute), and slew on nets that the slew repair itself buffers.
