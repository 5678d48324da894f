===========================================================
Run 19: the repair after routing routes only its own nets
===========================================================

Release 1.1 routed the block twice. After the full detailed route (99.7 min in run 18) the repair after routing
destroyed every signal wire and routed the block again on its guides (101.2 min of its 114). Run 19 replaces that
second route by routing only the nets that the repair changed, and keeps every other wire as it was. All the trials
below ran on run 18's routed database (``5_3_fillcell.odb`` of the build at b2f15c0), at 8 threads unless stated, and
they repeat the same repair: 7 SRAM taps moved, one delay chain of three ``BUFx8``, 5 register clock nets split, 177
slew buffers in 133 nets, 209 buffers that split 60 columns of loads, 5 setup buffers, 15 threshold swaps and 40 hold
buffers, which change 775 nets (``FLW-0793``).

Why the kept nets were routed again
===================================

In a new session that has loaded a routed database the router reads every routed regular net as routed, and its
first three passes then route only the nets without wires (``RipUpMode::INCR`` in ``FlexDR::main``, read in the tool's
source). Two trials of a single joined net (a ``BUFx2`` removed and its load joined to its input net), one with the
other nets' guides kept and one with them cleared, both reached 20% of the first pass without a violation at 4
threads. So the failures of runs 05 and 17 were not the router's reading of the kept wires. The likeliest cause, from
the tool's source and not reproduced here, is global routing: without ``-allow_congestion``, its incremental update
destroys the wires of the nets in every overflowed gcell, and the kept wires fill most of its capacity.

Three ways of keeping the wires failed before the one that the flow now uses:

.. list-table::
   :header-rows: 1

   * - trial
     - what ran
     - tool's lines
     - outcome
   * - 1
     - the repair, then ``detailed_route`` with every kept net as a routed regular net
     - pin access 4:31; ``Completing 100% with 5047 violations``, first pass 00:23:01, peak 38,386 MB;
       ``Number of violations = 5575``; second pass at 40% after 9:16 with 4,185
     - stopped. The router sweeps every gcell in each pass, as long as the full route's first pass (26.5 min), and
       the kept wires, which it may not move in the first three passes, block the new ones
   * - 2
     - kept nets held as special nets (their shapes as special boxes), guides kept
     - ``[ERROR DRT-0218] Guide is not connected to design for net _042086_``
     - the router rejects a special net with guides; they are cleared since
   * - 3
     - as 2, guides of the held nets cleared, the router's own pin access
     - ``[ERROR DRT-0300] Preferred access point is not found``, after the route had ended with 0 violations
     - pin access skips the pins of special nets, and the router then stops while writing the access points back.
       Reading the writer in the tool's source also showed that it destroys the wire of every net but FIXED ones
       before it writes its own, so a held net's wire would have been lost

The flow
========

The repair's session (``flow/eco.tcl``) now ends with ``global_route -end_incremental -allow_congestion``, destroys
the changed nets' wires, runs ``pin_access`` with every net regular, and writes ``5_4_eco_unrouted.odb`` and the list
``5_4_eco_nets.txt``. A session of its own (``flow/eco_route.tcl``) then holds every routed net as a special net: its
wire is detached from the net, its segments, vias and patches are copied into special boxes of type ``COREWIRE`` (a
box of type NONE is read half a width longer at each end), and its guides are cleared. ``detailed_route
-no_pin_access`` routes the changed nets on the stored access points, and the wires are attached again. On the
joined net of the first trials the route took 59 s, with 0 violations, and all 84,518 other nets kept their wires
exactly (the trial compared each net's encoded wire).

The routed block used to be extracted in the repair's session. ``extract_parasitics`` drops the router's patch shapes
from the wires in memory (run 07), which a database whose wires are kept would carry into the GDS, so the block is now
extracted in a session of its own (``flow/extract.tcl``) and the repair reads the SPEF.

On the repair's 775 nets the first session did not reach 0 violations. The rest were mostly shorts and end-of-line
spacing on M2 and M3, between new wires and kept ones near the new cells' pins, and the count fell slowly:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 3100.     (first pass, 9:21, 27.8 GB)
   [INFO DRT-0199]   Number of violations = 586.      (second pass, 10:00)
   [INFO DRT-0199]   Number of violations = 339.
   [INFO DRT-0199]   Number of violations = 113.
   [INFO DRT-0199]   Number of violations = 90.
   [INFO DRT-0199]   Number of violations = 81.
   [INFO DRT-0199]   Number of violations = 77.        57 of them M2 shorts

So each session but the last stops after five passes and frees the nets that the remaining violations name: a kept
one among them loses its wire and is listed in ``5_4_eco_freed.txt``, and the next session routes them with the
changed nets. Two faults showed in the second session and were fixed: a held net's guides are cleared, so a freed net
had none and the router skipped it without a word, and ``read_guides``, which now restores them from the guides that
the first session wrote, clears the guides of every net that its file leaves out.

Sessions after the first
========================

Trial 19c started from the second session's input of 19b (the repair, its first routing session and the 62 kept nets
that it freed), with the guides restored:

