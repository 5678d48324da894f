=====================================================
Run 06: sign-off of run 05, SRAM taps and clock slew
=====================================================

Run 05's repair stage after routing crashed, so sign-off was first run on the router's database as it stood, through
the stock final stage (``do-final do-gds``) and ``signoff run`` with 6 cores. The name clash of run 04 is gone, and
gatesim, equiv, rtl, crossings, power, ir, parasitics, port skew, hold and drc now pass. Three checks fail.

.. code-block:: text

   FAIL  slack   setup/func/SS: -0.00898 ns (at least 0), tree[1].tree_level.cuts[1].select0[2]$_SDFF_PN0_/QN to
                 tree[2].tree_level.lo.memory/addr_in[7]; 5 of 31481 endpoints miss, by 0.02578 ns in all
   FAIL  clocks  slew/func/TT: 61.551 ps (at most 60), key_builder.store[1].value[11]$_DFF_P_/CLK; 5 of 14802 pins over
   OPEN  electrical  slew/func/FF: 56 pins over; worst _133750_/A2 0.3522 ns (at most 0.32)
   figures: cell_area_um2=13461 power_mw=110.85 setup_slack_ns=-0.00898 hold_slack_ns=0.004218

The own checks on the same database pass scan shift (16 chains), SLVT share (6.1%), the withdrawn shape and the pin
order. The clock check fails once: ``action_table.bank1`` is clocked 40.6 ps after its earliest driver. Skew is 61.7
ps in ``clk``, 22.4 ps in ``axi_clk`` and -45.9 to 13.1 ps between them.

Causes
======

* The repair stage routed only the changed nets, with the guides of every other net cleared. The router then broke
  15,490 untouched nets (``pin not visited``) and crashed with a segmentation fault in its first pass.
* The key store's leaf net behind ``clkbuf_3_2_0_key_builder.store[1].entry_clk`` spreads 15 registers over about 80
  um. Its ``BUFx12`` drives 18.5 ps of slew, which the wire alone takes to 61.6 ps at TT (65.6 ps at SS).
* The slew misses sit on nets such as ``net13933``, a ``BUFx10`` with 44 loads. The flow repaired slew to the limit
  itself, and extraction added the rest.
* Bank 1's clock buffer, a ``BUFx4`` 60 um from its tap, took 55 ps and gave 77 ps of slew into the 25 fF of the SRAM
  pin and its wire. No tap early enough lay within 60 um.
* The own clock check estimated tree wires as signal wires, because it propagated the clocks after the estimate. On
  run 05's tree database it read ``clk`` at a mean of 198.5 ps, against 324.2 ps with clock wires and 299.7 ps on the
  routed SPEF. That was the 101 ps ``axi_clk`` to ``clk`` skew of the run 05 record, and the hook had been right.

Fixes
=====

* ``flow/eco.tcl`` destroys every signal wire after the repair and routes the block again on fresh guides.
* ``flow/cts_repair.tcl`` gives each SRAM a ``BUFx12``, widens the tap search from 60 to 150 um only when no nearer tap
  is early enough, and runs four timing rounds that move late or early SRAMs and take back moves that made them worse.
  A first trial put the buffer at its tap instead, to keep long stubs off the tree. The stub estimate (0.15 ps/um)
  missed the wire into the SRAM pin by up to 60 ps, so the buffer stays beside the pin. A second trial timed each move
  at once and took about a minute a move.
* The same hook splits a register clock net with a load over 55 ps of slew at SS: the farther half of its loads gets
  a ``BUFx8`` at their centre.
* ``flow/cts.mk`` repairs setup 15 ps past zero and slew and capacitance 10% inside their limits, from the tree on.
* ``scripts/check_clocks.tcl`` propagates the clocks before the estimate. Its bad input still fails.
* ``signoff/mandyas_acl.toml`` lists ``s_axi_araddr[1:0]`` and ``s_axi_awaddr[1:0]`` as unread inputs, since the
  registers are 32-bit words.

Run 06
======

Run 06 is run 05's placement with the clock and repair changes of commit 8530934, 8 threads.

