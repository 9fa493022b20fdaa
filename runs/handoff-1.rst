====================================
handoff-1: hand-off views of route-3
====================================

Run handoff-1 built the hand-off views of the route-3 layout (commit 48c892c,
the layout of signoff-2) with ``make handoff`` on 2026-12-23, at 4 threads,
and read each one back. The flow stages were not rerun (``make handoff -o
build/flow/eco/eco.odb -o build/flow/final/griffon_csd.def -o
build/flow/final/griffon_csd.gds``), because the working tree held edits of
the placement script at the time.

Views
=====

.. list-table::
   :header-rows: 1

   * - View
     - Content
     - Read back in
   * - ``griffon_csd.gds``
     - the final stage's merged GDS, 1,508,669 placed cells; the 24 SRAM
       macros are empty cells, as the kit ships no layout for them
     - KLayout
   * - ``griffon_csd.lef``
     - 316.926 x 412.020 um; 238 signal pins at the edges (125 on M4, 25 on
       M5, 85 on M6, 3 on M7); VDD and VSS on M8 (332 strap pieces) and M9
       (58 straps); obstructions on M1 to M9 around the pins
     - KLayout
   * - ``griffon_csd.v``, ``griffon_csd.pg.v``
     - routed netlist without supply pins (taps, fill and decaps left out)
       and with them (all 1,508,669 instances supplied)
     - sta, openroad
   * - ``griffon_csd.spef``
     - one extraction, which sign-off also uses for SS, TT and FF
     - sta
   * - ``griffon_csd_func.sdc``, ``griffon_csd_shift.sdc``
     - the constraints of each mode in one file, comments included
     - sta
   * - ``griffon_csd_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - functional-mode models: 238 pins, 70 setup and 68 hold arcs, 153
       outputs with early and late clock-to-output arcs, die area, leakage
       4.63, 3.31 and 3.23 mW
     - sta

The SPEF equals the sign-off command's own file of signoff-2 line for line,
apart from its date. The layout tool's extraction of the same layout gave
155.5 pF in all, against 142.3 pF, so the open tool extracts.

Repairs of the abstract and the models
======================================

The abstract came with its supply pins on M9 alone, and with every layer,
pins included, blocked over the whole die. ``scripts/handoff_lef.py`` adds the
M8 straps to VDD and VSS and clears each pin by the widest spacing of its
layer (0.018 um on M1 to M3, 0.072 um on M4 to M7, 1.0 um on M8 and M9).

The model writer derates the setup and hold checks, but leaves out the clock
uncertainty and leaves the derates off the clock-to-output and clock tree
arcs. The first SS model read 541.3 ps for the late rise of ``grid_tvalid``
at a clock transition of 0 and 0.19 fF, where the block's own timing gave
619.9 ps at 4 fF. ``scripts/handoff_liberty.py`` adds each clock's setup and
hold uncertainty to the checks and applies the design-wide cell derates to
the other arcs. The open timer's own model writer was tried as well and left
out the derates and the uncertainty alike.

Comparison at SS
================

``scripts/compare_timing_model.py`` times the routed netlist with the SPEF in
sta, every port at a delay of 0 against its clock, with no driving cells and
the 4 fF output load of the constraints, and reads the same figures from the
SS model. The resets, which ``set_max_delay`` bounds, and ``scan_out``, which
the functional mode cuts, are left out. The bounds are those of the script.

.. list-table::
   :header-rows: 1

   * - Figure
     - Ports
     - Model less block
     - Bound
     - Worst port
   * - Setup
     - 68
     - -0.19 to +0.82 ps
     - ±5 ps
     - ``rpt_tready`` (fall)
   * - Late clock-to-output
     - 141
     - -4.12 to +3.84 ps
     - ±5 ps
     - ``rpt_tdata[53]`` (rise)
   * - Hold
     - 68
     - -0.19 to +4.09 ps
     - -1 to +10 ps
     - ``rpt_tready`` (fall)
   * - Early clock-to-output
     - 141
     - -8.12 to -0.39 ps
     - -10 to +1 ps
     - ``grid_tdata[45]`` (rise)

Setup agrees to under 1 ps because the writer derates the checks itself. The
late clock-to-output takes the cell derate on its wires too, and its load
index (0.19 and 5.76 fF around the 4 fF load) is coarse. The early
clock-to-output and hold err on the safe side for hold at the top.

``make test_handoff`` adds 10 ps to the setup arc of ``grid_tready`` in a copy
of the SS model and compares it with the block figures of this run::

    compare_timing_model: FAIL, grid_tready setup fall: model 23.38 ps, block 13.36 ps
    compare_timing_model: FAIL, grid_tready setup rise: model 14.43 ps, block 4.42 ps
    compare_timing_model: FAIL, 2 of 836 figures out of bounds, 0 missing

The hand-off SDC of each mode was read in sta with the netlist and SPEF at SS.
The functional mode gave the worst slacks of signoff-2 (setup +13.65 ps, hold
+26.03 ps). Shift mode gave setup +444.04 ps, where signoff-2 has +265.3 ps:
with ``scan_en`` held high the stock ICG view passes no clock edge in the open
timer, so the registers behind clock gates go untimed, while the sign-off
command times them. The functional models are not affected, because no clock
gate has a constant enable in that mode.

What was not checked
====================

- The TT and FF models were not compared with the block, only read back.
- The reference pins of the port budgets in the hand-off SDC are those the
  layout tool's session found nearest the mean arrival (clk_core
  ``g_lane[7].u_lane.shadow[51]$_DFF_P_/CLK``). The sign-off command's session
  chose another register near the same mean
  (``g_lane[17].u_lane.head[23]$_DFF_P_/CLK``), and the difference between the
  two was not measured.
- The GDS holds no layout of the SRAM macros.
- Shift-mode timing of the hand-off SDC with the stock ICG view, as above.