.. list-table::
   :header-rows: 1

   * - session
     - nets routed
     - passes (violations after each)
     - time of the route
     - left
   * - 1 (19b)
     - 775 changed, 2 more without wires (``_010116_`` and ``net13436``, which lost their wires in the repair's
       session without a change of pins; the cause was not found)
     - 3100, 586, 339, 113, 90
     - 22.8 min, peak 29.5 GB; hold 62 s
     - 90 on 130 nets
   * - 2
     - 121 (62 kept ones freed)
     - 593, 118, 82, 19, 14
     - 10.1 min, peak 18.8 GB; hold 83 s
     - 14 on 20 nets
   * - 3
     - 19
     - 113, 16, 7, 3, 3
     - 4.3 min
     - 3 on 6 nets
   * - 4
     - 6
     - 37, 9, 10, 7, 7, 1, then 1 in every pass to the 64th
     - 12.6 min for the session
     - 1 on 2 nets

Each session makes room for the nets it frees by moving them, but their neighbours stay fixed, so the freed nets bring
new violations of their own, and the count does not reach zero. Run 20 later showed that the nets whose names hold
escaped brackets were never freed at all (next section), which kept the last violation of these trials. A trial that also freed every kept net with a shape
within 0.3 um of a violation left by the session before (239 nets around 14 violations) was worse: its third session
began with 1,610 violations and ended with 2. Until 5efb217 the flow kept the plain sessions, and where the fourth left
violations it routed every signal net again, as release 1.1 did, so a block with a stubborn violation cost both
routings.

Kept wires
==========

``make check-wires`` on release 1.1 (run 18: ``5_3_fillcell.odb`` against ``5_route.odb``, no list, so only the 468 nets
that exist in one database count as changed):

.. code-block:: text

   wires: 84640 nets compared, 468 changed by the repair (468 differ, 468 in one database only), 84172 untouched
          (39995 kept their wires, 47.51%) in 56 s
   wires:   net16394                                   1074 shapes differ (529, 545)
   wires: FAIL 47.51% of untouched nets kept their wires, limit 99.0%

``make check-wires-bad``, on a copy of the router's database with one segment of ``axi_aresetn`` moved by a track:

.. code-block:: text

   wires: 84172 nets compared, 0 changed by the repair (0 differ, 0 in one database only), 84172 untouched
          (84171 kept their wires, 99.99%) in 44 s
   wires:   axi_aresetn                                   2 shapes differ (1, 1)
   wires: FAIL 99.99% of untouched nets kept their wires, limit 100%

The bad case runs at a 100% limit, since one moved net of 84,172 passes the 99% limit. In the trials every net
that the router did not route was attached again from its own wire object, so its wire is the same by construction;
the freed kept nets are the only kept nets whose wires change.

Trial 19d ran the same four sessions again at d2997d2, which keeps the partial database where the last session leaves
violations. It came out as 19c, pass for pass, and ended on the one violation that the first trials had also left:

