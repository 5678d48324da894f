=================
Integration notes
=================

Mandyas-ACL is hardened once and placed eight times at the chip top, one copy per 200G ingress pipeline, in the pipeline
row between the parser front end and the forwarding engine. These notes are what the top needs from the block.

Placement
=========

* Header ingress pins are on the west edge, results on the east edge, and AXI4-Lite, clocks, resets and scan on the
  south edge, all on the layers and spans of ``flow/pin_order.cfg`` (M4 and M6 on the west and east edges, M5 on the
  south edge).
* The outline is 336.96 x 168.48 um and the block's origin is its lower left corner.
* The block leaves every third M7 track empty (track index 0 modulo 3 of the platform's M7 pattern, counted from the
  block's origin, so at x = 0.016 + 0.192k um) for the top's routes between pipelines. The abstract leaves those tracks
  open from the south edge to the north edge and obstructs everything else on M1 to M7.
* Signals use M1 to M7. M8 and M9 carry power only. The supply pins are the M9 straps, and the M8 straps are
  obstructions in the abstract.

The origin must lie on every grid that the block was built on, taken from the same platform tracks as the top's:

.. list-table::
   :header-rows: 1

   * - direction
     - grids
     - step
   * - x
     - placement site 0.054 um, M1 and M3 0.036 um, M5 0.048 um, the top's M7 tracks 0.192 um, M9 0.080 um
     - 8.64 um
   * - y
     - rows 0.270 um (M2 repeats with the rows), M4 0.048 um, M6 0.064 um, M8 0.080 um
     - 8.64 um

Both steps are the least common multiple of their grids (1.728 um in x would do without the M9 straps). 8.64 um is 32
rows, an even number, so the rails alternate as in the block. The width is 39 steps, so copies abutted in x stay on the
grid.

The block may be placed in R0 only. Mirrored in x (MY), the west and east edges swap, and the open M7 tracks land
32 nm off the top's M7 tracks. Mirrored in y (MX), the AXI4-Lite and scan pins move to the north edge and the M4
pins leave the M4 tracks (a pin at 0.012 + 0.048k um comes to 0.036 + 0.048k um).

Clocks and resets
=================

* ``axi_clk`` must be ``clk`` divided by two at the chip top, with its rising edges on ``clk`` rising edges. The two
  clocks are timed together in the block, with no clock groups.
* The top brings the rising edges of ``clk`` and ``axi_clk`` to the block's pins within 20 ps of each other, in either
  order, at every corner. The block times every path between the two clocks with that skew, for setup and for hold, on
  top of the clock uncertainty, and the constraints of each mode in the hand-off views carry it as an inter-clock
  uncertainty.
* The port budgets count from the mean arrival of the port's clock at the block's registers, which is the pin's edge
  plus the register mean under Hand-off views: 425 ps on the header bus, 375 ps on results, 940 ps each way on
  AXI4-Lite. The timing models carry that insertion, so the top times the ports from its own arrival at each pin. It
  balances the two pins to each other, not each pin to its register mean, since the two means lie up to 29.6 ps apart (SS, run 24).
* ``rst_n`` must be held low for at least 8 ``clk`` cycles and ``axi_aresetn`` for at least 4 ``axi_clk`` cycles. Either
  may be asserted alone. Tables and formats survive both.

The 20 ps allow for a top that divides ``clk`` in a register beside the block's south edge and balances both clocks
from that register's clock pin. At SS, the register's clock to output (59 ps for DFFHQNx1) and two BUFx4 then stand
against four BUFx4 on the ``clk`` branch, about 110 ps on each side that the two clocks do not share. 5% OCV, late on
one side and early on the other, takes 11 ps. The register and the buffers scale apart by 2 ps from SS to FF, and 5 ps
is left for the balance of the top's tree, 18 ps in all.

Test
====

* Full scan with 16 chains: chains 0 to 14 on ``clk`` and chain 15 on ``axi_clk``. Shift at 100 MHz with ``scan_en`` and
  ``test_mode`` high. Scan flops have no set or reset of their own, and ``test_mode`` routes ``rst_n`` straight to the
  core logic and ports, so capture controls the resets.
* The chains invert (ASAP7 scan flops have only an inverted output). Chains 0 to 14 hold 972 or 973 flops, chain 15
  holds 209 (run 24). Each chain follows the clock tree depth first, so that most links stay within a leaf, and its
  order is written to ``4_scan_chains.txt`` in the build's results.

Power
=====

* The block's own static drop is 1.68% on VDD and 1.76% on VSS with ideal supplies at its M9 pins (run 24,
  ``signoff``), so the top may add up to 1.32% on VDD and 1.24% on VSS to stay within the specification's 3% per rail,
  since the drops add.
* Power in functional mode is 111.9 mW at TT with the bench's sustained workload (run 24). The SRAMs take 97.9 mW of
  it, an estimate. The sign-off adds the specification's figure for each macro (2.0 mW for each 256x64 and 64x256,
  1.0 mW for each 256x32, 38.0 mW for the 20) to the power of the SRAMs' Liberty views under the workload (59.9 mW,
  from the sign-off's power report of each instance), and reports the sum as the macro power.
* Power in shift mode is 19.6 mW at TT (run 24, ``make shift-power``), a vectorless estimate: every net toggles in
  half of the 100 MHz shift cycles, and the SRAMs count at their Liberty power only.

Hand-off views
==============

