====================================================
route-5: macro clock gates, release 1.1, to the GDS
====================================================

Run route-5 built the release 1.1 layout from synthesis to the merged GDS with
the stage scripts of commit cc2c801 on 2026-12-24, with 8 threads a stage, in
about 5 minutes. It differs from route-4, the layout of release 1.0.1, in the
two memory wrappers, whose macros are now clocked through a clock gate and an
end buffer, in the tree script that hangs those gates, and in one port buffer.
The outline, power grid and every setting of route-4 are kept.

.. image:: route-5.png
   :width: 400px

Each macro is clocked in the order branch, gate (``ICGx1``), end buffer
(``BUFx24``), clock pin. The tree script takes the gate's clock pin off the
tree before the tree is built, places gate and buffer 3 and 6 um off the
macro edge beside the pin, and hangs the gate on a branch aimed so that the
macro pin arrives 30 ps ahead of the mean register arrival, as in route-4.
Gate and end buffer take about 75 ps at SS (30 ps and 41 ps on the first
try), against 35 ps for the end buffer alone. The first tree therefore missed
the target by up to 78 ps on the far grid branches and the metric macros,
whose near taps were all too late, and the flow timer read -42.5 ps of setup
after the tree on the history step's compare registers, which read the CRS
macros. The tap search now widens from 150 um to 300 um once the near taps
are tried, and a branch without a channel chain ends its lead-in with a
repeater beside the gate, because the gate's clock pin otherwise sat 100 um
from the last repeater at 46.7 ps.

The first routed layout failed sign-off's electrical check on one port
(``port_buffers``, rpt_tready). The timing-driven placer had remapped that
port's first buffer into a NOR2, which then loaded the port directly. In
route-4 a hold buffer stood there by chance. Placement now gives every input
but the clocks that reaches a gate a buffer of its own, kept from later
repairs (one port in this layout).

Judged before routing
=====================

The three points of the plan were judged at placement and after the tree, at
SS with the flow's timer, by ``make report_macro_clocks``, and again on the
routed layout with extracted wires. The released layout (route-4, from the
same report) gives the figures before the change.

* Setup of every gate's enable, the combinational enables of the metric,
  history and NR report steps included: worst +118.1 ps at placement, +51.8
  ps after the tree (``g_crs[3]``) and +67.2 ps routed (``g_crs[2]``). The
  worst ``ce_in`` setup is +76.4 ps routed, against +99.3 ps in route-4.
* Clock arrival of each macro pin against the mean clock arrival of the
  registers that launch its address, data and enables and that capture its
  read data, in the table below. In route-4 the macro pins arrived between
  49 ps ahead of their launch registers and 5 ps after them. In route-5 they
  arrive between 9 and 78 ps ahead of them. ``g_crs[2]`` is the outlier, with
  a branch 48 ps early, which lowers the setup margin of its enable and
  inputs and raises that of its read paths.
* Clock transition at SS on both macro clock nets: at most 38.3 ps between
  gate and end buffer, and 21.9 ps at the macro pins (21.3 ps in route-4),
  against the limit of 45 ps.

Routed, SS, extracted wires, ``make report_macro_clocks``:

