==================================================================
Runs 20 and 21: release 1.2, with the repair after routing as ECO
==================================================================

Run 20 is ``make signoff FLOW_CORES=8 SIGNOFF_FLAGS=--record`` at commit 5efb217, in a fresh clone whose ``build``
pointed at a new, empty folder under ``/var/cache``. It built every stage from the committed files in 2 h 59 min,
and the repair after routing routed only the nets that it changed. Sign-off failed on one M2 short between two clock
nets, which the router had reported after its first session and which the flow then failed to free. Run 21 is the
same command at 598eaf9, which fixes that fault, in the same clone and build folder: the stages up to the detailed
route were current by their input hashes, and the repair after routing, the trim, the final stage and sign-off ran
again. Run 21 is release 1.2.

The short that reached the GDS
==============================

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 261 s
           fail shorts: 1 shorts: clknet_0_key_builder.store[9].entry_clk to clknet_leaf_7_tree[0].tree_level.walk_clk
   FAIL  routing      4 of 6 items passed, 946 s
           fail rules/Short/M2: 1 in .../routing/violations.txt: clknet_0_key_builder.store[9].entry_clk and
           clknet_leaf_7_tree[0].tree_level.walk_clk at 134.401 140.895 um
   SIGNOFF FAIL mandyas_acl (not signed off): 25 passed; failed: routing, lvs

``clknet_0_key_builder.store[9].entry_clk`` is the root net of one of the five register clock nets that the repair
splits for slew, so it gained a load and was routed in the first session. Its new via and a 23 nm stub on M2 at
(134.383, 140.886) um overlap an M2 segment of the kept leaf net ``clknet_leaf_7_tree[0].tree_level.walk_clk``. The
first session reported it:

.. code-block:: text

   violation type: Short
           srcs: net:clknet_leaf_7_tree\[0\].tree_level.walk_clk net:clknet_0_key_builder.store\[9\].entry_clk
           bbox = (134.3830, 140.8860) - (134.4200, 140.9040) on Layer M2

