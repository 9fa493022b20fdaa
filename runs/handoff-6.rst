===========================================================
handoff-6: the clock-to-output tables at every load index
===========================================================

Run handoff-6 is ``make handoff`` and ``make test_handoff`` with the files of
commits ca6adb1 and e892d8f in the working tree, on the flow database of the
released layout (``-o`` on the ECO database, the final DEF and the GDS, so
the flow was not built again), on 2026-12-24 from 14:52 to 15:14. Every view
was built again, because the sources of the fresh clone were newer than the
views, and the SS, TT and FF models came out the same byte for byte as those
of run handoff-5. Both targets passed.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - ``make handoff``, all views from the built flow
     - 21 min 25 s
   * - Comparison at SS, TT and FF
     - 306 s, 269 s and 304 s
   * - ``make test_handoff``
     - 2 s

What changed
============

- The comparison reads the load index of every clock-to-output table of the
  model (rise and fall, late and early) and times the block at each index,
  with the output's load outside the block set to the index less the pin's
  own capacitance, so the model is read on its table points. All outputs
  step through their indexes together, in one timer session a corner: 7
  steps at SS and FF and 6 at TT, of 13 to 18 s each. Transition tables are
  not compared, as before.
- The block's figures at the 4 fF budget are still compared, and the input
  checks are compared as in run handoff-5.
- ``make test_handoff`` also changes one arc at one load index (below).

A load the timer did not see
============================

The first trial gave the same block figure at 0, 2.7 and 4 fF. The open
timer reduces each net's parasitics with the load of the moment and keeps
that reduction when ``set_load`` changes it. A smaller load then times as
the old one, and a larger one as a lumped load without the wire. For the
late rise of ``rpt_tdata[34]`` at SS:

.. list-table::
   :header-rows: 1

   * - Load outside the block
     - Set after timing at 4 fF
     - New session at that load
   * - 0 fF
     - 564.35 ps
     - 547.86 ps
   * - 8 fF
     - 577.85 ps, no wire delay
     - not run
   * - 91.954 fF
     - not run
     - 890.04 ps

Reading the parasitics of the 153 output nets again after each change of
their loads (a SPEF of 0.2 MB that the comparison copies from the block's)
gives the figures of a new session, at 0.5 s a read. Sign-off's own timer
script notes the same behaviour and reads its SPEF again after the
constraints. The models are not affected, because the layout tool's timer
showed no such behaviour.

The fix also moves the input setup figures of the block, which are timed
with every output at its largest load. The SS setup of ``rpt_tready``, the
largest difference of run handoff-5 at +1.46 ps, now agrees within 0.01 ps
(27.57 ps in both at the rise), and every input's setup within 0.19 ps.
The block's hold figures and its clock-to-output figures at 4 fF did not
change.

The late arcs at larger loads
=============================

The Liberty step derates a whole late clock-to-output arc by the cell
derate (1.1235) and gives back what that put on the output's wire at 4 fF.
Sign-off derates wires by 1.05, so at a larger load the model keeps 7.0% of
the growth of the wire's delay. ``grid_tdata[0]`` has a long output wire,
whose derated delay grows from 5.1 ps at 4 fF to 255.9 ps at 362.5 fF, and
its late rise is 18.3 ps above the block there while its early rise is 0.4
ps below it. The upper bound of the late arcs is therefore 5 ps plus 0.070
times the growth of the block's own wire delay over its value at 4 fF (6.1
ps at most on the judged points). The model is pessimistic by that much at
large loads.

Outside the transition limit
============================

Every output pin of the models has ``max_transition`` 75 ps, the limit of
the block's constraints, but its tables run to the driving cell's
``max_capacitance`` (92.16, 184.32 or 368.64 fF), where the transition at
the port reaches 170 to 920 ps. A chip's timer reports any load past the
limit as a violation. The comparison judges a figure only where the block's
transition at the port is within the pin's ``max_transition`` and reports
the others. Judged with the same bounds, those would fail in 10 (SS), 16
(TT) and 12 (FF) figures, all at the largest load index of 9 outputs at most
(``rpt_tdata[27]`` and ``rpt_tdata[12]``, ``[22]``, ``[38]``, ``[45]`` at
every corner), and all with the model below the block, by up to 22.9 ps.

The model holds the figures of the layout tool's timer, which parts from
sign-off's there. Without derates, at the load of the largest index:

.. list-table::
   :header-rows: 1

   * - Late rise
     - Load outside
     - Model writer
     - Layout tool's timer
     - Open timer and sign-off's timer
   * - ``rpt_tdata[27]`` (``INVx4`` at 184.32 fF)
     - 181.207 fF
     - 811.58 ps
     - 811.05 ps
     - 830.34 ps
   * - ``rpt_tdata[34]`` (``INVx2`` at 92.16 fF)
     - 91.954 fF
     - 791.48 ps
     - 790.81 ps
     - 795.78 ps
   * - ``grid_tdata[0]`` (``BUFx12f`` at 368.64 fF)
     - 362.514 fF
     - 814.25 ps
     - 813.31 ps
     - 813.57 ps

The difference lies in the driving cell's delay (298.68 against 303.60 ps
for the ``INVx2`` of ``rpt_tdata[34]``), with the same wire delay in both
timers. The open timer of the comparison and OpenROAD, which sign-off runs,
agree to 0.01 ps. No simple rule of cell or load marks the outputs
concerned: over the 26 outputs driven by an ``INVx2`` at 92.16 fF, the
model and the block differ by 1.7 to 6.9 ps at SS. Within the transition
limit the model agrees with the open timer within the bounds below.