.. code-block:: text

   [INFO FLW-0846] round 4: 1 violations left, on 2 nets
   [WARNING FLW-0847] 1 routing violations left after round 4, every net is routed again
   violation type: Short
           srcs: net:beat_data\[365\] net:net22476
           bbox = (22.2430, 84.0060) - (22.3430, 84.0240) on Layer M2

``scripts/compare_wires.tcl`` on that partial database against the router's, with the repair's 775 nets listed:

.. code-block:: text

   wires: 84640 nets compared, 775 changed by the repair (764 differ, 468 in one database only), 83865 untouched
          (83794 kept their wires, 99.91%) in 41 s
   wires:   net17934                                    634 shapes differ (307, 327)
   wires: passed, 99.91% of untouched nets kept their wires, limit 99.0%

The 71 untouched nets that differ are the 69 kept nets that the later sessions freed and the two that lost their wires
in the repair's session. With the one violation left, the flow would go on to route every net again, and none of this
would survive.

Freeing the neighbours of a standing violation
==============================================

The short that 19d could not clear lies on the first M2 track of the row that holds ``wire22478``, a ``BUFx2`` that
the repair placed at (22.032, 83.970) um to drive ``net22476``. Its output is reached by a via at (22.257, 84.015),
and the kept net ``beat_data[365]`` crossed the same track from x = 21.825 to 22.329 um to reach the flops
``walker.first0_data[365]`` and ``walker.first1_data[365]`` in the two rows below. ``beat_data[365]`` was never
freed. The sessions read each ``srcs:`` line of the router's report as a Tcl list, which drops the backslashes of
the escaped brackets, so the name ``beat_data[365]`` was not found in the block, whose name for the net is
``beat_data\[365\]``, and the net was skipped without a message. It stayed held in every session, and ``net22476``
had no other way to its load. This fault was found only in run 20 and is fixed at 610f684 (``runs/20_release_1_2.rst``).

Trial 19e started from the fourth session's input of 19d and also freed every signal net with a pin or a wire shape
within 1 um of that violation, found by the database's own names and so ``beat_data[365]`` among them: 96 more nets, 19 of them ``beat_data`` bits and 3 of them nets that the repair had
changed and the first session had routed. The fourth session then routed 101 nets:

.. code-block:: text

   [INFO FLW-0841] 101 listed nets to route, 0 other nets without wires
   [INFO FLW-0844] 84541 routed nets held as special nets in 47 s
   [INFO DRT-0199]   Number of violations = 475.
   [INFO DRT-0199]   Number of violations = 54.
   [INFO DRT-0199]   Number of violations = 47.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 00:24:23, elapsed time = 00:03:50, memory = 12766.04 (MB), peak = 13853.95 (MB)
   [INFO FLW-0846] round 4: 0 violations left, on 0 nets
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   [INFO FLW-0791] repaired: setup 18.0 ps (0 endpoints), hold 3.9 ps (0 endpoints), slew 0, capacitance 0
   [INFO FLW-0835] repaired: worst register clock slew 43.3 ps

The session took 7.5 min, with fill, the writing of ``5_route.odb``, extraction and the report. ``make check-wires``
on its ``5_route.odb`` against the router's database, with the repair's 775 nets listed:

.. code-block:: text

   wires: 84640 nets compared, 775 changed by the repair (764 differ, 468 in one database only), 83865 untouched
          (83707 kept their wires, 99.81%) in 32 s
   wires:   net15806                                    755 shapes differ (330, 425)
   wires: passed, 99.81% of untouched nets kept their wires, limit 99.0%

