=====================
Mandyas-ACL interface
=====================

This page gives what is seen at the ports and registers of ``mandyas_acl``. Every output port is driven from a register
and every input port is registered next to its pin.

Ports
=====

================== ===== ====== =========== ====================================================================
port               dir   width  clock       meaning
================== ===== ====== =========== ====================================================================
clk                in    1      --          core clock, 941 ps
rst_n              in    1      clk         core reset, synchronous, active low
axi_clk            in    1      --          AXI4-Lite clock, 1882 ps, phase-aligned to ``clk``
axi_aresetn        in    1      axi_clk     AXI reset, synchronous, active low
hdr_valid          in    1      clk         beat offered
hdr_ready          out   1      clk         beat taken when both are high at an edge
hdr_data           in    512    clk         64 header bytes, first byte in bits 511:504
hdr_meta           in    32     clk         metadata word, read on beat 0
hdr_last           in    1      clk         set on beat 1
res_valid          out   1      clk         result valid for one cycle, no backpressure
res_handle         out   12     clk         packet handle from the metadata
res_action         out   32     clk         action word
res_status         out   4      clk         walk status (fragment, truncated, pass_limit, framing)
s_axi_awaddr       in    16     axi_clk     write address (bytes, bits 1:0 ignored)
s_axi_awvalid      in    1      axi_clk
s_axi_awready      out   1      axi_clk
s_axi_wdata        in    32     axi_clk
s_axi_wstrb        in    4      axi_clk
s_axi_wvalid       in    1      axi_clk
s_axi_wready       out   1      axi_clk
s_axi_bresp        out   2      axi_clk     0 OKAY, 2 SLVERR, 3 DECERR
s_axi_bvalid       out   1      axi_clk
s_axi_bready       in    1      axi_clk
s_axi_araddr       in    16     axi_clk
s_axi_arvalid      in    1      axi_clk
s_axi_arready      out   1      axi_clk
s_axi_rdata        out   32     axi_clk
s_axi_rresp        out   2      axi_clk
s_axi_rvalid       out   1      axi_clk
s_axi_rready       in    1      axi_clk
test_mode          in    1      --          0 in function, 1 in scan shift
scan_en            in    1      --          scan enable, also the clock gates' test enable
scan_in            in    16     clk         scan chain inputs (chain 15 on ``axi_clk``)
scan_out           out   16     clk         scan chain outputs (chain 15 on ``axi_clk``)
================== ===== ====== =========== ====================================================================

Header ingress
==============

Metadata word
-------------

======= ======================================================================
bits    field
======= ======================================================================
11:0    handle, returned with the result
15:12   ACL profile, selects the key format
19:16   L3 offset in halfwords (0 to 30 bytes)
21:20   L3 type: 0 IPv4, 1 IPv6, 2 and 3 not IP
29:22   captured length in bytes, clamped to 128
31:30   free for the parser, kept in the field vector
======= ======================================================================

Beats and slots
---------------

A packet is two beats, back to back. Beat 0 carries the metadata, beat 1 carries ``hdr_last``. The walker works in
two-cycle slots on a free-running phase, and ``hdr_ready`` follows them:

* Beat 0 is taken only in the first cycle of a slot that is given to arrivals, while fewer than 8 walks are in progress
  and a context is free.
* ``hdr_ready`` is high in the second cycle of a slot only when beat 0 was taken in the first. Beat 1 must be offered in
  that cycle, with ``hdr_last`` set. A lone beat with ``hdr_last`` is no beat 0, so ``hdr_ready`` is low in the cycle
  after it.
* ``hdr_ready`` is low in slots given to the recirculation FIFO.

With no packet recirculating, every slot is given to arrivals, so a source that always has a packet sends one every two
cycles. ``hdr_ready`` is a register, so the source can see it at the start of the cycle.

Framing errors
--------------

================================================== =====================================================================
case                                               outcome
================================================== =====================================================================
``hdr_valid`` low in the cycle after beat 0        a result with status ``framing``. The ingress then discards beats
                                                   until it has taken one with ``hdr_last`` set.
