=====================================
clock-trunks: clock layers of route-3
=====================================

Every net that drives clock buffers must keep to M6 and M7, apart from at
most 10 um of wire below M6 outside pin access (the specification, section
Clock structure). ``make check_clock_trunks`` judges this on the routed DEF
with ``scripts/clock_trunks.py``. Wire within 2 um of a pin's cell counts as
pin access.

The report below is that script, unchanged since commit 87432d0, run on
2026-12-23 on the final DEF of route-3 (commit 48c892c). The make target reads
the DEF of the ECO stage instead, and the two DEFs of route-3 are the same byte
for byte. The run took 19 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-3
   * - nets that drive clock buffers
     - 1,014
   * - nets over 10 um below M6 outside pin access
     - 0
   * - worst wire below M6 outside pin access
     - 0.00 um
   * - most wire below M6 on one net, pin access included
     - 1.01 um (``clknet_4_0_0_clk_core``, 113.0 um long)
   * - wire on M6 and M7, all nets
     - 17,421.6 um and 16,963.8 um
   * - wire on M2 to M5, all nets
     - 159.8 um, all of it pin access

The report ended::

   clock_trunks: 1014 nets drive clock buffers, 0 over 10 um below M6 outside pin access (worst 0.00 um, pin access 2 um around each pin's cell)
   clock_trunks: PASS

Three rows of its table, the nets with the most wire below M6 (lengths in um)::

   net                                buffers  M1    M2    M3    M4    M5    M6     M7     M8    M9    Pad   total   below_M6_outside_pin_access  verdict
   clknet_4_0_0_clk_core              5        0.00  0.34  0.59  0.02  0.06  77.28  34.75  0.00  0.00  0.00  113.04  0.00                         ok
   clknet_0_g_lane_5__u_lane__0592_   5        0.00  0.18  0.38  0.07  0.08  98.83  7.36   0.00  0.00  0.00  106.91  0.00                         ok
   clknet_leaf_8_clk_core             1        0.00  0.04  0.23  0.11  0.26  42.69  35.90  0.00  0.00  0.00  79.23   0.00                         ok

``make test_clock_trunks`` failed the bad case as it must, a trunk of 48 um on
M4::

   net    buffers  M1    M2    M3    M4     M5    M6    M7    M8    M9    Pad   total  below_M6_outside_pin_access  verdict
   trunk  2        0.00  0.00  0.00  48.00  0.00  0.00  0.00  0.00  0.00  0.00  48.00  38.06                        FAIL
   clock_trunks: 1 nets drive clock buffers, 1 over 10 um below M6 outside pin access (worst 38.06 um, pin access 2 um around each pin's cell)
   clock_trunks: FAIL

The report judges layers only. Repeater distance and clock transition are
figures of the flow's own stages and were not checked here. The layout will be
rebuilt for signoff-3, and ``make check_clock_trunks`` then refreshes the
report in ``build/flow/eco/clock_trunks.tsv``.