Both nets should then have lost their wires for the second session. ``flow/eco_route.tcl`` read each ``srcs:`` line
as a Tcl list, which turns ``\[`` into ``[``, and the block holds the name with its backslashes, so ``findNet`` found
neither net, and the loop skipped them without a message. Both kept their wires and were held as special nets in the
later sessions, and the router does not check two held nets against each other, so no later report showed the
short. Nine of the 130 nets named after the first session have escaped brackets in their names. The same fault kept
``beat_data[365]`` held in trials 19c and 19d, where its short stood through four sessions
(``runs/19_eco_routing.rst``).

The fix (610f684) splits the line into plain words, so the names keep their backslashes, and a named net that is not
in the block now stops the stage. On run 20's reports every name of the three sessions was found in the block
(130, 6 and 2 names), checked in a scratch session before run 21.

Routing after the repair
========================

Both runs made the same repair as trial 19b: 7 SRAM taps moved, one delay chain of three ``BUFx8``, 5 register clock
nets split, 177 slew buffers in 133 nets, 209 buffers that split columns of loads and 40 hold buffers, which change
775 nets. Two more nets lost their wires in the repair's session without a change of pins (``FLW-0842``), as in the
trials.

.. list-table::
   :header-rows: 1

   * - session
     - run 20 (5efb217)
     - run 21 (598eaf9)
   * - 1
     - 777 nets; 3100, 586, 339, 113, 90 violations; route 14.0 min, peak 29.1 GB; 90 left on 130 nets
     - the same to the last figure; route 13.4 min, peak 29.2 GB
   * - 2
     - 119 nets; 593 to 3 in 8 passes, route 8.2 min, peak 29.9 GB; the ``beat_data[365]`` short stood from session 1,
       92 nets near it freed
     - 128 nets (the nine with escaped names among them); 702, 147, 88, 16, 11, 0; route 8.5 min, peak 22.2 GB
   * - 3
     - 95 nets; 429 to 1 in 8 passes, 3.3 min; a short of ``clknet_4_12__leaf_recirc_fifo.entry\[5\].sid_clk``
       (another escaped name) stood, 76 nets freed
     -
   * - 4
     - 76 nets; 157, 4, 2, 0; 1.6 min
     -
   * - sessions in all, with loading, holding (40 s a session), fill, extraction and report
     - 34.6 min
     - 26.1 min
   * - antenna check after the sessions
     - 0 net and 0 pin violations
     - 0 net and 0 pin violations

In run 21 both standing violations of run 20 were gone, since the nets named in them were freed after the first
session, so the rule that frees the nets around a standing violation (``FLW-0848``) did not fire. The routing is
still over its 20 min target: the first session's route takes 13.4 min, since each of its first two passes sweeps the
whole block with every kept wire loaded as fixed shapes, and the second 8.5 min.

``make check-wires`` in run 21, the repair's 775 nets listed:

.. code-block:: text

   wires: 84640 nets compared, 775 changed by the repair (764 differ, 468 in one database only), 83865 untouched
          (83797 kept their wires, 99.91%) in 25 s
   wires:   net17934                                    608 shapes differ (299, 309)
   wires: passed, 99.91% of untouched nets kept their wires, limit 99.0%
   check-wires-bad: failed as it should

The trim found no chain to trim and kept the repaired block (``FLW-0838``).

The run from an empty build
===========================

Run 20 started at 15:15 with an empty build folder. The times come from the stage stamps and logs. Trial 19f (the trim's
route, at 4 threads) ran beside its placement, from 15:17 to 15:29, and its 26 s wire comparison during the clock
tree stage. Beside run 21's final stage and sign-off ran a few scratch sessions of under a minute each (the layout
pictures and two database queries).

.. list-table::
   :header-rows: 1

   * - stage
     - run 18 (release 1.1)
     - run 20
     - run 21
   * - synthesis
     - 2.2 min
     - 2.2 min
     - current
   * - floorplan
     - 1.1 min
     - 0.9 min
     - current
   * - placement
     - 11.7 min
     - 9.8 min (trial 19f beside it)
     - current
   * - clock tree
     - 10.9 min
     - 10.0 min
     - current
   * - global route
     - 10.5 min
     - 9.8 min
     - current
   * - detailed route
     - 99.7 min (a CI run beside it for 30 min), peak 37.4 GB
     - 76.2 min, 35,686 violations after the first pass and 0 after the fifth; peak 36.0 GB
     - current
   * - repair after routing
     - 114 min: reroute of every signal net 101.2 min, peak 39.5 GB
     - 41.8 min: extraction 1.0, repair 6.1, routing 34.6; peak 29.9 GB
     - 32.5 min: extraction 0.7, repair 5.6, routing 26.1; peak 29.2 GB
   * - trim
     - 3 min
     - 1.3 min
     - 1.2 min
   * - final
     - 11 min
     - 7.7 min
     - 7.4 min
   * - ``signoff run`` and the own scripts
     - 32 min
     - 19.4 min (``signoff run`` 15.9)
     - 16.3 min (``signoff run`` 12.7)
   * - total
     - 4 h 56 min
     - 2 h 59 min 6 s (15:15:42 to 18:14:49)
     - 57 min 23 s (18:15:49 to 19:13:12)

A build of 598eaf9 from an empty folder was not run. Its stages up to the detailed route have the same inputs as run
20's, and run 20's came out the same as run 18's line for line (placement, tree and global-route logs compared with their
times left out, and 35,686 violations after the detailed route's first pass in both), so its time is run 20's first
stages (109.1 min to the end of the detailed route and fill) plus run 21's later ones, 2 h 46 min.

Sign-off
========

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 269 s
   PASS  drc          3 of 3 items passed, 683 s
   PASS  routing      6 of 6 items passed, 714 s
   SIGNOFF PASS mandyas_acl: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SCAN PASS 16 chains
   check_slvt_share: passed, 5.7% of 83549 cells are SLVT (limit 35%)
   check_clocks: passed
   check_pin_order: passed, 748 pins in 20 groups on side, layer and span, in order
   hold_cells: total                2441    147     69      0   2657     270.9     202.72     154.93       0.66
   wires: passed, 99.91% of untouched nets kept their wires, limit 99.0%
   make signoff: passed

``signoff run signoff/mandyas_acl.toml --release`` then ran on this build from the main checkout at 3099616, which
holds run 21's ``runs/signoff.csv``: 29 checks passed, the lock and the record
included (``SIGNOFF PASS mandyas_acl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``).

Before and after
================

The figures are the sign-off's, the own scripts' and the flow's logs. SRAM offsets are from ``check_clocks``: the
earliest ``clk`` register that drives each SRAM, less the SRAM's clock latency, at SS.

.. list-table::
   :header-rows: 1

   * - figure
     - run 18 (release 1.1)
     - run 20
     - run 21 (release 1.2)
   * - nets routed again by the repair
     - every signal net
     - 777, then 222 kept nets freed in three more sessions
     - 777, then 128 in a second session (66 kept nets freed)
   * - untouched nets that keep their wires
     - 47.51%
     - 99.74% (83,655 of 83,865)
     - 99.91% (83,797 of 83,865)
   * - routing after the repair
     - 101.2 min
     - 34.6 min
     - 26.1 min
   * - routing violations at sign-off
     - 0
     - 1 short (two nets that were not freed)
     - 0
   * - setup at SS
     - +15.6 ps
     - +18.1 ps
     - +18.0 ps
   * - hold at FF
     - +4.7 ps (a scan link)
     - +3.8 ps (``tree[3].hi`` write data)
     - +3.9 ps (``tree[3].hi`` write data)
   * - port skew of ``clk`` at FF (limit 47.05 ps)
     - 46.6 ps
     - 44.7 ps
     - 44.7 ps
   * - SRAMs clocked before their earliest driver
     - 7.5 to 50.0 ps
     - 3.9 to 51.4 ps
     - 4.0 to 51.2 ps
   * - hold cells in all, on scan inputs
     - 2,657, 359
     - 2,657, 359
     - 2,657, 359
   * - wire length, power at TT
     - 808.0 mm, 111.92 mW
     - 808.3 mm, 111.92 mW
     - 808.3 mm, 111.92 mW
   * - ``make signoff`` from an empty build folder
     - 4 h 56 min
     - 2 h 59 min
     - not run; 2 h 46 min from run 20's first stages and run 21

Setup at SS is 2.4 ps better and the port skew 1.9 ps lower than in release 1.1, and the hold cells are the same.
Hold at FF is 0.8 ps thinner. The worst hold endpoint is now an SRAM input, the write data of ``tree[3].hi``
(+3.9 ps), where run 18 had +8.2 ps. Its clock buffer is one of the seven that the repair moves to another tap, and
in release 1.1 the full reroute gave the new stub a route that landed the SRAM 7.8 ps before its earliest driver,
against 20.1 ps predicted. Routed among the kept wires, the same stub lands it 4.2 ps before (flow's figures), 3.6
ps later, and the write data's hold loses about as much. The SRAM is still clocked before its drivers, as the clock
check asks. No figure came within 1 ps of its limit, so the repair took no second round.

.. image:: 21_routed_layout.png

Run 21's routed block, M4 to M7 and the macros, drawn by ``scripts/layout_picture.py`` from its final DEF.

Not run or not checked
======================

* No build of 598eaf9 from an empty folder was run. Run 21 redid the repair after routing and every later stage in
  run 20's folder, and the earlier stages were current by their input hashes.
* The routing after the repair took 26.1 min in run 21 against its 20 min target. The first session's two sweeps of
  the block take most of it, and no way to confine the router to the changed nets' area was found.
* The rule that frees the nets around a standing violation fired only in run 20, on violations that the name fault
  had kept, and in trial 19e. With the fault fixed no case of its own has been seen.
* The fallback that routes every net again (``ACL_ROUTE_ROUND=full``) has not run.
* The router checks new wires against held ones but never two held nets against each other, so a short between two
  kept wires would show only at sign-off. None has been seen apart from run 20's.
* Reports and logs of sessions that a later run of the stage does not reach stay in the build folder from the run
  before (run 21 left run 20's third and fourth sessions' files there).
* The two nets that lose their wires in the repair's session without a change of pins (``_010116_``, ``net13436``)
  are still unexplained.
* The held nets are read by the router without their non-default rules, so a new wire next to a clock net keeps the
  default spacing from it. Sign-off notes the same of its own check (nets with a non-default rule were held to the
  LEF's spacing).
