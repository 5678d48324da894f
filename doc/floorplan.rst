The outline is a 2:1 rectangle in the pipeline row, derived from the trial netlist and fixed at RTL freeze. The flow
notes give the placement of every macro and pin group, the power grid and the constraints in full.

* Size. The trial netlist (commit d881fa4, run 01 in ``runs/``) has 82,138 cells at synthesis and 12,259 um2 of
  cells once the flops are scan flops. With the 15,050 um2 of the 20 macros, 48% starting utilization asks for
  56,900 um2. The die is exactly 2:1, its height a multiple of 4.32 um (rows of 0.27 um and M4 tracks of 0.048 um
  line up with its edges) and its width a multiple of 8.64 um, a whole number of M7 track triples. The nearest such
  outline is 336.96 x 168.48 um (56,771 um2). The core margin is 2.16 um, whole in rows and M4 tracks.
* Data flows west to east. The header window SRAMs sit at the west end, north and south, with the header pins between
  them on M4 and M6. Tree levels follow in level order, even levels against the north edge and odd levels against the
  south edge, so the key pipeline runs along the middle band. The two halves of a pair face each other across a 12 um
  channel with their address pins towards the middle band (south ``hi`` R0 and ``lo`` MY, north ``hi`` MX and ``lo``
  R180). The action SRAMs sit at the east end with the result pins beside them. AXI4-Lite, clocks, resets and scan
  pins are on the south edge.
* Signals route on M1 to M7, M8 and M9 carry power only, and every third M7 track (index 0 modulo 3 counted from the
  die origin) is left to the top, power straps included.
* The macros have 2 um keep-outs and the room in front of each pin edge takes the hold delay cells of the macro
  inputs.

Size
----

The first synthesis counted 82,138 cells, of which 14,802 are flops, against the 61,000 of the plan's estimate and the
50,000 of the requirements. Most of the difference is in the walker (about 28,000 cells with the FIFO, against
17,000), where the first pass selects the L3 header, the L4 fields and the active SID at any byte offset, and in the
wide multiplexers of the key builder and the eight index selects. A tree level costs about 2,900 cells, so 6 levels
would still leave about 76,000 cells and only 16 macros. ``TREE_LEVELS`` therefore stays at 8: it gives the planned 20
macros and 18 cycles from key to action, within the 20-cycle budget. The function is neither padded nor cut to reach a
size, and the locked cell ceiling of 100,000 holds.
