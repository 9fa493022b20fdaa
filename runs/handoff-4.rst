==========================================================================
handoff-4: hand-off views with the input checks timed; make handoff passes
==========================================================================

Run handoff-4 built the hand-off views in a fresh clone of commit f3b4d92
whose ``build/`` started empty (``make handoff``, then ``make test_handoff``,
on 2026-12-24 from 03:01 to 03:13, 11 min 19 s). The target rebuilt the flow
from the RTL first. The final DEF is the same byte for byte as that of
sign-off runs signoff-4 and release-1 (SHA-256 ``e80cbb53…a31e``), so the
views are those of the released layout.

The change since run handoff-3 is in the timing models: the setup and hold
tables of every input now come from the layout tool's timer, at every point
of the model writer's own tables, and no longer from the writer (commits
1d9cc05 and f3b4d92). Commit 3767412 then added the comparison of the TT and
FF models, which this run did not yet have; it was run on the same views in
the working tree (below).

Result: ``make handoff`` passed, with every view built and read back and the
SS model within its bounds on all 836 figures. ``make test_handoff`` found the
changed arc and passed.

Correction (run handoff-5): the 22 ps below are not an error of the writer.
The setup of ``rpt_tready`` grows with the load on the output
``rpt_tdata[58]``, whose net feeds a gate of the path, and the writer times
the setup at the largest load of the model's tables, while this run's timer
tables and the comparison used the constraints' 4 fF. This run's models are
therefore up to 22 ps optimistic for the setup of ``rpt_tready`` when the
chip loads ``rpt_tdata`` above 4 fF. From commit 3921ec7 the input checks
are timed at the load extremes.

The writer's figure and what the timer gives
============================================

Run handoff-3 traced the SS model's setup of ``rpt_tready`` to one endpoint,
``u_output_unit.rpt_tdata[58]``, where the writer gives a setup 22 ps above
the timer's for the same path. Probes in scratch sessions of the layout tool
(none of them part of the flow) narrowed it further, with the other 73
endpoints of ``rpt_tready`` disabled:

- The path reaches the endpoint through a ``NAND2xp33`` (``_05789_``) and an
  ``A2O1A1Ixp33`` (``_07949_``, input C). Feeding the ``A2O1A1Ixp33``
  straight from the port's first buffer, without the ``NAND2xp33`` and the
  seven cells before it, made the writer and the timer agree exactly
  (-22.38 and -26.45 ps, rise and fall). Feeding the ``NAND2xp33`` in the
  same way left 7.1 and 5.5 ps between them.
- Swapping the ``A2O1A1Ixp33`` from the R to the L flavour cut the gap from
  22.0 to 14.8 ps at the rise. A second path from the port, into input B of
  the same cell, is not the cause: moving that input to another net left the
  writer's figure unchanged.
- The gap shrinks with the corner: 22.0 ps at SS, 13.0 ps at TT and 5.3 ps
  at FF (rise).

So the error builds up along the path into input C of the ``A2O1A1Ixp33``,
and it depends on that cell's flavour. Why the writer differs there and on
no other path was not found. The timer's figures are those of sign-off's timer: for the same path
the open timer gives the same arrival (265.38 ps) and setup time (23.1 ps).

Input checks from the timer
===========================

The model step (``flow/handoff_model.tcl``) reads the writer's setup and
hold tables and times each input at each point of them: the clock port at
each related transition (0 to 74.4 ps), the input at each constrained
transition (0 to 74.9 ps), the input at time 0 on its clock's edge, the
other inputs at a transition of 0, and no clock uncertainty, as in the
writer's tables. The Liberty step (``scripts/handoff_liberty.py``) puts these
tables in place of the writer's, adds the clock uncertainty as before, and
writes the difference of the two for each table. The resets keep the
writer's tables, because the constraints bound them by a maximum delay and
not by a clock. Timing the 272 tables of a corner (64 points each) took
about 8 s.

