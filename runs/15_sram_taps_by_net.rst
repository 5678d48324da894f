===================================================================
Run 15: SRAM taps as nets, and the slew split by a copy of the driver
===================================================================

Run 15 is ``make signoff FLOW_CORES=8 SIGNOFF_FLAGS=--record`` on a copy of run 14's build folder. Synthesis,
floorplan and placement were current by their input hashes and were kept, so the run started at the clock tree stage
and ran every later stage from the committed files: clock tree 10.0 min, global route 10.0 min, detailed route
81.6 min (peak 37.2 GB, with the CI run beside it for part of the time), repair after routing 84 min with its reroute
(73.6 min, peak 39.2 GB), final stage 8.4 min, then ``signoff run`` and the project's scripts. The flow inputs of every
stage are those of commit 5cf3a32. The first ``signoff run`` failed only on the three ``signoff/pending`` rows of run 14,
which nothing failed under any more; with those rows removed (commit 15310f8) ``make signoff`` found every stage
current and ran the sign-off again on the same databases.

It fixes the two closure findings that run 14 left, C5 and C6 of the design review:

* ``flow/cts_repair.tcl`` takes an SRAM tap as a net placed at its driver, and lets a net feed one SRAM buffer at
  most. Run 14 took any load pin of a tree net, and tapped SRAM buffers at the inputs of other SRAM buffers: five
  hung on ``clknet_leaf_15_clk``, ``window.sram_a``'s 132 um west of the driver.
* the same hook splits a register clock net over 55 ps of slew by a copy of its driver, fed from the driver's inputs,
  and does it before the clock gates are balanced. Run 14 put a ``BUFx8`` below the driver after the balance, and
  clocked half of the ``key_builder.store[1]`` registers 36.6 ps later than the rest.
* ``flow/eco_sram_taps.tcl`` measures a moved buffer's stub from the tap net's driver, and also moves an SRAM that
  is clocked more than 50 ps before its earliest driver.

Clock tree
==========

.. code-block:: text

   [INFO FLW-0784] clknet_3_2_0_key_builder.store\[1\].entry_clk: 7 of 15 loads moved to a copy of clkbuf_3_2_0_key_builder.store\[1\].entry_clk (BUFx16f_ASAP7_75t_SL)
   [INFO FLW-0782] 1 clock nets split for slew, worst register clock slew now 49.1 ps
   [INFO FLW-0773] tree\[0\].tree_level.lo.memory clocked at 249.8 ps, earliest driver 308.0 ps
   [INFO FLW-0773] action_table.bank1.memory clocked at 302.5 ps, earliest driver 298.2 ps

The clock gate moves came out as in run 14. With one SRAM to a net, the taps near the west end of the north row
are early: on the placement estimate the SRAMs lay from 4.3 ps after (``action_table.bank1``) to 58.2 ps before
(``tree[0].lo``) their earliest drivers, where run 14 had them from 0.2 ps after to 34.5 ps before. The stage met
setup with its 15 ps margin and left hold at +8.2 ps, with 6,825 hold cells (run 14: 7,137).

Routed block and repair
=======================

.. code-block:: text

   [INFO FLW-0791] routed: setup -26.5 ps (4 endpoints), hold 4.5 ps (0 endpoints), slew 95, capacitance 0
   [INFO FLW-0798] tree\[0\].tree_level.hi.memory clocked -54.4 ps from its earliest driver (294.4 ps): buffer input moved from clknet_leaf_0_clk to clknet_leaf_15_clk beside clkbuf_leaf_15_clk/Y, 82.7 um, predicted -34.4 ps
   [INFO FLW-0798] tree\[0\].tree_level.lo.memory clocked -59.2 ps from its earliest driver (294.4 ps): buffer input moved from clknet_leaf_2_clk to clknet_leaf_29_clk beside clkbuf_leaf_29_clk/Y, 86.9 um, predicted -34.2 ps
   [INFO FLW-0800] 4 SRAM clock buffers moved to other taps
   [INFO FLW-0802] 215 buffers added to split columns of loads
   [INFO FLW-0793] 854 nets changed by the repair
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0791] repaired: setup 8.8 ps (0 endpoints), hold 8.1 ps (0 endpoints), slew 0, capacitance 0

The routed block's setup misses sat on the inputs of the two ``tree[0]`` SRAMs, which the tree stage had clocked
54 and 59 ps before their drivers. The repair moved both, and two more that were clocked less than 15 ps early. Every
move landed within -6.0 to +11.3 ps of its prediction, inside the range of runs 11 to 14:

.. list-table::
   :header-rows: 1

   * - SRAM
     - stub from the tap's driver
     - predicted
     - landed
     - error
   * - ``tree[0].hi``
     - 82.7 um
     - -34.4 ps
     - -28.2 ps
     - +6.3 ps
   * - ``tree[0].lo``
     - 86.9 um
     - -34.2 ps
     - -29.0 ps
     - +5.3 ps
   * - ``tree[1].hi``
     - 29.8 um
     - -38.2 ps
     - -44.2 ps
     - -6.0 ps
   * - ``tree[3].lo``
     - 74.7 um
     - -23.0 ps
     - -11.7 ps
     - +11.3 ps

After the reroute every SRAM is clocked 11.7 to 47.9 ps before its earliest driver (flow figures at SS). The SRAMs
that stayed moved by -0.7 to +2.5 ps through the reroute, where run 14's ``sram_a`` moved by +35.9 ps. The final
stage found nothing to swap to SLVT.

At FF the SRAM inputs read:

.. list-table::
   :header-rows: 1

   * - SRAM inputs at FF (1,796)
     - run 13
     - run 14
     - run 15
   * - under 0 ps
     - 0
     - 64
     - 0
   * - under 10 ps
     - 20
     - 136
     - 0
   * - under 20 ps
     - 89
     - 258
     - 21
   * - median
     - 63.7 ps
     - 57.8 ps
     - 63.4 ps
   * - worst
     - +2.2 ps (``sram_b``)
     - -13.1 ps (``sram_a``)
     - +14.9 ps (``tree[3].lo``)

Hold cells
==========

Counted by name from the stage databases: 6,825 after the tree stage, 6,976 after global route and 7,082 in the final
block (run 14: 7,137, 7,290 and 7,480). In the final block 4,693 sit directly on scan inputs, 553 on flop data
inputs and 51 on SRAM inputs, and the rest drive logic in front of such inputs (finding C1, still open for the scan
inputs).

Sign-off
========

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
         port_skew/func/SS/clk: 0.024376 ns (at most 0.04705), key_builder.store[4].value[10]$_DFF_P_/CLK at 0.2984, mean 0.274; 0 of 731 port registers over
   check_scan_shift: passed
   check_slvt_share: passed, 5.2% of 87922 cells are SLVT (limit 35%)
   check_withdrawn_absent: passed
   check_clocks: passed
   check_pin_order: passed, 748 pins in 20 groups on side, layer and span, in order

The first ``signoff run`` of this build passed every check but for the rule that a pending row must still fail
(``nothing fails under the pending row ...: remove the row``), on the two hold rows and the port skew row of run 14.
The verdict of the second is below under Result.

.. list-table::
   :header-rows: 1

   * - figure
     - run 14
     - run 15
   * - setup at SS, func
     - +5.1 ps
     - +8.8 ps (``tree[1]`` cut index to ``tree[2].lo`` address)
   * - hold at FF
     - -13.1 ps (64 endpoints)
     - +8.1 ps (a scan input of ``tree[1]``)
   * - hold at SS and TT
     - not kept
     - +27.5 ps and +16.9 ps
   * - setup at TT and FF
     - not kept
     - +141.6 ps and +207.3 ps
   * - ``clk`` registers at SS (own check)
     - 263.1 to 343.7 ps, skew 80.7 ps
     - 262.0 to 315.5 ps, skew 53.5 ps
   * - ``axi_clk`` registers at SS (own check)
     - 280.8 to 302.9 ps, skew 22.1 ps
     - 281.0 to 303.2 ps, skew 22.2 ps
   * - port skew of ``clk`` at SS
     - 55.6 ps
     - 24.4 ps
   * - clock slew at TT
     - not kept
     - 48.2 ps (limit 60)
   * - SRAMs before their earliest driver (own check)
     - -30.3 to 44.6 ps
     - 11.2 to 45.7 ps
   * - IR drop, VDD and VSS
     - 1.70% and 1.84% (final stage report)
     - 1.56% and 1.87% (``signoff``)
   * - power at TT, bench workload
     - 111.8 mW
     - 111.7 mW
   * - cell area
     - 13,459 um2
     - 13,418 um2
   * - wire
     - 789,061 um
     - 785,371 um
   * - SLVT share
     - 5.3%
     - 5.2%
   * - DRC, LVS
     - pass
     - pass

Worst paths of the second sign-off run, by mode and corner (shift mode at 100 MHz):

.. list-table::
   :header-rows: 1

   * - check
     - slack
     - from
     - to
   * - setup, func, SS
     - +8.8 ps
     - ``tree[1].tree_level.cuts[2].bit_index[3]``
     - ``tree[2].tree_level.lo.memory/addr_in[7]``
   * - setup, func, TT and FF
     - +141.6 ps, +207.3 ps
     - ``rst_n``
     - ``csr.pass_limit[0]``
   * - hold, func and shift, SS
     - +27.5 ps
     - ``walker.first2_base[257]``
     - ``recirc_fifo.entry[4].static_q[24]/SI``
   * - hold, func and shift, TT
     - +16.9 ps
     - ``tree[4].tree_level.out_handle[5]``
     - ``tree[5].tree_level.out_handle[9]/SI``
   * - hold, func and shift, FF
     - +8.1 ps
     - ``recirc_fifo.entry[0].static_q[324]``
     - ``tree[1].tree_level.cuts[5].bit_index[3]/SI``
   * - setup, shift, SS
     - +5,369.3 ps
     - ``s_axi_awaddr[5]``
     - ``axi_slave.s_axi_bvalid``
   * - setup, shift, TT and FF
     - +5,553.7 ps, +5,655.4 ps
     - ``axi_aresetn``
     - ``axi_slave.s_axi_bvalid``

Run 14's ``report.json`` was lost, so its TT and SS hold, its TT and FF setup and its clock slew were not kept.

Result
======

The second ``make signoff`` found every stage current by its input hashes and ran the sign-off and the project's
scripts only:

.. code-block:: text

   synth: inputs unchanged, build/flow/stamps/synth is current
   ...
   final: inputs unchanged, build/flow/stamps/final is current
   SIGNOFF PASS mandyas_acl: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   check_scan_shift: passed
   check_slvt_share: passed, 5.2% of 87922 cells are SLVT (limit 35%)
   check_withdrawn_absent: passed
   check_clocks: passed
   check_pin_order: passed, 748 pins in 20 groups on side, layer and span, in order
   make signoff: passed

Run 15 is signed off. ``runs/signoff.csv`` holds its figures.

The lock check reads the locked limits beside the project's folder and found none from the build's own checkout, so it
was not applicable in the run above. ``signoff run signoff/mandyas_acl.toml --release`` on the same build, from the
main checkout at commit 3f30004 with a folder of its own for its reports, read them and gave:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mandyas_acl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The models written from this run's block are compared with it in ``runs/15_views.rst``.
