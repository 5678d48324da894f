=======================================================================
Run 13: slew repaired 30% under the limit, sign-off and own checks pass
=======================================================================

Run 13 is ``make signoff FLOW_CORES=8 SIGNOFF_FLAGS=--record`` at commit b40aa8b. The stages up to detailed route were
current from run 12 (same files, same stamps), so the run started at the repair after routing, on run 12's routed
block. The only changes from run 12 are in ``flow/eco.tcl``: slew is repaired to 30% under the limit in place of 20%,
and setup to +12 ps in place of +3 ps (the reasons are in the runs/12 record). The repair took about 85 minutes with its
full reroute, and ``signoff run`` 23.

``signoff`` passes, and so does every project script. This is the first run in which both hold.

Repair after routing
====================

The SRAM moves were those of run 12, since they are chosen before the repair from the same routed database.

.. code-block:: text

   [INFO FLW-0791] routed: setup -31.2 ps (5 endpoints), hold -18.3 ps (9 endpoints), slew 91, capacitance 0
   [INFO FLW-0800] 7 SRAM clock buffers moved to other taps
   [INFO RSZ-0034] Found 118 slew violations.
   [INFO RSZ-0038] Inserted 147 buffers in 114 nets.
   [INFO FLW-0802] 189 buffers added to split columns of loads
   [INFO RSZ-0040] Inserted 51 buffers.
   [INFO RSZ-0032] Inserted 57 hold buffers.
   [INFO FLW-0793] 1029 nets changed by the repair
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0791] repaired: setup 10.3 ps (0 endpoints), hold 2.2 ps (0 endpoints), slew 0, capacitance 0

At the 30% margin the slew repair found 118 nets against 28 at 20%, and the new nets it made were split in 189 more
buffers. Setup was repaired to +12.1 ps and came out of the reroute at +10.3 ps, so the final stage swapped no cell to
SLVT. The reroute took 72.9 minutes (peak 39.0 GB).

Sign-off
========

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 477 s
   PASS  slack        36 of 36 items passed, 480 s
   PASS  clocks       16 of 16 items passed, 1051 s
   PASS  routing      6 of 6 items passed, 1402 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mandyas_acl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   ...
   check_clocks: passed
   check_pin_order: passed, 748 pins in 20 groups on side, layer and span, in order
   make signoff: passed

The worst data slew is 250.8 ps at FF (``_090790_/A2``), where run 12 had 337.0 ps. The worst hold path at FF is
``ingress.beat_data[203]`` into ``window.sram_b`` at +2.2 ps, and the worst setup path at SS is still the index logic
of ``tree[7]`` into the address of ``action_table.bank1`` at +10.3 ps. ``runs/signoff.csv`` holds the figures of this
run, and ``signoff/pending`` is empty.

.. list-table::
   :header-rows: 1

   * - figure
     - run 11
     - run 12
     - run 13
   * - setup at SS, TT, FF (estimate)
     - +6.3, +155.3, +220.7 ps
     - +2.9, +146.4, +206.5 ps
     - +10.3, +144.0, +207.8 ps
   * - hold at SS, TT, FF (estimate)
     - +15.8, +11.0, +2.1 ps
     - +16.0, +10.8, +2.8 ps
     - +16.2, +10.8, +2.2 ps
   * - data slew, worst pin
     - 283.7 ps at FF
     - 337.0 ps at FF (22 pins over)
     - 250.8 ps at FF
   * - ``clk`` latency min, max, skew (own check)
     - 267.0, 366.6, 99.6 ps
     - 264.1, 341.7, 77.6 ps
     - 264.2, 343.9, 79.7 ps
   * - ``axi_clk`` latency min, max, skew (own check)
     - skew 23.9 ps
     - 281.0, 302.6, 21.6 ps
     - 280.9, 302.9, 21.9 ps
   * - SRAMs before their earliest driver (own check)
     - 11.1 to 47.3 ps
     - 0.7 to 44.1 ps
     - 0.9 to 44.1 ps
   * - clock slew at TT, port skew of ``clk`` at SS
     - 50.8, 36.6 ps
     - 52.1, 24.6 ps
     - 47.6, 25.1 ps
   * - static IR drop VDD, VSS
     - 1.40%, 1.76%
     - 1.50%, 1.89%
     - 1.50%, 1.87%
   * - cell area, power at TT
     - 13,608 um2, 111.18 mW
     - 13,678 um2, 111.8 mW
     - 13,706 um2, 111.8 mW
   * - hold cells, of them on SRAM inputs
     - 9,538, 15
     - 9,991, 61
     - 9,994, 61
   * - SLVT share of cells
     - 6.1%
     - 5.1%
     - 5.1%

Weak points
===========

* Hold at FF passes by 2.2 ps, and a chip top whose flat timing reads hold inside a block a few ps worse than the
  block alone may see it fail. The worst paths are register to SRAM data inputs of the header window.
* ``tree[3].hi`` is clocked 0.9 ps before its earliest driver, inside the 0 to 60 ps that the clock check allows but
  near its edge. The repair moved it to a tap predicted 18.8 ps before, and it landed 18 ps later than that in both
  run 12 and run 13. The cause was not traced.
* The SRAM figures rest on typical-only views and are estimates.
* This run did not rebuild the stages before the repair. Run 12 rebuilt the floorplan, placement and tree stages at
  8 threads in a separate folder and matched its own databases byte for byte. A ``make signoff`` from an empty build
  folder at this commit has not been run.
