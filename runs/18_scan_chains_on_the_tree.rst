==========================================================================
Run 18: scan chains on the clock tree, signed off from an empty build
==========================================================================

Run 18 is ``make signoff FLOW_CORES=8 SIGNOFF_FLAGS=--record`` at commit b2f15c0, in a fresh clone of the repository
whose ``build`` pointed at a new, empty folder under ``/var/cache``. Every stage ran from the committed files, the
sign-off command and the project's own scripts included. Against release 1.0 (run 17) it changes the order of the
scan chains on the clock tree, times the SRAM clock delay chains with an allowance for their wire, and corrects two
comments.

Where the scan hold cells came from
===================================

Run 17 carried 6,778 hold cells, 4,463 of them in front of scan inputs (``make hold-cells``, which names each cell's
class by what the end of its chain of hold cells drives). The design review had put them down to the repair's single
10 ps margin. Two measurements on run 17's databases, at FF with the scan flops' data checks disabled, say otherwise.

First, what the flow changes on a scan link after the tree stage. The hold slack of each of the 14,802 scan links at
the tree stage (placement parasitics, after its repair) was compared with the signed-off block (the sign-off's own
figures, which a session on the final database and SPEF matched to 0.1 ps):

.. list-table::
   :header-rows: 1

   * - links
     - count
     - worst change
     - 1st percentile
     - median
   * - all
     - 14,802
     - -50.0 ps
     - -8.7 ps
     - -0.1 ps
   * - within 20 ps at the tree stage
     - 5,046
     - -6.8 ps
     - -2.7 ps
     - -0.2 ps
   * - routed block to sign-off, within 20 ps before the repair after routing
     - 4,990
     - -6.5 ps
     - -1.3 ps
     - 0.0 ps

The large drops are on links with 40 ps or more to spare. So a scan margin of its own could be about 7 ps, against
the 10 ps of every input. It would not have reached far: taking out the delay of each link's hold cells gives its
slack before repair, and 1,840 links were below 0 ps, 4,413 below 7 ps and 4,542 below 10 ps.

Second, where the two clock paths of a link part. Each scan flop's clock path was traced from the clock port through
buffers and clock gates, and each link was counted by how far above the capture flop's leaf net the paths part:

.. list-table::
   :header-rows: 1

   * - the clock paths part
     - links
     - with a hold cell
     - slack before repair, median
     - 10th percentile
   * - at the leaf net (same leaf)
     - 8,370
     - 0
     - 20.6 ps
     - 15.9 ps
   * - one level up (sibling leaves)
     - 1,368
     - 38 (3%)
     - 17.3 ps
     - 11.7 ps
   * - two levels up
     - 172
     - 24 (14%)
     - 16.2 ps
     - 7.6 ps
   * - three levels up
     - 353
     - 293 (83%)
     - 5.6 ps
     - 3.3 ps
   * - four or more levels up
     - 4,523
     - 4,181 (92%)
     - 0.8 ps
     - -3.9 ps

The 5% derates act on each path below the point where they part, and pessimism removal returns only the shared part,
so a link that parts high loses most of the 20 ps that a leaf link keeps. The order of runs 14 to 17 (from the scan
input, the nearest flop among those clocked within 2 ps of the latest left) kept each link's capture flop from being
clocked later than its launch flop, but it jumped between branches whenever the nearest flop of the right arrival lay
in another one, and 4,876 links parted three or more levels up. They carried 4,474 of the 4,545 hold cells that drove a
scan input.

The fix
=======

``flow/cts_repair.tcl`` now orders each chain depth first through the tree. From the scan input buffer it takes the
flops of a leaf nearest first, then goes to the branch whose flops of the chain have the nearest centre, and leaves a
branch only when none of the chain's flops are left in it. Each chain keeps its flops and its ports. A first trial of
the tree stage alone, on run 16's placement, gave:

.. code-block:: text

   [INFO FLW-0823] chain  3 clk       973 flops     3992 um, 179 links between leaves, 88 of them not siblings
   [INFO FLW-0823] chain 14 clk       973 flops     1486 um, 46 links between leaves, 7 of them not siblings
   [INFO RSZ-0046] Found 2082 endpoints with hold violations.

Over the 16 chains that is 1,607 links between leaves, 504 of them not between siblings (6,416 between leaves
before), and 48.9 mm of chain against 37.9 mm. The tree stage left 2,441 hold cells, 262 on scan inputs, where run 16's
left 6,543 and 4,328. An estimate of the same kind before the trial, from the rates in the table above, gave 322 scan
cells for this order and 113 for one that also reassigned the flops to chains along the tree. Keeping each chain's
flops was preferred, since the chains stay in their strips next to their ports.

