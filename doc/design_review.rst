=============
Design review
=============

The plan was read against the requirements by reviewers who had no part in it, working concrete cases through it. A
second reading of the plan added five cases (R1 to R5). Each row gives the failing case, its severity, the fix now in the
specification, and the bench run (``+test=NAME``) or flow run that covers it. The bench runs are described in the
verification notes and the flow runs in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - IPv6 behind 14 bytes of L2 with an 8-byte hop-by-hop header and a two-segment SRH at 62: the second pass's window
       cuts the active SID and misses the TCP ports, with no flag
     - serious
     - a pass that finds the SID or the L4 fields past its window adds a SID pass or an L4 pass at the chunk that holds
       them. The specification counts the passes of every chain in 128 bytes.
     - ``extensions``, and the pass-count enumeration of the reference model
   * - 2
     - a reset of one domain replays or loses an AXI handshake, since the toggles of the other side stay set
     - serious
     - both domains clear their toggles and copies while either reset is seen and for 4 ``clk`` cycles after both end.
       A transfer that the core can no longer execute is answered SLVERR. Minimum reset lengths let each domain sample
       the other's reset.
     - ``reset_axi``, ``reset_core``, ``reset_both``
   * - 3
     - a full FIFO admits a ninth packet when the head is popped for its pass, and contexts leak
     - serious
     - a packet keeps its FIFO entry until its walk ends. An arrival is admitted only while walks in progress are fewer
       than 8.
     - ``framing`` (long run of packets with three or more extension headers at full rate, free contexts back to 32)
   * - 4
     - beats out of step with the walker's slots shift the framing of every later packet
     - serious
     - beat 0 only in a slot's first cycle, beat 1 at once after it with ``hdr_last``, framing exception and discard up
       to ``hdr_last`` otherwise
     - ``framing``
   * - 5
     - a registered port ready stays high in the first reset cycle, so a beat enters logic that is being reset
     - serious
     - port flops take the pin's reset at once and the logic takes it two cycles later. The AXI slave stops accepting at
       its first edge that samples ``rst_n`` low.
     - ``reset_core``, ``reset_axi``
   * - 6
     - a 160 um core puts the north macros' M4 pins off the track grid
     - serious
     - die height a multiple of 4.32 um, core origin on the M4 grid
     - floorplan run: pin access and global route with no unreachable macro pin
   * - 7
     - a 320 um width puts the top's M7 tracks on different local indices in abutted copies, and wide M7 straps break
       spacing
     - serious
     - width a multiple of 8.64 um, 0.192 um placement pitch, M7 straps as single-track 32 nm wires
     - ``scripts/check_floorplan`` M7 track check on the floorplan and the final layout
   * - 8
     - a format or root written a word at a time keys a packet with a mixed format
     - minor
     - staging words and one commit on an even edge
     - ``tables``
   * - 9
     - non-first fragments keyed with payload as ports
     - minor
     - the walk stops with ``fragment`` and zero L4 fields
     - ``extensions``
   * - 10
     - the kit's SRAM models OR writes and wipe the array on an unknown address, and one is a stub
     - minor
     - each wrapper has our own model
     - ``tables``
   * - 11
     - reads past byte 127 reach the next context
     - minor
     - captured length clamped to 128, every fixed part and field checked against it, no chunk 4 read
     - ``extensions``
   * - 12
     - L3 offsets of 26 to 30 bytes had no path
     - minor
     - the first pass takes the whole offset range
     - ``extensions``
   * - 13
     - ten tree levels cannot meet the 20-cycle budget
     - minor
     - ``TREE_LEVELS`` lies between 6 and 9
     - no test. The latency figure of ``workload`` covers the chosen depth.
   * - 14
     - with the south orientation in the north row, address pins sit at the far end of the channel
     - minor
     - north macros MX and R180
     - placed timing of the level-to-level paths, and ``scripts/check_floorplan`` orientation check
   * - 15
     - scan flops swapped after placement add area that placement did not see
     - minor
     - swap right after the floorplan, stitch after global placement
     - CI placement check of the chains
   * - 16
     - the outline estimate and the size table disagreed
     - minor
     - outline derived from the trial netlist
     - trial synthesis record in ``runs/``
   * - 17
     - 50 ps macro hold against a fast clock-to-output needs delay on about 1,800 macro inputs
     - minor
     - room in front of each pin edge, HB delay cells freed for hold repair, no macro clocked after its drivers
     - first full pass, hold cell count in ``runs/``
   * - 18
     - the level-0 key copy is overwritten while level 0's index logic still needs it
     - minor
     - each level's key register loads on the same edge as its node register
     - ``workload`` and ``tables`` (every result checked against the model)
   * - R1
     - captured length 128, L3 offset 14, a 48-byte hop-by-hop header and an SRH at 102 with segments left 1: the pass at
       chunk 3 would read the SID from chunk 0 of the next context
     - serious
     - chunk 4 is never read. The SID's last byte is checked against the captured length, and a SID past it is zero with
       ``truncated``.
     - ``extensions``
   * - R2
     - after an odd number of requests, ``axi_aresetn`` alone clears the core's copy before the AXI toggle, which looks
       like a new request and commits half-rewritten staging words
     - serious
     - each domain detects nothing from the first edge that sees either reset until both have been released for
       4 ``clk`` cycles, with toggles and copies held at zero meanwhile
     - ``reset_axi``
   * - R3
     - port flops released two cycles before their logic accept a beat or an AXI write that is then lost
     - serious
     - port flops are held in reset while the pin or the delayed reset is asserted, and one cycle longer
     - ``reset_core``, ``reset_axi``
   * - R4
     - beat 1 left over from before a core reset is taken as a packet with a false handle
     - serious
     - a beat with ``hdr_last`` offered as beat 0 is discarded without a result
     - ``framing``, ``reset_core``
   * - R5
     - a format commit between the key build and the level-0 read pairs an old-format key with the new root
     - serious
     - the root is registered with the format on one edge and travels with the key
     - ``tables``

Later findings
==============

These came from mutant runs and reading the finished RTL, not from the review. None changes the function.

* Only contexts 0 to 7 are ever allocated. A walk holds one context, at most 8 walks are in progress, and the lowest
  free context is taken first, so the 32-context free map never runs short and its upper 24 entries stay free. The
  header window keeps 32 contexts because 64 rows is the smallest shape of the 256-bit macro. A mutant that frees the
  wrong context survives for this reason.
* The L4 "inside the window" flag of a SID or fragment pass cannot matter for UDP: after an 8-byte fragment header the
  UDP header always lies inside the window, and a SID is left to its own pass only at byte 81 or later, where the
  window runs past the captured length. The mutant on that flag survives.
* The 4-cycle hold-off of the core side of the handshake is never seen at the ports within the minimum reset lengths,
  because the AXI side's own hold-off already covers it. It is kept because the specification states it.
