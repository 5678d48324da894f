======================================================
Run 05: clock gate and SRAM taps, grid ends, route ECO
======================================================

Run 04 left three causes behind most of its clock and layout misses. We read the register latencies of its final
database at the slow corner, grouped by the clock gate above each register (a scratch script, not committed), and the
DRC markers.

* The tree builder treats a clock gate as a sink that carries the delay of the tree below it, and balances small
  gated branches coarsely. The clock pins of gates with 26 to 37 registers were tapped at leaves (387 to 450 ps), so
  their registers were clocked at 488 to 527 ps against a median near 345 ps.
* Each SRAM clock pin hung straight on a leaf net up to 80 um away. The stubs slowed those leaves' registers, among
  them the action table's result registers (416 to 422 ps, the port skew miss) and the CSR counters (120 ps of clock
  slew at SS, the clock slew miss). The SRAMs themselves saw 180 to 244 ps of clock slew.
* The last M8 pair, 4 um from the core edge at a 20 um pitch, was cut by the north core edge, which left a V7 at the
  very end of each M7 strap (``V7.M7.EN.1``).

.. code-block:: text

   group (run 04, final SPEF, SS)          registers  mean    max (ps)
   key_builder.capture_gate                      624  308.1  318.3
   tree[1].tree_level.walk_gate                  420  374.1  381.1
   tree[2].tree_level.carry_gate                  26  409.5  409.7
   walker.first3_gate                             37  488.2  492.5
   tree[0].tree_level.carry_gate                  26  527.3  527.7
   ungated, incl. action_table.res_*             518  351.1  434.9

Fixes
=====

* ``flow/cts_repair.tcl`` moves each clock gate whose registers miss their clock's median by more than 12 ps to a pin
  of an ungated tree net within 50 um that makes up the difference, in three rounds, and removes buffers left idle.
* Each SRAM clock pin gets a ``BUFx4`` of its own, fed from an ungated tree net within 60 um, timed to clock the SRAM
  up to 10 ps before its earliest ``clk`` driver. The AXI staging registers, which also drive the SRAM write data,
  are left out of that search, since they are on ``axi_clk``.
* The clock buffers are SLVT ``BUFx8`` and ``BUFx12``.
* ``flow/pdn.tcl`` centres the M8 and M9 pairs so that each lies whole inside the core.
* A new stage, ``make eco`` (``flow/eco.tcl``), repairs the extracted routed block and routes the changed nets again.

Results
=======

Run 05 is the flow of commit fbce0db, 8 threads, from the floorplan. Detailed routing ended with 0 violations after
94 minutes (peak 37 GB). The repair stage had started when this record was written. Its repaired figures, the final
stage and sign-off had not run.

.. code-block:: text

   [INFO FLW-0778] clock gate round 1: 31 gates moved
   [INFO FLW-0778] clock gate round 2: 17 gates moved
   [INFO FLW-0778] clock gate round 3: 2 gates moved
   [INFO FLW-0773] action_table.bank1.memory clocked at 395.0 ps, earliest driver 331.1 ps
   [INFO FLW-0774] axi_clk: mean latency 320.4 ps at WC after 6 root buffers, latest clock 318.5 ps
   [INFO RSZ-0032] Inserted 8004 hold buffers.
   Total          6430891       1319001           20.51%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0791] routed: setup -9.0 ps (5 endpoints), hold 4.2 ps (0 endpoints), slew 60, capacitance 0

.. list-table::
   :header-rows: 1

   * - figure
     - run 04
     - run 05
   * - hold buffers after the tree
     - 9,725 in the final design
     - 8,004 after the tree, 407 more at global route
   * - setup and hold after global-route repair (flow, WC and BC)
     - +0.15 ps, +6.6 ps
     - +0.04 ps, +7.8 ps
   * - global route overflow, track use
     - 0, 20.8%
     - 0, 20.5%
   * - cell area at global route
     - 13,597 um2 (final)
     - 13,726 um2, 52.7% utilization
   * - routed, extracted, flow constraints, WC and BC together (``make eco`` before repair)
     - setup -22.1 ps (4 endpoints), hold -20.3 ps, 62 slew pins
     - setup -9.0 ps (5 endpoints), hold +4.2 ps, 60 slew pins
   * - clk register skew, own clock check at SS
     - 226.6 ps (final SPEF)
     - 56.5 ps (tree database, placement parasitics)

The own clock check on run 05's tree database still fails four ways: ``action_table.bank0`` and ``bank1`` and
``tree[7].lo`` are clocked 10 to 34 ps after their earliest driver, and the skew from ``axi_clk`` to ``clk`` reaches
101.3 ps against its 100 ps limit. The check reads a ``clk`` mean of 198.5 ps and an ``axi_clk`` mean of 281.4 ps,
while the hook, with both corners loaded, read 318.5 and 320.4 ps and balanced the two roots on that. The cause of
that difference was not found. The sign-off run on a finished database will show which reading the clock checks
follow.

Repair after routing, trial
===========================

``flow/eco.tcl`` was tried on run 04's routed database in a scratch folder, with 6 threads.

.. code-block:: text

   [INFO FLW-0791] routed: setup -22.1 ps (4 endpoints), hold -20.3 ps (3 endpoints), slew 62, capacitance 0
   [INFO RSZ-0038] Inserted 12 buffers in 11 nets.
   [INFO RSZ-0032] Inserted 39 hold buffers.
   [INFO FLW-0793] 356 nets routed again

In the first attempt the detailed router got guides for all 979,482 net pieces, because a fresh session's global
router guides every net, and it reported 1,475,824 violations at 30% of its first pass, routing every net over its
own wires. The script now clears the guides of every unchanged net. The second attempt read 8,353 guides and stood at
0 violations at 20% of its first pass, but it was stopped there because it took 38 GB next to run 05's global route.
The repaired timing after routing has not been measured yet.
