============================================================
Run 09: a clean build, slew closed, SRAM tap nets overloaded
============================================================

Run 09 is ``make signoff FLOW_CORES=8 SIGNOFF_FLAGS=--record`` from an empty build folder at commit 0e47d39 (the
flow of 64aef6d), 8 threads: every stage from synthesis on, then the repair after routing with the load splits, the
20% slew margin and the SRAM moves aimed at 20 ps, the final stage, ``signoff run`` and the own checks. Synthesis to
the clock tree took 21 minutes, global route 7, detailed route 79 (0 violations, peak 37 GB), the repair after routing
97 with its full reroute, the final stage 10 and ``signoff run`` 29.

It closed data slew, which run 08 had left open at FF, and broke hold at FF and the clock check, both through the SRAM
clock moves.

Before the repair
=================

.. code-block:: text

   [INFO FLW-0774] clk: mean latency 334.9 ps at WC after 0 root buffers, latest clock 334.9 ps
   [INFO RSZ-0032] Inserted 815 hold buffers.                      (clock tree stage)
   Total          6430852       1330063           20.68%             0 /  0 /  0   (global route)
   [INFO RSZ-0032] Inserted 338 hold buffers.                      (global route)
   [INFO DRT-0199]   Number of violations = 0.

Global route ended with no overflow, setup +14.8 ps and hold +9.1 ps on its own parasitics, at 52.8% utilization.

Repair after routing
====================

.. code-block:: text

   [INFO FLW-0791] routed: setup -4.2 ps (2 endpoints), hold -5.6 ps (20 endpoints), slew 85, capacitance 0
   [INFO FLW-0800] 8 SRAM clock buffers moved to other taps
   [INFO RSZ-0038] Inserted 45 buffers in 37 nets.
   [INFO FLW-0801] net28751: 118 loads, load slew 345.4 ps on estimated wire, split into 8 groups
   [INFO FLW-0802] 124 buffers added to split columns of loads
   [INFO RSZ-0040] Inserted 2 buffers.
   [INFO RSZ-0032] Inserted 81 hold buffers.
   [INFO FLW-0793] 381 nets changed by the repair
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0791] repaired: setup 2.7 ps (0 endpoints), hold -13.5 ps (81 endpoints), slew 0, capacitance 0

