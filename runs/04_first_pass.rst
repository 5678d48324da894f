=====================================
Run 04: first full pass to GDS (dirty)
=====================================

Commit d881fa4's RTL and floorplan with the clock, repair and routing hooks of commit fb328ae, 8 threads, then the
full ``signoff`` run. SRAM figures rest on typical-only views and are estimates.

.. code-block:: text

   hold cells: 9725, on macro inputs: 301, HB delay cells in the design: 9598
   clock clk corner WC registers 14593 latency mean 343.8 min 295.5 max 521.8 ps
   clock axi_clk corner WC registers 209 latency mean 355.7 min 341.3 max 369.6 ps
   [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, func, SS
     - WNS -22.1 ps, TNS -52.4 ps (4 endpoints), level 1 cut register to level 2 ``addr_in[7]``
   * - hold, FF and SS
     - -3.3 ps and -5.1 ps, one scan-in path
   * - global route
     - 0 overflow, 20.8% of tracks
   * - detailed route
     - 0 violations; DRC deck 3 x ``V7.M7.EN.1`` at the north ends of the M7 straps
   * - cell area
     - 13,597 um2, 52.9% utilization
   * - clock skew, port skew
     - 226 ps, 75 ps

Diagnosis. The root delay buffers that balance ``axi_clk`` got the same names as their nets, so the final netlist
does not read in Yosys or Verilator and the SPEF leaves those five nets unannotated. That one fault stops gatesim,
equiv, rtl, structure, crossings, power, ir and the scan shift. The hook now names buffers and nets apart. The clock
spread comes from the gated branches, which the tree builder balances coarsely, and from SRAMs hung on loaded leaves
up to 80 um away. Nothing repairs timing after detailed routing, so the small setup, hold and slew misses stand.
Every miss is a row in ``signoff/pending``. The rerun from the clock tree with the name fix has not been made.

Sign-off verdicts: lock, design, bench, coverage, mutants, size, placement, macros, grid, routing, lvs, corners, sdc,
constrained, exceptions and goals pass. gatesim, equiv, rtl, structure, crossings, power, ir, parasitics, slack,
clocks, electrical, drc and record fail.

.. image:: 04_first_pass_layout.png
