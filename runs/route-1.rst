===================================
route-1: first clock tree and route
===================================

Run route-1 took the placed database of the working checkout through the clock
tree, global and detailed routing on 2026-12-22, finishing at 23:04. The stage
scripts were those of commits 13be6ba (clock tree) and c92d9b4 (routing),
with edits that were in progress, so this run is not reproduced from a
committed state. Its database was not streamed to GDS, and no sign-off run was
made on it. It is recorded because it shows where the flow stands. Its setup and hold
figures were timed without extracted wire parasitics, so they are estimates.
A later run with extracted parasitics (commit 213a1a3, not yet recorded here)
gave +3.6 ps setup and +23.0 / +10.2 ps hold at SS / FF, and signoff's
slack check passed on it while electrical failed on 4 clock-gate pins at
46.4 ps against the 45 ps limit.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - After global route
     - After detailed route
   * - clk_core setup WNS at SS
     - not negative
     - +5.5 ps
     - +8.5 ps
   * - clk_core hold WNS at SS, FF
     - not negative
     - +26.2 ps, +10.0 ps
     - +26.0 ps, +10.1 ps
   * - clk_fe setup WNS, hold at SS, FF
     - not negative
     - +230.4 ps, +48.2 ps, +14.0 ps
     - +250.9 ps, +45.0 ps, +13.2 ps
   * - worst clock transition at SS
     - 45 ps
     - not measured
     - 41.0 ps
   * - global-route overflow
     - none
     - 226 tracks on 225 gcell edges
     - none
   * - router DRC markers
     - none
     - none
     - 8
   * - antenna violations
     - none
     - 0
     - 0
   * - clock nets over 10 um below M6
     - none
     - none
     - 0 of 1,094 (worst 0.16 um)

The global route was not free of overflow, against the rule to start detailed
routing only without overflow. The overflow lies on horizontal edges in the
lane clusters of the band and beside the metric units. Four of the DRC markers
are metal spacing at the metric macros' M4 pins, for example::

  violation type: Metal Spacing
    srcs: net:_4903_ inst:u_metric_store.g_crs\[3\].u_crs.macro
    bbox = (299.0520, 83.6640) - (299.0760, 83.7120) on Layer M4

The clock skew report gives 190.6 ps of setup skew on clk_core between the
core reset synchronizer and the seed engine's clock gate, which timing repair
covered.

The next step is to end the overflow at global route (layer adjustments from
the congestion map and room beside the metric macros' pins) and then route
again from the committed scripts.
