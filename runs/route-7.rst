=================================================
route-7: release 1.2 layout with spare clusters
=================================================

Run route-7 built the release 1.2 layout from synthesis to the merged GDS
with the stage scripts of commit 84ad1d9 on 2026-12-25, at 8 threads a stage,
in about 5 minutes (placement 98 s, clock tree 88 s, routing 58 s, routed ECO
35 s). Later commits up to dbaddbb change no stage input, and the DEF's SHA-256
is ``aa1c1f9abe3369a0a83c808318ec72910e4d8489c2d95f1d4870026530ee63e7``. The
RTL, outline, clocks, ports, modes and limits are those of release 1.1. What
is new is the spare-cell step after global placement (``flow/spares.tcl``),
described in the specification, section Spare cells.

.. image:: route-7.png
   :width: 400px

The picture (``make spare_picture``) marks each cluster's centre with a dot
and its 40 um reach with a circle: clk_core clusters in magenta, the two
clk_fe clusters in orange. Clusters stand in the pin channels between the grid
macros, where the read registers sit, along the band and in the east strip.

Spares
======

The greedy cover took 33 clk_core and 2 clk_fe clusters. The set share of 2%
of the 79,856 synthesized cells gave 46 gates and flops a cluster.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - A cluster
     - In all
   * - inverter
     - ``INVx2_ASAP7_75t_L``
     - 7
     - 245
   * - buffer
     - ``BUFx2_ASAP7_75t_L``
     - 4
     - 140
   * - NAND2
     - ``NAND2x1_ASAP7_75t_L``
     - 7
     - 245
   * - NOR2
     - ``NOR2x1_ASAP7_75t_L``
     - 7
     - 245
   * - AOI21
     - ``AOI21x1_ASAP7_75t_L``
     - 3
     - 105
   * - OAI21
     - ``OAI21x1_ASAP7_75t_L``
     - 3
     - 105
   * - XOR2
     - ``XOR2x1_ASAP7_75t_L``
     - 3
     - 105
   * - XNOR2
     - ``XNOR2x1_ASAP7_75t_L``
     - 3
     - 105
   * - AO22 (2:1 mux with an inverter)
     - ``AO22x1_ASAP7_75t_L``
     - 3
     - 105
   * - scan flop
     - ``SDFHx1_ASAP7_75t_R``
     - 6
     - 210
   * - ties
     - ``TIEHIx1_ASAP7_75t_L``, ``TIELOx1_ASAP7_75t_L``
     - 1 + 1
     - 70
   * - all
     -
     - 48
     - 1,680 (2.10%)

The spare flops are created in LVT and came out of placement in RVT: they
have no timing path, and a repair step of the placement swapped their
flavour. Both flavours are allowed, so this was left as it is.

The worst distance from a register to its domain's nearest cluster was 35.7 um
at placement (``spare_reach_worst_um``), against a reach of 40 um.

What each script left out:

.. list-table::
   :header-rows: 1

   * - Script
     - Spares left out
   * - scan stitching (placement stage)
     - 210 spare flops (``scan_spares_skipped``)
   * - floorplan and scan check
     - 210 spare flops, 29,024 of 29,024 scan flops in the chains
   * - gate-level scan simulation (chain trace)
     - 210 spare flops, 29,024 scan flops in 12 chains, every bit shifted
   * - equivalence, layout step
     - all 1,680 spare cells stripped as unused

Placement
=========

Region densities after placement, with the spares, against route-6:

.. list-table::
   :header-rows: 1

   * - Region
     - route-6
     - route-7
   * - band
     - 0.621
     - 0.615
   * - north strip
     - 0.146
     - 0.147
   * - south strip
     - 0.194
     - 0.197
   * - west end
     - 0.012
     - 0.012

Every region stays under the 70% bar. Setup at SS at placement, with ideal
clocks, was +7.7 ps (route-6: -18.4 ps), and the placement held 127,634
cells.

``signoff run --early`` on the placed DEF (run ``so_r7_early``): lock,
placement, exceptions, sdc and constrained passed, 5 of 5.

``make check_floorplan`` passed, with the new spare checks: 35 clusters, each
with all 12 kinds, no spare output loaded, every spare input on its cluster's
ties and every spare flop on its domain's clock, and every register within
40 um of a cluster of its clock. ``make test_check_floorplan`` takes cluster
``spare_core_00`` out of a copy of the DEF, and the check then fails with 19
registers beyond reach (worst 40.8 um).

Routed layout
=============

.. list-table::
   :header-rows: 1

   * - Figure (flow timer, after the routed ECO stage)
     - route-6
     - route-7
   * - clk_core setup, SS
     - +7.6 ps
     - +13.6 ps
   * - clk_core hold, SS and FF
     - +24.8 and +9.4 ps
     - +27.1 and +9.7 ps
   * - clk_fe setup, SS
     - +292.5 ps
     - +234.3 ps
   * - worst clock transition, SS
     - not reported
     - 39.9 ps
   * - global-route overflow, final congestion report
     - none
     - none
   * - router markers, wiring faults, antenna violations
     - 0, 0, 0
     - 0, 0, 0
   * - cells (fill and taps aside)
     - 140,642
     - 140,615

A first build with a 36 um cover radius (35 clusters) left two lane registers
40.9 um from the nearest cluster after repair, so the radius went to 34 um for
route-7. Its routed flow timer also showed a 47.3 ps clock transition at SS,
which route-7 does not have.

Sign-off checks that spares could fail, on the routed layout with ``--only``
(run ``so_r7_struct``, 4 jobs): structure 6 of 6, crossings 7 of 7,
placement 4 of 4 and constrained 19 of 19 passed. ``--only equiv,rtl`` (run ``so_r7_equiv``): equiv
passed 6 of 6 and rtl 7 of 7, with 35 of 88,716 compare points of the metric
units' squares resting on random cycles. The project's equivalence proved the final netlist in three
steps (layout 5 s, gate 1 s, RTL 22 s), and ``make gatesim test_gatesim``
passed.
