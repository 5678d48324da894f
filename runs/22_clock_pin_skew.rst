=============================================
Runs 22 to 24: skew between the clock pins
=============================================

Release 1.2 timed the paths between ``clk`` and ``axi_clk`` with both clocks arriving at their pins at phase 0, while
the integration notes asked the top to balance each pin to its own register mean. With run 21's means that puts the
``axi_clk`` pin 29.8 ps before the ``clk`` pin at SS, and every path between the clocks would lose that much hold in
one direction and setup in the other. The rule is now that the two pins take their rising edges within 20 ps of each
other, in either order, at every corner (the derivation is in the integration notes, Clocks and resets).
``flow/mandyas_acl_pin_skew.sdc`` adds the skew to the clock uncertainty of every path between the two clocks, as an
inter-clock uncertainty of 48 ps for setup and 28 ps for hold. Both sign-off modes read it, and so does the flow from
the repair after routing on, so the stages through the detailed route are the same as release 1.2's.

Run 22: release 1.2's block
===========================

Run 22 is ``make final FLOW_CORES=8`` from an empty build folder in a fresh clone of 2a4f2c6, release 1.2's flow. It
was stopped once the detailed route was stamped, its build folder was copied for run 23, and its own repair after
routing (``make eco``) was run later in the same folder, when run 23 had ended. That repaired block is release 1.2's,
before the final stage's fill and SLVT swaps, which were not run: its repair ended at setup +18.0 ps and hold +3.9 ps
on the flow's extracted parasitics and changed 775 nets, as run 21's did. It was timed under the new constraints with
``scripts/crossing_timing.tcl`` on its repaired database (``5_route.odb``) and the repair's extracted parasitics
(``5_4_eco.spef``), at SS, TT and FF in both modes (figures below).

.. list-table::
   :header-rows: 1

   * - stage
     - run 22, min
     - run 20, min
   * - synthesis, floorplan, placement
     - 2.0, 1.0, 10.7
     - 2.2, 0.9, 9.8
   * - clock tree, global route
     - 10.1, 10.4
     - 10.0, 9.8
   * - detailed route (peak 36.4 GB)
     - 92.4
     - 76.2
   * - through the routed block
     - 126.8
     - 109.1

Run 22's repair (``make eco``) ran later, from 04:26 to 05:16, beside run 23's sign-off, a trial of the trim script and
the CI check, so its 49.5 min are not comparable with run 21's 32.5 min.

Run 23: the repair with the skew
================================

Run 23 is ``make signoff FLOW_CORES=8 SIGNOFF_FLAGS=--record`` at 492cc7c in the copy of run 22's build folder. The
stages through the detailed route were current by their input hashes. The repair after routing saw the routed block
under the skew at::

    [INFO FLW-0791] routed: setup -25.6 ps (4 endpoints), hold -16.0 ps (16 endpoints), slew 53, capacitance 0

and repaired 8 setup and 117 hold endpoints (its 10 ps margin, and 8 ps more at SRAMs and on paths from ``axi_clk``),
with 48 hold buffers. 847 nets were routed again in two sessions, and 99.91% of the untouched nets kept their wires.
The sign-off then failed on hold alone::

    FAIL  slack        34 of 36 items passed, 261 s
            fail hold/func/FF: -0.010183 ns (at least 0), axi_slave.stage[15].value[6]$_DFF_P_/QN to tree[3].tree_level.hi.memory/wd_in[62]; 9 of 31481 endpoints miss, by 0.04167 ns in all

All 9 endpoints are write data of ``tree[3].hi`` from the staging words, with no hold cell on the path. The repair had
moved that SRAM's clock buffer to another tap, and it times the moved buffer without the wire to its new tap::

    [INFO FLW-0803] tree\[3\].tree_level.hi.memory moved: predicted -20.1 ps, landed -3.0 ps from its earliest driver, error +17.1 ps

The SRAM's clock came 17.1 ps later than the repair saw it, more than its 8 ps allowance, so the write data that it
left at about +7 ps came out at -10.2 ps. The flow's own timing of the extracted repaired block read the same -10.2
ps. Every other check and every own script passed.

Fix (0f2aaca): the trim stage, which reads the extracted repaired block, repairs hold once more on it, 10 ps past zero,
and routes those nets with the trim's. A trial of that script on run 23's repaired block found 43 endpoints under the
margin and inserted 15 hold buffers (79 nets changed), and the repair's own timing ended at +10.0 ps.