The Liberty step fails when a check group of a timed port has no timer table,
when a table's shape differs from the writer's, or when a timer table matches
no group. Run by hand on this run's SS files with one table left out of the
timer's file, and again with one row cut from a table, it failed both times::

    handoff_liberty: FAIL, no figure for the arc of rpt_tready (('rpt_tready', 'clk_core', 'setup_rising', 'rise'))
    handoff_liberty: FAIL, the timer's hold_rising rise table of grid_tready has another shape than the writer's

Writer less timer, largest over the 64 points of each table:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``rpt_tready`` setup, rise
     - ``rpt_tready`` setup, fall
     - The other 270 tables
   * - SS
     - +21.98 ps
     - +18.18 ps
     - 0.12 ps at most
   * - TT
     - +12.97 ps
     - +6.29 ps
     - 0.13 ps at most
   * - FF
     - +5.33 ps
     - +2.85 ps
     - 0.14 ps at most

Comparison with the block
=========================

The comparison times the routed block in the open timer (netlist, SPEF and
functional constraints, every port at a delay of 0, no driving cell, 4 fF
on each output) and compares each corner's model with it. Model less block:

.. list-table::
   :header-rows: 1

   * - Figure
     - Ports
     - SS
     - TT
     - FF
     - Bound
   * - Setup
     - 68
     - -0.11 to +0.19 ps
     - -0.16 to +0.04 ps
     - -0.15 to +0.09 ps
     - ±5 ps
   * - Hold
     - 68
     - -0.22 to +0.02 ps
     - -0.07 to +0.07 ps
     - -0.06 to +0.15 ps
     - -1 to +10 ps
   * - Late clock-to-output
     - 141
     - +0.16 to +0.94 ps
     - -0.20 to +0.37 ps
     - -0.03 to +0.54 ps
     - ±5 ps
   * - Early clock-to-output
     - 141
     - -0.67 to +0.01 ps
     - -0.52 to 0.00 ps
     - -0.44 to -0.01 ps
     - -10 to +1 ps

::

    compare_timing_model: PASS, 836 figures of 209 ports within bounds; skipped rst_core_n rst_fe_n scan_out[*]

The SS column is from this run. The TT and FF columns are from ``make
handoff`` with the rules of commit 3767412 in the working tree, on views that are the same
byte for byte as this run's. The setup of ``rpt_tready`` is now 5.47 ps in
the model against 5.45 ps in the block at the rise, and 17.46 against
17.43 ps at the fall. The FF model's late clock-to-output of ``grid_tlast``
is 352.45 ps against the block's 351.92 ps, so the fast model carries the
fast corner's delays.

The other read-backs gave the same figures as run handoff-3: LEF and GDS in
KLayout (238 signal pins, VDD and VSS on M8 and M9, 316.926 x 412.020 um),
the netlist with supply pins in the layout tool (1,506,905 instances, all
supplied), and the models, netlist, SPEF and SDC in sta (functional setup
+26.62 ps and hold +25.29 ps; shift setup +426.84 ps and hold +26.22 ps).
Leakage 4.46, 3.28 and 3.21 mW at SS, TT and FF.

Changed arc
===========

``make test_handoff`` makes a copy of the SS model with the setup of
``grid_tready`` 10 ps longer and compares it with this run's block figures::

    compare_timing_model: FAIL, grid_tready setup fall: model 22.08 ps, block 12.03 ps
    compare_timing_model: FAIL, grid_tready setup rise: model 16.60 ps, block 6.63 ps
    compare_timing_model: FAIL, 2 of 836 figures out of bounds, 0 missing
    handoff: the changed arc was found, as it must be

What was not checked
====================

- The resets' setup arcs are the writer's and are not compared, since the
  block has no clocked figure for them.
- The clock tree path arcs are the writer's, with the cell derate on their
  wires, and are not compared.
- The comparison reads each arc at one point (a transition of 0 at the port,
  a load of 4 fF). The input check tables are the timer's at every point;
  the clock-to-output tables at other loads are the writer's and are checked
  only at that point.
