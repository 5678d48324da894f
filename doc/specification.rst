=========================
Mandyas-ACL specification
=========================

Mandyas-ACL classifies the first 128 bytes of every packet of one 200G ingress pipeline. It sits between the parser front
end and the forwarding engine of the provider edge router ASIC, which carries eight copies, one per pipeline. A packet
enters as two 512-bit beats, the walker turns its IPv4 or IPv6 headers into a 64-byte field vector, the key builder packs
a 320-bit key from that vector under one of 16 formats, a decision tree of ``TREE_LEVELS`` levels walks the key to a leaf,
and the leaf's 32-bit action word leaves on the east edge with the packet's handle.

The block boundaries follow the router pipeline of *How switches and routers work* (section 2.3, "Routage"): the walker
is the packet interpreter and the tree with the action table is the lookup engine, with buffering between them. Deferred
walking follows the Sunshine scheme of the same document (section 3.3.2.4). A packet that needs more passes is parked in
a FIFO and re-enters the walker at its input.

The block is closed flat, as one level named ``mandyas_acl``, in ASAP7. Its sign-off timing is therefore the flat timing.
Ports, fields and registers are in the interface specification, which also states what is seen at the ports wherever
requests meet.

Data flow
=========

.. code-block:: text

   hdr_* --> acl_hdr_ingress --> acl_hdr_window (2 x 64x256)
                   |                   |
                   v                   v
              acl_walker <------ acl_recirc_fifo (8 entries)
                   |
                   v
             acl_key_builder --> acl_tree_level 0 .. TREE_LEVELS-1 --> acl_action_table --> res_*
                                   (2 x 256x64 each)                      (2 x 256x32)

   s_axi_* --> acl_axi_slave (axi_clk) <--> acl_csr (clk): formats, roots, control, counters, table writes

Units
=====

=================== =====================================================================================
module              job
=================== =====================================================================================
acl_hdr_ingress     port registers for the header bus, framing, context allocation from a 32-bit free map,
                    admission, writes of both beats into the header window
acl_hdr_window      two ``fakeram7_64x256`` behind ``acl_sram_64x256``, one write or one read a cycle
acl_walker          first pass from the bus, recirculation passes from the window, field vector
acl_recirc_fifo     8 entries of context, walk state and partial field vector
acl_key_builder     format lookup and a halfword crossbar from 32 field-vector halfwords to 20 key halfwords
acl_tree_level      one per level: ``lo`` and ``hi`` ``fakeram_256x64``, node register, key register, index logic
acl_action_table    two ``fakeram7_256x32`` behind ``acl_sram_256x32``, result register
acl_csr             formats and roots, control, counters, table-write engine, in the core domain
acl_axi_slave       AXI4-Lite protocol, address decode, staging words, in the AXI domain
acl_sram_*          one wrapper per macro shape, with its own simulation model
acl_clock_gate      wrapper of the ASAP7 ICG cell, test enable on ``scan_en``
=================== =====================================================================================

The withdrawn ``fakeram_256x128`` is in no wrapper, list or script.

Packet format and field vector
==============================

Header bytes are numbered 0 to 127 in arrival order. Beat 0 carries bytes 0 to 63 and beat 1 bytes 64 to 127, byte
``b`` of a beat in ``hdr_data[511-8b -: 8]``, so the first byte is in the top bits. Multi-byte fields are big-endian.

The metadata word travels on beat 0 and is described in the interface specification. The walker uses four of its
fields: the L3 offset ``l3 = 2 * meta[19:16]`` (0 to 30 bytes), the L3 type ``meta[21:20]`` (0 IPv4, 1 IPv6, 2 and 3
not IP), the captured length ``cap = min(meta[29:22], 128)`` and, through the key builder, the profile ``meta[15:12]``.

The field vector is 64 bytes, 32 halfwords. Halfword ``h`` is bits ``[511-16h -: 16]`` of the vector. A field that is
not found, not present or not captured is zero.