The repair split 24 columns of 25 to 118 loads (124 ``BUFx4f``), and the rerouted block came out with no slew pin at
any corner, where run 08 had 12. Setup held at +2.7 ps after the reroute (+3.6 ps in the repair's view), so the final
stage found nothing to swap. Hold fell from +5.0 ps in the repair's view to -13.5 ps.

.. list-table::
   :header-rows: 1

   * - SRAM
     - routed (ps from the earliest driver)
     - moved to, stub
     - predicted
     - after the reroute
   * - ``tree[0].hi``
     - -3.9
     - ``delaynet_4_clk`` (feeds six), 56.8 um
     - -30.9
     - -27.9
   * - ``tree[0].lo``
     - -3.2
     - ``clknet_leaf_0_clk`` (feeds ``window.sram_a``), 39.0 um
     - -12.2
     - +9.2
   * - ``tree[1].hi``
     - +8.1
     - ``clknet_2_0_0_clk_regs`` (fed ``tree[1].lo``), 11.1 um
     - -12.2
     - -18.8
   * - ``tree[1].lo``
     - -7.4
     - ``delaynet_7_clk`` (feeds two), 67.5 um
     - -21.1
     - +6.8
   * - ``tree[3].lo``
     - -2.2
     - ``clknet_2_1_0_clk_regs``, 37.6 um
     - -15.3
     - -17.8
   * - ``tree[5].hi``
     - -12.1
     - ``clknet_2_1_0_clk_regs`` (after ``tree[3].lo``), 29.4 um
     - -19.4
     - -11.8
   * - ``tree[7].lo``
     - -13.9
     - ``clknet_2_3_0_clk_regs`` (feeds two), 26.8 um
     - -19.1
     - -20.4
   * - ``window.sram_b``
     - -7.6
     - ``clknet_leaf_0_clk`` (feeds ``window.sram_a``), 80.6 um
     - -11.6
     - -3.8
   * - ``window.sram_a`` (not moved)
     - -17.1
     - 
     - 
     - +8.2

Seven of the eight moves went to a net that fed other SRAMs' clock buffers, six of them from the start of the round
(``delaynet_4_clk`` feeds the six buffers of ``tree[2]``, ``tree[4]`` and ``tree[6]``) and one after an earlier move
(``tree[5].hi`` behind ``tree[3].lo``). The eleven SRAMs that stayed on a joined net came out 0.7 to 25.3 ps later
after the reroute, nine of them by more than 6 ps, and the one on a net that no move touched (``action_table.bank1``)
1.7 ps later. ``clknet_leaf_0_clk`` took two buffers and 120 um of stub beside the buffer of ``window.sram_a``: its
``BUFx8`` then drove 40.6 fF in 70.1 ps at FF, ``window.sram_a`` went from 17.1 ps early to 8.2 ps late, and
``tree[0].lo`` came out 21 ps later than predicted. The repair's view, with the changed clock nets on the placement
estimate, showed none of this (hold +5.0 ps). Of the 81 hold misses at FF, 70 are ``wd_in`` pins of ``window.sram_a``
and 6 are ``addr_in`` pins of ``tree[0].lo``, for example:

.. code-block:: text

   key_builder.key_root[7]$_DFF_P_/CLK          184.1   (launch, BC)
   tree[0].tree_level.lo.memory/addr_in[7]      275.6
   clkbuf_leaf_0_clk/Y (BUFx8, 7 loads, 40.6 fF) 167.5   (+70.1)
   tree[0].tree_level.lo.memory/clk             235.5
   library hold time                             50.0
   slack                                        -13.5

Sign-off
========

.. code-block:: text

   FAIL  electrical  pending/slew/*: nothing fails under the pending row mandyas_acl:electrical:slew/*: remove the row
   FAIL  slack       hold/func/FF: -0.013514 ns (at least 0), key_builder.key_root[7]$_DFF_P_/QN to
                     tree[0].tree_level.lo.memory/addr_in[7]; 81 of 31481 endpoints miss, by 0.4502 ns in all
   FAIL  record      pending/*: nothing fails under the pending row mandyas_acl:record: remove the row
   PASS  lvs, drc (3 of 3), routing (6 of 6), clocks (16 of 16), ir (2 of 2)
   figures: cell_area_um2=13568 power_mw=111.19 setup_slack_ns=0.002742 hold_slack_ns=-0.013514
   SIGNOFF FAIL mandyas_acl (not signed off): 26 passed; failed: slack, electrical, record

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - run 08
     - run 09
   * - setup at SS (estimate)
     - +4.4 ps
     - +2.7 ps
   * - hold at SS, TT, FF
     - +3.5, +6.9, +3.4 ps
     - +9.1, +6.5, -13.5 ps (81 endpoints)
   * - data slew over 320 ps
     - 11 pins at FF, up to 329.8 ps
     - none; worst 312.5 ps at FF
   * - DRC, LVS, routing
     - pass
     - pass
   * - clock slew at TT, port skew ``clk``
     - 43.2, 28.6 ps
     - 52.1, 30.3 ps
   * - IR drop VDD, VSS
     - 1.40%, 1.76%
     - 1.44%, 1.76%
   * - SLVT share (own check)
     - 6.3%
     - 6.1%

Setup in ``func`` is +2.7 ps at SS, +151.5 ps at TT and +216.2 ps at FF; hold in ``shift`` equals ``func``'s at each
corner. The final report counts 9,150 hold cells, 15 of them on SRAM inputs (design-review finding 17). The electrical
check fails only on its pending row, which nothing fails any more. ``--record`` wrote ``runs/signoff.csv``, and the
record check then failed only on its pending row; the file is not kept, since its figures are those of a failing run.

Own checks: scan shift through 16 chains, SLVT share, the withdrawn shape and pin order pass. The clock check fails
four times: ``clk`` reaches a register at 364.5 ps against 350 (skew 97.1 ps), and ``tree[0].lo``, ``tree[1].lo`` and
``window.sram_a`` are clocked 8.7, 6.5 and 7.8 ps after their earliest drivers.

Fix that followed
=================

A net that already feeds an SRAM clock buffer is no longer a target for a move, so each net takes at most one
(commit 700beb9). A trial session on run 09's routed block, with the taps chosen and nothing rerouted, moved four SRAMs
(``tree[0].hi``, ``tree[1].hi``, ``tree[1].lo``, ``tree[3].lo``) and found no free tap in the window for four
(``tree[0].lo``, ``tree[5].hi``, ``tree[7].lo``, ``window.sram_b``, 3.2 to 13.9 ps early). It has not been through a
reroute: the next run of the repair stage shows whether the unmoved four stay ahead of their drivers.

Not run: ``make views`` on this database.
