===============================================================================
Run 14: sign-off from an empty build, with the chains ordered on the clock tree
===============================================================================

Run 14 is ``make signoff FLOW_CORES=8 SIGNOFF_FLAGS=--record`` at commit 1b726b4, started in a new, empty build folder
(a fresh checkout of that commit, with ``build`` pointing at an empty folder under ``/var/cache``). Every stage ran from
the committed files: synthesis 1.6 min, floorplan 0.9 min, placement 8.9 min, clock tree 8.5 min, global route 9.0 min,
detailed route 71.0 min (peak 36.3 GB), repair after routing 83 min with its reroute (73.8 min, peak 38.8 GB), final
stage 8.2 min, then ``signoff run`` and the project's scripts. Run 13 had started at the repair after routing on run
12's routed block, whose tree stage had started from run 09's placement.

Against run 13's flow, commit 1b726b4 changes three things, all from the closure findings C1 to C3 of the design
review:

* the tree stage orders each scan chain again on the built tree (``flow/cts_repair.tcl``);
* the repair after routing predicts a moved SRAM clock from the tap's arrival plus 0.135 ps a um of stub plus 2.1 ps,
  and prints the predicted and landed offset of each SRAM it moved (``flow/eco_sram_taps.tcl``);
* its hold repair gives the SRAM clock pins 16 ps of hold uncertainty in place of 8 ps (``flow/eco.tcl``).

The run does not sign off. ``signoff`` fails hold at FF on 64 inputs of ``window.sram_a`` and ``tree[0].lo`` (worst
-13.1 ps), and the project's clock check fails on the same two SRAMs, clocked after their earliest drivers.

Reproducibility
===============

A first start of this build at commit 0fa2f7b (the same flow before the three changes) was stopped after placement,
once the tree-stage change was decided. Its synthesized netlist equals run 13's except for the source paths in the
``src`` attributes, and its placed database gives every instance the same master, location and orientation as run 09's
placement, which runs 12 and 13 were built on. Run 14's tree stage gives the same chain file, byte for byte, as a trial
of the new tree stage at 4 threads on run 13's placed block. At commit a97f754, whose flow inputs are those of
1b726b4, ``make final`` in run 14's build reports every stage current by the hashes of its inputs.

Hold cells
==========

The cells are named ``hold`` by the repair and counted by stage from the stage databases. The repair's own
``RSZ-0032`` line counts only its last pass (run 13's tree stage printed 51 for 9,608 cells).

.. list-table::
   :header-rows: 1

   * - hold cells
     - run 13
     - run 14
   * - clock tree stage
     - 9,608
     - 7,137
   * - global route
     - 239
     - 153
   * - repair after routing
     - 147
     - 190
   * - final block
     - 9,994
     - 7,480
   * - on scan inputs, directly
     - 7,196
     - 4,599
   * - on flop data inputs, directly
     - 549
     - 550
   * - on SRAM inputs, directly
     - 61
     - 61
   * - in front of logic (to flop, SRAM, clock gate or scan inputs)
     - 2,188
     - 2,270
   * - area (HB4xp67 0.102 um2)
     - 1,019 um2
     - 762 um2

The chains are 38.6 mm long against 24.7 mm. The scan links with a hold cell fell most where the launch flop drives a
single other load (6,111 to 4,229 of such links), which is where the margin is thinnest.

Routed block and repair
=======================

.. code-block:: text

   [INFO FLW-0791] routed: setup 3.5 ps (0 endpoints), hold -0.6 ps (1 endpoints), slew 40, capacitance 0
   [INFO FLW-0800] 6 SRAM clock buffers moved to other taps
   [WARNING FLW-0797] tree\[0\].tree_level.lo.memory clocked -8.9 ps from its earliest driver, no free tap within 100 um predicts 10 to 40 ps before it
   [WARNING FLW-0797] window.sram_a.macro clocked -4.0 ps from its earliest driver, no free tap within 100 um predicts 10 to 40 ps before it
   [INFO RSZ-0038] Inserted 174 buffers in 134 nets.
   [INFO FLW-0802] 216 buffers added to split columns of loads
   [INFO RSZ-0046] Found 193 endpoints with hold violations.
   [INFO FLW-0793] 1211 nets changed by the repair
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0791] repaired: setup -24.7 ps (1 endpoints), hold -13.1 ps (64 endpoints), slew 0, capacitance 0
   [INFO FLW-0799] repaired: tree\[0\].tree_level.lo.memory clocked +23.4 ps from its earliest driver
   [INFO FLW-0799] repaired: window.sram_a.macro clocked +31.9 ps from its earliest driver

