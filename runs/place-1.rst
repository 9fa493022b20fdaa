================================
place-1: first full placement
================================

Run place-1 is ``make flow`` on a clean checkout of commit 7950ba4 on
2026-12-22, with NUM_LANES = 19, 8 threads, the graded Liberty and
``constraints/func.sdc``. The same figures came from the working checkout at
commit f3dc49b. It reached placement with the 12 scan chains stitched and the
design repaired at the slow corner. Clocks are ideal, so the clock tree's skew
is not in these figures. A routed figure will differ.

The picture of this run was replaced by that of place-2 (``place-2.png``).

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - place-1
   * - clk_core WNS at SS
     - no worse than -37 ps (5% of 740.7 ps)
     - +43.7 ps
   * - clk_core TNS at SS
     - 0
     - 0
   * - clk_fe WNS at SS
     - not negative
     - +281.5 ps
   * - die (width x height)
     - height 1.3 times width
     - 316.872 x 412.020 um
   * - core (width x height)
     - 62% starting utilization
     - 314.712 x 409.860 um, 62.0% at the start
   * - utilization after placement
     - none
     - 65.9%
   * - instances
     - none
     - 140,396 (taps and repair buffers included)
   * - scan flops in chains
     - all but synchronizers
     - 28,985 of 28,985, chains 0 to 10 of 2,538 or 2,539 flops, chain 11 of 1,064
   * - SLVT share of instances
     - at most 25%
     - 12.3% (LVT 15.4%, RVT 72.3%)

The outline comes from 12,674.6 um2 of synthesized cells, an estimated 2,113.0
um2 of scan growth and 65,179.0 um2 of macros over 0.62.

Region densities
================

Review finding 10 asked for the density of each region. The regions guide
the placer without fences. Fenced regions were tried while the floorplan was
developed and missed timing by 108 to 743 ps, because they pushed the grid's
registers and the repair buffers into the channels and parted the FIFO from
the ingest writer.

.. list-table::
   :header-rows: 1

   * - Region
     - Planned density
     - Placed density
   * - middle band
     - 0.669
     - 0.543
   * - east strip, north of the band
     - 0.129
     - 0.250
   * - east strip, south of the band
     - 0.129
     - 0.212
   * - west end
     - 0.536
     - 0.011

Every region is under the 70% limit. The west end is 12.8 um wide and holds
almost no cells, because the placer keeps ``fe_ingress`` and ``ingest_writer``
next to the grid bank columns and the band, where their loads are. This is a
weakness of the floorplan. The west pins are reached over the band.

Worst paths
===========

The worst clk_core paths end in the lanes' port accumulators: a lane's sign
register through the conditional add of the pilot product into the 21-bit sum.

::

  Startpoint: g_lane[2].u_lane.neg_q$_DFF_P_
  Endpoint: g_lane[2].u_lane.g_port[0].port_q[19]$_SDFF_PP0_
     3    2.9   31.9   60.1   60.1 ^ g_lane[2].u_lane.neg_q$_DFF_P_/QN (SDFHx2_ASAP7_75t_SL)
     ...  16 stages of full adders and AO/OA gates ...
                             629.3   data arrival time
                      -25.0  715.7   clock uncertainty
                      -42.7  673.0   library setup time
                              43.7   slack (MET)

The worst clk_fe path is from ``in_tvalid`` (1.0 ns input delay) to the
ready register of ``fe_ingress``, with 281.5 ps of slack.

Checks
======

``make check_floorplan`` passed on this placement: outline ratio and starting
utilization, macro rows, channels of 14 to 16 um, macro orientation, keep-outs,
pin edges and layers, regions under 70%, taps within 30 um, the 12 chains, no
unconstrained endpoint, no unmatched constraint, legal placement and connected
supplies. It was seen to fail on two bad copies, one with a port on the wrong
edge and one with the west region over its density limit.

``signoff run signoff/griffon_csd.toml --early build/flow/place/place.def``
gave SIGNOFF PARTIAL with lock, placement (taps), exceptions, constrained and
sdc passing.

Not checked here
================

Clock tree, routing, extraction, hold, IR drop, DRC and LVS were not run on
this database. The power grid has straps on M9 only over the M1 and M2 rails,
with no M8 straps yet. The macros' timing rests on their typical-only Liberty,
so paths through them are estimates.
