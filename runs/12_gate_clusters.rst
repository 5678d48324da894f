=====================================
Run 12: clock gates clustered in twos
=====================================

Run 12 tries the tree builder's settings against the clock latency that run 11 left over 350 ps. It ran the clock
tree stage twice from run 09's placed database, in build folders of their own, with 4 threads each: once with the
clock gates clustered in twos within 40 um (``-macro_clustering_size 2 -macro_clustering_max_diameter 40``), and once
with ``BUFx16f`` added to the buffer list as well. The second went on to global route with 8 threads. The clock check
was run on each tree stage database with the placement estimate (``flow/set_rc.tcl``), which read ``clk`` 21.8 ps
later at its latest register than the routed and extracted block did on the run 09 tree (388.4 against 366.6 ps).

Cause
=====

The builder takes the clock gates as macro sinks and clusters them in fours over up to 94 um:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 67 sinks.
   [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 93.6 um.

The gated branches below are deep, so the ungated registers get delay buffers, and the clock gate rounds of
``flow/cts_repair.tcl`` then moved nine gates onto one of those delay nets (``delaynet_17_clk``). Routed, that net
had 16 pins and 192.5 um of wire behind a ``BUFx8`` (runs/11 record).

Results
=======

.. list-table::
   :header-rows: 1

   * - tree stage, placement estimate
     - run 09 settings
     - gates in twos
     - gates in twos, ``BUFx16f``
   * - ``clk`` latency min, mean, max
     - 291.3, 341.2, 388.4 ps
     - 284.2, 329.3, 371.6 ps
     - 276.3, 297.0, 345.4 ps
   * - ``clk`` skew
     - 97.0 ps
     - 87.5 ps
     - 69.1 ps
   * - ``axi_clk`` latest register
     - 358.7 ps
     - 337.0 ps
     - 309.8 ps
   * - SRAMs after their drivers
     - 1 (1.6 ps)
     - 3 (up to 2.2 ps)
     - 2 (0.3 and 2.0 ps)
   * - hold and setup buffers of the stage's repair
     - 815 and 62
     - 8,213 and 39
     - 51 and 44

The SRAMs that the tree stage leaves up to a few ps late are the case that the repair after routing moves
(``flow/eco_sram_taps.tcl``).

Global route with both settings:

.. code-block:: text

   Total          6430858       1323578           20.58%             0 /  0 /  0
   [INFO RSZ-0040] Inserted 57 buffers.
   [INFO RSZ-0032] Inserted 90 hold buffers.
   Design area 28960 um^2 53% utilization.

.. list-table::
   :header-rows: 1

   * - global route, own parasitics
     - run 09
     - run 12
   * - overflow
     - 0
     - 0
   * - setup, hold
     - +14.8, +9.1 ps
     - +15.1, +9.2 ps
   * - setup and hold buffers added
     - 53 and 338
     - 57 and 90

Both settings are now in ``flow/cts.mk``. Detailed routing then ran on the same database with 8 threads and ended
with 0 violations in 73 minutes (peak 35.9 GB):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.

The tree stage ran with 4 threads, where ``make signoff`` uses 8. The floorplan, placement and tree stages were run
again with 8 threads in a build folder of their own (``make cts FLOW_CORES=8 FLOW_WORK=...``), and
``2_floorplan.odb``, ``3_place.odb`` and ``4_1_cts.odb`` came out byte for byte the same as run 12's.

Repair after routing and sign-off
=================================

``make signoff FLOW_CORES=8 SIGNOFF_FLAGS=--record`` then ran from the repair after routing on. The extracted tree
needed seven SRAM clock buffers moved. ``tree[6].lo`` was left where it was, 14.8 ps before its earliest driver,
since no tap within 100 um was predicted to land it 10 to 40 ps before:

.. code-block:: text

   [INFO FLW-0791] routed: setup -31.2 ps (5 endpoints), hold -18.3 ps (9 endpoints), slew 91, capacitance 0
   [INFO FLW-0800] 7 SRAM clock buffers moved to other taps
   [INFO RSZ-0038] Inserted 33 buffers in 28 nets.
   [INFO FLW-0802] 92 buffers added to split columns of loads
   [INFO RSZ-0032] Inserted 57 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0791] repaired: setup -8.6 ps (2 endpoints), hold 2.8 ps (0 endpoints), slew 31, capacitance 0
   [INFO FLW-0811] round 1, 15 cells to SLVT: setup 2.9 ps (0 endpoints), hold 2.8 ps (0 endpoints), slew 22

