==============================================
clock-trunks: clock layers of the final route
==============================================

Every net that drives clock buffers must keep to M6 and M7, apart from at
most 10 um of wire below M6 outside pin access (the specification, section
Clock structure). ``make check_clock_trunks`` judges this on the routed DEF
with ``scripts/clock_trunks.py``. Wire within 2 um of a pin's cell counts as
pin access.

The report below is that script, unchanged since commit 87432d0, run by
the own checks of ``make signoff`` on 2026-12-23, on the final route: the
layout of sign-off run signoff-4 (commit 8ca41d3, built from a clean checkout,
the same layout as route-4). Beside it are the same figures of the layout of
signoff-3 (commit 8323c05) and of route-3 (commit 48c892c), the layout of
signoff-2. The make target reads the DEF of the ECO stage, which is the same
as the final DEF byte for byte. The route-3 run took 19 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-4 layout
     - signoff-3 layout
     - route-3
   * - nets that drive clock buffers
     - 931
     - 1,021
     - 1,014
   * - nets over 10 um below M6 outside pin access
     - 0
     - 0
     - 0
   * - worst wire below M6 outside pin access
     - 0.00 um
     - 0.00 um
     - 0.00 um
   * - most wire below M6 on one net, pin access included
     - 0.58 um (``clknet_leaf_7_clk_core``, 75.3 um long)
     - 0.80 um (``clknet_1_0__f_g_unit_1__u_unit__0972_``, 50.8 um long)
     - 1.01 um (``clknet_4_0_0_clk_core``, 113.0 um long)
   * - wire on M6 and M7, all nets
     - 15,309.1 um and 13,830.0 um
     - 16,129.0 um and 14,328.2 um
     - 17,421.6 um and 16,963.8 um
   * - wire on M2 to M5, all nets
     - 153.3 um, all of it pin access
     - 163.5 um, all of it pin access
     - 159.8 um, all of it pin access

The report of the signoff-4 layout ended::

   clock_trunks: 931 nets drive clock buffers, 0 over 10 um below M6 outside pin access (worst 0.00 um, pin access 2 um around each pin's cell)
   clock_trunks: PASS

Three rows of its table, the nets with the most wire below M6 (lengths in um)::

   net                                  buffers  M1    M2    M3    M4    M5    M6     M7     M8    M9    Pad   total  below_M6_outside_pin_access  verdict
   clknet_leaf_7_clk_core               1        0.00  0.12  0.14  0.07  0.25  33.24  41.47  0.00  0.00  0.00  75.29  0.00                         ok
   clknet_3_0__f_u_metric_store__0404_  11       0.00  0.20  0.08  0.18  0.10  17.00  75.71  0.00  0.00  0.00  93.27  0.00                         ok
   clknet_0_u_grid_reader__0628_        9        0.00  0.27  0.07  0.11  0.10  20.40  28.16  0.00  0.00  0.00  49.11  0.00                         ok

``make test_clock_trunks`` failed the bad case as it must, a trunk of 48 um on
M4::

   net    buffers  M1    M2    M3    M4     M5    M6    M7    M8    M9    Pad   total  below_M6_outside_pin_access  verdict
   trunk  2        0.00  0.00  0.00  48.00  0.00  0.00  0.00  0.00  0.00  0.00  48.00  38.06                        FAIL
   clock_trunks: 1 nets drive clock buffers, 1 over 10 um below M6 outside pin access (worst 38.06 um, pin access 2 um around each pin's cell)
   clock_trunks: FAIL

The report judges layers only. Repeater distance and clock transition are
figures of the flow's own stages and were not checked here. ``make
check_clock_trunks`` refreshes the report in ``build/flow/eco/clock_trunks.tsv``.
