========================================================================
Run 17: clock slew and an early SRAM, mended on the routed block
========================================================================

Run 17 starts from run 16's routed block. Every stage up to detailed routing was current by its input hashes and was
kept, so the run began at the repair after routing, with the flow inputs of commit 6521354:
``make signoff FLOW_CORES=8 SIGNOFF_FLAGS=--record`` on a copy of run 16's build folder. It aims at the two misses of
run 16, design review C8 (clock slew 71.7 ps at TT against 60 ps on ``key_builder.store[9]``) and C9
(``action_table.bank1`` clocked 73.6 ps before its earliest driver, where the clock check allows 60 ps).

Repair after routing
====================

Two steps were added to ``flow/eco.tcl`` and ``flow/eco_sram_taps.tcl``, ahead of the repair of slew and timing. Both
were tried first in a session on a copy of run 16's routed block that stopped before the repair.

* An SRAM still clocked more than 50 ps before its earliest driver after the tap moves gets a chain of ``BUFx8`` in
  front of its clock buffer, one more for as long as it reads more than half a buffer before the 20 ps aim. The trial
  chained ``tree[0].lo`` and ``window.sram_b`` as well, which had just been moved and read 51 ps early because their
  new stubs have no wire in the session (predictions 35 and 38 ps), so moved SRAMs are left out.
* Every register clock net with more than 45 ps of slew at SS on the routed block is split in two across the longer
  side of its loads' box, and the driver and a copy of it fed from the same net go to the centres of the halves. On run
  16's final block SS read 2 to 6% above TT on the clock pins over 40 ps, so 45 ps at SS leaves about 15 ps for the
  reroute that follows.

.. code-block:: text

   [WARNING FLW-0797] action_table.bank1.memory clocked -77.3 ps from its earliest driver, no free tap within 100 um predicts 10 to 40 ps before it
   [INFO FLW-0800] 6 SRAM clock buffers moved to other taps
   [INFO FLW-0830] action_table.bank1.memory clocked -77.3 ps from its earliest driver (278.0 ps): 4 BUFx8_ASAP7_75t_SL in front of its clock buffer, now -14.1 ps
   [INFO FLW-0833] clknet_3_2_0_key_builder.store\[9\].entry_clk: 77.8 ps of clock slew on 13 loads, 7 moved to a copy of clkbuf_3_2_0_key_builder.store\[9\].entry_clk (BUFx16f_ASAP7_75t_SL)
   [INFO FLW-0834] 5 register clock nets split for slew
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0791] repaired: setup 18.1 ps (0 endpoints), hold 8.9 ps (0 endpoints), slew 0, capacitance 0
   [INFO FLW-0835] repaired: worst register clock slew 43.1 ps
   [INFO FLW-0803] action_table.bank1.memory moved: predicted -14.1 ps, landed +4.5 ps from its earliest driver, error +18.6 ps

The other four nets split were the leaf nets of ``key_builder.store[1]``, ``store[11]``, ``store[14]`` and a second
one of ``store[9]`` (48.1 to 51.7 ps). The stage took 79 min, 70.0 of them in the reroute (peak 39.3 GB). The comment
in ``flow/eco.tcl`` gives ``store[9]``'s net as 65.1 ps before the reroute. That is one register's slew, read by a
first version of the step that kept the last pin of each net; the net's worst is the 77.8 ps above. The comment is left
as run 17 ran it, so that the stage stays current, and is to be corrected with the script's next change.

The first sign-off (run 17a)
============================

The final stage and ``signoff run`` followed (``runs/signoff.csv`` is not from this pass). Clock slew now passes at TT
in both modes, at 40.3 ps, and signoff failed only because the two pending rows of the clock slew had nothing left
under them:

.. code-block:: text

   FAIL  clocks       16 of 18 items passed, 1043 s
           fail pending/slew/func/TT: nothing fails under the pending row mandyas_acl:clocks:slew/func/TT: remove the row
   check_clocks: FAIL SRAM action_table.bank1.memory is clocked 4.3 ps after its earliest driving register

C8 is closed. ``action_table.bank1`` went from 73.6 ps before its earliest driver to 4.3 ps after it. Its chain was
timed without wire: the four buffers moved it 81.8 ps once routed and extracted, 20.5 ps a buffer on average, against
15.8 ps a buffer in the session. ``action_table.bank0`` shares that earliest driver (264.0 ps) and stayed 13.5 ps before it.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - run 16
     - run 17a
   * - setup at SS, TT, FF (ps)
     - +11.4, +144.1, +210.0
     - +18.1, +144.3, +207.5
   * - hold at SS, TT, FF (ps)
     - +28.7, +16.7, +7.3
     - +29.4, +16.8, +8.9
   * - clock slew at TT (ps)
     - 71.7
     - 40.3
   * - port skew of ``clk`` at SS, TT, FF (ps)
     - 40.4, 41.5, 43.3
     - 39.8, 41.1, 43.1
   * - ``action_table.bank1`` against its earliest driver (ps, own check)
     - 73.6 before
     - 4.3 after

