=================
Integration notes
=================

Mandyas-ACL is hardened once and placed eight times at the chip top, one copy per 200G ingress pipeline, in the pipeline
row between the parser front end and the forwarding engine. These notes are what the top needs from the block.

Placement
=========

* Header ingress pins are on the west edge, results on the east edge, and AXI4-Lite, clocks, resets and scan on the
  south edge. The pin order is in ``flow/pin_order.cfg``.
* The block leaves every third M7 track empty (track index 0 modulo 3 of the platform's M7 pattern, counted from the
  block's origin) for the top's routes between pipelines. A copy must be placed with its origin on a 0.192 um pitch in x
  and y, so that these tracks line up with the top's.
* Signals use M1 to M7. M8 and M9 carry power only. The supply pins are on M9.
* The die outline is given in the flow notes and is fixed.

Clocks and resets
=================

* ``axi_clk`` must be ``clk`` divided by two at the chip top, with its rising edges on ``clk`` rising edges. The two
  clocks are timed together in the block, with no clock groups.
* The block's timing assumes ideal clock arrival at the pins, with port budgets counted from the mean arrival of the
  block's own registers: 425 ps on the header bus, 375 ps on results, 940 ps each way on AXI4-Lite.
* ``rst_n`` must be held low for at least 8 ``clk`` cycles and ``axi_aresetn`` for at least 4 ``axi_clk`` cycles. Either
  may be asserted alone. Tables and formats survive both.

Test
====

* Full scan with 16 chains: chains 0 to 14 on ``clk`` and chain 15 on ``axi_clk``. Shift at 100 MHz with ``scan_en`` and
  ``test_mode`` high. Scan flops have no set or reset of their own, and ``test_mode`` routes ``rst_n`` straight to the
  core logic and ports, so capture controls the resets.
* The chains invert (ASAP7 scan flops have only an inverted output). The chain lengths and inversions are in the scan
  report of each build.

Power
=====

* For the top's IR budget, the block's own static drop is reported in ``runs/``. The specification's 3% per rail is
  shared between the block and the top, since their drops add.
