============================================
Views of run 15: files, checks and checksums
============================================

The hand-off views were written by ``make views-only`` at commit 15310f8 from run 15's final database
(``VIEWS_RESULTS`` naming that build's results), into a folder outside the repository. Each OpenROAD session wrote one
view: one per Liberty corner, one per constraint mode and one for the abstract. The GDS and SPEF are copies of the
final stage's files. ``make views``, with the flow run ahead of it, was not run.

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``mandyas_acl.gds``
     - 144,908,610
     - ``44320294bc68d8a70628023c11532d04bfdc615dc216a21dee1867c56f690c61``
   * - ``mandyas_acl.v``
     - 11,757,498
     - ``3f39ad09e6018f360ce41d80723dedd2dd525efb4355866966b546d9b3810c07``
   * - ``mandyas_acl.spef``
     - 180,185,245
     - ``511771e0fe80daa02d1f5161aae207d757a9cfca4e3253be445e4d0819a6e2d2``
   * - ``mandyas_acl.lef``
     - 218,743
     - ``eea746d9d772c343546ae63a1b88c60e6a26d755d13a55d6448184fa566fef06``
   * - ``mandyas_acl_ss.lib``
     - 481,161
     - ``9e4a620629964404552e156b3b44f5605e451afde4389382fce80b90f690d1d7``
   * - ``mandyas_acl_tt.lib``
     - 480,771
     - ``0db91543d503022a35176217e616ea6ba08b961ea5b1ea4b95e3253e1e639f23``
   * - ``mandyas_acl_ff.lib``
     - 480,854
     - ``9dc29ead3051679813248d6c66b5edfe1d6b7b39caa8e7b0a203b761f9db8356``
   * - ``mandyas_acl_func.sdc``
     - 346,352
     - ``cc5a47280bab81ebb4816561e55e121922b913ea5c0d47d570059139c4e66030``
   * - ``mandyas_acl_shift.sdc``
     - 343,327
     - ``59d4699148395c9dd18844db7230512d7fafd7979e803db6d274871a7f202ff5``
   * - ``mandyas_acl_pin_order.cfg``
     - 1,740
     - ``ebdead1369482067ff6ab6a5a9b09d800c789aaa21e8c8290e208210d9ce12d0``

Checks run on these views by ``make views-only``:

.. code-block:: text

   check_abstract: PASS mandyas_acl 336.960 x 168.480 um, M1 to M7 obstructed except 1756 top M7 track openings and the cut-backs of 748 pin shapes, 748 pins of pin_order.cfg on side, layer and span
   check-liberty: failed: ss tt ff
   check-liberty-bad: failed as it should
   shift_power: 19.62 mW at TT, shift clocks 100 MHz, activity 0.5

``check-liberty`` fails on 8 differences at SS and 7 at TT and FF, of the three kinds that run 14's views showed
(design review H2, ``signoff/pending``):

.. code-block:: text

   compare_liberty: FAIL res_* worst port, max: model 457.9 (res_status[1]), flat 462.7 (res_status[1]), difference -4.8
   compare_liberty: FAIL s_axi_* worst port, max: model 419.2 (s_axi_rdata[0]), flat 421.3 (s_axi_rdata[0]), difference -2.1
   compare_liberty: FAIL scan_out clock to output min: model 419.1 (scan_out[4]), flat 401.1 (scan_out[4]), difference +18.1
   compare_liberty: FAIL clk insertion min: model 206.3 (clock tree path), flat 226.8 (registers), difference -20.4

* ``res_valid`` and ``res_status`` read 3.7 to 6.5 ps earlier in the models than on the block. On run 14's final block
  their registers sit at x = 224 to 226 um, 111 to 113 um west of their pins, and ``hdr_ready``'s register sits at
  x = 135 um, 135 um east of its pin. The paths into them had 180 to 412 ps of setup slack at SS, so a placement that
  keeps them by their pins costs no timing; it is the next placement change.
* The models have no minimum clock-to-output arcs: the block's minimum is 6.4 to 19.0 ps earlier.
* The models' minimum ``clk`` insertion is an SRAM clock pin, 9.4 to 20.4 ps before the earliest register.
* New against run 14: the worst AXI4-Lite output at SS (``s_axi_rdata[0]``) reads 2.1 ps early, 0.1 ps past the
  tolerance. It was not traced.

The release bars of ``signoff`` pass on run 15's build (``runs/15_sram_taps_by_net.rst``). Release 1.0 was still
not made from these views: ``check-liberty`` is open, and the result and ready registers break the plan's rule that
every port is registered next to its pin, which the interface specification repeats for the inputs.