The 158 untouched nets that differ are the freed ones and the two that lost their wires in the repair's session. The
flow now does the same after any session but the last (5efb217): a violation whose box touches one left by the
session before is standing, and the signal nets within 1 um of it, clock nets left out, are freed with the nets that
the violations name (``FLW-0848``). The sessions grew to five, and those after the first stop after ten passes, since
after their first two passes a pass took 5 to 30 s. On 19d's reports the rule would have fired after the third
session, on the short above and on ``_002647_`` against VDD, which the fourth session of 19d cleared, and freed 192
nets (the rule was run on that session's database and reports alone, without routing). In the flow it compares with
the first session's report as well, which the 19b to 19d trials did not keep, so where it first fires in a build from
an empty folder was not known before that build.

The trim's route
================

Trial 19f ran the trim on 19e's repaired block at 5efb217, at 4 threads, with its thresholds opened for the trial
only (a copy of ``flow/eco_trim.tcl`` that trims any chain of an SRAM within 60 ps and accepts a prediction within 40
ps either side), since the trim of a normal build keeps the repaired block. It removed one buffer of
``action_table.bank1``'s chain, and the routing sessions as ``make trim`` runs them routed the joined net:

.. code-block:: text

   [INFO FLW-0837] action_table.bank1.memory clocked -15.8 ps from its earliest driver: last 1 of 3 chain buffers removed, predicted -36.6 ps
   [INFO FLW-0843] 1 nets changed by the trim
   [INFO FLW-0841] 1 listed nets to route, 0 other nets without wires
   [INFO FLW-0844] 84638 routed nets held as special nets in 46 s
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0846] round 1: 0 violations left, on 0 nets
   [INFO FLW-0799] trimmed: action_table.bank1.memory clocked -36.3 ps from its earliest driver

The trim's session took 7.9 min (6.3 of them the access points of every pin, at 4 threads) and the routing session 3.7
min. ``scripts/compare_wires.tcl`` on the trimmed ``5_route.odb`` against the repaired one, with the trim's list: 84,638
untouched nets, all of them with their wires kept (100.00%). This trial ran beside the placement and tree stages of run
20.

Before and after
================

.. list-table::
   :header-rows: 1

   * - figure
     - run 18 (release 1.1)
     - run 19 trials
   * - nets routed again by the repair
     - every signal net (47.51% of the untouched ones came out unchanged)
     - 777 in the first session; 69 kept nets freed in the later sessions
   * - extraction for the repair
     - in the repair's session
     - 1.0 min, a session of its own
   * - repair session
     - 12.8 min (to the reroute)
     - 8.6 min, with 4.3 min of pin access
   * - routing after the repair
     - 101.2 min, peak 39.5 GB
     - sessions of 24.4, 12.2, 5.7 and 12.6 min (19b and 19d, load and hold included), 1 violation left; first
       session's route 22.8 min at 29.5 GB
   * - untouched nets that keep their wires
     - 47.51%
     - 99.91% after the fourth session (19d)
   * - setup at SS, hold at FF, port skew, SRAM clocks, hold cells
     - +15.6 ps, +4.7 ps, 46.6 ps, 7.5 to 50.0 ps early, 2,657
     - not measured: no trial reached a routed block without violations, so none went on to the trim, the final
       stage and sign-off

What was not run or not checked
===============================

* These trials ran no ``make signoff``. Runs 20 and 21 did, with the flow as changed after them
  (``runs/20_release_1_2.rst``).
* The fallback that routes every net again (``ACL_ROUTE_ROUND=full``) has not run. It repeats the commands of release
  1.1's repair stage.
* No layout picture was drawn, since no trial reached a final database. Run 21's is ``runs/21_routed_layout.png``.
* The trim's route (``5_5_trim``) ran only in trial 19f, with the trim's thresholds opened for the trial, since the
  trim kept the repaired block in every build so far.
* The antenna path after the held routing has not run: no run has found an antenna violation after routing.
* The held nets are read by the router as fixed special shapes, without their non-default rules, so a new wire next to
  a clock net keeps the default spacing from it, not the clock rule's.
* The first routing session's 23-minute cost comes from the 775 nets that the repair changes, most of them from the
  30% slew margin (177 buffers in 133 nets) and the 60 column splits (209 buffers). Those margins were set while the
  repair routed every net again, and the kept nets now keep their parasitics. Whether smaller margins would keep the
  sign-off figures was not tried.