The reroute took 71.5 minutes (peak 39.2 GB). Setup had been repaired to +3.1 ps at its worst endpoint (the
address of ``tree[6].hi``) and came out of the reroute at -8.6 ps. The final stage's SLVT swaps brought it to
+2.9 ps. Sign-off then failed on data slew at FF only:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 460 s
           fail slew/func/FF: 22 pins over; worst _126176_/A1 0.337 ns (at most 0.32), _126186_/A1 0.3369 ns (at most 0.32)
           fail slew/shift/FF: 22 pins over; worst _126176_/A1 0.337 ns (at most 0.32), _126186_/A1 0.3369 ns (at most 0.32)

Every one of the 22 pins is a load of ``net16555``: a ``BUFx10`` at the north end of a 41 um column of 80
``OA22x2`` inputs. The repair did not touch it. Read at FF on the extracted parasitics before the reroute it was at
253.7 ps, under the 256 ps to which a 20% margin repairs, and after the reroute at 337.0 ps. A probe compared the
worst load slew at FF of every net with 16 loads or more before and after the reroute. Of the 402 nets over 150 ps
before it, the median moved by a factor of 0.99, and the largest rises were ``net16555`` (1.33) and ``net17163``
(1.27, another column of 80, 252.4 to 319.4 ps).

Every other check passed, and so did the project's own scripts. The clock check passes for the first time:

.. code-block:: text

   ok   clock tree built, no clock net drives more than 34 pins
        clock     registers   min    mean   max    skew (ps)
        clk           14593  264.1  286.6  341.7   77.6
        axi_clk         209  281.0  291.9  302.6   21.6
        clk to axi_clk: 76 register pairs at 40 endpoints, skew -18.3 to 7.5 ps
        axi_clk to clk: 3090 register pairs at 2878 endpoints, skew -26.3 to 47.4 ps
   check_clocks: passed

.. list-table::
   :header-rows: 1

   * - routed block, sign-off and own checks
     - run 11
     - run 12
   * - setup SS, TT, FF
     - +6.3, +155.3, +220.7 ps
     - +2.9, +146.4, +206.5 ps
   * - hold SS, TT, FF
     - +15.8, +11.0, +2.1 ps
     - +16.0, +10.8, +2.8 ps
   * - data slew pins over 320 ps
     - 0 (worst 283.7 ps at FF)
     - 22 at FF (worst 337.0 ps)
   * - ``clk`` latency min, max, skew
     - 267.0, 366.6, 99.6 ps
     - 264.1, 341.7, 77.6 ps
   * - SRAMs before their earliest driver
     - 11.1 to 47.3 ps
     - 0.7 to 44.1 ps
   * - clock slew at TT, port skew of ``clk`` at SS
     - 50.8, 36.6 ps
     - 52.1, 24.6 ps
   * - static IR drop VDD, VSS
     - 1.40%, 1.76%
     - 1.50%, 1.89%
   * - cell area, power at TT
     - 13,608 um2, 111.18 mW
     - 13,678 um2, 111.8 mW
   * - hold cells, of them on SRAM inputs
     - 9,538, 15
     - 9,991, 61

The SRAM nearest to its driver is ``tree[3].hi`` at 0.7 ps. It was moved by the repair to a tap predicted at 18.8 ps
before its driver, and it came out 18 ps later than that. The six other moves landed within 11 ps of their
predictions.

Fix, in ``flow/eco.tcl``: slew is repaired to 30% under the limit (224 ps), which covers the largest rise seen
(224 ps times 1.33 is 298 ps), and setup to +12 ps, which covers the 11.7 ps that the worst endpoint lost in the
reroute. Run 13 is that repair on the same routed database.
