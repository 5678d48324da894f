=========================================
Run 02: clock tree trial on the placement
=========================================

The clock tree hooks were tried on the placed database of ``make place`` before the first full pass, in a scratch work
folder, at the slow (WC) and fast (BC) corners together. The tree was built once and saved ahead of
``flow/cts_repair.tcl``, and the hook was then run on that snapshot up to timing repair. No repair and no routing were
run.

Tree
====

With the 20 SRAM clock pins taken off the clock nets, the tree builder sees the 84 clock gates as macro sinks and the
ungated registers apart:

.. code-block:: text

   [INFO FLW-0772] 20 SRAM clock pins taken off the clock nets for the tree
   [INFO CTS-0011]  Clock net "clk" for macros has 67 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 498 sinks.
   [INFO CTS-0036]  inserted 26 delay buffers
   [INFO CTS-0037] Total number of delay buffers: 33

Most registers sit behind the clock gates, so the ungated leaves are few. The first rule, which hung each SRAM on a
nearby leaf that drives registers, found no such leaf within 60 um of ``tree[0]``. The hook now takes any ungated net
of the tree, from the port down through buffers, measures the rising edge at its driver, and picks the latest one
within 80 um that is no later than the earliest register driving the SRAM. Where none is that early it takes the
earliest one nearby. ``insert_buffer`` without ``-buffer_name`` and ``-net_name`` crashed in ``makeNewInstName``, so the
root buffers of the balance step are named.

.. code-block:: text

   [INFO FLW-0773] tree\[2\].tree_level.hi.memory on delaynet_7_clk, arrival 325.6 ps, earliest driver 363.7 ps
   [INFO FLW-0773] tree\[6\].tree_level.lo.memory on delaynet_3_clk, arrival 249.3 ps, earliest driver 355.8 ps
   [INFO FLW-0774] axi_clk: mean latency 369.9 ps at WC after 7 root buffers, latest clock 367.7 ps

``tree[6]`` lo was clocked 106 ps before its drivers, because no later net lay within 60 um, and its address input
then missed setup by 39.7 ps. The radius was raised to 80 um for the full pass.

Register latencies at the slow corner spread from 305 to 491 ps for ``clk`` (mean 368 ps) and from 356 to 378 ps for
``axi_clk`` (mean 370 ps). The tree builder balances the gated branches against the free ones only coarsely.

Scan enable against the clock gates
===================================

Before repair, nearly all of the failing setup came from one kind of path:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: key_builder.capture_gate.gate
             (rising clock gating-check end-point clocked by clk)
            155.7 1096.7   clock network delay (propagated)
           -276.9   slack (VIOLATED)

The flow constraints leave ``scan_en`` free, so that its net is buffered and the shift paths get hold repair. Timed at
the functional period, its path to the SE pin of every clock gate fails, because the gates are clocked about 250 ps
before the registers. The signal only changes around scan shift, whose clock is 10 ns. The flow mode now gives paths
from ``scan_en`` and ``test_mode`` ten cycles for setup and keeps hold at the launch edge. The sign-off modes are
unchanged, since they hold both ports by case analysis. The enables of the clock gates had 41.9 ps of slack.

.. list-table::
   :header-rows: 1

   * - figure, slow corner setup, fast corner hold
     - before repair
   * - setup WNS (ps)
     - -276.9
   * - setup TNS (ps)
     - -380,945
   * - worst setup path other than ``scan_en``
     - -39.7 (``tree[6]`` lo address)
   * - hold WNS (ps)
     - -152.5
   * - ``clk`` register latency, mean (min, max), WC
     - 368 (305, 491) ps
   * - ``axi_clk`` register latency after 7 root buffers, WC
     - 370 (356, 378) ps

The trial did not run the multicycle, the 80 um radius or any timing repair. Those took effect in the first full pass.