========= =================================================================================================
halfword  content
========= =================================================================================================
0, 1      metadata word (bits 31:16, then 15:0)
2 to 9    source address. IPv4: halfwords 8 and 9, halfwords 2 to 7 zero
10 to 17  destination address. IPv4: halfwords 16 and 17, halfwords 10 to 15 zero
18 to 25  active SID of the last routing header of type 4 decoded
26        upper-layer protocol (bits 15:8), traffic class or IPv4 TOS (7:0)
27        IPv6: flow label bits 15:0. IPv4: type of the first option (15:8) and zero (7:0)
28        IPv6 flow label bits 19:16 (15:12), chain flags (11:8: hop-by-hop, destination options, routing,
          fragment), segments left of the last routing type 4 header (7:0)
29        L4 source port. ICMP and ICMPv6: type (15:8) and code (7:0)
30        L4 destination port
31        TCP flags (15:8), TTL or hop limit (7:0)
========= =================================================================================================

The status of a walk has four bits, returned with the result:

===== ============= ==============================================================================
bit   name          set when
===== ============= ==============================================================================
0     fragment      the walk stopped at a non-first fragment (IPv4 offset or IPv6 fragment offset not
                    zero). L4 fields stay zero.
1     truncated     a header's fixed part, the active SID or the L4 fields run past the captured length
2     pass_limit    the walk needed more passes than ``CONTROL.pass_limit`` allows
3     framing       beat 1 was late or ``hdr_last`` was misplaced
===== ============= ==============================================================================

Walk
====

The walk is defined here as a function of the 128 header bytes and the metadata. Passes, described after it, decide only
when the walk is done and whether ``pass_limit`` stops it.

Checks against the captured length
----------------------------------

Every byte that a field or a fixed part needs must lie below ``cap``. Bytes 128 and above are never read, since
``cap`` is at most 128. Where a header's fixed part does not fit, the walk stops with ``truncated`` and that header and
all later ones give no fields. Where the active SID or the L4 fields do not fit, they stay zero, ``truncated`` is set and
the walk stops.

Base header
-----------

Not IP (L3 type 2 or 3)
   The field vector holds the metadata only. The walk ends with status zero.

IPv4 (L3 type 0)
   The fixed part is bytes ``l3`` to ``l3+19``. The header length is ``4 * IHL``. An IHL below 5 is taken as 5.
   The walk fills TOS, protocol, TTL, source and destination. If IHL is above 5, the first option type byte (``l3+20``)
   goes to halfword 27 when it lies below ``cap``; otherwise it stays zero and nothing is flagged. Fragment flag (halfword
   28 bit 8) is set when MF is set or the fragment offset is not zero. When the offset is not zero the walk stops with
   ``fragment``. Otherwise the upper-layer header starts at ``l3 + 4*IHL`` and its L4 fields are taken as below.
   IPv4 options are not walked one at a time: the header length locates the upper layer directly, so every IPv4 packet
   ends in its first pass.

IPv6 (L3 type 1)
   The fixed part is bytes ``l3`` to ``l3+39``. The walk fills traffic class, flow label, hop limit, source and
   destination. The next-header field starts the chain at offset ``l3+40``.

IPv6 extension-header chain
---------------------------

Each header at offset ``o`` with type ``nh`` is handled as below. Its fixed part is 8 bytes.

============================ ======= =================================================================================
type                         nh      action
============================ ======= =================================================================================
hop-by-hop                   0       set the hop-by-hop flag. Length ``8*(byte[o+1]+1)``. Continue with ``byte[o]``.
destination options          60      set the destination-options flag. Length as hop-by-hop.
routing                      43      set the routing flag. Length as hop-by-hop. For routing type 4 (``byte[o+2]``),
                                     record segments left ``SL = byte[o+3]`` and the active SID (below).