beat 1 offered without ``hdr_last``                beat 1 is taken, a result with status ``framing`` follows, and the
                                                   ingress discards beats up to and including the next one with
                                                   ``hdr_last``
a beat with ``hdr_last`` offered as beat 0         taken and discarded without a result (a beat 1 whose beat 0 was lost,
                                                   for example across a reset)
================================================== =====================================================================

From the cycle after the error, and until it takes a beat with ``hdr_last``, ``hdr_ready`` is high in every cycle. A
framing result carries the handle of its beat 0 and the field vector of the metadata alone (all header fields zero), so
it is classified under its profile like any other packet.
Discarded beats count in ``DISCARDED_BEATS``.

Results
=======

``res_valid`` is high for one cycle with each result. ``res_handle``, ``res_action`` and ``res_status`` hold the last
result's values until the next result. After a core reset they hold any value until the first result. Results come in
the order in which packets finish their walk, which differs from arrival order when a packet recirculates. The latency
of a packet, by its number of passes, is given in the specification (Pipeline, phases and latency).

============ ============================================================================
port         value
============ ============================================================================
res_handle   metadata bits 11:0
res_action   action table entry that the tree selects
res_status   bit 0 fragment, 1 truncated, 2 pass_limit, 3 framing
============ ============================================================================

Register map
============

Addresses are byte addresses. Every register is 32 bits. A read or write of an address that is not in the map, or a
write to a read-only address, is answered DECERR with no effect. A read of ``COMMIT`` returns zero.

======= ================= ====== ======== ===============================================================================
address name              access domain   content
======= ================= ====== ======== ===============================================================================
0x0000  ID                RO     axi      0x4D41_0001
0x0004  CONFIG            RO     axi      7:0 ``TREE_LEVELS``, 15:8 contexts (32), 23:16 FIFO entries (8)
0x0008  CONTROL           RW     core     3:0 ``pass_limit`` (reset 15). Other bits read zero.
0x000C  STATUS            RO     core     5:0 free contexts (32 when idle), 11:8 walks in progress. Walks in progress
                                          counts each packet from the edge that takes its beat 0 until its walk ends.
                                          Free contexts read 32 less that count.
0x0010  STAGE0            RW     axi      staging word, node bits 31:0, action word, format bits 31:0
0x0014  STAGE1            RW     axi      staging word, node and format bits 63:32
0x0018  STAGE2            RW     axi      staging word, node and format bits 95:64
0x001C  STAGE3            RW     axi      staging word, node and format bits 127:96
0x0020  COMMIT            WO     core     8:0 index, 12:9 level, 15:14 kind (0 node, 1 action, 2 format). Other
                                          bits are ignored.
0x0040  PACKETS           RO     core     beat 0 taken (packets admitted)
0x0044  RESULTS           RO     core     results sent
0x0048  FRAMING           RO     core     results with status ``framing``
0x004C  TRUNCATED         RO     core     results with status ``truncated``
0x0050  PASS_LIMITS       RO     core     results with status ``pass_limit``
0x0054  FRAGMENTS         RO     core     results with status ``fragment``
0x0058  RECIRCULATIONS    RO     core     recirculation passes
0x005C  DISCARDED_BEATS   RO     core     beats discarded without a result
======= ================= ====== ======== ===============================================================================

Counters are 32 bits, wrap, and return to zero on ``rst_n``. A lone beat with ``hdr_last`` counts in
``DISCARDED_BEATS`` only. The beat 0 of a framing result counts in ``PACKETS``, and a beat 1 without ``hdr_last``
counts in neither. Registers in the AXI domain honour ``s_axi_wstrb`` byte by byte. ``CONTROL`` honours byte 0 of the
strobe.

Table writes
------------

A write to ``COMMIT`` copies the staging words into a table on one even ``clk`` edge:

====== ================================================= ===============================================================
kind   target                                            data
====== ================================================= ===============================================================
0      node ``index`` (0 to 255) of tree level ``level`` ``{STAGE3, STAGE2, STAGE1, STAGE0}``, both halves in one cycle
1      action entry ``index`` (0 to 511)                 ``STAGE0``
2      format ``index`` (0 to 15)                        bits 99:0 key halfword sources (key halfword ``j`` from bits
                                                         ``[5j+4:5j]``), bits 107:100 root node address, bits
                                                         127:108 are ignored