.. code-block:: text

   [INFO FLW-0781] SRAM round 2: action_table.bank1.memory clocked +19.0 ps from its aim, moved to tree\[6\].tree_level.hi.memory_clock_buffer/A
   [INFO FLW-0783] SRAM round 3: tree\[3\].tree_level.lo.memory move taken back, -44.3 ps against +36.3 ps before it
   [INFO FLW-0773] action_table.bank1.memory clocked at 309.4 ps, earliest driver 331.1 ps
   [INFO FLW-0773] tree\[3\].tree_level.lo.memory clocked at 334.8 ps, earliest driver 325.0 ps
   [INFO FLW-0782] 3 clock nets split for slew, worst register clock slew now 60.1 ps
   [INFO RSZ-0032] Inserted 7989 hold buffers.
   Total          6430891       1320167           20.53%             0 /  0 /  0
   globalroute__timing__setup__ws 11.972
   globalroute__timing__hold__ws 6.38059

.. list-table::
   :header-rows: 1

   * - figure
     - run 05
     - run 06
   * - SRAMs clocked after their earliest driver (hook, WC estimate)
     - 3, up to +64 ps (bank 1)
     - 1, +9.8 ps (``tree[3].lo``); the tap that cures it overshoots to 44 ps early
   * - hold buffers after the tree
     - 8,004
     - 7,989
   * - setup and hold after global-route repair (flow, WC and BC)
     - +0.04 ps, +7.8 ps
     - +12.0 ps, +6.4 ps
   * - global route overflow, track use
     - 0, 20.51%
     - 0, 20.53%
   * - cell area at global route, utilization
     - 13,726 um2, 52.7%
     - 13,736 um2, 52.7%
   * - detailed route
     - 0 violations, 94 min
     - 0 violations, 95 min
   * - routed, extracted, flow constraints, WC and BC (``make eco`` reading)
     - setup -9.0 ps (5 endpoints), hold +4.2 ps, 60 slew pins
     - setup -5.8 ps (2 endpoints), hold +4.2 ps, 27 slew pins

Setup fell 18 ps from global route to the extracted block, against 9 ps in run 05, so the 15 ps margin was not enough.
The repair stage found work to do and started its full reroute, which would have taken about as long as the first
detailed route. It was stopped, and the stock final stage and sign-off were run on the routed database as it stood,
with 8 cores. The repair after routing has therefore not yet run to its end on any full pass.

.. code-block:: text

   FAIL  clocks      pending/slew/*: nothing fails under the pending row mandyas_acl:clocks:slew/*: remove the row
   OPEN  electrical  slew/func/TT: 14 pins over; worst _095141_/B1 0.3351 ns (at most 0.32)
                     slew/func/FF: 27 pins over; worst _095141_/B1 0.3675 ns (at most 0.32)
   OPEN  slack       setup/func/SS: -0.005802 ns (at least 0), tree[0].tree_level.cuts[5].select0[3]$_SDFF_PN0_/QN to
                     tree[1].tree_level.hi.memory/addr_in[7]; 2 of 31481 endpoints miss, by 0.009045 ns in all
   figures: cell_area_um2=13472 power_mw=110.97 setup_slack_ns=-0.005802 hold_slack_ns=0.002904
   SIGNOFF FAIL mandyas_acl (not signed off): 24 passed; failed: clocks; open: slack, electrical, record

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - run 05
     - run 06
   * - setup at SS (estimate)
     - -9.0 ps, 5 endpoints
     - -5.8 ps, 2 endpoints
   * - hold, SS and FF
     - +4.2 ps
     - +2.9 ps at SS, +4.2 ps at FF
   * - register clock slew at TT
     - 61.6 ps, 5 pins over
     - 43.3 ps
   * - port skew of ``clk`` at SS
     - passes
     - 28.1 ps against 47 ps
   * - data slew over 320 ps
     - 10 at SS, 11 at TT, 56 at FF
     - 0 at SS, 14 at TT, 27 at FF
   * - IR drop VDD, VSS
     - 1.40%, 1.76%
     - 1.40%, 1.76%
   * - own clock check
     - bank 1 40.6 ps after its driver, skew 61.7 ps
     - ``tree[3].lo`` 18.8 ps after its driver, skew 57.8 ps

The clock check failed only because its pending row was no longer needed, and that row is removed. The SRAMs are now
clocked 5.8 to 34.4 ps before their drivers after routing, except ``tree[3].lo``, whose better tap overshoots and is
taken back each round. The two setup misses are SRAM address pins, which an early SRAM clock makes tighter.

Not run: the repair after routing to its end, and ``make views`` with its flow. The hand-off views were written from
run 06's final database with ``make views-only``. The Liberty figures are in the integration notes.