The routed block came out much better than run 13's (setup -31.2 ps, hold -18.3 ps, 91 slew pins there). The six
SRAMs that moved landed within -7.5 to +12.5 ps of their prediction:

.. list-table::
   :header-rows: 1

   * - SRAM
     - stub
     - predicted
     - landed
     - error
   * - ``tree[0].hi``
     - 88.9 um
     - -30.0 ps
     - -29.7 ps
     - +0.3 ps
   * - ``tree[1].hi``
     - 61.8 um
     - -31.1 ps
     - -24.3 ps
     - +6.8 ps
   * - ``tree[1].lo``
     - 63.5 um
     - -32.0 ps
     - -33.2 ps
     - -1.2 ps
   * - ``tree[2].lo``
     - 79.6 um
     - -36.1 ps
     - -23.6 ps
     - +12.5 ps
   * - ``tree[3].hi``
     - 57.2 um
     - -34.7 ps
     - -39.1 ps
     - -4.4 ps
   * - ``tree[6].hi``
     - 86.2 um
     - -39.4 ps
     - -46.9 ps
     - -7.5 ps

Four SRAMs were clocked less than 15 ps before their drivers and found no tap whose prediction lay 10 to 40 ps
before them, so they stayed. Two of them came out of the reroute more than 30 ps later: ``tree[0].lo`` from -8.9 to
+23.4 ps and ``window.sram_a`` from -4.0 to +31.9 ps. Both buffers hang on ``clknet_leaf_15_clk``, whose driver is at
x = 165 um, through 93 and 132 um of wire to the west. Read at SS on the routed block and on the repaired one, the
arrival at ``sram_a``'s buffer input went from 244.5 to 272.3 ps and its slew from 85.9 to 154.6 ps, while the
driver's own output moved by 4.3 ps and the net lost a load (``tree[0].hi`` moved away). The reroute laid the long
branch of that net with more resistance, and nothing in the repair sees that risk. The SRAM inputs of ``sram_a`` and
``tree[0].lo`` then miss hold at FF:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 524 s
         fail hold/func/FF: -0.013053 ns (at least 0), ingress.beat_data[313]$_DFF_P_/QN to window.sram_a.macro/wd_in[57]; 64 of 31481 endpoints miss, by 0.3887 ns in all

Every other SRAM input holds at least +13.0 ps at FF. ``window.sram_b``, whose worst input was +2.2 ps in run 13,
holds +19.1 ps, so the 8 ps added for the hold repair did what it was meant to. At FF the SRAM inputs read:

.. list-table::
   :header-rows: 1

   * - SRAM inputs at FF (1,796)
     - run 13
     - run 14
   * - under 0 ps
     - 0
     - 64 (60 ``sram_a``, 4 ``tree[0].lo``)
   * - under 10 ps
     - 20
     - 136 (126 ``sram_a``, 10 ``tree[0].lo``)
   * - under 20 ps
     - 89
     - 258
   * - median
     - 63.7 ps
     - 57.8 ps
   * - worst on ``window.sram_b``
     - +2.2 ps
     - +19.1 ps

The final stage swapped 14 cells to SLVT and brought setup from -24.7 to +5.1 ps.

Sign-off
========

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 524 s
         fail hold/func/FF: -0.013053 ns (at least 0), ingress.beat_data[313]$_DFF_P_/QN to window.sram_a.macro/wd_in[57]; 64 of 31481 endpoints miss, by 0.3887 ns in all
         fail hold/shift/FF: -0.013053 ns (at least 0), ...
   FAIL  clocks       15 of 16 items passed, 1093 s
         fail port_skew/func/SS/clk: 0.055614 ns (at most 0.04705), key_builder.store[1].value[11]$_DFF_P_/CLK at 0.332, mean 0.2764; 1 of 730 port registers over
   PASS  routing      6 of 6 items passed, 1504 s
   SIGNOFF FAIL mandyas_acl (not signed off): 25 passed; failed: slack, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   check_scan_shift: passed
   check_slvt_share: passed, 5.3% of 88338 cells are SLVT (limit 35%)
   check_withdrawn_absent: passed
   check_clocks: FAIL SRAM tree[0].tree_level.lo.memory is clocked 22.3 ps after its earliest driving register
   check_clocks: FAIL SRAM window.sram_a.macro is clocked 30.4 ps after its earliest driving register
   check_pin_order: passed, 748 pins in 20 groups on side, layer and span, in order
   make signoff: failed:signoff check-clocks

