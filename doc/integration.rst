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

Hand-off views
==============

``make views`` runs the flow to the end if it is not current and writes the views of the routed block into
``build/views``. ``make views-only`` writes the same views from a routed database that is already there, named by
``VIEWS_RESULTS``, into ``VIEWS_OUT``.

* ``mandyas_acl.gds`` and ``mandyas_acl.spef`` are copies of the final GDS and the final extracted parasitics.
* ``mandyas_acl.v`` is the routed netlist without taps, fill and decap.
* ``mandyas_acl.lef`` is the abstract with the exact shapes of every layer, so the M7 tracks that the block leaves
  free stay open to the top. The option that obstructs each used layer over the whole block would close them, so it
  is not used.
* ``mandyas_acl_ss.lib``, ``mandyas_acl_tt.lib`` and ``mandyas_acl_ff.lib`` are timing models of the block in
  functional mode at the slow, typical and fast corner.
* ``mandyas_acl_func.sdc`` and ``mandyas_acl_shift.sdc`` are the block's constraints in each mode, written from the
  routed block at the slow corner, with the port budgets referred to the register nearest the mean clock arrival.
* ``mandyas_acl_pin_order.cfg`` is a copy of the pin order.

Each Liberty corner is written in an OpenROAD session of its own, with only that corner's libraries loaded. With several
corners loaded, the fast model would take the slow clock-to-output and hide hold at the top. The models are written from
the functional constraints without their driving cells, since a driving cell adds its delay to every arc, and every
input is given a fixed 30 ps transition instead. The models carry no derate, so the top applies its own.

The SRAMs have typical-only views, which are used at every corner. An arc that passes through an SRAM takes the SRAM's
typical delay in all three models, so the ``.lib`` figures are estimates. ``scan_en`` and ``test_mode`` are held low in
functional mode and have no arcs, and neither have ``s_axi_awaddr[1:0]`` and ``s_axi_araddr[1:0]``, which the block does
not use. The models list ``VDD`` and ``VSS`` as inputs without arcs.

The views were written with ``make views-only``, first from the run 04 database and last from run 13's final
database, which ``signoff`` and the project's own checks pass. ``make views`` itself, with the flow run before it, has
not been run yet. The figures below are read from the run 13 models, the clock-to-output at the 5.76 fF point of the
load axis and the insertion as the rising minimum and maximum clock tree path of ``clk``. The minimum lies below the
earliest register of the project's clock check (264.2 ps at SS in run 13), which counts registers only.

.. list-table::
   :header-rows: 1

   * - figure, rise, ps
     - ss
     - tt
     - ff
   * - ``clk`` to ``res_valid``
     - 506.6
     - 385.7
     - 322.0
   * - ``axi_clk`` to ``s_axi_rvalid``
     - 496.1
     - 363.7
     - 288.1
   * - ``hdr_valid`` setup to ``clk``
     - 112.7
     - 61.1
     - 30.9
   * - ``hdr_valid`` hold to ``clk``
     - 152.0
     - 122.2
     - 109.8
   * - ``clk`` insertion, min to max
     - 199 to 323
     - 162 to 259
     - 143 to 226