The SRAM delay chains of the repair after routing were timed without wire, and in run 17 ``action_table.bank1``'s
four buffers cost 20.5 ps each once routed, against 15.8 ps in the session. Each buffer is now counted at its delay
without wire plus 4.65 ps, the difference on that chain, so that ``make trim`` normally keeps the repaired database.
The allowance rests on one chain.

The run from an empty build
===========================

The run started at 03:44 with an empty build folder. The times below are the flow's own per-step figures where its
logs give them, and the stage stamps' times otherwise. A CI run (``.ci/run`` at 4 threads) ran beside the detailed
router for about 30 minutes of its 99.7.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - notes
   * - synthesis
     - 2.2 min
     - 82,118 cells (the sign-off's count)
   * - floorplan
     - 1.1 min
     -
   * - placement
     - 11.7 min
     - global placement 7.8 min
   * - clock tree
     - 10.9 min
     - 2,441 hold cells, 262 on scan inputs, as in the trial
   * - global route
     - 10.5 min
     - no overflow; setup +15.2 ps, hold +9.7 ps on its estimate; 147 hold buffers
   * - detailed route
     - 99.7 min
     - 35,686 violations after the first pass, 0 after the fifth (peak 37.4 GB)
   * - repair after routing
     - 114 min
     - reroute of every signal net 101.2 min (peak 39.5 GB)
   * - trim
     - 3 min
     - no chain to trim, the repaired database kept
   * - final
     - 11 min
     - no SLVT swap needed
   * - ``signoff run`` and the own scripts
     - 32 min
     - ``signoff run`` 27.9 min
   * - total
     - 4 h 56 min
     - 03:44 to 08:40

.. code-block:: text

   [INFO FLW-0791] routed: setup -25.6 ps (2 endpoints), hold -0.8 ps (1 endpoints), slew 53, capacitance 0
   [WARNING FLW-0797] action_table.bank1.memory clocked -77.1 ps from its earliest driver, no free tap within 100 um predicts 10 to 40 ps before it
   [INFO FLW-0800] 7 SRAM clock buffers moved to other taps
   [INFO FLW-0830] action_table.bank1.memory clocked -77.1 ps from its earliest driver (276.6 ps): 3 BUFx8_ASAP7_75t_SL in front of its clock buffer, now -20.2 ps
   [INFO FLW-0834] 5 register clock nets split for slew
   [INFO RSZ-0032] Inserted 40 hold buffers.
   [INFO FLW-0791] repaired: setup 15.6 ps (0 endpoints), hold 4.7 ps (0 endpoints), slew 0, capacitance 0
   [INFO FLW-0835] repaired: worst register clock slew 44.4 ps
   [INFO FLW-0803] action_table.bank1.memory moved: predicted -20.2 ps, landed -15.2 ps from its earliest driver, error +5.1 ps
   [INFO FLW-0838] no chain to trim, the repaired database is kept
   [INFO FLW-0781] hold cells: 2657, on macro inputs: 8, HB delay cells in the design: 2653

With its wire allowance the chain of ``action_table.bank1`` came out 5.1 ps later than predicted, against 18.6 ps in
run 17, and the trim had nothing to do. The seven tap moves landed +1.3 to +12.3 ps from their predictions
(``tree[3].hi`` the largest). The reroute of the repair took 101.2 min, against 70.0 min in run 17.

Sign-off
========

.. code-block:: text

   PASS  slack        36 of 36 items passed, 581 s
   PASS  ir           2 of 2 items passed, 761 s
   PASS  clocks       16 of 16 items passed, 1210 s
   PASS  routing      6 of 6 items passed, 1675 s
   SIGNOFF PASS mandyas_acl: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SCAN PASS 16 chains
   check_slvt_share: passed, 5.7% of 83549 cells are SLVT (limit 35%)
   check_clocks: passed
   check_pin_order: passed, 748 pins in 20 groups on side, layer and span, in order
   hold_cells: scan_input            262     64     33      0    359      36.6       1.33       0.99       0.12
   hold_cells: total                2441    147     69      0   2657     270.9     202.73     154.90       0.66
   make signoff: passed

``make views`` followed in the same build, with every stage current, and its checks passed
(``runs/18_views.rst``). ``signoff run signoff/mandyas_acl.toml --release`` then passed on this build from the main
checkout at commit 9663806, which holds this run's ``runs/signoff.csv``: 29 checks, the lock and the record included.

Before and after
================

Run 17 is release 1.0, run 18 this run. Hold cells are counted by ``make hold-cells`` from the stage databases: the
stage that first holds a cell inserted it, and a cell's class is what the end of its chain of hold cells drives, logic
first. Their power is the sum of their rows in the sign-off's ``power/instances.tsv`` (TT, the bench's workload). The
other figures are the sign-off's. SRAM inputs are counted from the sign-off's timing facts at FF, the worst path to
each input pin.

