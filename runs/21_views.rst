============================================
Views of run 21: files, checks and checksums
============================================

The hand-off views were written by ``make views`` in run 21's clone at commit 598eaf9, after ``make signoff`` had
built every stage there: the flow ahead of the views was current by its input hashes and was not run again. Each
OpenROAD session wrote one view: one per Liberty corner, one more per corner for the output arcs of its min library,
one per constraint mode and one for the abstract. The GDS and SPEF are copies of the final stage's files. These views
are release 1.2. The netlist, the abstract and the pin order are byte for byte those of release 1.1 (``runs/18_views.rst``),
since the repair made the same changes to the cells. The wires differ, and so do the GDS, the SPEF, the timing models
and the constraints of both modes, whose port delays name another register as their reference pin.

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``mandyas_acl.gds``
     - 144,694,028
     - ``2fe3bc673cfcbe5f682cab45f9f81d828efd338ed51600b231d9203b373672c3``
   * - ``mandyas_acl.v``
     - 11,401,538
     - ``faefceff5a42545b07e02a320810c260328a3d5a373b26f5a787cf67d4dec3b6``
   * - ``mandyas_acl.spef``
     - 180,967,408
     - ``696e4d86d88d067ffc8334297a2c9260827de812a295e2d4b0271c0875717a8b``
   * - ``mandyas_acl.lef``
     - 218,718
     - ``6f05e1d001769372fed7f4e435fbab333e47dae7d722ada8495e93388c4162d5``
   * - ``mandyas_acl_ss.lib``
     - 481,168
     - ``91fd7de8c341951aba5cd485881b7aa9b64e12bd3d0d0f8176b52b4bbd5262ee``
   * - ``mandyas_acl_tt.lib``
     - 480,850
     - ``1f6733d54e5927a532f310de80da7dfff9d9b1ec482f822490f9766511a30a87``
   * - ``mandyas_acl_ff.lib``
     - 480,821
     - ``227a80e671acb7bbb054cb71cf94f1291b1f33c910f0437adb24f8bc7e468194``
   * - ``mandyas_acl_ss_min.lib``
     - 481,260
     - ``fa7982258455793a728ccb0f9c06fe03c0bc308058bbbdf959a0305f58433ce5``
   * - ``mandyas_acl_tt_min.lib``
     - 480,929
     - ``341dda2ed8c724bdc84a7a54e02cc040aa963b895e50f7115ada325040183a33``
   * - ``mandyas_acl_ff_min.lib``
     - 480,904
     - ``3a143092d4099511d394d7254a289b73e2ed98c3226897b8d11020f7b34504aa``
   * - ``mandyas_acl_func.sdc``
     - 357,674
     - ``da502f1a028e49408878ad4fb358185527ac32d42f8cec32975c6cf3c0adb0db``
   * - ``mandyas_acl_shift.sdc``
     - 344,585
     - ``c3ae1e33ba939ee91b542db7cdae5ad35950afa57ee827c9ffc4a7503d5e9227``
   * - ``mandyas_acl_pin_order.cfg``
     - 1,740
     - ``ebdead1369482067ff6ab6a5a9b09d800c789aaa21e8c8290e208210d9ce12d0``

Checks run on these views by ``make views``:

.. code-block:: text

   check_abstract: PASS mandyas_acl 336.960 x 168.480 um, M1 to M7 obstructed except 1756 top M7 track openings and the cut-backs of 748 pin shapes, 748 pins of pin_order.cfg on side, layer and span
   check-liberty: ss passed, build/views_logs/compare_ss.txt
   check-liberty: tt passed, build/views_logs/compare_tt.txt
   check-liberty: ff passed, build/views_logs/compare_ff.txt
   check-liberty: passed
   check-liberty-bad: failed as it should
   shift_power: 19.61 mW at TT, shift clocks 100 MHz, activity 0.5

Every figure of ``check-liberty`` agrees within 1.6 ps at every corner, against its tolerance of 2 ps. The earliest
``clk`` pin with a check is ``tree[0].hi``'s clock at every corner (201.7, 163.0 and 143.1 ps at SS, TT and FF).
