===========================================
power-1: power split of the released layout
===========================================

The sign-off power of Griffon-CSD 1.0.1 is 210.1 mW at TT on the workload.
The figures of this record come from the power and activity reports of
release run release-3 (commit 3921ec7, the layout of signoff-4), read again
by ``scripts/power_split.py``. Nothing was rerun and no design file changed.

The figure has two parts. The power run gives every instance its internal,
switching and leakage power on the workload's activity, 123.05 mW in all. The
sign-off command then adds the locked macro power for the IR analysis
(``macro_mw`` in the limits, 4.0 mW a grid macro and 2.5 mW a metric macro),
87.0 mW for the 24 macros. The sum is 210.05 mW, and the figure's macro part
of 177.5 mW is these 87.0 mW plus the 90.5 mW that the macros draw in the
power run.

Split
=====

Almost all that the macros draw in the power run is the energy of their clock
pin. The Liberty of both macros gives 1.345 pJ at each rise and fall of
``clk``, with no condition, and the pin toggles 2.7027 × 10⁹ times a second
at 1.35 GHz, so every macro draws 3.635 mW whether it is accessed or not.

.. list-table::
   :header-rows: 1

   * - Part
     - Power (mW)
     - Share of 210.05 mW
   * - Fixed macro power from the limits
     - 87.00
     - 41.4%
   * - Macro clock pins
     - 87.24
     - 41.5%
   * - Macro leakage
     - 3.09
     - 1.5%
   * - Rest of the macros (other pins' internal power and switching)
     - 0.17
     - 0.1%
   * - Clock-tree buffers (``clkbuf_*`` and ``clock_branch_*``, 2,490 cells)
     - 9.33
     - 4.4%
   * - Clock gates (397 ICG cells)
     - 0.53
     - 0.3%
   * - Other cells
     - 22.69
     - 10.8%
   * - Total
     - 210.05
     - 100%

The clock-tree buffers and the clock gates together give 9.86 mW, which is
the clock power that the sign-off report gives (``clock_power_mw``
9.857 mW). The 24 end buffers (BUFx24, one beside each macro's clock pin)
take 0.77 mW of the tree's 9.33 mW.

Access duty
===========

The duty of each macro's ``ce_in`` pin is the share of ``clk_core`` cycles in
which its chip enable is high, because ``ce_in`` comes from a register. Within
a group the duties differ in the fourth digit at most.

.. list-table::
   :header-rows: 1

   * - Macros
     - Count
     - Access duty
     - Clock pins (mW)
     - Clock pins after gating (mW)
     - Expected saving (mW)
   * - ``u_grid.bank[0].column[0..8]``
     - 9
     - 0.0483
     - 32.72
     - 1.58
     - 31.39
   * - ``u_grid.bank[1].column[0..8]``
     - 9
     - 0.1555 to 0.1557
     - 32.72
     - 5.09
     - 27.85
   * - ``u_metric_store.g_crs[0..3].u_crs``
     - 4
     - 0.0068
     - 14.54
     - 0.10
     - 14.56
   * - ``u_metric_store.u_history``
     - 1
     - 0.0010
     - 3.64
     - 0.00
     - 3.66
   * - ``u_metric_store.u_nr``
     - 1
     - 0.0034
     - 3.64
     - 0.01
     - 3.65
   * - All
     - 24
     -
     - 87.24
     - 6.79
     - 81.11

Expected saving
===============

If each macro's clock is gated by its chip enable, the clock pin toggles only
in the accessed cycles and its power falls to the clock-pin power times the
duty. The end buffer moves behind the gate, so its internal and switching
power scale with the duty as well. Each of the 24 new gates (ICGx1 at TT,
LVT) is clocked every cycle and costs about 2.2 µW, with its clock pin's load
on the branch. The estimate per macro is the clock-pin and end-buffer power
times (1 − duty), less the gate.

.. list-table::
   :header-rows: 1

   * - Item
     - Power (mW)
   * - Clock pins saved
     - 80.46
   * - End buffers saved
     - 0.71
   * - 24 new clock gates
     - −0.05
   * - Expected saving
     - 81.11
   * - Clock pins after gating
     - 6.79
   * - Target, a quarter of 87.24 mW
     - 21.81

The clock pins would draw 6.79 mW after gating, well under the target of
21.81 mW, and the figure would fall from 210.05 mW to about 128.9 mW. The
fixed 87.0 mW stays, since it comes from the limits and not from the
activity.

This saving is the one that this Liberty models. Its clock-pin energy has no
condition on the chip enable, so an idle macro draws the same clock power as
an accessed one. A compiled memory whose clock energy depends on its chip
enable already draws less when idle, and gating its clock would save less.

Running it
==========

With ``OUT`` the sign-off output folder of release-3, the split took 7 s::

  python3 scripts/power_split.py --instances $OUT/power/instances.tsv \
    --activity $OUT/activity/activity.tcl \
    --macro-lib $OUT/power/macro0.lib $OUT/power/macro1.lib \
    --netlist $OUT/layout/final.v \
    --gate-lib build/grade/lib/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib

It ends::

  power_split: 24 macros, figure 210.051 mW, gating saves 81.112 mW and meets
  the target (6.787 against 21.811 mW)

The graded Liberty was read from a copy, byte for byte the same as the one in
``build/grade/lib``, because ``build/`` was being rebuilt. The netlist is
read only to find the end buffer that drives each macro's clock pin.

The script was seen to fail on bad inputs. With the lines of every macro pin
taken out of the activity file (2,490 lines) it stops with exit status 1 and
ends (the folder shortened)::

  power_split: FAIL, …/no_macros.tcl has no ce_in activity for
  u_grid.bank[0].column[0].memory.macro

A line that is not an activity setting (``line 101 is not an activity
setting``) and a missing instance table (``no file …/nothere.tsv``) stop it in
the same way.

Not checked
===========

- The gate estimate reads the ICGx1 tables at a 25 ps clock transition and at
  the largest load of the table. The end buffer's input, which also moves
  behind the gate, is not credited. Both change the saving by microwatts.
- The gates were not put into the design, so their placement, the macro clock
  arrival behind them and the timing of the chip enable as a gate enable are
  not checked, and the power run was not repeated with them.
