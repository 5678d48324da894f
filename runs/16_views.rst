============================================
Views of run 16: files, checks and checksums
============================================

The hand-off views were written by ``make views-only`` at commit 75cf804 from run 16's final database
(``VIEWS_RESULTS`` naming that build's results), into a folder outside the repository. Each OpenROAD session wrote one
view: one per Liberty corner, one more per corner for the output arcs of its min library, one per constraint mode and
one for the abstract. The GDS and SPEF are copies of the final stage's files. ``make views``, with the flow run ahead
of it, was not run. Run 16 is not signed off (``runs/16_port_registers.rst``), so these views are not a release.

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``mandyas_acl.gds``
     - 145,569,398
     - ``6d3f9f77018b1feeb30c12a0361c22ee37dd40f36d639f4315983d5fb7805582``
   * - ``mandyas_acl.v``
     - 11,733,173
     - ``b74733cbb9578a79043d209216a1a0db883286b4b1489565d78e52e434b03141``
   * - ``mandyas_acl.spef``
     - 181,855,587
     - ``46c6b05fe551d6694a63711cdf3154f44a7661ad2b2b277895d037a6eca2a4e0``
   * - ``mandyas_acl.lef``
     - 218,743
     - ``3f7d7c9536ddef3aa65945b76c00c7b13463d04f3b6074f45c3bb27a6d465724``
   * - ``mandyas_acl_ss.lib``
     - 481,180
     - ``3169c32364a8e61b3fe07288867c41adfe45d0fcc04007659b6526fdcdca5644``
   * - ``mandyas_acl_tt.lib``
     - 480,880
     - ``27292f420cabb557d64a2e17984eed3535cea83106cb2769c7124aca566cacdf``
   * - ``mandyas_acl_ff.lib``
     - 480,884
     - ``75259393f88c551a81f7a1622446224d2a747e04afdfe148693c649c0ad73ab9``
   * - ``mandyas_acl_ss_min.lib``
     - 481,272
     - ``9aaf45f432efa8e19b5c1c252dc30f6522bd58bd0217c7261dea296e74c1c8fa``
   * - ``mandyas_acl_tt_min.lib``
     - 480,960
     - ``00f1b5a92b604ceb25e9b8d3da5e7b689898c7bdfccf9d3bc1af446dbe4afa95``
   * - ``mandyas_acl_ff_min.lib``
     - 480,964
     - ``de5cf8f6d1f773951abb72cefcf19884cea1f48f8c6aa42d66a1f5af8447acfe``
   * - ``mandyas_acl_func.sdc``
     - 350,126
     - ``3342708614bb64479de1ce639e7c4362c7984bb44258fec1500ede91e23591b2``
   * - ``mandyas_acl_shift.sdc``
     - 344,585
     - ``9485b58297ac4c256b074b51136d8a7c1d100f3e8f7f34e53cd1a9d809387550``
   * - ``mandyas_acl_pin_order.cfg``
     - 1,740
     - ``ebdead1369482067ff6ab6a5a9b09d800c789aaa21e8c8290e208210d9ce12d0``

Checks run on these views by ``make views-only``:

.. code-block:: text

   check_abstract: PASS mandyas_acl 336.960 x 168.480 um, M1 to M7 obstructed except 1756 top M7 track openings and the cut-backs of 748 pin shapes, 748 pins of pin_order.cfg on side, layer and span
   check-liberty: ss passed
   check-liberty: tt passed
   check-liberty: ff passed
   check-liberty-bad: failed as it should
   shift_power: 19.68 mW at TT, shift clocks 100 MHz, activity 0.5

Every figure of ``check-liberty`` agrees within 1.5 ps at every corner, against its tolerance of 2 ps. The largest
differences are the worst single ports of ``s_axi_*`` and ``scan_out`` (-1.2 to -1.5 ps), where the model's output
table is interpolated between its load points:

.. list-table::
   :header-rows: 1

   * - figure (ps), flat / model
     - ss
     - tt
     - ff
   * - ``hdr_*`` setup, hold slack
     - 96.4 / 96.4, 87.3 / 87.3
     - 191.2 / 191.2, 55.9 / 55.9
     - 247.3 / 247.3, 35.7 / 35.7
   * - ``res_*`` clock to output, max
     - 495.0 / 494.7
     - 371.9 / 371.6
     - 305.8 / 305.5
   * - ``res_*`` clock to output, min
     - 381.5 / 381.2
     - 299.8 / 299.5
     - 255.1 / 254.8
   * - ``hdr_ready`` clock to output, max and min
     - 433.8 / 433.1, 414.2 / 413.6
     - 331.4 / 330.7, 317.4 / 316.7
     - 275.6 / 275.0, 264.5 / 263.8
   * - ``s_axi_*`` clock to output, max and min
     - 515.0 / 514.0, 399.7 / 399.1
     - 376.9 / 375.9, 301.1 / 300.8
     - 298.4 / 297.5, 243.9 / 243.5
   * - ``clk`` insertion, min and max
     - 163.4 / 163.4, 300.2 / 300.2
     - 134.4 / 134.4, 249.8 / 249.8
     - 119.1 / 119.1, 225.7 / 225.7
   * - ``axi_clk`` insertion, min and max
     - 261.9 / 261.9, 301.7 / 301.7
     - 198.8 / 198.8, 233.7 / 233.7
     - 160.7 / 160.7, 195.8 / 195.8

On run 15's views the ``res_valid`` and ``res_status`` outputs read 3.7 to 6.5 ps early in the model, since their
registers and port buffers sat about 110 um from their pins, and the earliest clock to output of every output group
was 6.4 to 10.9 ps earlier on the block than the model's single arc at FF. Run 16's port placement and the min
libraries remove both.
