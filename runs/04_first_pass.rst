===========================================
Run 04: first full pass to GDS and sign-off
===========================================

``make signoff`` from synthesis to GDS on 8 threads, at commit 6a0faa9 with the clock tree, routing and final stages
of the flow not yet committed, followed by ``signoff run signoff/mandyas_acl.toml`` and the project's own checks. It
started at 07:31 and ended at 09:55. The verdict is ``SIGNOFF FAIL``. Every timing figure rests on the SRAMs'
typical-only views and is an estimate.

.. image:: 04_first_pass_layout.png

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - result
   * - synthesis
     - 2:13
     - 82,118 cells
   * - floorplan
     - 1:02
     -
   * - placement
     - 9:57
     - 50% with the macros
   * - clock tree and repair
     - 8:13
     - setup +1.6 ps, hold -46.2 ps (``tree[6]`` lo address), placement parasitics
   * - global route and repair
     - 9:26
     - no overflow, 20.8% of the tracks, setup +0.15 ps, hold +6.6 ps
   * - detailed route and fill cells
     - 1:19:45
     - 0 violations after 8 iterations (35,151 after the first), 28 to 36 GB
   * - final report and GDS
     - 7:12
     -
   * - sign-off and own checks
     - 25:51
     - drc alone 21 minutes

Global routing overflowed at first and cleared in two extra iterations:

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   Total          6430834       1340036           20.84%             0 /  0 /  0

Clock tree
==========

The SRAM clock pins came off the clock nets before the tree and were hung on ungated nets of the register tree after
it. ``axi_clk`` got 7 ``BUFx4`` at its root to meet the ``clk`` mean:

.. code-block:: text

   [INFO FLW-0773] tree\[2\].tree_level.lo.memory on delaynet_13_clk, arrival 334.6 ps, earliest driver 364.9 ps
   [INFO FLW-0774] axi_clk: mean latency 367.9 ps at WC after 7 root buffers, latest clock 371.7 ps

On the final layout the SRAMs were clocked 16 to 108 ps after their earliest driving register (``check-clocks``), not
before it as chosen at placement. The choice read the arrival at the driver of the net, and each SRAM then hung up to
80 um away on a leaf net that already drove a cluster, so the wire and the heavier load came on top.

Hold repair after the tree found 9,598 endpoints, most of them scan inputs between gated branches, and the final
layout holds 9,725 hold cells (9,598 of them HB delay cells), of which 301 end on SRAM inputs.

Sign-off
========

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, func, SS
     - WNS -22.1 ps, TNS -52.4 ps (4 endpoints), ``tree[1]`` cut register to ``tree[2]`` lo ``addr_in[7]``
   * - setup, shift, SS
     - +5,352.7 ps
   * - hold, func and shift, FF
     - -3.3 ps (1 endpoint), ``scan_in[9]`` to ``recirc_fifo.order[5][1]`` SI
   * - hold, func and shift, SS
     - -5.1 ps (2 endpoints)
   * - ``clk`` register latency, SS (FF)
     - mean 343.8 (201.7) ps, 295.5 to 521.8 ps at SS
   * - ``axi_clk`` register latency, SS (FF)
     - mean 355.7 (206.6) ps, 341.3 to 369.6 ps at SS
   * - clock skew (sign-off), port register skew
     - 226.3 ps, 74.9 ps at SS (limit 47.05 ps)
   * - cell area, utilization
     - 13,597 um2, 52.9% of the core with the macros and taps
   * - router markers, DRC deck
     - 0, 3 (``V7.M7.EN.1``) in 116 of 578 windows
   * - wire length, vias
     - 780,763 um, 1,107,526

Passed: lock, design, bench, coverage, mutants, size, placement, macros, grid, routing, lvs, corners, sdc, constrained,
exceptions and goals. Not applicable: frozen, antenna, rebuilt, levels and faults.

Failed, each with a row in ``signoff/pending``:

* gatesim, equiv, rtl, structure, crossings, power and ir did not run, and ``check-scan-shift`` did not build. The
  root delay buffers of ``axi_clk`` and their nets were given the same name (``axi_clk_delay19532`` and on), which Yosys
  and Verilator refuse. The same clash left those five nets without parasitics (``parasitics``). The hook now names
  the buffers and the nets apart. That change was made after this run and has not run yet.
* slack: the setup and hold misses above. The flow closed both on global route parasitics (+0.15 and +6.6 ps), and
  nothing repaired timing after detailed routing.
* clocks: 39 port registers of ``clk`` lie more than 47 ps from the mean at SS, the result registers of the action
  table at 419 ps against 344 ps. 35 register clock pins have 80.5 ps of slew at TT (limit 60 ps), on leaves of the
  gated branches.
* electrical: 12 data pins are over the 320 ps slew limit at SS by at most 1 ps, and 56 at FF (up to 347 ps).
* drc: three ``V7.M7.EN.1`` markers at y = 166.31 um, where the single-track M7 straps of the power grid end at the
  north core edge and their V7 lacks end enclosure. Only a fifth of the windows were checked, so there are likely more
  along that edge.
* record: ``runs/signoff.csv`` has no row yet.
* ``check-clocks``: the SRAMs clocked late as described, ``clk`` latency up to 527.7 ps against the project's 350 ps,
  with 226.6 ps of skew against 100 ps.

``check-slvt-share`` (3.4% SLVT), ``check-withdrawn-absent`` and ``check-pin-order`` passed.