Run 24: sign-off
================

Run 24 is the same command at 9372cdf in run 23's build folder. The repair's stamp was current, so the trim and every
later stage ran. A first try at 0f2aaca stopped in the trim's second routing session::

    [INFO FLW-0846] round 1: 6 violations left, on 5 nets
    [INFO FLW-0846] round 2: 0 violations left, on 0 nets
    Error: eco_route.tcl, 433 5_5_trim left unrouted nets

One of the five nets, ``net14346``, was a held net that a violation named. It was freed, but the trim's block comes
from a routing session, which clears the guides of every net it holds, so the net had no guides and the router left
it without a wire. The fix (9372cdf) gives every net the guides of the repair's first routing session, which wrote
them for all nets, before the trim changes anything.

The second try's trim found 43 endpoints under its margin, added 40 hold cells, changed 79 nets and routed them in two
sessions (2.9 and 1.2 min of routing, 10.3 min with loading and holding). Its own timing of the extracted block then
read::

    [INFO FLW-0791] trimmed: setup 18.1 ps (0 endpoints), hold 8.5 ps (0 endpoints), slew 0, capacitance 0

and the sign-off passed, with every own script::

    SIGNOFF PASS mandyas_acl: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    check_clocks: passed
    hold_cells: total                2441    147    107     40   2735     278.8     202.87     155.39       0.68
    wires: passed, 99.91% of untouched nets kept their wires, limit 99.0%
    make signoff: passed

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run 21)
     - run 24
   * - setup at SS, TT, FF
     - +18.0, +146.6, +210.1 ps
     - +18.1, +132.6, +192.2 ps
   * - hold at FF, TT, SS
     - +3.9, +12.1, +18.9 ps
     - +8.5, +14.2, +19.5 ps
   * - worst hold at FF between the clocks, under the 20 ps skew
     - -16.1 ps (run 22's repaired block)
     - +9.8 ps
   * - port skew of ``clk`` at SS and FF
     - 41.7, 44.7 ps
     - 42.3, 45.0 ps
   * - SRAMs clocked before their drivers
     - 4.0 to 51.2 ps
     - 2.9 to 51.6 ps
   * - worst data slew (SS)
     - 239.7 ps
     - 282.1 ps
   * - hold cells in all, on scan inputs
     - 2,657, 359
     - 2,735, 368
   * - untouched nets that keep their wires
     - 99.91%
     - 99.91% (83,724 of 83,795)
   * - power at TT, IR drop VDD and VSS
     - 111.9 mW, 1.68%, 1.76%
     - 111.9 mW, 1.68%, 1.76%

Setup at TT and FF reads lower because the paths between the clocks now carry 48 ps of setup uncertainty. The worst
hold at FF moved to ``walker.first3_context[2]``: its driving net lost its wire in the trim's hold repair without a
change of pins and was routed again as a net without wires. The worst data slew rose because the trim's hold repair
does not repair slew. Of the 78 more hold cells, 38 come from the repair after routing (107 against 69) and 40 from the trim. Stage times:
run 23's repair 46.1 min (its routing 32.3 min in two sessions, peak 29.3 GB), run 24's trim 17.3 min, final 12.1
min, sign-off 21.5 min and own scripts 5.7 min. Run 22's repair, the views and the crossing reports ran beside parts
of runs 23 and 24, and a trial of the trim script and the CI check beside run 23.

``signoff run signoff/mandyas_acl.toml --release`` then passed 29 checks on run 24's build at 7b898cf, where its
figures were committed in ``runs/signoff.csv``, the lock and the record among them. This is release 1.3.

The routed block of run 24 is drawn in ``runs/24_routed_layout.png`` (``scripts/layout_picture.py`` on the final DEF).

Paths between the clocks
========================

Run 22's repaired block (release 1.2's) against run 24's final block, both under the skew, from
``scripts/crossing_timing.tcl``: the worst slack over every endpoint of each direction and check, on the flow's
extracted parasitics (``make crossing-timing CHECK_STAGE=final`` for run 24). In shift mode the tool passes no clock
edge through a clock gate whose test enable is held at 1, so the registers behind clock gates, the staging words among
them, are left out of those rows; the sign-off times them.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - check
     - run 22, worst ps
     - run 24, worst ps
   * - func SS
     - setup, ``clk`` to ``axi_clk``
     - +14.8
     - +15.8
   * - func SS
     - setup, ``axi_clk`` to ``clk``
     - +30.3
     - +34.3
   * - func SS
     - hold, ``clk`` to ``axi_clk``
     - +19.6
     - +38.5
   * - func SS
     - hold, ``axi_clk`` to ``clk``
     - +65.4
     - +108.6
   * - func TT
     - setup, ``clk`` to ``axi_clk``
     - +140.1
     - +139.4
   * - func TT
     - setup, ``axi_clk`` to ``clk``
     - +284.6
     - +288.5
   * - func TT
     - hold, ``clk`` to ``axi_clk``
     - -0.9 (2 below zero)
     - +20.7
   * - func TT
     - hold, ``axi_clk`` to ``clk``
     - +21.6
     - +53.7
   * - func FF
     - setup, ``clk`` to ``axi_clk``
     - +199.1
     - +200.3
   * - func FF
     - setup, ``axi_clk`` to ``clk``
     - +426.4
     - +430.7
   * - func FF
     - hold, ``clk`` to ``axi_clk``
     - -8.6 (4 below zero)
     - +9.8
   * - func FF
     - hold, ``axi_clk`` to ``clk``
     - -16.1 (16 below zero)
     - +10.9
   * - shift SS
     - setup, ``clk`` to ``axi_clk``
     - +5506.4
     - +5506.9
   * - shift SS
     - setup, ``axi_clk`` to ``clk``
     - +9488.5
     - +9425.6
   * - shift SS
     - hold, ``clk`` to ``axi_clk``
     - +26.3
     - +38.5
   * - shift SS
     - hold, ``axi_clk`` to ``clk``
     - +67.3
     - +123.6
   * - shift TT
     - setup, ``clk`` to ``axi_clk``
     - +5618.6
     - +5617.5
   * - shift TT
     - setup, ``axi_clk`` to ``clk``
     - +9631.5
     - +9591.6
   * - shift TT
     - hold, ``clk`` to ``axi_clk``
     - +12.2
     - +20.7
   * - shift TT
     - hold, ``axi_clk`` to ``clk``
     - +29.5
     - +60.3
   * - shift FF
     - setup, ``clk`` to ``axi_clk``
     - +5673.7
     - +5674.6
   * - shift FF
     - setup, ``axi_clk`` to ``clk``
     - +9713.0
     - +9682.0
   * - shift FF
     - hold, ``clk`` to ``axi_clk``
     - +6.3
     - +12.2
   * - shift FF
     - hold, ``axi_clk`` to ``clk``
     - +5.7
     - +22.4