The worst setup path at SS moved from ``action_table.bank1``'s address (+11.4 ps in run 16) to ``tree[4].hi``'s address
from ``tree[3]``'s cut registers (+18.1 ps).

Trim
====

A new stage after the repair, ``make trim`` (``flow/eco_trim.tcl``), reads the repaired block, extracts it, and takes
buffers off the clock buffer's end of any SRAM delay chain that landed less than 10 ps before its earliest driver, as
many as bring the SRAM nearest to 20 ps before on the extracted delays of the chain. On run 17's repaired block:

.. code-block:: text

   [INFO FLW-0837] action_table.bank1.memory clocked +4.5 ps from its earliest driver: last 1 of 4 chain buffers removed, predicted -16.2 ps

The first version routed only the net that the clock buffer joined and kept every other wire. The router laid the
kept nets over their own wires, as in run 04, and was stopped at 30% of its first pass with 1,516,320 violations and
45 GB in use:

.. code-block:: text

   Completing 30% with 1516320 violations.
       elapsed time = 00:05:07, memory = 45089.95 (MB).

The stage now destroys every signal wire and routes again on the guides, as the repair stage does.

Run 17 ran it with the flow inputs of commit 2623550 (``make final``, which ran the trim and the final stage; every
earlier stage was current). The reroute took 73.0 min (peak 38.7 GB) and ended with no violation:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0839] trimmed: setup 19.1 ps, hold 8.0 ps
   [INFO FLW-0799] trimmed: action_table.bank1.memory clocked -16.4 ps from its earliest driver
   [INFO FLW-0811] routed: setup 19.1 ps (0 endpoints), hold 8.0 ps (0 endpoints), slew 0
   [INFO FLW-0813] 0 cells swapped to SLVT

It landed 0.2 ps from its prediction, and the other SRAMs moved by less than 2 ps with the reroute (flow figures at
SS). The clock check now passes: ``action_table.bank1`` is clocked 15.6 ps before its earliest driver, and every SRAM
6.0 (``tree[7].hi``) to 47.3 ps (``tree[0].hi``) before its own.

Sign-off
========

The sign-off steps of ``make signoff`` were then run one by one on the final database, since every stage was current:
``signoff run signoff/mandyas_acl.toml --record``, which wrote ``runs/signoff.csv``, and the project's scripts with
``CHECK_STAGE=final``. The two clock slew rows and the clock check's row were taken out of ``signoff/pending``
first, which is now empty.

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 1130 s
   SIGNOFF PASS mandyas_acl: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   check_scan_shift: passed
   check_slvt_share: passed, 5.4% of 87669 cells are SLVT (limit 35%)
   check_withdrawn_absent: passed
   check_clocks: passed
   check_pin_order: passed, 748 pins in 20 groups on side, layer and span, in order

``signoff run signoff/mandyas_acl.toml --release``, from the main checkout at commit 6b7cf40 with its own output
folder and run 17's build, gave ``SIGNOFF PASS mandyas_acl: 29 passed``, the lock and the record checks included (the
record within 2% of ``runs/signoff.csv``). That is release 1.0.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - run 16
     - run 17
   * - setup at SS, TT, FF (ps)
     - +11.4, +144.1, +210.0
     - +19.1, +144.9, +209.7
   * - hold at SS, TT, FF (ps)
     - +28.7, +16.7, +7.3
     - +28.9, +16.5, +8.0
   * - clock slew at TT (ps)
     - 71.7
     - 42.9
   * - port skew of ``clk`` at SS, TT, FF (ps)
     - 40.4, 41.5, 43.3
     - 40.0, 41.4, 43.5
   * - SRAMs before their earliest driver (ps, own check)
     - ``action_table.bank1`` 73.6, over the 60 allowed
     - 6.0 to 47.3
   * - IR drop, VDD and VSS
     - 1.68%, 1.76%
     - 1.68%, 1.76%
   * - power at TT, workload (mW)
     - 111.9
     - 111.9
   * - cells, cell area (um2)
     - 87,656, 13,393
     - 87,669, 13,395
   * - hold cells
     - 6,773
     - 6,778

The worst hold path at FF is a scan link inside ``key_builder.store[14]`` (+8.0 ps), and the worst setup path at SS
runs from ``tree[3]``'s cut registers into ``tree[4].hi``'s address (+19.1 ps).

Not run or not checked
======================

* ``make signoff`` from an empty build folder was not run; every stage before the repair after routing was current by
  its input hashes and was kept from runs 14 (synthesis, floorplan) and 16 (placement to detailed route).
* Hold cells were not counted by stage or by input for this run, and the SRAM inputs' hold at FF was read only as part
  of the sign-off's slack.
* ``make views`` with the flow before it was not run; the views come from ``make views-only``.
