============================================
Views of run 24: files, checks and checksums
============================================

The hand-off views were written by ``make views-only`` in run 24's clone at commit 9372cdf, from the final block that
``make signoff`` had built there, while the sign-off ran. Each OpenROAD session wrote one view: one per Liberty corner,
one more per corner for the output arcs of its min library, one per constraint mode and one for the abstract. The GDS
and SPEF are copies of the final stage's files. These views are release 1.3. The abstract and the pin order are byte
for byte those of release 1.2 (``runs/21_views.rst``). The netlist differs by the hold cells of the repairs, and the
constraints of both modes now carry the skew between the clock pins as an inter-clock uncertainty, with a comment above
them that states it. The timing models are written without that skew.

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``mandyas_acl.gds``
     - 144809004
     - ``c37a20682373866146484bafe391464e7b99844f04428cf907f9a10de349f5b2``
   * - ``mandyas_acl.v``
     - 11407856
     - ``5e062717086ef68314b978019d937871d5727fa979e79aa299856bd3cd6e325b``
   * - ``mandyas_acl.spef``
     - 181119921
     - ``3b3b3bf8d499aa51585d2b8932077ca03f9dd82893216fe080fcc3c5540f57c3``
   * - ``mandyas_acl.lef``
     - 218718
     - ``6f05e1d001769372fed7f4e435fbab333e47dae7d722ada8495e93388c4162d5``
   * - ``mandyas_acl_ss.lib``
     - 481174
     - ``15ab7ac3ea9bf7356a9d4e6063949a1111b81b4a7841323d1248c8d780e5f1d0``
   * - ``mandyas_acl_tt.lib``
     - 480860
     - ``6f08b8d062ec6b7f1bc0916796cd1eff1c42c475663fae97eec98a276ff088ac``
   * - ``mandyas_acl_ff.lib``
     - 480829
     - ``a10397afb1e6bff5c2df4ca23b267a028988791631e9772c2ab8c2b2dd78a78a``
   * - ``mandyas_acl_ss_min.lib``
     - 481266
     - ``2946c1461d2b2f3c3a4ff52decb25afd35253e14fc308439d322697023ae8692``
   * - ``mandyas_acl_tt_min.lib``
     - 480939
     - ``bfa97a5c26eb302a3fab5d47c4d9534ab84f56569c1cf4af3514b98302d23aa6``
   * - ``mandyas_acl_ff_min.lib``
     - 480912
     - ``23c6fe261f0636929d3af7ae53016b4557c1dd2fee1a60667cdb9c1810103828``
   * - ``mandyas_acl_func.sdc``
     - 351922
     - ``45fee51f62d45bc45db7ac9a2fa4353686350c44cd9db2c0cf16a39093d184fa``
   * - ``mandyas_acl_shift.sdc``
     - 346381
     - ``1b19b91d23c62015f1a6cf5335ad419489df52699e37db62517d9686402df1b5``
   * - ``mandyas_acl_pin_order.cfg``
     - 1740
     - ``ebdead1369482067ff6ab6a5a9b09d800c789aaa21e8c8290e208210d9ce12d0``

Checks run on these views by ``make views-only``:

.. code-block:: text

   check_abstract: PASS mandyas_acl 336.960 x 168.480 um, M1 to M7 obstructed except 1756 top M7 track openings and the cut-backs of 748 pin shapes, 748 pins of pin_order.cfg on side, layer and span
   check-liberty: ss passed, build/views_logs/compare_ss.txt
   check-liberty: tt passed, build/views_logs/compare_tt.txt
   check-liberty: ff passed, build/views_logs/compare_ff.txt
   check-liberty: passed
   check-liberty-bad: failed as it should
   shift_power: 19.62 mW at TT, shift clocks 100 MHz, activity 0.5

Every figure of ``check-liberty`` agrees within 1.6 ps at every corner, against its tolerance of 2 ps. The earliest
``clk`` pin with a check is ``tree[0].hi``'s clock at every corner (201.8, 163.1 and 143.2 ps at SS, TT and FF).