fragment                     44      set the fragment flag. Length 8. If the offset ``{byte[o+2], byte[o+3]} >> 3`` is
                                     not zero, stop with ``fragment``, leaving the protocol field zero.
no next header               59      stop. Protocol field is 59.
any other                    --      upper-layer header: record ``nh`` as the protocol, take the L4 fields, stop.
============================ ======= =================================================================================

The active SID of a routing type 4 header lies at ``s = o + 8 + 16*SL``. It is taken when it lies inside the header
(``8 + 16*SL + 16 <= length``). If it lies inside the header but runs past ``cap``, it stays zero, ``truncated`` is set
and the walk stops. A SID index beyond the header gives a zero SID and no flag. A later routing type 4 header replaces
the segments left and the SID of an earlier one.

L4 fields of the upper-layer header at offset ``u`` with protocol ``p``:

======================= ========================= =================================================================
protocol                bytes needed              fields
======================= ========================= =================================================================
TCP (6)                 ``u`` to ``u+13``         source port, destination port, flags (``byte[u+13]``)
UDP (17)                ``u`` to ``u+3``          source port, destination port
ICMP (1), ICMPv6 (58)   ``u`` to ``u+1``          type and code in halfword 29
any other               none                      none
======================= ========================= =================================================================

ICMP counts only behind IPv4 and ICMPv6 only behind IPv6. The other one falls under "any other". If the bytes needed
run past ``cap``, the L4 fields stay zero and ``truncated`` is set.

Passes
======

The walker works in two-cycle slots on a free-running phase. Each slot serves one pass, of a new arrival or of the head
of the recirculation FIFO.

First pass
   It takes the packet from the bus as it is written, so it sees all 128 bytes. It decodes the base header and, for IPv6,
   the first header of the chain. If that first header is an extension header, it also decodes the second header when it
   is an upper-layer header, no next header, or absent because of a stop. Every IPv4 and non-IP packet, and every IPv6
   packet with at most one extension header, ends in its first pass.

Recirculation pass
   It reads the 64-byte window that starts at chunk ``k = floor(x/32)`` for the pass offset ``x``: chunk ``k`` from one
   SRAM and chunk ``k+1`` from the other. Chunk 4 does not exist and reads as zero. The pass sees bytes ``x`` to
   ``32k+63``. It does one of the following, in this order of preference:

   * A header pass decodes the extension header at ``x`` (its fixed part always lies inside the window). If it is a
     routing type 4 header whose active SID lies inside the captured bytes but ends past the window, the next pass is a
     SID pass at ``s``. Otherwise, when the next header is an upper-layer header whose needed bytes lie inside the window
     and the captured bytes, or a stop, the walk ends in this pass. When they lie past the window, the next pass is an
     L4 pass at ``u``. When the next header is an extension header, the next pass is a header pass at its offset.
   * A SID pass reads the SID at ``x`` (it always fits, since ``x mod 32 <= 31``) and continues with the next header as
     a header pass would. A header pass that leaves a SID pending does not look at the next header. The SID pass does,
     with the checks and the window of its own pass.
   * An L4 pass reads the L4 fields at ``x`` and ends the walk.

Every check against ``cap`` is made in the pass that first finds the offset, so no pass is spent on bytes that were
not captured.

A packet needs ``n`` passes in all. When the walk needs pass ``n+1`` and ``n`` is already ``max(CONTROL.pass_limit,
1)``, it ends with ``pass_limit``. Fields found so far are kept. A SID or L4 fields whose pass was not made stay zero,
while the protocol is recorded in the pass that finds its header and the segments left in the pass that decodes the
routing header. Decoding a routing type 4 header clears the SID, so a SID pass that is not made leaves it zero. The
reset value of ``pass_limit`` is 15.

Pass count
----------

