==========================================
Run 01: trial netlist, outline and density
==========================================

The first synthesis of the full RTL (commit 207aa50, ``TREE_LEVELS`` 8) and its placement at the slow corner with
ideal clocks, 8 threads. Timing at placement rests on the SRAMs' typical-only views with a 10% derate, so every slack
here is an estimate.

Size
====

.. code-block:: text

   82138 2.59E+04 cells
   [INFO IFP-0104] Effective utilization:                0.480

82,138 cells with 14,802 flops, against 61,000 in the plan's estimate. The walker with its FIFO and the key builder
take most of it. A tree level is about 2,900 cells, so dropping two levels would save 6,000 cells and four macros and
still leave 76,000. ``TREE_LEVELS`` stays at 8 (20 macros, 18 cycles key to action). The specification records the
corrected size.

Outline
=======

On the plan's 319.68 x 159.84 um the scan netlist filled 53% of the die, not 48%. The outline was derived again from
the trial netlist: 12,259 um2 of cells with scan flops plus 15,050 um2 of macros at 48% gives 56,900 um2, and the
nearest 2:1 outline on the 4.32 and 8.64 um grid is 336.96 x 168.48 um.

Density
=======

With density 0.60 the logic packs into the west two thirds of the middle band (picture below), and the node registers
of levels 5 to 7 sit west of their pairs. A trial at 0.45 spread it but lost 35 ps, because the index logic of each
level then stretched further from the key pipeline. 0.60 stays.

.. code-block:: text

   density 0.60   setup worst -6.9 ps, total -12.2 ps     (func, slow corner)
   density 0.45   setup worst -41.9 ps, total -5137 ps

Result
======

.. list-table::
   :header-rows: 1

   * - figure
     - plan outline (01a)
     - derived outline (01c)
   * - die (um)
     - 319.68 x 159.84
     - 336.96 x 168.48
   * - cell area (um2)
     - not recorded
     - 12,370
   * - setup WNS / TNS, func, slow (ps)
     - -3.7 / -5.7
     - -6.9 / -12.2
   * - hold WNS, func, fast, before repair (ps)
     - -11.5
     - -13.1 (89 endpoints)
   * - shift mode
     - clean
     - clean

The worst setup path of 01c runs from the level 1 index logic into level 2's address pins. Setup slack into the
address pins of each level is 83, -7, 94, 51, 75, 56 and 89 ps, so the south-to-north hop is the tighter one. A trial
global route of 01a finished with no overflow at 20% of the tracks. No clock tree, hold repair or routing was run.

.. image:: 01_trial_place.png
