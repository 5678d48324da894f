============================================
Views of run 17: files, checks and checksums
============================================

The hand-off views were written by ``make views-only`` at commit 2623550 from run 17's final database
(``VIEWS_RESULTS`` naming that build's results), into a folder outside the repository. Each OpenROAD session wrote one
view: one per Liberty corner, one more per corner for the output arcs of its min library, one per constraint mode and
one for the abstract. The GDS and SPEF are copies of the final stage's files. ``make views``, with the flow run ahead
of it, was not run.

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``mandyas_acl.gds``
     - 145,558,122
     - ``3fdd1e4e709e1cfe88cd2feba9d584ce93731e75cdfd22c5fe83deafe76698aa``
   * - ``mandyas_acl.v``
     - 11,733,660
     - ``4f7807a495b674a11ebe4984a7ad336bb8c40ccad1bb49bd914b3a65a7ed67e3``
   * - ``mandyas_acl.spef``
     - 181,890,344
     - ``4454a9d9c9732db5ca3d41a1597764fb76235bd2fb222b17430abcc0b2a9f1e8``
   * - ``mandyas_acl.lef``
     - 218,718
     - ``6f05e1d001769372fed7f4e435fbab333e47dae7d722ada8495e93388c4162d5``
   * - ``mandyas_acl_ss.lib``
     - 481,192
     - ``9e1b87d9b1515d40bda741fc10b495834cd8d84a9d1ea1df4ce5b56518b7031b``
   * - ``mandyas_acl_tt.lib``
     - 480,905
     - ``eb9e0bcbe01c7d885150c072fc47199e614a96c2782d336ee5a0509dc20c431a``
   * - ``mandyas_acl_ff.lib``
     - 480,906
     - ``e9e93341b46e8a96b938bed84a1dbb5aa9cecf24e3e40bc9f797b7c439f029fa``
   * - ``mandyas_acl_ss_min.lib``
     - 481,284
     - ``48b7cb22eab70f267972cc62b2197807db5deffdd6bf967f54dd7eee47090541``
   * - ``mandyas_acl_tt_min.lib``
     - 480,986
     - ``96fb50e824aaba126b45bc0d82a9be1793613a48fa8b6b971dff49f80d430841``
   * - ``mandyas_acl_ff_min.lib``
     - 480,984
     - ``04bcbf50b7c19b23ca7151bd9bceecc62546b54b05af84294a36f75b0115f272``
   * - ``mandyas_acl_func.sdc``
     - 350,126
     - ``e2046ad3af65084055b0ab1b6324cef8dc6e6dd2213d20bb6dc7422fe9b1bb8c``
   * - ``mandyas_acl_shift.sdc``
     - 344,585
     - ``2a4106f19c407f79865d5e356b777477995f3f565b6eb83f776f920047d7d0cd``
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
   shift_power: 19.69 mW at TT, shift clocks 100 MHz, activity 0.5

Every figure of ``check-liberty`` agrees within 1.5 ps at every corner, against its tolerance of 2 ps. The largest
differences are again the worst single ports of ``s_axi_*`` and ``scan_out`` (-1.4 to -1.5 ps), where the model's
output table is interpolated between its load points:

.. list-table::
   :header-rows: 1

   * - figure (ps), flat / model
     - ss
     - tt
     - ff
   * - ``hdr_*`` setup, hold slack
     - 98.5 / 98.5, 85.6 / 85.6
     - 192.5 / 192.5, 54.3 / 54.3
     - 249.2 / 249.2, 35.1 / 35.1
   * - ``res_*`` clock to output, max
     - 494.2 / 493.9
     - 371.0 / 370.7
     - 304.8 / 304.5
   * - ``res_*`` clock to output, min
     - 380.4 / 380.2
     - 298.7 / 298.5
     - 254.1 / 253.8
   * - ``hdr_ready`` clock to output, max and min
     - 434.0 / 433.3, 414.5 / 413.8
     - 331.8 / 331.1, 317.7 / 317.0
     - 276.1 / 275.5, 265.0 / 264.3
   * - ``s_axi_*`` clock to output, max and min
     - 512.7 / 511.7, 399.5 / 399.1
     - 375.1 / 374.2, 300.9 / 300.6
     - 297.0 / 296.1, 243.7 / 243.4
   * - ``clk`` insertion, min and max
     - 203.9 / 203.9, 300.4 / 300.4
     - 164.3 / 164.3, 250.2 / 250.2
     - 143.9 / 143.9, 226.3 / 226.3
   * - ``axi_clk`` insertion, min and max
     - 261.9 / 261.9, 302.0 / 302.0
     - 198.8 / 198.8, 233.9 / 233.9
     - 161.6 / 161.6, 196.0 / 196.0

The earliest ``clk`` pin with a check is now ``tree[4].hi``'s SRAM clock. In run 16 it was ``action_table.bank1``
(163.4 ps at SS), which run 17's delay chain clocks later.