Comparison with the block
=========================

Model less block, over the judged figures. The input checks:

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
     - -0.16 to +0.03 ps
     - -0.15 to +0.09 ps
     - ±5 ps
   * - Hold
     - 68
     - -0.22 to +0.02 ps
     - -0.07 to +0.07 ps
     - -0.06 to +0.15 ps
     - -1 to +10 ps

The late clock-to-output (bound -5 ps to +5 ps plus the wire allowance), by
position in each table's load index, with the range of the figures past the
transition limit in brackets:

.. list-table::
   :header-rows: 1

   * - Load index
     - Index values
     - SS
     - TT
     - FF
   * - 4 fF budget
     - between points
     - +0.16 to +0.94
     - -0.20 to +0.37
     - -0.03 to +0.54
   * - 1 (no load outside)
     - 0.11 to 6.32 fF
     - +0.28 to +0.96
     - -0.15 to +0.39
     - -0.02 to +0.52
   * - 2
     - 2.88 to 184.32 fF
     - +0.34 to +1.54 (+0.87 to +4.50)
     - -0.06 to +1.16 (+0.61 to +7.89)
     - +0.15 to +1.30 (+1.13 to +8.87)
   * - 3
     - 5.76 to 368.64 fF
     - +0.48 to +1.34 (-1.15 to +9.21)
     - -0.03 to +0.93 (-1.79 to +16.19)
     - +0.18 to +1.52 (-1.01 to +17.50)
   * - 4
     - 11.52 to 368.64 fF
     - +0.69 to +1.05 (-5.41 to +18.32)
     - +0.18 to +0.83 (-6.32 to +18.55)
     - +0.23 to +0.95 (-5.97 to +10.94)
   * - 5
     - 23.04 to 368.64 fF
     - none judged (-17.82 to +20.81)
     - none judged (-7.14 to +7.59)
     - +0.65, one point (-6.79 to +6.98)
   * - 6
     - 46.08 to 184.32 fF
     - none judged (-20.85 to +7.17)
     - none judged (-22.86 to +6.41)
     - none judged (-22.42 to +5.01)
   * - 7
     - 92.16 to 184.32 fF
     - none judged (+5.07)
     - no index 7
     - none judged (+2.53 to +5.45)

The early clock-to-output (bound -10 to +1 ps), the same way:

.. list-table::
   :header-rows: 1

   * - Load index
     - SS
     - TT
     - FF
   * - 4 fF budget
     - -0.67 to +0.01
     - -0.52 to 0.00
     - -0.44 to -0.01
   * - 1
     - -0.49 to +0.03
     - -0.35 to +0.02
     - -0.30 to +0.01
   * - 2
     - -0.45 to +0.04 (-0.25 to +0.03)
     - -0.33 to +0.02 (-0.20 to -0.05)
     - -0.26 to +0.01 (-0.22 to -0.06)
   * - 3
     - -0.34 to +0.05 (-2.12 to +0.40)
     - -0.21 to +0.03 (-2.17 to +0.37)
     - -0.22 to +0.05 (-1.96 to +0.16)
   * - 4
     - -0.25 to +0.02 (-6.86 to +0.87)
     - -0.16 to +0.05 (-6.93 to +1.00)
     - -0.16 to +0.02 (-6.54 to +0.32)
   * - 5
     - none judged (-21.06 to +0.55)
     - none judged (-19.40 to +0.83)
     - -0.08, one point (-20.12 to +0.42)
   * - 6
     - none judged (-4.76 to +0.51)
     - none judged (-22.13 to +0.59)
     - none judged (-22.10 to +0.42)
   * - 7
     - none judged (+0.06)
     - no index 7
     - none judged (-0.23)

The judged points reach loads of 21.2 fF (SS), 22.9 fF (TT) and 44.2 fF
(FF) outside the block.

::

    compare_timing_model: PASS, 2046 figures of 209 ports within bounds, 1267 beyond max_transition not judged; skipped rst_core_n rst_fe_n scan_out[*]
    compare_timing_model: PASS, 2136 figures of 209 ports within bounds, 1159 beyond max_transition not judged; skipped rst_core_n rst_fe_n scan_out[*]
    compare_timing_model: PASS, 2192 figures of 209 ports within bounds, 1172 beyond max_transition not judged; skipped rst_core_n rst_fe_n scan_out[*]

Changed arcs
============

``make test_handoff`` changes two arcs of the SS model and compares each
copy with the block's figures of the run. The second change is at the
23.04 fF index alone, which the figures at 4 fF do not reach:

::

    compare_timing_model: FAIL, grid_tready setup fall: model 22.08 ps, block 12.03 ps, bound -5.0 to +5.0
    compare_timing_model: FAIL, grid_tready setup rise: model 16.60 ps, block 6.63 ps, bound -5.0 to +5.0
    handoff: the changed arc was found, as it must be
    compare_timing_model: FAIL, rpt_tdata[37] clock_to_output_min fall at index 23.04 fF: model 474.73 ps, block 464.71 ps, bound -10.0 to +1.0
    handoff: the arc changed at one load index was found, as it must be

What was not checked
====================

- The clock-to-output figures past the outputs' 75 ps transition limit are
  reported but not judged, so no load index from 46.08 fF up is judged at
  SS or TT. The models are up to 22.9 ps optimistic against sign-off's timer
  at the largest index of up to 9 outputs, and the late arcs are up to 20.8
  ps pessimistic at large loads on long output wires.
- The transition tables of the models are not compared.
- The resets' setup arcs and the clock tree path arcs are the writer's and
  are not compared, as in run handoff-5.