====== ================================================= ===============================================================

A ``COMMIT`` write with a strobe other than ``4'hF``, kind 3, a node commit to a level at or above ``TREE_LEVELS``, or
an index above its table's size (node 255, format 15) is answered SLVERR and writes nothing. The level field is ignored
for action and format commits. The B response of a commit is sent after the table is written, so a packet
whose beat 0 is taken after the B handshake sees the new entry.

Where requests meet
===================

=================================================== =====================================================================
case                                                outcome
=================================================== =====================================================================
node, action or format commit against packets in    Each packet sees the old entry or the new one, never a mix: a node's
flight                                              halves, and a format with its root, are written on one edge. A
                                                    packet whose key enters level 0 before the commit edge may see either,
                                                    by the level at which it reads; the order is free.
table write and a read of the same macro            never on one edge: reads on odd edges, writes on even edges
counter read against an increment in the same cycle the read returns the value before that cycle's increment
AXI read and write both waiting                     served one at a time, alternating when both wait. The order between a
                                                    read and a write that wait together is free. A read that waits alone
                                                    returns the state after every write already answered.
writes to one address                               applied in the order of their B responses
a beat 0 and a FIFO pass in one slot                never: ``hdr_ready`` is low in FIFO slots
``CONTROL`` write against walks in progress         each pass is checked against the ``pass_limit`` in force when it is
                                                    made, so a walk can see the old value in earlier passes and the new
                                                    one in later ones
=================================================== =====================================================================

AXI4-Lite handshakes
--------------------

The slave handles one transfer at a time. It accepts AW and W together (``awready`` and ``wready`` rise in the same
cycle, when both valids are high), then answers with B. A read is accepted with ``arready`` and answered with R. Each
ready is high for one ``axi_clk`` cycle at most, and the slave holds ``bvalid`` or ``rvalid`` until the master takes it.

Resets at the ports
===================

=========================================================== ==========================================================
case                                                        outcome
=========================================================== ==========================================================
``rst_n`` falls                                             ``hdr_ready`` and ``res_valid`` are low from the first edge
                                                            that samples it low. Packets in flight are dropped without a
                                                            result. A beat taken on that edge is lost.
``rst_n`` low, AXI idle                                     ``awready``, ``wready`` and ``arready`` stay low from the
                                                            first ``axi_clk`` edge that samples ``rst_n`` low until the
                                                            core leaves reset and the handshake is cleared
``rst_n`` falls while an AXI transfer is accepted and       A transfer to any address but ``ID``, ``CONFIG`` and
unanswered                                                  ``STAGE0`` to ``STAGE3`` that is accepted on or before the
                                                            first ``axi_clk`` edge that samples ``rst_n`` low, and is
                                                            not yet answered, is answered SLVERR. A commit may or may
                                                            not have taken place, whole in either case. A transfer to
                                                            ``ID``, ``CONFIG`` or ``STAGE0`` to ``STAGE3`` is answered
                                                            as usual.
``rst_n`` rises                                             ``hdr_ready`` rises no earlier than the logic behind it
                                                            leaves reset. A first beat with ``hdr_last`` is discarded.
``axi_aresetn`` falls                                       every AXI ready and valid is low from the first ``axi_clk``
                                                            edge that samples it low. A transfer in progress gets no
                                                            response. A commit may or may not have taken place, whole in
                                                            either case. A staging write accepted before the reset is
                                                            kept, though it gets no response. Classification goes on.
``axi_aresetn`` rises                                       the readies rise no earlier than the slave's logic leaves
                                                            reset and the handshake is cleared
both resets                                                 each as above, in any order
=========================================================== ==========================================================

Minimum reset lengths: ``rst_n`` 8 ``clk`` cycles, ``axi_aresetn`` 4 ``axi_clk`` cycles. Tables and formats are never
cleared by a reset. After power-up they hold unknown values until written.
