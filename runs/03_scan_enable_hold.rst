===========================================
Run 03: hold across clocks from scan enable
===========================================

The first ``make signoff`` ran synthesis, floorplan and placement again with the new flow settings and reached timing
repair after the clock tree. It was stopped there by hand, 25 minutes in, because hold repair was chasing an 8 ns miss.

Setup repair after the tree was fine. It started at -109.5 ps on ``tree[2]`` hi ``addr_in[7]`` and ended with no
violating endpoint (+1.6 ps), after 14 buffers and 29 resized cells. Hold repair then found this:

.. code-block:: text

   [INFO RSZ-0046] Found 9824 endpoints with hold violations.
   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
           0 |       0 |       0 |            0 |    +0.0% | -8419.936 | -1999029.750 | axi_slave.s_axi_rdata[4]$_DFFE_PP_/SE
          50 |      55 |     408 |            0 |    +0.1% | -8095.424 | -1479306.000 | axi_slave.stage[7].value[2]$_DFF_P_/SE

Cause
=====

The flow-mode multicycle on paths from ``scan_en`` and ``test_mode`` (ten cycles for setup, added after run 02) gave
the hold part without ``-end``. A hold multicycle counts in cycles of the launching clock by default, and the setup
multicycle in cycles of the capturing clock. From ``clk`` to ``axi_clk`` the setup edge moved nine ``axi_clk`` cycles
(16.9 ns) and the hold edge came back only nine ``clk`` cycles (8.5 ns), which left a hold requirement 8.5 ns after
the launch on every SE pin of the ``axi_clk`` registers. Within ``clk`` both counts agree, so run 02 did not show it.

Fix
===

Both multicycles now count in cycles of the capturing clock (``-setup -end 10``, ``-hold -end 9``). Read on the run 02
snapshot with the corrected constraints, before any repair:

.. list-table::
   :header-rows: 1

   * - figure
     - ``-hold 9``
     - ``-hold -end 9``
   * - worst hold (ps)
     - -8,419.9
     - -152.5 (scan input of ``key_builder.store[8]``)
   * - worst hold from ``scan_en`` (ps)
     - -8,419.9
     - -16.2 (SE of ``csr.counter[7]``)
   * - worst setup from ``scan_en`` (ps)
     - +8,192
     - +8,192

The change is in the constraints, which are an input of synthesis, so the next run started again from synthesis.
