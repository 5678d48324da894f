=====================================================
Run 12: clock gates clustered in twos, to global route
=====================================================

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

The repair after routing, the final stage and sign-off have not been run on this tree, so the clock check's routed
figure and the sign-off figures are still those of run 11 (commit 56c6f60). The tree stage ran with 4 threads, where
``make signoff`` uses 8.