The paths that failed on release 1.2's block were the ends of the handshake between the clocks. At FF, ``clk`` to
``axi_clk``: ``s_axi_bresp[0]`` -8.6 ps, ``request_toggle`` -7.4 ps, ``waiting`` -5.6 ps and ``response_copy`` -1.5
ps, all from the core's response registers. ``axi_clk`` to ``clk``: 16 write data pins of ``tree[3].hi`` from the
staging words, worst ``wd_in[26]`` at -16.1 ps. At TT two of the response paths missed by up to 0.9 ps. A hold miss
on the request toggle could replay or lose a register access, and one on the write data could write a wrong node.

Not run or not checked
======================

- Run 22's final stage and sign-off were not run, so its figures above are the flow's timing of its repaired block on
  its own extracted parasitics, not sign-off's. In run 23 the two agreed to 0.1 ps on the failing hold.
- No ``make signoff`` ran from an empty build folder at the head. Run 22 ran the stages through the detailed route from
  empty at 2a4f2c6, whose inputs to those stages the head keeps, and runs 23 and 24 ran the later ones.
- Run 22's detailed route took 92.4 min against run 20's 76.2 min for the same inputs, on a machine of the same kind
  with nothing else running during it.
- In shift mode ``scripts/crossing_timing.tcl`` leaves out the registers behind clock gates, since the tool passes no
  clock edge through a gate whose test enable is held at 1. The sign-off times them, and its shift-mode hold failed
  in run 23 on the same 9 endpoints as in functional mode.
- The trim's hold repair printed ``Inserted 1 hold buffers`` while its iteration table and the hold-cell count show
  40; the count is taken from ``make hold-cells``.
- The repair's SRAM tap predictions were not mended: ``tree[3].hi``'s moved tap still lands 17.1 ps late, and the
  SRAM is clocked 2.9 ps before its drivers.
- The full-reroute fallback of the routing after a repair has not run.