Every other check passes, DRC, LVS, IR drop, electrical and both modes' setup among them. The port skew miss is the
latest of 730 port registers, ``key_builder.store[1].value[11]``, which takes the AXI staging words: it sits behind
the clock gate of ``store[1]``, which hangs on the same ``clknet_leaf_15_clk``, and behind the slew split buffer that
the tree stage adds to that gated tree (run 13 had the same buffer and 25.1 ps of port skew). Its cause was not
traced further. ``signoff/pending`` lists the three items and the clock check, each with its figure.
The run's ``report.json`` was lost, because a later ``signoff run --only lock`` from the checkout wrote into the same
build folder. The figures below come from the run's own log, and IR drop from the final stage's report.

.. list-table::
   :header-rows: 1

   * - figure
     - run 13
     - run 14
   * - setup at SS (sign-off)
     - +10.3 ps
     - +5.1 ps
   * - hold at FF (sign-off)
     - +2.2 ps
     - -13.1 ps (64 SRAM inputs)
   * - routed block before the repair: setup, hold, slew pins
     - -31.2 ps, -18.3 ps, 91
     - +3.5 ps, -0.6 ps, 40
   * - cells to SLVT in the final stage
     - 0
     - 14
   * - ``clk`` registers, latency min to max and skew
     - 264.2 to 343.9 ps, 79.7 ps
     - 263.1 to 343.7 ps, 80.7 ps
   * - ``axi_clk`` registers, latency min to max and skew
     - 280.9 to 302.9 ps, 21.9 ps
     - 280.8 to 302.9 ps, 22.1 ps
   * - SRAMs against their earliest driver
     - 0.9 to 44.1 ps before
     - 30.4 ps after to 44.6 ps before
   * - port skew on ``clk`` at SS
     - 25.1 ps
     - 55.6 ps
   * - hold cells
     - 9,994
     - 7,480
   * - standard cell area
     - 13,706 um2
     - 13,459 um2
   * - wire length
     - 772,561 um
     - 789,061 um
   * - power at TT (workload)
     - 111.8 mW
     - 111.8 mW
   * - static IR drop, VDD and VSS
     - 1.50%, 1.87%
     - 1.70%, 1.84% (final stage report)
   * - SLVT share
     - 5.1%
     - 5.3%
   * - DRC and LVS
     - pass
     - pass

What changed: the routed block is better before the repair, and has 2,514 fewer hold cells and 247 um2 less area,
for 16.5 mm more wire (the longer chains). What failed is the step that the repair after routing could not see: a
clock branch of 132 um that the reroute made 28 ps slower. The views were written from this block with
``make views-only``; the abstract passes its check, and the models fail their comparison on the causes of design
review H2.

Views
=====

``make views-only`` at commit 6ed95ea wrote the views of run 14's final database (not signed off, so not a release):

.. code-block:: text

   check_abstract: PASS mandyas_acl 336.960 x 168.480 um, M1 to M7 obstructed except 1756 top M7 track openings and the cut-backs of 748 pin shapes, 748 pins of pin_order.cfg on side, layer and span
   check-liberty: ss failed, compare_liberty: ss: 8 differences outside 2.0 ps
   check-liberty-bad: failed as it should
   views: failed or missing: check-liberty

The differences are those of design review H2 (7 at TT and FF, 8 at SS). The files, with the first 16 hex digits of
their SHA-256:

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``mandyas_acl.gds``
     - 145,253,852
     - ``e8316a9564ca8f2b``
   * - ``mandyas_acl.lef``
     - 218,743
     - ``db680d591cde5cb4``
   * - ``mandyas_acl.spef``
     - 180,836,544
     - ``6ce3b4f710d7c864``
   * - ``mandyas_acl.v``
     - 11,790,754
     - ``c5b01d146ac3a1eb``
   * - ``mandyas_acl_ss.lib``
     - 481,178
     - ``3ef7c0bea2e7c055``
   * - ``mandyas_acl_tt.lib``
     - 480,782
     - ``87186ef94e8dae97``
   * - ``mandyas_acl_ff.lib``
     - 480,884
     - ``7c541aae70183503``
   * - ``mandyas_acl_func.sdc``
     - 350,126
     - ``f81b4cf350e08c50``
   * - ``mandyas_acl_shift.sdc``
     - 345,053
     - ``12011b66ac3b431d``
   * - ``mandyas_acl_pin_order.cfg``
     - 1,740
     - ``ebdead1369482067``

Next
====

* Keep long wire off the input side of SRAM clock buffers: at the tree stage, place the buffer at its tap when the tap
  is far, so the ``BUFx12`` drives the long wire, and in the repair after routing move an SRAM whose buffer hangs on a
  long stub whatever its present clock (design review C5). This is a change of the tree stage, so the next run starts
  there.
* Add a scripted hold repair on the routed block for the last misses, routed without the full reroute.
* Place the ``res_valid`` and ``res_status`` registers and their output buffers next to the east pins (design review
  H2).
