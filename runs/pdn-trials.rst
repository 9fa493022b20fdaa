==================================================
pdn-1 and pdn-2: power grid trials after signoff-1
==================================================

Runs pdn-1 and pdn-2 test fixes for the two failures of signoff-1 on copies
of the flow at commit f418f2d, each in a build folder of its own, on
2026-12-23. Neither change is committed, so the committed flow still builds
the layout of signoff-1. Each trial was judged by ``signoff run --only``,
which is no sign-off, and by the flow's own figures.

.. list-table::
   :header-rows: 1

   * - Run
     - Change to ``flow/pdn.tcl``
   * - pdn-1
     - the stacks from the M3 ties to M8 and from the macros' M4 pins to M9
       limited to 2 x 2 cuts (``add_pdn_connect -max_rows 2 -max_columns 2``)
   * - pdn-2
     - as pdn-1, with the M3 ties at half the pitch (5.4 um for each net, 2.7 um
       between ties)

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-1
     - pdn-1
     - pdn-2
   * - ``drc``
     - FAIL, 1,564 markers in M4.W.2, M6.W.2 and M7.W.2
     - PASS, 3 of 3 items
     - PASS, 3 of 3 items
   * - markers in rules that stock blocks break too (not judged)
     - 117,405 in 21 rules
     - 78,571 in 15 rules
     - 97,069 in 15 rules
   * - ``ir``, VDD and VSS
     - 4.19%, 3.07%
     - 5.33%, 3.80% (FAIL)
     - VDD under 2.5% (passed), VSS 2.68% (FAIL)
   * - clk_core setup, hold at SS, hold at FF (flow, routed)
     - +7.4, +21.9, +10.3 ps
     - +7.3, +26.8, +9.9 ps
     - +13.5, +20.4, +9.5 ps
   * - router markers
     - 0
     - 0
     - 0

The 2 x 2 limit removes every judged DRC marker, because the pads that the
stacks leave on M4 to M7 no longer take the width of the 1.6 um straps.
Alone, it takes cuts out of the supply path, and the drop rises to 5.33% on
VDD. With the ties at half the pitch, the rails reach a tie within 1.35 um,
and VDD passes while VSS still misses by 0.18 points, 18.7 mV at a macro clock
branch buffer (``clock_branch_12_6``) by the north edge, beside the grid
macros. pdn-2 is the base for the next layout, with more supply cuts at the
die's north and south edges still to find.

Other checks, full sign-off and the rest of the layout checks were not run
on these trials.
