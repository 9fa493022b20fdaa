=========================================
Trial synthesis and the choice of lanes
=========================================

Runs synth-lanes16, synth-lanes17, synth-lanes18 and synth-lanes19 were made on
2026-12-22 with ``make synth NUM_LANES=N FLOW=build/lanesN`` at the slow corner
on the graded Liberty. The RTL was commit 82bd193 with work in progress in
the search core (seed engine and lane edits committed shortly after). A run
at 32 lanes on an earlier RTL (commit d018fdf) is listed for scale.

Cell counts
===========

The counts are of the synthesized netlist, before scan, the clock tree and
repair, and per unit against the estimate of the architecture plan.

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan (32 lanes)
     - 16 lanes
     - 17 lanes
     - 18 lanes
     - 19 lanes
   * - fe_ingress
     - 2,500
     - 2,106
     - 2,110
     - 2,113
     - 2,099
   * - ingest_writer
     - 3,000
     - 4,116
     - 4,111
     - 4,078
     - 4,077
   * - search_ctrl and grid_reader
     - 4,000
     - 8,326
     - 8,608
     - 8,746
     - 8,643
   * - hyp_lane (all)
     - 54,400
     - 30,792
     - 32,882
     - 34,865
     - 36,634
   * - metric_unit (four)
     - 11,200
     - 11,897
     - 12,415
     - 13,156
     - 12,989
   * - mask_builder
     - 1,500
     - 520
     - 525
     - 538
     - 509
   * - output_unit
     - 3,400
     - 5,714
     - 5,775
     - 5,645
     - 5,623
   * - other units (grid, metric store, wrappers) and top
     - none
     - 9,830
     - 9,791
     - 9,909
     - 9,908
   * - total
     - 80,000
     - 73,301
     - 76,217
     - 79,050
     - 80,482

The 32-lane run gave 112,752 cells, of which 63,789 were lanes (about 1,990 a
lane). A lane costs about 1,930 cells, 14% over the plan's 1,700, and the
periphery and search control are larger than planned because of the 34-beat
report buffer, the grid's request and read registers and the seed engine.

Decision
========

NUM_LANES is set to 19, whose count of 80,482 is 482 cells from the
estimate of 80,000 (18 lanes is 950 cells away). At 19 lanes the worst-case
search of a subframe is 135,680 cycles by the cycle model against the budget
of 168,750, and 16 lanes, the least legal value, still fits with 159,883.

Timing at synthesis
===================

The synthesis estimate of the layout missed the 741 ps clock by 88 ps at 16
lanes, with ideal clocks, and by -20 ps with its clock tree model, before any
repair. 268 nets drive many register data or enable pins (for example a lane's
port select with 39 loads) and are left to placement to buffer.