.. list-table::
   :header-rows: 2
   :widths: 22 9 9 9 9 9 9 9 9 8 8

   * - Macro
     - Gate enable slack (ps)
     -
     -
     - Pin arrival (ps)
     -
     - Pin less launch mean (ps)
     -
     - Pin less capture mean (ps)
     -
     - Transition, gate net / pin (ps)
   * -
     - place
     - tree
     - routed
     - 1.0.1
     - 1.1
     - 1.0.1
     - 1.1
     - 1.0.1
     - 1.1
     - 1.1
   * - ``bank[0].column[0]``
     - 190.1
     - 192.3
     - 212.7
     - 391.6
     - 354.0
     - 4.3
     - -25.5
     - -2.1
     - -59.6
     - 35.4 / 21.6
   * - ``bank[0].column[1]``
     - 241.8
     - 175.4
     - 215.6
     - 390.6
     - 354.1
     - 2.6
     - -24.9
     - -4.4
     - -43.0
     - 36.5 / 20.6
   * - ``bank[0].column[2]``
     - 273.5
     - 208.1
     - 246.8
     - 366.4
     - 367.6
     - -23.0
     - -9.3
     - -27.1
     - -23.7
     - 37.4 / 21.3
   * - ``bank[0].column[3]``
     - 159.1
     - 226.1
     - 237.1
     - 365.3
     - 365.0
     - -23.6
     - -13.0
     - -32.8
     - -32.1
     - 35.4 / 20.3
   * - ``bank[0].column[4]``
     - 175.6
     - 170.7
     - 203.2
     - 356.3
     - 355.8
     - -25.0
     - -23.2
     - -43.6
     - -42.7
     - 35.4 / 21.6
   * - ``bank[0].column[5]``
     - 291.5
     - 164.5
     - 209.8
     - 355.2
     - 355.1
     - -26.1
     - -27.4
     - -38.0
     - -41.7
     - 35.9 / 20.3
   * - ``bank[0].column[6]``
     - 279.5
     - 147.4
     - 201.6
     - 356.2
     - 361.8
     - -26.1
     - -21.3
     - -47.9
     - -38.0
     - 35.5 / 21.6
   * - ``bank[0].column[7]``
     - 242.4
     - 197.3
     - 251.3
     - 355.1
     - 359.9
     - -28.3
     - -24.6
     - -55.3
     - -41.8
     - 34.5 / 20.3
   * - ``bank[0].column[8]``
     - 371.1
     - 240.5
     - 285.2
     - 364.9
     - 351.0
     - -31.0
     - -31.7
     - -29.7
     - -43.8
     - 35.4 / 21.6
   * - ``bank[1].column[0]``
     - 280.8
     - 210.9
     - 239.6
     - 355.5
     - 344.5
     - -26.1
     - -40.7
     - -32.1
     - -58.9
     - 35.4 / 21.6
   * - ``bank[1].column[1]``
     - 270.1
     - 124.1
     - 156.9
     - 354.4
     - 344.0
     - -26.8
     - -41.5
     - -50.1
     - -65.0
     - 35.9 / 20.5
   * - ``bank[1].column[2]``
     - 298.8
     - 127.7
     - 174.3
     - 335.4
     - 352.9
     - -46.2
     - -31.7
     - -68.1
     - -51.0
     - 38.3 / 21.9
   * - ``bank[1].column[3]``
     - 179.0
     - 76.9
     - 105.4
     - 334.3
     - 348.7
     - -49.1
     - -37.2
     - -58.6
     - -63.4
     - 34.6 / 20.3
   * - ``bank[1].column[4]``
     - 295.2
     - 171.0
     - 204.9
     - 362.1
     - 366.2
     - -21.7
     - -15.1
     - -38.5
     - -34.2
     - 35.5 / 21.6
   * - ``bank[1].column[5]``
     - 213.9
     - 193.0
     - 217.9
     - 361.0
     - 364.3
     - -23.5
     - -17.1
     - -37.9
     - -39.9
     - 34.6 / 20.3
   * - ``bank[1].column[6]``
     - 169.4
     - 206.6
     - 183.9
     - 355.4
     - 363.7
     - -32.2
     - -15.2
     - -46.4
     - -40.1
     - 35.2 / 21.6
   * - ``bank[1].column[7]``
     - 252.8
     - 114.9
     - 154.8
     - 354.3
     - 362.0
     - -34.2
     - -16.2
     - -45.6
     - -42.7
     - 34.4 / 20.3
   * - ``bank[1].column[8]``
     - 175.7
     - 123.6
     - 162.9
     - 359.7
     - 362.2
     - -28.1
     - -19.4
     - -44.5
     - -41.9
     - 35.6 / 21.6
   * - ``g_crs[0]``
     - 200.0
     - 155.7
     - 158.6
     - 361.5
     - 374.5
     - -20.3
     - -36.2
     - -25.0
     - -34.9
     - 36.5 / 20.3
   * - ``g_crs[1]``
     - 267.9
     - 141.5
     - 176.7
     - 356.5
     - 364.8
     - -26.8
     - -44.4
     - -24.8
     - -44.3
     - 34.8 / 20.5
   * - ``g_crs[2]``
     - 118.1
     - 65.4
     - 67.2
     - 388.1
     - 335.5
     - 4.8
     - -78.4
     - 6.4
     - -80.6
     - 34.7 / 20.2
   * - ``g_crs[3]``
     - 168.6
     - 51.8
     - 106.8
     - 363.7
     - 366.8
     - -20.2
     - -43.7
     - -18.9
     - -44.1
     - 35.8 / 20.4
   * - ``u_history``
     - 204.0
     - 117.7
     - 121.2
     - 371.7
     - 365.8
     - -20.0
     - -40.4
     - -20.1
     - -40.8
     - 36.6 / 20.5
   * - ``u_nr``
     - 161.1
     - 100.1
     - 111.9
     - 355.4
     - 374.5
     - -27.0
     - -36.0
     - -28.5
     - -36.1
     - 36.8 / 20.3

Figures
=======

Slack is at SS with the long-life grade, OCV, aging and uncertainty, and at
FF for hold, from the flow's own timer. Routed figures are on extracted wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-4 (1.0.1)
     - route-5 (1.1)
   * - clk_core setup slack, routed
     - +18.1 ps
     - +20.0 ps
   * - clk_core hold slack, routed, SS / FF
     - +25.8 / +9.3 ps
     - +23.2 / +7.8 ps
   * - Worst clock transition, routed
     - 40.0 ps
     - 42.9 ps (a grid read gate's clock pin)
   * - Macro pin arrivals after the tree
     - 350.6 to 413.0 ps
     - 360.7 to 388.5 ps
   * - Router markers, wiring faults, antenna violations
     - 0, 0, 0
     - 0, 0, 0
   * - Cells after the tree
     - 131,730
     - 132,436
   * - SLVT share (``make check_slvt``)
     - 13.68%
     - 15.67%

The clock-trunk report (``make check_clock_trunks``) passes: 913 nets drive
clock buffers, and none runs more than 10 um below M6 outside pin access. The
24 new nets between gate and end buffer are among them, 3.6 to 4.7 um long.
The port-register check (``make check_port_clocks``) and the routed check
(``make check_routed``) pass.

Not checked here
================

These figures are the flow's. The sign-off figures of this layout are in the
record of run signoff-5.
