==================
Verification notes
==================

The testbench and the reference model were written from the specification and the interface, not from the RTL. The
model (``model/acl_model_pkg.sv``) walks the header bytes, builds the key and walks the tree over its own copy of the
tables. It keeps each table as a committed base with a log of later commits, so a packet in flight during a commit is
checked against every state it could legally see: the old or the new entry, in time order. A commit cut by a reset is
taken as applied whole or not at all.

The bench (``tb/mandyas_acl_tb.sv`` with ``tb/acl_bench_pkg.sv`` and ``tb/acl_stimulus_pkg.sv``) drives both clocks
from one time base, checks every result against the model by handle, and fails on a lost or duplicated result, a port
that is ready while its logic is in reset, a broken slot rule of ``hdr_ready``, an AXI handshake or response error, or
a first-pass latency other than ``6 + 2*TREE_LEVELS + 2`` edges. A watchdog ends a hung run.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - run
     - what it covers
   * - ``workload``
     - 3,000 packets back to back with at most one extension header. Prints ``FIGURE cycles_per_packet`` and
       ``FIGURE key_to_action_cycles``, and is the power workload.
   * - ``extensions``
     - design-review finding 1 and its variants (destination options then an SRH with every segments-left value that
       fits, and one more), the SID past byte 127 (case R1), non-first fragments of IPv4 and IPv6 (9), captures of 0 to
       130 bytes and a 2,048-byte header (11), L3 offsets of 26 to 30 bytes (12), and 1,500 random chains of up to 7
       headers at full rate
   * - ``tables``
     - action, leaf, node and format rewrites under traffic (8, 10, R5), back-to-back format and root commits under
       full-rate traffic
   * - ``axi``
     - register map, ``COMMIT`` reads zero, DECERR and SLVERR cases, strobes, B and R backpressure, a read and a write
       waiting together, counter reads under traffic
   * - ``framing``
     - a stray beat 1 after reset (R4), a gap between beats, beat 1 without ``hdr_last``, ``hdr_last`` on beat 0, beat 0
       offered 0 to 3 cycles late (4), short packets, and 800 packets of 3 to 8 extension headers at full rate,
       after which ``STATUS`` shows 32 free contexts again (3)
   * - ``reset_core``, ``reset_axi``
     - each reset alone at its minimum length in mid-traffic, a reset at every offset of a node commit and of a counter
       read, an access in the first cycle after release, and one or two commits with half-rewritten staging words
       before the reset (2, 5, R2, R3)
   * - ``reset_both``
     - both resets in random order and overlap under traffic and table writes, then the full sweep with both together
   * - ``pass_limit``
     - ``CONTROL.pass_limit`` from 0 to 15 over 100 chains of 1 to 10 headers
   * - ``random`` (seeds 1 to 3)
     - mixed framing errors, chains, rewrites, counter reads, occasional resets and pass-limit changes

All twelve runs pass on the RTL, with every register and memory also started at random. The four-state check
(``make xprop``) is a separate Icarus run of the RTL in which no control output may be unknown after reset.

Known weaknesses
================

* The alternation of AXI reads and writes is not checked, only one transfer at a time and their order.
* The result timing of recirculating packets is not checked, only their values.
* The admission limit of 8 walks is checked only through its effects (nothing lost, contexts back to 32).
* Scan ports are held at 0. Scan is checked by the shift simulation of the netlist.