``make views`` runs the flow to the end if it is not current and writes the views of the routed block into
``build/views``. ``make views-only`` writes the same views from a routed database that is already there, named by
``VIEWS_RESULTS``, into ``VIEWS_OUT``, and then runs ``check-abstract``, ``check-liberty`` and ``check-liberty-bad``.

* ``mandyas_acl.gds`` and ``mandyas_acl.spef`` are copies of the final GDS and the final extracted parasitics.
* ``mandyas_acl.v`` is the routed netlist without taps, fill and decap.
* ``mandyas_acl.lef`` is the abstract written by ``flow/write_abstract.tcl``. M1 to M6 are obstructed over the whole
  block, cut back around each pin by its layer's spacing. M7 is obstructed except a 96 nm opening on each of the top's
  tracks, from the south edge to the north edge. The M8 straps are obstructions and the supply pins are the M9 straps.
  ``make check-abstract`` reads it back and fails on a blocked top track, an open area of M1 to M7, or a pin off its
  side, layer or span.
* ``mandyas_acl_ss.lib``, ``mandyas_acl_tt.lib`` and ``mandyas_acl_ff.lib`` are timing models of the block in
  functional mode at the slow, typical and fast corner.
* ``mandyas_acl_ss_min.lib``, ``mandyas_acl_tt_min.lib`` and ``mandyas_acl_ff_min.lib`` are the min libraries of the
  same corners. The top reads each beside its model, the model with ``read_liberty -max`` and the min library with
  ``read_liberty -min``, so that hold at the top's side of the outputs sees the block's early clock to output.
* ``mandyas_acl_func.sdc`` and ``mandyas_acl_shift.sdc`` are the block's constraints in each mode, written from the
  routed block at the slow corner. They carry the pin skew as an inter-clock uncertainty, and each port budget is
  referred to the register nearest the mean clock arrival.
* ``mandyas_acl_pin_order.cfg`` is a copy of the pin order.

Each Liberty corner is written in an OpenROAD session of its own, with only that corner's libraries loaded. With several
corners loaded, the fast model would take the slow clock-to-output and hide hold at the top. The models are written from
the functional constraints without their driving cells and output loads, since the top brings its own and the models
would otherwise count them twice, and every input is given a fixed 30 ps transition. The models carry no derate, so
the top applies its own.

``write_timing_model`` gives late arcs only. The cells' input pins have a capacitance range, and the timer takes its
high end for late paths and its low end for early ones, so a single arc put an output's clock to output 6 to 11 ps
later than the block's own early path at FF (run 15). A second session per corner therefore times the block on run-time copies
of the cell libraries with every range closed to its low end, and ``flow/merge_min_model.tcl`` takes the outputs' pin
groups of that model into a copy of the corner's model, the min library. The inputs keep the model's setup and hold,
since closing the ranges also makes the clock inside the block early, and hold at an input would then read 5 to 7 ps
too easy (run 15).

``make check-liberty`` times the flat routed block against its model and min library under the same constraints,
transition and load and holds them to 2 ps. On run 24's views every input, output and insertion figure agrees within
1.6 ps at every corner. The figures the top needs, from the routed block of run 24:

.. list-table::
   :header-rows: 1

   * - run 24, routed block, ps
     - ss
     - tt
     - ff
   * - ``res_*`` clock to output, max and min
     - 458.9, 381.5
     - 351.4, 299.5
     - 294.1, 255.1
   * - ``hdr_ready`` clock to output, max and min
     - 446.8, 428.6
     - 338.8, 326.1
     - 280.6, 270.1
   * - ``s_axi_*`` clock to output, max and min
     - 513.9, 402.3
     - 377.4, 304.1
     - 299.2, 247.5
   * - ``hdr_*`` setup and hold slack
     - 110.2, 76.0
     - 204.3, 52.7
     - 260.3, 38.0
   * - ``clk`` register insertion, min, mean and max
     - 224.0, 253.0, 303.5
     - 177.9, 201.9, 252.6
     - 153.8, 176.0, 228.3
   * - ``axi_clk`` register insertion, min, mean and max
     - 260.6, 282.6, 303.6
     - 197.8, 215.0, 235.3
     - 161.0, 176.8, 197.2

The models' insertion figures are taken over every clock pin with a check, so their minimum ``clk`` insertion is an
SRAM clock pin (``tree[0].hi``: 201.8, 163.1 and 143.2 ps at SS, TT and FF). The register means are where the port
budgets count from (Clocks and resets). These figures have no OCV derate; the sign-off of the block applies 5%.

The SRAMs have typical-only views, which are used at every corner. An arc that passes through an SRAM takes the SRAM's
typical delay in all three models, so the ``.lib`` figures are estimates. ``scan_en`` and ``test_mode`` are held low in
functional mode and have no arcs, and neither have ``s_axi_awaddr[1:0]`` and ``s_axi_araddr[1:0]``, which the block does
not use. The models list ``VDD`` and ``VSS`` as inputs without arcs.

The views and figures above were written with ``make views-only`` in run 24's build at commit 9372cdf, after ``make
signoff`` had run the trim and every later stage there, in the build folder of run 23, whose stages through the
detailed route came from run 22's empty build folder. Their sizes and checksums are in ``runs/24_views.rst``. Run 24 is
signed off, and these views are release 1.3 (``runs/22_clock_pin_skew.rst``). Release 1.2's views are listed in
``runs/21_views.rst``, release 1.1's in ``runs/18_views.rst`` and release 1.0's in ``runs/17_views.rst``.