The reference model enumerates every IPv6 chain that fits in 128 bytes. The worst chain takes 11 passes, so the reset
value of 15 never stops a walk of captured bytes, and the limit serves to bound the walker time that one packet may take.
A walk holds its FIFO entry for at most 10 recirculation passes. The FIFO's 8 entries bound the walks in progress, and
the admission rule keeps it from overflowing whatever the chains.

.. include:: pass_count.rst

Admission and the recirculation FIFO
------------------------------------

A packet keeps its FIFO entry from its first push until its walk ends. A new arrival is admitted only while the number
of walks in progress (packets in the FIFO, in a recirculation pass or in a first pass) is below 8, and a context is free.
The FIFO therefore can never overflow. A packet that needs another pass goes back to the tail of the FIFO. When both an
arrival and the FIFO head wait, slots alternate between them. An arrival waits when ``hdr_valid`` is high. With no
packet recirculating, every slot is offered to arrivals.

Contexts
--------

A context is 128 bytes in four 32-byte chunks. Even chunks are in SRAM A and odd chunks in SRAM B, at row
``2*context + chunk/2``, so a beat writes one row of each SRAM in one cycle. The context is allocated from the free map
when beat 0 is taken and freed when the walk ends. The number of free contexts reads in ``STATUS``.

Key builder
===========

The profile in the metadata selects one of 16 formats. A format gives each of the 20 key halfwords a 5-bit source
halfword of the field vector, and the root address of the tree (the node address in level 0). Key halfword ``j`` is key
bits ``[16j+15:16j]``. The key builder registers the selected format and root on an odd edge, builds the key through the
crossbar, and loads the key and the root into level 0 together on the next even edge. A format commit on any even edge
therefore gives each packet the old format and root, or the new ones, never a mix.

Tree
====

A node is 128 bits. The low half is in SRAM ``lo`` and the high half in SRAM ``hi`` of its level. Both halves are read
with one address in one cycle and written together in one cycle.

=============== ==========================================================================================
bits            internal node (bit 127 = 0)
=============== ==========================================================================================
71:0            eight cut descriptors, cut ``i`` in bits ``[9i+8:9i]``: a key bit index (values 320 and above
                read as a zero bit)
79:72           child base
83:80           cut count ``n`` (values above 8 act as 8)
126:84          ignored
=============== ==========================================================================================

=============== ==========================================================================================
bits            leaf (bit 127 = 1)
=============== ==========================================================================================
8:0             action index
126:9           ignored
=============== ==========================================================================================

An internal node at level ``L`` gives the address of level ``L+1`` as
``(child base + sum over i < n of key[cut_i] << i) mod 256``. A leaf is passed through the later levels without a read,
and its action index addresses the action table. An internal node at the last level gives the action index
``{0, address}``, the address that it forms.

Each level holds its own copy of the key, loaded from the level before on the same edge as its node register. The two
feed the index logic that addresses the next level, so the 320-bit key spans one level's distance at most.

Action table
============

512 entries of 32 bits in two ``fakeram7_256x32``: index bit 8 selects the SRAM and bits 7:0 are the row. The result
register drives ``res_valid``, ``res_handle``, ``res_action`` and ``res_status``.

Pipeline, phases and latency
============================

``phase`` is a flop that toggles every ``clk`` cycle from 0 after reset. An even edge ends a cycle with phase 1, an odd
edge ends a cycle with phase 0. Keys enter level 0 on even edges only, so every tree and action SRAM captures a read
address on an odd edge and the table-write engine writes on even edges. Table writes never stall traffic and never meet
a read of the same macro on one edge.

Counted from the edge that loads the level-0 key register (edge 0), level ``L`` captures its address on edge
``2L+1`` and its node on edge ``2L+2``, the action SRAM captures on edge ``2*TREE_LEVELS+1`` and the result register
loads on edge ``2*TREE_LEVELS+2``. That is 18 cycles from key to action for 8 levels, 20 for 9 and 22 for 10. Ten levels
cannot meet the 20-cycle budget, so ``TREE_LEVELS`` lies between 6 and 9.