.. list-table::
   :header-rows: 1

   * - figure
     - run 17
     - run 18
   * - hold cells in all (tree stage, global route, repair after routing)
     - 6,778 (6,543, 158, 77)
     - 2,657 (2,441, 147, 69)
   * - in front of scan inputs
     - 4,463 (4,328, 94, 41)
     - 359 (262, 64, 33)
   * - in front of flop data inputs
     - 552 (552, 0, 0)
     - 552 (552, 0, 0)
   * - in front of logic ahead of flop inputs
     - 1,755 (1,656, 63, 36)
     - 1,738 (1,620, 82, 36)
   * - in front of SRAM inputs
     - 8 (7, 1, 0)
     - 8 (7, 1, 0)
   * - clock gate enables, output ports
     - 0, 0
     - 0, 0
   * - hold cell area
     - 691.5 um2
     - 270.9 um2
   * - hold cell power, internal, switching, leakage
     - 211.3, 165.1, 2.02 uW
     - 202.7, 154.9, 0.66 uW
   * - of which on scan inputs
     - 9.35, 7.71, 1.48 uW
     - 1.33, 0.99, 0.12 uW
   * - cells placed (no fill, decap or tap), cell area
     - 87,669, 13,395 um2
     - 83,549, 12,975 um2
   * - utilization (cells, taps and macros over the core)
     - 52.6%
     - 51.8%
   * - power at TT with the workload, of which SRAMs
     - 111.93 mW, 97.86 mW
     - 111.92 mW, 97.86 mW
   * - internal, switching, leakage, clock
     - 65.27, 5.79, 2.86, 4.66 mW
     - 65.26, 5.79, 2.86, 4.67 mW
   * - setup, func, SS, TT, FF
     - +19.1, +144.9, +209.7 ps
     - +15.6, +146.7, +211.0 ps
   * - hold, func, SS, TT, FF
     - +28.9, +16.5, +8.0 ps
     - +20.5, +11.1, +4.7 ps
   * - setup, shift, SS, TT, FF
     - +5,305.9, +5,506.8, +5,612.2 ps
     - +5,339.0, +5,533.0, +5,635.9 ps
   * - hold, shift, SS, TT, FF
     - +28.9, +16.5, +8.0 ps
     - +20.5, +11.1, +4.7 ps
   * - SRAM input hold at FF: inputs, worst, under 10 ps, under 20 ps, median
     - 1,268, +13.4 ps, 0, 5, +110.8 ps
     - 1,268, +8.2 ps, 4, 14, +114.0 ps
   * - ``clk`` mean arrival, SS and FF; ``axi_clk``
     - 271.3, 182.7 ps; 279.2, 172.8 ps
     - 270.5, 181.9 ps; 279.4, 172.9 ps
   * - clock skew, port skew (sign-off), clock slew at TT
     - 60.9, 43.6, 42.9 ps
     - 63.9, 46.7, 41.2 ps
   * - ``clk`` registers (own check), skew
     - 259.2 to 319.6 ps, 60.4 ps
     - 258.4 to 322.2 ps, 63.7 ps
   * - wire length
     - 800.7 mm
     - 808.0 mm

The hold cells that went were nearly all on scan links, which the functional workload hardly toggles, so the power
is the same to 0.01 mW, and the gain is 420 um2 of cell area and 1.4 uW of leakage. Hold at FF is 3.3 ps thinner
than in run 17. The worst endpoint is a scan link between two key stores (``key_builder.store[1].value[2]`` to
``store[10].value[2]``, +4.7 ps), and the worst SRAM input is ``tree[3].hi``'s write data (+8.2 ps), the SRAM whose
tap move landed 12.3 ps later than predicted. The port skew of ``clk`` at FF rose from 43.5 to 46.6 ps, against a limit
of 47.05 ps, at ``walker.recirc5_select[4]``.

Not run or not checked
======================

* A ``make signoff`` of release 1.0 (9f41c3e) from an empty build folder was not run here.
* The margin measurements and the parting-level table are from run 17's databases only. The estimate of hold cells
  before the trial used their rates, and the trial and run 18 are one placement.
* The wire allowance of the SRAM delay chain rests on one chain (run 17), and run 18's chain is the second.
* The stage times include a CI run at 4 threads beside the detailed router for about 30 minutes. The repair's reroute
  took 101.2 min against 70.0 min in run 17, for reasons not looked into.
* The per-mode hold repair was not tried, since the parting-level table left the margin only a small part of the cause.
