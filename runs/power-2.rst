=================================================
power-2: power of the release 1.1 layout, gated
=================================================

In release 1.1 each macro is clocked through its own clock gate, enabled by
the chip enable that the macro samples, and an end buffer beside its clock
pin. The sign-off power of that layout is 129.8 mW at TT on the workload,
against 210.1 mW for Griffon-CSD 1.0.1. The figures after the change come
from the sign-off power and IR run of the route-5 layout (commit cc2c801),
``signoff --only power,ir``, read by ``scripts/power_split.py --gated``. The
figures before the change are those of power-1, from release run release-3
(commit 3921ec7, the layout of signoff-4). The IR check of this run fails on
VSS by 0.02 percentage points (see IR drop below). The full sign-off run
signoff-5, from a clean checkout of the same commit, gave the same power
(129.76 mW) and IR drop (2.20% on VDD, 2.52% on VSS).

Split
=====

As in power-1, the sign-off figure is the power run's total for every
instance plus the locked macro power of the limits (``macro_mw``), 87.0 mW
for the 24 macros.

.. list-table::
   :header-rows: 1

   * - Part
     - Before, release-3 (mW)
     - After, this run (mW)
   * - Fixed macro power from the limits
     - 87.00
     - 87.00
   * - Macro clock pins
     - 87.24
     - 6.79
   * - Macro leakage
     - 3.09
     - 3.09
   * - Rest of the macros (other pins' internal power and switching)
     - 0.17
     - 0.17
   * - Clock-tree buffers (``clkbuf_*``, ``clock_branch_*`` and the end
       buffers)
     - 9.33
     - 8.98
   * - Clock gates (ICG cells)
     - 0.53
     - 0.54
   * - Other cells
     - 22.69
     - 23.19
   * - Total
     - 210.05
     - 129.76

The macros' clock pins now draw 6.79 mW, which is the figure that power-1
expected, and far under the target of a quarter of 87.24 mW (21.81 mW). The
total fell by 80.29 mW, against the 81.11 mW that power-1 expected. The gap of
0.82 mW comes from the new layout and not from the gating: the other cells
draw 0.50 mW more, the branch buffers 0.24 mW more and the rest of the tree
0.12 mW more, while the new gates draw 0.03 mW less than estimated.

Clock pins and access duty
==========================

The clock-pin energy of both macros is 1.345 pJ at each rise and fall of
``clk``, as in power-1. The script takes each macro's clock-pin toggle rate
from the activity file, multiplies it by that energy, and compares the rate
with the ``clk_core`` rate times the ``ce_in`` duty. ``clk_core`` toggles
2.7027 × 10⁹ times a second in the workload (0.74 ns, so 1.351 GHz).

.. list-table::
   :header-rows: 1

   * - Macros
     - Count
     - Access duty
     - ``clk`` toggles a second
     - Clock pins before (mW)
     - Clock pins after (mW)
   * - ``u_grid.bank[0].column[0..8]``
     - 9
     - 0.0483
     - 1.306 × 10⁸
     - 32.72
     - 1.58
   * - ``u_grid.bank[1].column[0..8]``
     - 9
     - 0.1555 to 0.1557
     - 4.201 to 4.209 × 10⁸
     - 32.72
     - 5.09
   * - ``u_metric_store.g_crs[0..3].u_crs``
     - 4
     - 0.0068
     - 1.851 × 10⁷
     - 14.54
     - 0.10
   * - ``u_metric_store.u_history``
     - 1
     - 0.0010
     - 2.672 × 10⁶
     - 3.64
     - 0.004
   * - ``u_metric_store.u_nr``
     - 1
     - 0.0034
     - 9.186 × 10⁶
     - 3.64
     - 0.012
   * - All
     - 24
     -
     -
     - 87.24
     - 6.79

Every clock pin follows its duty. The largest relative gap between a
macro's ``clk`` toggle rate and the ``clk_core`` rate times its duty is
5 × 10⁻⁶, which is the rounding of the activity file, against the script's
tolerance of 2%. The gate therefore passes one clock pulse for each cycle in
which the chip enable is high, and no other.

This saving is the one that this Liberty models. Its clock-pin energy has no
condition on the chip enable, so an idle macro that is still clocked draws
the full clock power. A compiled memory whose clock energy depends on its
chip enable already draws less when idle, and gating its clock would save
less than the 80.5 mW found here.

Gates, end buffers and branches
===============================

.. list-table::
   :header-rows: 1

   * - Cells
     - Before (mW)
     - After (mW)
   * - 24 macro gates (``*.macro_gate.gate``, ICGx1)
     - none (estimated 0.05)
     - 0.021
   * - 24 end buffers (BUFx24, ``*.macro_gate.gate_end`` after)
     - 0.768
     - 0.060
   * - Branch buffers (``clock_branch_*`` without the end buffers)
     - 0.719 (51 cells)
     - 0.955 (67 cells)
   * - Other clock-tree buffers (``clkbuf_*``)
     - 7.843 (2,415 cells)
     - 7.965 (2,382 cells)
   * - Other clock gates
     - 0.527 (397 cells)
     - 0.522 (397 cells)

Before the change, each end buffer was a ``clock_branch_*`` buffer that drove
the macro pin. It now sits behind the gate and draws 0.060 mW, as power-1
expected. Each gate draws about 0.9 µW, less than the 2.2 µW that power-1
read from the ICGx1 tables at their largest load. The branch buffers draw
more because the route-5 tree has 67 of them on the same 16 branches, against
51. Its branches reach farther taps for the macro gates, and some end with a
repeater beside the gate, as route-5 describes.

The sign-off report gives the total under ``power_mw`` in its ``figures``
(the same value as the power check's own ``power_mw``).

.. list-table::
   :header-rows: 1

   * - Figure of the sign-off report
     - Before, release-3
     - After, this run
   * - ``power_mw``
     - 210.05
     - 129.76
   * - ``macro_power_mw``
     - 177.51
     - 97.05
   * - ``clock_power_mw`` (clock-tree buffers and clock gates)
     - 9.86
     - 9.52

IR drop
=======

The IR analysis feeds each macro the power of the power run plus the locked
``macro_mw`` of the limits, which is the statement of work's 4.0 mW for a
grid macro and 2.5 mW for a metric macro at full access. It keeps those
figures after the change, since a macro at full access still draws them. The
macros' current thus falls from 177.5 to 97.1 mW, and their pins see less
than half the drop they saw before (worst macro pin 2.5 mV against 5.8 mV on
VSS, 1.9 mV against 4.5 mV on VDD). The worst points of both nets are in the
lane logic in the middle of the die, though, and there the drop rose.

.. list-table::
   :header-rows: 1

   * - Net
     - Before, release-3
     - After, this run
   * - VDD
     - 2.07% (14.5 mV, ``clkbuf_leaf_2_g_lane_0__u_lane__0589_`` at
       170.7, 173.1 um)
     - 2.20% (15.4 mV, ``clkbuf_leaf_93_clk_core`` at 169.3, 168.8 um)
   * - VSS
     - 2.34% (16.4 mV, ``g_lane[9].u_lane._2717_`` at 177.7, 241.9 um)
     - 2.52% (17.6 mV, ``clkbuf_7_12__f_clk_core`` at 182.6, 243.0 um),
       FAIL
   * - Limit
     - 2.5%
     - 2.5%

The check reports::

  FAIL  ir           1 of 2 items passed, 1379 s
          fail drop/VSS: 2.52 % (at most 2.5), 17.6 mV at clkbuf_7_12__f_clk_core (182.628, 243)

The rise comes from the route-5 placement and clock tree in the middle band,
not from the gating. The cells in the 80 um square centred on the VSS worst
point draw 9.17 mW in route-5 against 8.25 mW in route-4, and 2.05 mW of it is
in the clock tree against 1.73 mW. The route-5 tree has 14 buffers at its
seventh level where route-4 had 6, and the new worst point is one of them.
This run changes no layout, so release 1.1 does not sign off until the VSS
drop is back under 2.5%.

Running it
==========

With ``OUT`` the sign-off output folder of the run, the split takes 6 s::

  python3 scripts/power_split.py --gated --instances $OUT/power/instances.tsv \
    --activity $OUT/activity/activity.tcl \
    --macro-lib $OUT/power/macro0.lib $OUT/power/macro1.lib \
    --netlist $OUT/layout/final.v

It ends::

  power_split: 24 gated macros, figure 129.760 mW, clock pins 6.787 mW meets
  the target of 21.811 mW, 24 of 24 clk pins within 2% of clk_core times duty

The target is a quarter of the clock-pin power that the same macros would
draw if they were clocked in every cycle. The netlist is read to check that
each macro's clock pin is driven by its own end buffer and that buffer by
its own gate. Without ``--gated``, the script gives the figures of power-1
from release-3 as before, with one more line (``of which branch buffers
0.719``).

The gated split was seen to fail on bad inputs, each with exit status 1:

- With the ``clk`` lines of the two ``column[3]`` grid macros taken out of the
  activity file, it ends ``FAIL, …/no_clk.tcl has no clk activity for
  u_grid.bank[0].column[3].memory.macro``.
- With the ``clk`` rate of ``u_nr`` set back to the ungated 2.7027 × 10⁹, it
  prints ``u_metric_store.u_nr.macro clk toggles 2.7027e+09 times a second,
  against 9.1855e+06 from clk_core at duty 0.00340`` and ends ``FAIL, the clk
  toggles of 1 of 24 macros do not follow their duty``.
- A missing activity file stops it with ``FAIL, no file …/nothere.tcl``.
- On the release-3 output, which has no gates, it stops with ``FAIL, …/final.v
  has no u_grid.bank[0].column[0].memory.macro_gate.gate or no
  u_grid.bank[0].column[0].memory.macro_gate.gate_end``.

Not checked
===========

- Only the power and IR checks were run. The timing of the gates and of the
  macro clocks is judged in route-5, and the rest of sign-off was not run.
- The activity comes from a simulation without cell delays, so a glitch on a
  gated clock would not be seen, and glitch power is left out, as in
  power-1.
- The cause of the VSS rise was judged from the power of the cells around
  the worst point. The IR analysis was not repeated with the macro power of
  release-3 on the route-5 layout.
- Sign-off run signoff-5 reads the same layout. Its power figures have not
  been compared with these yet.