.. include:: front_latency.rst

Throughput
----------

A packet with at most one extension header ends in its first pass, one packet a slot, and every later stage takes a
packet each two cycles without a stall. The block therefore sustains one packet every two cycles, 531 Mpps at
1.0625 GHz. Packets that recirculate share the walker with arrivals, so their results can overtake or be overtaken.
Each result carries its handle.

Memories
========

================================== ================= ========== ===================================== =====================
instance                           macro             words x    per packet                            writer
                                                     bits
================================== ================= ========== ===================================== =====================
header window A and B              fakeram7_64x256   64 x 256   2 writes, 1 read per recirculation    ingress
tree level ``L`` lo and hi         fakeram_256x64    256 x 64   1 read each while internal            table-write engine
action table 0 and 1               fakeram7_256x32   256 x 32   1 read                                table-write engine
================================== ================= ========== ===================================== =====================

At 8 levels the block holds 2 + 16 + 2 = 20 macros. The macros have typical Liberty only, so timing carries a 10%
derate on them and every figure that rests on them is an estimate. The kit's simulation models OR each write into the old
word and wipe the array on an unknown address, and ``fakeram7_64x256`` has only a stub, so each wrapper carries our own
model: a plain write, and an unknown value only on a read. Chip enables come from reset valid bits.

Clocks and resets
=================

``clk`` is 941 ps (1.0625 GHz). ``axi_clk`` is 1882 ps, divided from the same source at the chip top and phase-aligned,
so every ``axi_clk`` rising edge meets a ``clk`` rising edge. Paths between them are timed, with no clock groups.
Requests cross from the AXI domain to the core as a toggle with its held payload, and responses return the same way, so
no synchronizer is needed.

Both resets are synchronous and active low. Datapath registers carry no reset.

Core reset ``rst_n``
   The logic takes the reset two cycles after the pin (``rst_logic_n``). The port flops (``hdr_ready``, ``res_valid``)
   are held in reset while either the pin or the delayed reset is asserted, so a port is idle before its logic enters
   reset and is released only with its logic. While ``rst_n`` is low, ``hdr_ready`` and ``res_valid`` are low and every
   packet in flight is dropped without a result. Tables, formats and roots are kept; counters and ``CONTROL`` return to
   their reset values. After the release, the ingress discards a first beat that carries ``hdr_last`` (a beat 1 left
   over from before the reset) without a result.
   Minimum length: 8 ``clk`` cycles, so that the AXI domain samples it at two ``axi_clk`` edges at least.

AXI reset ``axi_aresetn``
   The AXI slave takes the reset directly, and its ready flops are held low while the pin or the slave's own delayed
   copy is asserted. The core keeps classifying, and its tables, formats and counters are kept. Staging words are
   datapath registers and keep their contents.
   Minimum length: 4 ``axi_clk`` cycles (8 ``clk`` cycles).

Handshake clearing
   Each domain samples both resets. From the first edge at which a domain sees either reset asserted, it holds its own
   request or response toggle and its copy of the other side's toggle at zero and detects no request or response,
   until both resets have been released for 4 ``clk`` cycles (2 ``axi_clk`` cycles). Both sides are then zero, so
   neither side sees a stale request or response after the other was reset.

The outcome at the ports of each reset, for transfers in flight, is stated in the interface specification.

Modes
=====

Mode ``func`` runs ``clk`` and ``axi_clk`` as above with ``scan_en`` and ``test_mode`` at 0. Mode ``shift`` runs both
clocks at 10 ns (100 MHz scan shift) with ``scan_en`` and ``test_mode`` at 1. Clock gates are ASAP7 ICG cells with their
test enable on ``scan_en``. Scan has 16 chains, 15 in the ``clk`` domain and 1 in the ``axi_clk`` domain, so no chain
crosses domains.

Floorplan and size
==================

.. include:: floorplan.rst
