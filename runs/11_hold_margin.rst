=====================================================
Run 11: hold repaired to +10 ps, sign-off passes
=====================================================

Run 11 is ``make signoff FLOW_CORES=8 SIGNOFF_FLAGS=--record`` at commit 56c6f60: the repair after routing on run
09's routed block (the route stage was current and not run again), the final stage, ``signoff run`` and the own checks.
The only change from run 10 is the hold margin of the repair, 10 ps in place of 5. The repair took 91 minutes with its
full reroute, the final stage 9 and ``signoff run`` 26. ``signoff run`` then failed only on the pending rows of hold
and of the record, which nothing failed any more. Those rows were removed, ``runs/signoff.csv`` from ``--record`` was
kept, and ``make signoff FLOW_CORES=8`` ran ``signoff run`` and the own checks again on the same database.

Sign-off passes. The own clock check still fails on the latest ``clk`` register.

Repair after routing
====================

The SRAM moves were those of run 10, since the stage reads the same routed database with the same rules.

.. code-block:: text

   [INFO FLW-0800] 4 SRAM clock buffers moved to other taps
   [INFO RSZ-0038] Inserted 45 buffers in 37 nets.
   [INFO FLW-0802] 124 buffers added to split columns of loads
   [INFO RSZ-0046] Found 490 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 134 hold buffers.
   [INFO FLW-0793] 1172 nets changed by the repair
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0791] repaired: setup 6.3 ps (0 endpoints), hold 2.1 ps (0 endpoints), slew 0, capacitance 0

At the 10 ps margin, 490 endpoints were below it against 89 at 5 ps, and the repair added 134 hold buffers against
88. The final report counts 9,538 HB delay cells (run 10: 9,157), 15 of them on SRAM inputs. The final stage found no
setup path within 2 ps of its margin and swapped no cell.

Sign-off
========

.. code-block:: text

   FAIL  slack       pending/hold/func/FF: nothing fails under the pending row mandyas_acl:slack:hold/func/FF: remove the row
   FAIL  record      pending/*: nothing fails under the pending row mandyas_acl:record: remove the row
   figures: cell_area_um2=13608 power_mw=111.18 setup_slack_ns=0.006321 hold_slack_ns=0.002065
   SIGNOFF FAIL mandyas_acl (not signed off): 27 passed; failed: slack, record

   (pending rows removed, runs/signoff.csv kept, signoff run again on the same database)
   PASS  slack       36 of 36 items passed
   PASS  record      16 of 16 items passed
   SIGNOFF PASS mandyas_acl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The worst hold path at FF is now a functional one, ``tree[0].tree_level.out_handle[11]`` to the same bit of
``tree[1]``, at +2.1 ps. That is thin for a chip top whose flat timing reads hold inside a block a few ps worse than
the block alone, and it is the figure to watch when the tree changes.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - run 10
     - run 11
   * - setup at SS, TT, FF (estimate)
     - +8.0, +153.0, +216.5 ps
     - +6.3, +155.3, +220.7 ps
   * - hold at SS, TT, FF
     - +16.2, +5.6, -2.0 ps (2 endpoints)
     - +15.8, +11.0, +2.1 ps
   * - data slew over 320 ps
     - none; worst 298.7 ps at FF
     - none; worst 283.7 ps at FF
   * - clock slew at TT, port skew ``clk`` at SS
     - 51.4, 40.0 ps
     - 50.8, 36.6 ps
   * - IR drop VDD, VSS
     - 1.40%, 1.76%
     - 1.40%, 1.76%
   * - DRC, LVS, routing
     - pass
     - pass
   * - cell area, power at TT
     - 13,569 um2, 111.17 mW
     - 13,608 um2, 111.18 mW

Own checks
==========

Scan shift (16 chains), SLVT share (6.1%), the withdrawn shape and pin order pass. The clock check fails once:

.. code-block:: text

   clk           14593  267.0  318.4  366.6   99.6
   check_clocks: FAIL clk reaches a register after 366.6 ps, limit 350 ps

Skew is now within its 100 ps, and every SRAM is clocked 11.1 to 47.3 ps before its earliest driver. The late
registers are those of run 10: behind the clock gates of the recirculation FIFO entries and of ``walker.first0``, fed
from ``clkbuf_leaf_16_clk``, ``clkbuf_leaf_0_clk`` and ``delaynet_17_clk``. On the routed block ``delaynet_17_clk``
has 192.5 um of wire (129.4 um on M4, 58.6 um on M5) to 16 pins, and ``clkbuf_leaf_16_clk`` 146.2 um. The clock tree
stage had moved nine clock gates onto ``delaynet_17_clk`` in its balance rounds and then hung four SRAM clock buffers
on ``clkbuf_leaf_16_clk``.

Trials that were not adopted
============================

Two fixes were tried in sessions of their own, beside the run, and neither is in the flow.

* Clock gates moved in the repair after routing, on the extracted arrivals, the same way as the SRAM buffers (the
  latest register of a gate more than 25 ps after the ``clk`` median moves to a free pin that predicts the median
  plus 10 ps). Of 21 late gates, 6 found a pin within 50 um. With the moved nets then timed on the placement estimate
  and the rest on the extracted SPEF, the registers behind ``clkbuf_leaf_16_clk``, whose gates had not moved, read
  57 ps earlier: the estimate of ``delaynet_17_clk``, which the moves had changed, is that much faster than its
  extraction. The repair would have worked on a view that the reroute does not give, so the trial was stopped before
  its repair.
* The clock tree stage with at most two moved gates on a net, one SRAM buffer on a net and one more gate round after
  the SRAM buffers. On the placement estimate at the end of the stage, ``clk`` reached 389.0 ps with 108.0 ps of
  skew (the present script: 388.4 and 97.0 ps), and the two header window SRAMs were 65.6 and 97.2 ps before their
  drivers. The last gate round also took SRAM clock nets as taps, a fault of the trial.

The latency needs the tree itself to change. Run 12 changes the tree builder's settings instead, and takes the
latest ``clk`` register to 345.4 ps on the tree stage's estimate.

Not run: ``make views`` (the flow and the views in one command); the views were written with ``make views-only``.
