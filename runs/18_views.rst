============================================
Views of run 18: files, checks and checksums
============================================

The hand-off views were written by ``make views`` in run 18's clone at commit b2f15c0, after ``make signoff`` had
built every stage: the flow ahead of the views was current by its input hashes and was not run again. Each OpenROAD
session wrote one view: one per Liberty corner, one more per corner for the output arcs of its min library, one per
constraint mode and one for the abstract. The GDS and SPEF are copies of the final stage's files. These views are
release 1.1.

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``mandyas_acl.gds``
     - 144,368,182
     - ``fb486daf0b93574cbe7fe4b485445eb8e90ef92d356540c24f6be6aecb46ae61``
   * - ``mandyas_acl.v``
     - 11,401,538
     - ``faefceff5a42545b07e02a320810c260328a3d5a373b26f5a787cf67d4dec3b6``
   * - ``mandyas_acl.spef``
     - 180,448,220
     - ``e8571382af2dab3869017a8bd8834655ca74812f6a8b37262d591c7195de8154``
   * - ``mandyas_acl.lef``
     - 218,718
     - ``6f05e1d001769372fed7f4e435fbab333e47dae7d722ada8495e93388c4162d5``
   * - ``mandyas_acl_ss.lib``
     - 481,099
     - ``fdbc210a0bfb9e9a4389335c371254d08290dc7534c861f7c7ab449c1d7b564c``
   * - ``mandyas_acl_tt.lib``
     - 480,765
     - ``e7c909f139dfb3038e2697fcdd225404de1de466fa3a9d64d82caa07a4ec3b3c``
   * - ``mandyas_acl_ff.lib``
     - 480,700
     - ``523a384864b029608ccb772a5c0124716c4dbd1b98b84fa038345ac87d8be369``
   * - ``mandyas_acl_ss_min.lib``
     - 481,191
     - ``61e548d4503d49735c346476eaf3e97b195df66cac092a2e63f07b083534b1ef``
   * - ``mandyas_acl_tt_min.lib``
     - 480,843
     - ``e3c61aabac93b5f1173cd380d40cd33d43eb47b1cb4f6686ac3e94be7ce87026``
   * - ``mandyas_acl_ff_min.lib``
     - 480,784
     - ``58fc7a03ae231c24f9a9b35082a5883a8cb99b72ff9f51099ef9f5fc9e50be8d``
   * - ``mandyas_acl_func.sdc``
     - 357,674
     - ``292a95472e7de99cbced8bf4fe773b752a214d3d49b0a6c9129ca87c611f9db6``
   * - ``mandyas_acl_shift.sdc``
     - 344,585
     - ``477081ecc9e6f93ab91bdafe02d1c6b088b39061f8869c233be2c54ec8573a4f``
   * - ``mandyas_acl_pin_order.cfg``
     - 1,740
     - ``ebdead1369482067ff6ab6a5a9b09d800c789aaa21e8c8290e208210d9ce12d0``

Checks run on these views by ``make views``:

.. code-block:: text

   check_abstract: PASS mandyas_acl 336.960 x 168.480 um, M1 to M7 obstructed except 1756 top M7 track openings and the cut-backs of 748 pin shapes, 748 pins of pin_order.cfg on side, layer and span
   check-liberty: ss passed
   check-liberty: tt passed
   check-liberty: ff passed
   check-liberty-bad: failed as it should
   shift_power: 19.61 mW at TT, shift clocks 100 MHz, activity 0.5

Every figure of ``check-liberty`` agrees within 1.6 ps at every corner, against its tolerance of 2 ps. The earliest
``clk`` pin with a check is an SRAM clock: ``tree[0].hi`` at SS and TT (201.6 and 163.0 ps) and ``tree[4].hi`` at FF
(143.0 ps).
