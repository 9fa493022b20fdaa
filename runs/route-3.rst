=====================================
route-3: paired M8 straps, to the GDS
=====================================

Run route-3 built the layout from synthesis to the merged GDS with the stage
scripts of commit 48c892c on 2026-12-23, with 8 threads a stage, in about 9
minutes. It differs from route-2 only in the power grid. It is the layout of
the second full sign-off run (record of run signoff-2).

.. image:: route-3.png
   :width: 400px

The grid takes over the two changes of trials pdn-1 and pdn-2 (record "pdn-1 and pdn-2:
power grid trials after signoff-1") and adds one:

- The stacks from the M3 ties to M8, and from the macros' M4 pins to M9, hold
  at most 2 x 2 cuts, so the pads that they leave on M4 to M7 stay within
  those layers' maximum widths.
- The M3 ties come every 5.4 um for each net, half the pitch of route-2.
- The M8 straps run in VDD-VSS pairs, 1.2 um apart, from the south edge of
  the core to the north edge, at a pitch of 10.924 um that the power grid
  script derives from the core height. In route-2 and pdn-2 the straps were
  spread evenly at 10.8 um, and the outermost VSS strap lay 7.6 um in from the
  north edge and 8.1 um in from the south edge. The rows beyond hung on the
  0.09 um M3 ties alone, and pdn-2's worst VSS drop (18.7 mV) sat in the
  north row beside a macro clock branch buffer.

The synthesized netlist is the one of route-2, byte for byte. Placement and
repair still differ a little from route-2's, and the routed layout has 2,831
more cells.

Figures
=======

Slack is at SS with the long-life grade, OCV, aging and uncertainty, and at
FF for hold, from the flow's own timer. Routed figures are on extracted wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed
     - Clock tree
     - Global route
     - Routed
   * - clk_core setup WNS
     - +35.4 ps (ideal clocks)
     - -5.4 ps
     - +4.3 ps
     - +9.5 ps
   * - clk_core hold WNS at SS, FF
     - not timed
     - +24.7 ps, +4.8 ps
     - +25.9 ps, +10.4 ps
     - +26.3 ps, +10.2 ps
   * - clk_fe setup WNS, hold at SS, FF
     - +358.5 ps
     - +294.8 ps, +36.8 ps, +10.1 ps
     - +296.9 ps, +39.8 ps, +10.6 ps
     - +311.4 ps, +37.2 ps, +10.4 ps
   * - worst clock transition
     - none
     - 40.7 ps
     - none
     - 41.5 ps
   * - cells (fill and taps apart)
     - 127,919
     - 137,363
     - none
     - 142,416
   * - router markers, antenna violations
     - none
     - none
     - none
     - 0, 0

Global routing ended with no overflow: the congestion report shows no edge
over the reserved capacity on any layer, after five extra iterations. The
tightest area is at 97% of what detailed routing can fill. The routed-layout
ECO stage found nothing to do. One clock driver is at the largest size of its
kind, and the worst clock transition stays at 41.5 ps, inside the 45 ps
limit.

Power grid
==========

``signoff run --only drc,ir`` on this layout (``-j 10``, 40 minutes). Both
checks passed every judged item and failed only because the pending rows of
signoff-1 no longer matched a miss. The rows are removed.

.. list-table::
   :header-rows: 1

   * - Check
     - route-2 (signoff-1)
     - pdn-2
     - route-3
   * - ``ir``, VDD
     - 4.19%
     - 2.01%
     - 1.85% (12.97 mV at ``clkbuf_leaf_46_clk_core``, 164.7, 168.75)
   * - ``ir``, VSS
     - 3.07%
     - 2.68%
     - 1.83% (12.84 mV at ``clock_branch_12_6``, 91.9, 409.32)
   * - ``drc``
     - FAIL, 1,564 markers
     - PASS
     - PASS, 3 of 3 judged rules, no marker in them (96,837 markers in 15 rules
       that stock blocks break too, not judged)

The worst VSS point is still the north row beside the clock branch buffer,
but it now has a VSS strap 1.9 um away, and its drop fell by 5.9 mV.

Own checks
==========

All passed on this layout: ``make check_floorplan`` (densities 0.550 band,
0.239 north, 0.203 south, 0.013 west), ``check_routed``, ``check_clock_trunks``
(0 of 1,014 clock-buffer nets below M6), ``check_slvt`` (16.13%),
``check_port_clocks``, ``gatesim`` (12 chains shifted, reset with no unknown
control output) and ``equivalence`` (both steps equivalent). Each one's bad-input
test failed as it must.
