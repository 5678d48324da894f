==============================================================
Run 08: repair after routing with the router's patches kept
==============================================================

Run 08 is run 07 again from the router's database (run 06's ``5_3_fillcell.odb``) with the three changes that run
07 called for (commits 63e543c and 582b927): the repaired database is written before it
is extracted, the final swaps read the repair's SPEF, and the SRAM tap moves are chosen all at once with a 14 ps
correction for the sharper edge. 8 threads; ``make signoff`` ran the repair stage, the final stage, ``signoff run`` and
the own checks.

Repair after routing
====================

.. code-block:: text

   [INFO FLW-0791] routed: setup -5.8 ps (2 endpoints), hold 4.2 ps (0 endpoints), slew 27, capacitance 0
   [INFO FLW-0798] tree\[3\].tree_level.lo.memory clocked +19.8 ps from its earliest driver (299.7 ps): buffer input
                   moved from clknet_2_2_0_clk_regs to clknet_2_1_0_clk_regs beside
                   tree\[3\].tree_level.hi.memory_clock_buffer/A, 11.1 um, predicted -15.9 ps
   [INFO FLW-0800] 4 SRAM clock buffers moved to other taps
   [INFO RSZ-0038] Inserted 6 buffers in 6 nets.
   [INFO RSZ-0051] Resized 95 instances: 11 up, 0 up match, 0 down, 84 VT
   [INFO RSZ-0032] Inserted 1 hold buffers.
   [INFO FLW-0793] 258 nets changed by the repair
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0791] repaired: setup -35.9 ps (7 endpoints), hold 3.4 ps (0 endpoints), slew 12, capacitance 0

.. list-table::
   :header-rows: 1

   * - SRAM moved
     - before (ps from the driver)
     - new tap, stub
     - predicted
     - after routing
   * - ``tree[3].lo``
     - +19.8
     - ``clknet_2_1_0_clk_regs``, 11.1 um
     - -15.9
     - -7.9
   * - ``tree[4].hi``
     - -6.1
     - ``clknet_1_1_0_clk_regs``, 83.4 um
     - -25.2
     - -31.3
   * - ``tree[4].lo``
     - -7.2
     - ``clknet_1_1_0_clk_regs``, 86.9 um
     - -23.5
     - -30.4
   * - ``tree[5].lo``
     - -6.3
     - ``clknet_2_1_0_clk_regs``, 17.9 um
     - -23.9
     - -16.5

The repair again reached positive setup on its own view (+8.4 ps) and the rerouted block read -35.9 ps. After
routing, ``tree[6].lo``, which was not moved, read 0.8 ps late (10.0 ps early before), and ``tree[6].hi`` 0.4 ps
early. The moves put two buffers and 170 um of stub on ``clknet_1_1_0_clk_regs``, which had none of them in the
repair's view.

Final stage
===========

.. code-block:: text

   [INFO FLW-0811] routed: setup -35.9 ps (7 endpoints), hold 3.4 ps (0 endpoints), slew 12
   [INFO FLW-0811] round 1, 52 cells to SLVT: setup 4.4 ps (0 endpoints), hold 3.4 ps (0 endpoints), slew 11
   [INFO FLW-0812] round 2: no LVT cell left to swap

Sign-off
========

.. code-block:: text

   OPEN  electrical  slew/func/FF: 11 pins over; worst _095141_/B1 0.3298 ns (at most 0.32), _095147_/B1 0.3297 ns
   FAIL  slack       pending/setup/func/SS: nothing fails under the pending row mandyas_acl:slack:setup/func/SS:
                     remove the row
   PASS  lvs, drc (3 of 3), routing (6 of 6)
   figures: cell_area_um2=13473 power_mw=110.98 setup_slack_ns=0.004389 hold_slack_ns=0.003391
   SIGNOFF FAIL mandyas_acl (not signed off): 26 passed; failed: slack; open: electrical, record

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - run 06 (no repair after routing)
     - run 07 (patches lost)
     - run 08
   * - setup at SS (estimate)
     - -5.8 ps
     - +17.0 ps
     - +4.4 ps
   * - hold, SS and FF
     - +2.9, +4.2 ps
     - -2.7, -2.9 ps
     - +3.5, +3.4 ps
   * - data slew over 320 ps
     - 14 at TT, 27 at FF
     - 16 at FF
     - 11 at FF, up to 329.8 ps
   * - DRC, LVS, routing
     - pass
     - fail (lost patches)
     - pass
   * - clock slew at TT, port skew
     - 43.3, 28.1 ps
     - 41.7, 28.0 ps
     - 43.2, 28.6 ps
   * - IR drop VDD, VSS
     - 1.40%, 1.76%
     - 1.40%, 1.76%
     - 1.40%, 1.76%

Timing per mode and corner (sign-off, ps):

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - ``func``
     - +4.4
     - +147.3
     - +210.4
     - +3.5
     - +6.9
     - +3.4
   * - ``shift``
     - +5376.2
     - +5554.9
     - +5654.3
     - +3.5
     - +6.9
     - +3.4

Global route overflow is run 06's (0); the routed block has 0 router violations and 0 DRC markers at sign-off. The
final report counts 8,415 hold cells, 45 of them on SRAM inputs (design-review finding 17).

The slack check failed only on its pending setup row, which nothing failed any more, and that row is removed. The
open items are data slew at FF and the record. The final database is 284 MB against run 07's 254 MB: the patch shapes
are in it.

Own checks: scan shift through 16 chains, SLVT share (6.3%), the withdrawn shape and pin order pass. The clock check
fails once: ``tree[6].lo`` is clocked 0.8 ps after its earliest driver (293.4 against 292.7 ps), and ``tree[6].hi``
0.4 ps before its own. Skew is 60.3 ps in ``clk`` and 22.5 ps in ``axi_clk``, and -46.2 to 21.4 ps between them.

Still open
==========

* The repair after routing times the nets that it changes without their wire until the reroute. Setup fell from
  +8.4 ps on its view to -35.9 ps after the reroute, and the SLVT swaps of the final stage took it back to +4.4 ps.
  The swaps have now used most of the LVT cells on the worst paths.
* The SRAM tap moves land within their window, but load the nets that they join in a way the repair does not see,
  and the reroute moves the other SRAMs by up to 10 ps (``tree[6]``).
* Data slew at FF: the worst two pins (``_095141_/B1``, ``_095147_/B1``) are loads of ``net28079``, 64 loads driven
  by ``wire28081``, a ``BUFx8`` that the slew repair put after ``place18185`` and that the final stage swapped to SLVT.
  The other nine pins were not traced.

Not run: ``signoff run --record``, since the run does not pass; ``make views`` with its flow (the views were written
from this database with ``make views-only``).
