====
Runs
====

Each row is one run of the flow that decided something. Slack is at the slow
corner (SS, 0.63 V, 100 C) with the long-life grade, OCV, aging and
uncertainty in force, and with ideal clocks until the clock tree exists. Cells
count every instance of the database (taps and repair buffers included).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - clk_core WNS (ps)
     - clk_core TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Utilization
   * - synth-lanes16 to synth-lanes19
     - 82bd193
     - synthesis
     - estimate -88 (16 lanes)
     - not reported
     - not run
     - not run
     - not run
     - 73,301 to 80,482
     - not run
   * - place-1
     - 7950ba4
     - placement
     - +43.7
     - 0
     - not run
     - not run
     - not run
     - 140,396
     - 65.9%
   * - place-2
     - 6d2af7e
     - placement
     - +34.8
     - 0
     - not run
     - not run
     - not run
     - 127,887
     - 66.0%
   * - route-1
     - 13be6ba, c92d9b4 and edits in progress
     - detailed route
     - +8.5
     - 0
     - +26.0 (SS), +10.1 (FF)
     - 226 tracks at global route
     - 8
     - not counted
     - not measured

   * - route-2
     - 9e2f706
     - GDS
     - +7.4
     - 0
     - +21.9 (SS), +10.3 (FF)
     - 5 tracks over the reserve at global route, none short of tracks
     - 0
     - 139,585
     - 66.6% after the clock tree
   * - route-3
     - 48c892c
     - GDS, signed off by signoff-2
     - +9.5
     - 0
     - +26.3 (SS), +10.2 (FF)
     - none at global route
     - 0
     - 142,416
     - 66.5% after the clock tree
   * - repair-1a
     - 8323c05 (trial before it)
     - detailed route
     - +11.0
     - 0
     - +24.4 (SS), +8.7 (FF)
     - none at global route
     - 0
     - 138,926
     - 66.6% after the clock tree
   * - repair-1b (rejected)
     - trial on 9088587
     - detailed route
     - +5.7
     - 0
     - +22.6 (SS), +10.0 (FF)
     - 2 tracks at global route
     - 0
     - 138,330
     - 66.6% after the clock tree
   * - repair-1c (rejected)
     - trial on 9088587
     - detailed route
     - +10.8
     - 0
     - +19.3 (SS), +6.7 (FF)
     - 1 track at global route
     - 0
     - 138,712
     - 66.6% after the clock tree
   * - signoff-3
     - 8323c05 (the layout of repair-1a)
     - GDS, sign-off failed crossings
     - +12.2 (sign-off)
     - 0
     - +24.6 (SS), +9.7 (FF) (sign-off)
     - none at global route
     - 0
     - 139,199
     - 66.8% (sign-off)
   * - route-4a
     - 16fbdf1
     - GDS, signoff --only failed electrical
     - +18.3
     - 0
     - +26.5 (SS), +9.8 (FF)
     - none at global route
     - 0
     - 134,356
     - not kept
   * - route-4
     - 456989b
     - GDS
     - +18.1
     - 0
     - +25.8 (SS), +9.3 (FF)
     - none at global route
     - 0
     - 135,721
     - 66.6% after the clock tree
   * - signoff-4
     - 8ca41d3 (the route-4 layout, built again from a clean checkout)
     - GDS, SIGNOFF PASS
     - +26.6 (sign-off)
     - 0
     - +25.3 (SS), +9.3 (FF) (sign-off)
     - none at global route
     - 0
     - 135,721
     - 66.7% (sign-off)
   * - release-1
     - c73862e (the same layout)
     - GDS, SIGNOFF PASS with the release bars; release 1.0
     - +26.6 (sign-off)
     - 0
     - +25.3 (SS), +9.3 (FF) (sign-off)
     - none at global route
     - 0
     - 135,721
     - 66.7% (sign-off)
   * - route-5
     - cc2c801
     - GDS; release 1.1 with the macro clock gates
     - +20.0
     - 0
     - +23.2 (SS), +7.8 (FF)
     - none at global route
     - 0
     - 137,071
     - 66.5% after the clock tree
   * - route-6
     - a99a62e
     - GDS; release 1.1 with strap pairs along the band's edges
     - +7.6
     - 0
     - +24.8 (SS), +9.4 (FF)
     - none at global route
     - 0
     - 140,642
     - 66.6% after the clock tree
   * - route-7
     - 84ad1d9
     - GDS; release 1.2 with 35 spare clusters
     - +13.6
     - 0
     - +27.1 (SS), +9.7 (FF)
     - none at global route
     - 0
     - 140,615
     - 66.8% after the clock tree
   * - route-8
     - e282f9f
     - GDS; release 1.2, six scan enable drivers upsized in the routed ECO
     - +13.6
     - 0
     - +27.1 (SS), +9.7 (FF)
     - none at global route
     - 0
     - 140,615
     - 66.8% after the clock tree
   * - eco-1
     - 99ca67a
     - GDS; release 1.2.1, metal-only ECO on route-8 (22 nets)
     - +18.4 (sign-off, --only slack)
     - 0
     - +9.5 (FF, sign-off)
     - none in the ECO's routing session
     - 0
     - 140,615
     - 66.8%, no cell added or moved
   * - eco-2
     - 31d88e4
     - GDS; release 1.2.1, the patch again on route-8 (21 nets), signed off by signoff-8
     - +110.0 at the drop register (flow's timer)
     - 0
     - +42.6 (FF) at the drop register
     - none in the ECO's routing session
     - 0
     - 140,615
     - 66.8%, no cell added or moved

The records are in this folder: ``synth-lanes.rst``, ``place-1.rst``,
``place-2.rst``, ``route-1.rst``, ``route-2.rst``, ``route-3.rst``, ``signoff-1.rst``,
``signoff-2.rst``, ``pdn-trials.rst`` (two power grid trials judged only by
``signoff run --only``), ``repair-1.rst`` (where the repair buffers go, and
three trials), ``signoff-3.rst`` (clean-checkout sign-off, with route-4a
and route-4), ``bench-1.rst`` (testbench time), ``handoff-1.rst`` (hand-off
views), ``handoff-2.rst`` (timing models of the 8323c05 layout), ``signoff-4.rst``
(clean-checkout sign-off that passed), ``handoff-3.rst`` (hand-off views of
the signoff-4 layout), ``release-1.rst`` (the release run of 1.0),
``handoff-4.rst`` (hand-off views with the input checks timed, from a clean
checkout), ``release-2.rst`` (a release run with the hand-off views, not
released), ``handoff-5.rst`` (the input checks at the load extremes),
``release-3.rst`` (the release run of 1.0.1), ``power-1.rst`` (power split
of the release-3 layout, and the saving expected from gating the macro clocks),
``power-2.rst`` (power and IR drop of the release 1.1 layout with gated macro
clocks),
``route-5.rst`` (the release 1.1 layout, with the macro clocks judged before
routing), ``handoff-6.rst`` (the clock-to-output tables at every load index),
``handoff-7.rst`` (the hand-off
views of release 1.1), ``signoff-5.rst`` (clean-checkout sign-off of release
1.1), ``route-6.rst`` (the burn-down of signoff-5: the VSS drop and the
equivalence steps), ``handoff-8.rst`` (the hand-off views of the route-6
layout), ``signoff-6.rst`` (clean-checkout sign-off of release 1.1 that
passed), ``release-4.rst`` (the release run of 1.1), ``route-7.rst`` (the release 1.2
layout with spare clusters), ``signoff-7.rst`` (its clean-checkout sign-off,
which failed on one scan enable net, and the fix of route-8), ``eco-1.rst``
(the metal-only ECO of release 1.2.1), ``release-5.rst`` (the release run of
1.2), ``eco-2.rst`` (the ECO again, within the slew limit at SS),
``signoff-8.rst`` (clean-checkout sign-off of releases 1.2 and 1.2.1 in one
``make signoff``, with power and IR drop at SS),
``grade.rst`` (grade report) and ``clock-trunks.rst``
(clock trunk layers). The sign-off command writes its own figures to ``signoff.csv``.
