=======================================
route-2: M8 and M9 grid, routed to GDS
=======================================

Run route-2 built the layout from synthesis to the merged GDS with the stage
scripts of commit 9e2f706 on 2026-12-23, with 8 threads a stage. It is the
layout of the first full sign-off run (record of run signoff-1). The whole
flow took about 9 minutes.

.. image:: route-2.png
   :width: 400px

Three faults of the earlier routes were mended on the way:

- The six metric macros were stacked edge to edge, so the pin wires at one
  macro's edge lay beside the next one's M4 supply stripes. That gave the 8
  router markers of route-1 and of the run after it. The stacks now keep a
  2 um gap, and detailed routing ends with no marker.
- The clock branches of the macros took the nearest trunk whatever clock it
  carried. Sign-off's equivalence check found six grid macros (columns 6 to 8
  of both banks) hung on the clk_fe tree, and its crossing check found their
  ports crossing clocks. A branch now taps only a trunk that buffers the
  macro's own clock net, through buffers alone. Sign-off's ``equiv`` and
  ``crossings`` passed on this layout.
- The power grid had no M8. M8 runs east to west like the rails, so pdngen
  could not join the rails between M8 straps to them (PDN-0179). Thin M3
  straps now tie the rails to 200 M8 straps, which join 58 M9 straps.

A routed-layout ECO stage follows detailed routing. It upsizes clock drivers
whose pins reach 40 ps and repairs setup and hold on extracted wires. On this
layout it found nothing to do. In the run before, from commit 57e4efa, it took
clk_core setup from -1.8 to +4.2 ps and the worst clock transition from 43.8 to
42.1 ps.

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
     - +39.3 ps (ideal clocks)
     - -34.7 ps
     - +2.4 ps
     - +7.4 ps
   * - clk_core hold WNS at SS, FF
     - not timed
     - +16.6 ps, +5.5 ps
     - +21.6 ps, +10.1 ps
     - +21.9 ps, +10.3 ps
   * - clk_fe setup WNS, hold at SS, FF
     - +344.1 ps
     - hold +37.5 ps, +10.5 ps
     - +279.1 ps
     - +298.1 ps, +38.8 ps, +10.8 ps
   * - worst clock transition
     - none
     - 39.9 ps
     - none
     - 39.1 ps
   * - cells (fill and taps apart)
     - 127,984
     - 135,661
     - none
     - 139,585
   * - router markers, antenna violations
     - none
     - none
     - none
     - 0, 0

The clock tree stage missed by 34.7 ps on one path from the ``grid_tready``
port to the clock gate of an output skid register. That gate sits high in the
tree (236 ps of insertion against a mean of 418 ps), so the port budget,
counted from the mean, leaves it little time. Repair at global route closed it.

Global routing ended 5 tracks over the reserved capacity on 5 gcell edges,
with no edge short of real tracks. The repair's incremental reroute then left
94 tracks over the reserve. Detailed routing was clean. The rule to start
detailed routing only with no overflow was therefore not met in the strict
sense, since the reserve counts as capacity.

The clocks:

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers' insertion at SS
     - Spread
   * - clk_core
     - 399.0 to 437.4 ps, mean 418.4 ps
     - 38.4 ps
   * - clk_fe
     - 276.2 to 283.2 ps, mean 280.7 ps
     - 7.1 ps
   * - macros (clk_core)
     - 378.4 to 421.0 ps
     - aimed 30 ps ahead of the registers

Own checks on this layout, all passing:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check_floorplan``
     - pass; region densities 0.551 band, 0.239 north, 0.203 south, 0.013
       west; 12 chains of 2,539 to 2,540 flops and one of 1,085
   * - ``make check_routed``
     - pass; no marker, no wiring fault, no negative slack
   * - ``make check_clock_trunks``
     - pass; 1,016 nets drive clock buffers, none below M6 outside pin access
   * - ``make check_slvt``
     - pass; 21,113 of 139,585 cells SLVT (15.13%)
   * - ``make check_port_clocks``
     - pass
   * - ``make gatesim``
     - scan shift through all 12 chains and four-state reset pass

The west end of the band still holds almost no cells (density 0.013), as
the record of run place-1 describes.
