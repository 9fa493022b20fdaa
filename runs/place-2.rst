===========================================
place-2: synchronizer flops in the chains
===========================================

Run place-2 is ``make flow`` followed by ``make check_floorplan`` on a clean
checkout of commit 6d2af7e on 2026-12-22, 8 threads, NUM_LANES = 19. It
differs from place-1 in one setting. The ``sync_cell`` flops now join the
scan chains, as the specification's section Scan says; only the six reset
synchronizer flops, which have an asynchronous clear, stay out. The RTL and
the other settings are those of place-1.

.. image:: place-2.png
   :width: 420px

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - place-1 (7950ba4)
     - place-2 (6d2af7e)
   * - scan flops in chains
     - 28,985 (45 kept out)
     - 29,024 (6 kept out)
   * - chains 0 to 10, chain 11
     - 2,538 or 2,539, 1,064
     - 2,539 or 2,540, 1,085
   * - clk_core WNS, TNS at SS
     - +43.7 ps, 0
     - +34.8 ps, 0
   * - clk_fe WNS at SS
     - +281.5 ps
     - +329.9 ps
   * - instances after repair
     - 140,396
     - 127,887
   * - SLVT share
     - 12.3%
     - 16.1%
   * - utilization
     - 65.9%
     - 66.0%
   * - density of band, east north, east south, west end
     - 0.543, 0.250, 0.212, 0.011
     - 0.549, 0.241, 0.198, 0.012

Adding 39 flops to the chains moved the placer's start, so timing repair
took another course. The worst clk_core path is now in the seed engine,
from the low half of the c_init product into the 1,600-step advance, with
the lanes' accumulate paths 2.5 to 5 ps behind it:

::

  Startpoint: u_search_ctrl.u_seed_engine.product_low[5]$_DFF_P_
  Endpoint: u_search_ctrl.u_seed_engine.advanced[28]$_DFF_P_
                             637.6   data arrival time
                      -25.0  715.7   clock uncertainty
                      -43.3  672.4   library setup time
                              34.8   slack (MET)

The floorplan and scan check passed, including the rule that no chain ends
on a synchronizer's first stage. The difference in instance count between
the two runs is repair buffers; neither figure includes a clock tree.
