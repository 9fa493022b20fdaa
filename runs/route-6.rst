=====================================================================
route-6: strap pairs along the band's edges, and equivalence mended
=====================================================================

Run route-6 built the release 1.1 layout again from synthesis to the merged
GDS with the stage scripts of commit a99a62e on 2026-12-24, with 8 threads a
stage, in about 5 minutes. It burns down the two failures of the sign-off run
signoff-5: the static IR drop on VSS (2.52% against 2.5%) and the project's
own equivalence check, whose RTL step had no answer. The RTL, the outline,
the clock trees and every setting but one power-grid figure are those of
route-5.

.. image:: route-6.png
   :width: 400px

Cause of the VSS drop
=====================

signoff-5's drop map (the sign-off command's ``VSS.voltage.csv``) had its
worst point, 17.6 mV, on the row at y = 243 um, directly below grid column 6
of the north bank, whose macros start at y = 244.32 um. Along that row the
drop rose smoothly from 10 mV at x = 150 um to 17.6 mV at x = 183 um and fell
to 8.5 mV at x = 202 um, over several M3 tie pitches, so the ties were not
the limit. The DEF showed why. pdngen cuts every core strap that enters a
macro's halo (1 um), and the M8 pair nearest each bank fell in it: the VSS
strap at y = 242.808 um was left only in the channels between the macro
pairs, and the VDD strap of the same pair at y = 245.608 um lies over the
macros. Below the north bank the nearest whole VSS strap ran at y = 231.884
um, 11.1 um from the top row, which hung on 11 um of 0.09 um M3 tie. The
south edge of the band had the same gap for VDD (nearest whole strap 11 um
from the bottom row). The route-5 placement put more current there than
route-4's (signoff-5), which took VSS over the limit.

Fix
===

``flow/pdn.tcl`` now adds one more M8 pair along each edge of the band, 0.6
um outside the halo (``pdn_band_clearance``), with the net whose nearest whole
strap lies farther from the edge next to it: VSS at 241.92 um along the north
edge, VDD at 170.088 um along the south edge. The script stops with an error
if a new strap comes within the pair gap of another. The power-grid stage
reports each pair (``band_edge_pair``).

The earlier trial of wider M3 ties (signoff-5's burn-down) was not taken up:
it worked on the ties, which were not the limit, and left no site for
upsized clock gates in the ECO.

Results
=======

``signoff run --only power,ir`` on route-6 (run ``ir1``, 2 jobs):

.. list-table::
   :header-rows: 1

   * - Figure
     - route-5 (signoff-5)
     - route-6
   * - VDD drop
     - 2.20%
     - 1.95% (13.7 mV, at a grid-reader repeater register, x = 163.1 um,
       y = 207.1 um)
   * - VSS drop
     - 2.52%, on the row below the north bank
     - 2.06% (14.4 mV, at a clock buffer, x = 162.1 um, y = 206.8 um)
   * - VSS on the row at y = 243 um
     - 17.6 mV
     - 7.0 mV at most
   * - Power on the workload, TT
     - 129.76 mW
     - 129.66 mW

The worst point of both nets now lies in the middle of the band, in the
lane and grid-reader logic, not at its edges.

``signoff run --only slack,electrical,clocks`` on route-6 (run ``t2``, 4 jobs):
slack 39 of 39 and electrical 13 of 13 passed. clk_core setup at SS (func) is
+16.7 ps, on ``g_lane[6]`` from ``port_i[1]`` to ``hold[78]``, the lane
arithmetic as in route-5; shift +311.3 ps. Hold in func is +24.6, +14.1 and
+9.5 ps at SS, TT and FF.

The flow's own figures, against route-5:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-5
     - route-6
   * - clk_core WNS at placement (ideal clocks)
     - +14.2 ps
     - -18.4 ps
   * - After the tree
     - -2.7 ps
     - +0.4 ps
   * - Routed, after the ECO
     - +20.0 ps
     - +7.6 ps
   * - Hold, routed, SS and FF
     - +23.2 ps, +7.8 ps
     - +24.8 ps, +9.4 ps
   * - Global-route overflow
     - none
     - none
   * - Router DRC markers
     - 0
     - 0
   * - Cells, final
     - 137,071
     - 140,642
   * - Utilization after the tree
     - 66.5%
     - 66.6%

The placement is a different one, and its setup margin at sign-off is 12 ps
less than route-5's (+16.7 against +28.6 ps). The new straps sit on M8, above
the signal layers (M2 to M7), but their via stacks down to the M3 ties take
room on M4 to M7 along the band's edges, where the macros' read-data pins
are. Whether that or the placer's spread of results moved the slack was not
traced, because every target is met.

Equivalence
===========

CI and signoff-5 failed ``make equivalence``: its RTL step, which compared a
reference with the RTL's own ``clock_gate`` (a latch and an AND) with the
synthesized netlist, found no pairing of the 421 gate latches with their gate
cells within its 1,200 s budget (exit 2). Probes, each with the same job:

- 1,800 s with ``clock_gates: as_enables``: no answer either;
- one macro wrapper alone, the grid alone (18 macros) and the metric store
  alone (6 macros), each with its latch, passed in seconds;
- the whole block with the gate cell in the reference passed in 18 s.

So the search failed on the size of the whole. The proof now has three steps
(commit 1fac305): layout (synthesized against routed netlist, 5 s), gate (the
RTL's ``clock_gate`` against the gate cell that synthesis puts in its place, 1
s) and RTL (the reference written from the RTL with the gate cell, against the
synthesized netlist, 23 s). ``make test_equivalence`` now also ties the enable
of a copy of the gate cell high and needs the gate step to call it not
equivalent, which it does. A netlist with one ``AND2`` made an ``OR2`` left the
RTL step without an answer at 864 s (exit 2), which fails the target; it is
not a CI test because of its time.
