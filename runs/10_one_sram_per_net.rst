====================================================================
Run 10: one SRAM per tap net, hold short by 2 ps, clock latency over
====================================================================

Run 10 is the repair after routing of commit 7d96439 on run 09's routed block (the route stage was not run again),
then ``make signoff FLOW_CORES=8 SIGNOFF_FLAGS=--record``, which ran the final stage, ``signoff run`` and the own checks.
The only change from run 09 is the rule that a net feeding an SRAM clock buffer is never the target of a move. The
final stage took 8 minutes and ``signoff run`` 25.

Every SRAM now comes out clocked before its drivers, and every sign-off check passes but hold at FF, which misses by
2.0 ps on two scan inputs. The own clock check fails on latency and skew, which the SRAM moves did not cause.

Repair after routing
====================

.. code-block:: text

   [INFO FLW-0798] tree\[0\].tree_level.hi.memory clocked -3.9 ps from its earliest driver (332.2 ps): buffer input
                   moved from clknet_leaf_16_clk to delaynet_16_clk beside clkbuf_leaf_14_clk/A, 90.5 um, predicted -35.0 ps
   [WARNING FLW-0797] tree\[0\].tree_level.lo.memory clocked -3.2 ps from its earliest driver, no free tap within
                   100 um predicts 10 to 40 ps before it
   [INFO FLW-0798] tree\[1\].tree_level.hi.memory clocked +8.1 ps from its earliest driver (321.7 ps): buffer input
                   moved from clknet_leaf_16_clk to delaynet_1_clk beside delaybuf_2_clk/A, 51.4 um, predicted -25.9 ps
   [INFO RSZ-0032] Inserted 88 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0791] repaired: setup 8.0 ps (0 endpoints), hold -2.0 ps (2 endpoints), slew 0, capacitance 0

Four SRAMs moved (``tree[0].hi``, ``tree[1].hi``, ``tree[1].lo``, ``tree[3].lo``) and four found no free tap
(``tree[0].lo``, ``tree[5].hi``, ``tree[7].lo``, ``window.sram_b``). After the reroute every SRAM was clocked 10.6 to
49.9 ps before its earliest driver in the repair's view; the own check, without derates, reads 10.1 to 47.6 ps.

Sign-off
========

.. code-block:: text

   OPEN  slack       34 of 36 items passed
         fail hold/func/FF: -0.002007 ns (at least 0), tree[0].tree_level.node_action[8]$_DFF_P_/QN to
              tree[1].tree_level.node_action[7]$_DFF_P_/SI; 2 of 31481 endpoints miss, by 0.00329 ns in all
   FAIL  record      pending/*: nothing fails under the pending row mandyas_acl:record: remove the row
   figures: cell_area_um2=13569 power_mw=111.17 setup_slack_ns=0.007973 hold_slack_ns=-0.002007
   SIGNOFF FAIL mandyas_acl (not signed off): 27 passed; failed: record; open: slack

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - run 09
     - run 10
   * - setup at SS, TT, FF (estimate)
     - +2.7, +151.5, +216.2 ps
     - +8.0, +153.0, +216.5 ps
   * - hold at SS, TT, FF
     - +9.1, +6.5, -13.5 ps (81 endpoints)
     - +16.2, +5.6, -2.0 ps (2 endpoints)
   * - data slew over 320 ps
     - none; worst 312.5 ps at FF
     - none; worst 298.7 ps at FF
   * - clock slew at TT, port skew ``clk`` at SS
     - 52.1, 30.3 ps
     - 51.4, 40.0 ps (limit 47.05)
   * - IR drop VDD, VSS
     - 1.44%, 1.76%
     - 1.40%, 1.76%
   * - DRC, LVS, routing
     - pass
     - pass

The two hold misses are the scan inputs of ``tree[1].tree_level.node_action[7]`` and ``[5]``, fed straight from the
``QN`` of the ``tree[0]`` register beside them. Their capture clock runs through ``delaynet_1_clk``, the net that the
repair gave ``tree[1].hi``'s buffer with a 51 um stub. Against the same path before the repair, the capture clock came
out 4.2 ps later at FF and the launch clock 4.1 ps earlier, so a path repaired to +5 ps ended at -2.0 ps. A probe
session on the routed block shows why the repair did not see it: after the buffer input was moved, the clock gate of
``tree[1]`` kept its arrival (243.5 ps at WC) and the SRAM's clock pin read 53.7 ps earlier, because the moved pin has
no wire in the session and the extracted network of the tap net does not include it. ``est::estimate_parasitic_net`` on
the two nets changed neither figure.

Own checks
==========

Scan shift (16 chains), SLVT share (6.1%), the withdrawn shape and pin order pass. The clock check fails twice:

.. code-block:: text

   clk           14593  267.4  318.3  369.6  102.2
   check_clocks: FAIL clk reaches a register after 369.6 ps, limit 350 ps
   check_clocks: FAIL clk has 102.2 ps of skew at its registers, limit 100 ps

No SRAM is clocked after its drivers. 1,240 registers arrive after 350 ps, all behind 14 clock gates, and the same
branches were late before the repair (370.4 ps on run 09's routed block), so the SRAM moves did not cause it:

.. list-table::
   :header-rows: 1

   * - gates (registers over 350 ps)
     - fed from
     - latest
   * - seven of ``recirc_fifo.entry[*]``: six ``state_gate`` and ``entry[4].sid_gate`` (680)
     - ``clkbuf_leaf_16_clk``
     - 369.6 ps
   * - ``recirc_fifo.entry[0,1,6,7].sid_gate`` (477)
     - ``clkbuf_leaf_0_clk``
     - 360.8 ps
   * - ``walker.first0_gate`` (28)
     - ``delaynet_17_clk``
     - 364.1 ps
   * - ``recirc_fifo.entry[0].static_gate`` (54)
     - ``delaybuf_16_clk``
     - 353.7 ps

``delaybuf_17_clk`` (a ``BUFx8``) drives 16 pins spread over 124 um in x, 61.5 fF, with 94.8 ps of slew at SS, and
the wire to ``clkbuf_leaf_16_clk`` adds 40.7 ps. ``clkbuf_leaf_16_clk`` in turn drove 47.2 fF in 57.8 ps on the
routed block, where the clock tree stage had hung four SRAM clock buffers on it (``window.sram_b``, ``tree[0].lo``,
``tree[0].hi``, ``tree[1].hi``), after its clock gate balance. The earliest register (267.4 ps) sits behind
``entry[1].static_gate`` on ``delaynet_17_clk`` itself.

Fix that followed
=================

The repair after routing now repairs hold to +10 ps (commit after this record), which covers the 8.3 ps shift that
run 10 measured on the tap net that a move loaded. The clock latency needs the clock tree stage: the gate balance
has to follow the SRAM taps, and the SRAM taps need the one-SRAM-per-net rule there as well. Neither has been run.

Not run: ``make views`` on this database.
