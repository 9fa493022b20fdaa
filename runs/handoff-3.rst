=====================================================
handoff-3: hand-off views of the signoff-4 layout
=====================================================

Run handoff-3 built the hand-off views of the layout that the clean checkout
of commit 8ca41d3 built for sign-off run signoff-4. That layout is the
route-4 layout of commit 456989b: the flow's figures are the same to the
last digit (setup +18.1 ps, hold +25.8 ps at SS and +9.3 ps at FF after the
ECO, 135,721 cells). The flow stages were copied from the sign-off clone and
not rerun (``make handoff -o build/flow/eco/eco.odb -o
build/flow/final/griffon_csd.def -o build/flow/final/griffon_csd.gds``, 4
threads).

Every view was built and read back: the LEF and the GDS in KLayout (238
signal pins, VDD and VSS on M8 and M9, size 316.926 x 412.020 um), the
netlist with supply pins in the layout tool (1,506,905 instances, all
supplied), and the Liberty models, netlist, SPEF and SDC of both modes in sta
(functional setup +26.62 ps and hold +25.29 ps; shift setup +426.84 ps and
hold +26.22 ps). The models' leakage is 4.46, 3.28 and 3.21 mW at SS, TT and
FF. The target then failed the comparison of the SS model with the block on
two figures.

Comparison at SS
================

.. list-table::
   :header-rows: 1

   * - Figure
     - Ports
     - Model less block
     - Bound
   * - Setup
     - 68
     - -0.11 to +22.00 ps
     - ±5 ps
   * - Hold
     - 68
     - -0.22 to +0.02 ps
     - -1 to +10 ps
   * - Late clock-to-output
     - 141
     - +0.16 to +0.94 ps
     - ±5 ps
   * - Early clock-to-output
     - 141
     - -0.67 to +0.01 ps
     - -10 to +1 ps

::

    compare_timing_model: FAIL, rpt_tready setup fall: model 35.64 ps, block 17.43 ps
    compare_timing_model: FAIL, rpt_tready setup rise: model 27.45 ps, block 5.45 ps
    compare_timing_model: FAIL, 2 of 836 figures out of bounds, 0 missing

The setup of ``rpt_tready`` was already out of bound on the 8323c05 layout
(+10.6 ps, rise, run handoff-2). On this layout it is 22.0 ps high at the
rise and 18.2 ps high at the fall. Every other input agrees to 0.2 ps.

Where the setup of rpt_tready comes from
========================================

The probes below ran in scratch sessions of the layout tool on the same
database, SPEF and model constraints as the model step, with the inputs timed
apart. None of them is part of the flow.

- A false path from ``rpt_tready`` removes its arcs from the model. False
  paths to its 74 endpoints, by ``-to``, do not change the model: the writer
  warns that it leaves out exceptions with ``-through`` or ``-to``.
- Disabling the timing of the cells that drive the 74 endpoints, half of
  them at a time, finds the writer's worst endpoint:
  ``u_output_unit.rpt_tdata[58]$_DFFE_PP_/D``. With its driver
  (``hold277834``) disabled, the writer's setup of ``rpt_tready`` falls from
  2.45 to -18.06 ps at the rise and from 10.64 to -7.54 ps at the fall,
  before uncertainty, within 2.5 ps of the timer's figures of the next
  endpoints.
- The tool's own timer, in the same session, gives that endpoint a setup of
  -19.53 ps before uncertainty at the rise (arrival 265.38 ps, capture
  latency 308.01 ps, library setup 23.09 ps). The writer gives 2.45 ps, 22 ps
  more, from the same path.
- The difference does not come from inputs that switch together: with the
  tool's default of timing them together, the writer's ``grid_tready`` setup
  moved by 3.7 ps, so the writer follows the setting, and that of
  ``rpt_tready`` stayed at 2.45 ps either way.
- It does not come from the cells at the ends of the path. With the
  endpoint's driver (a hold buffer) swapped for a plain buffer, the writer
  read 3.94 ps and the timer -19.88 ps. With the hold buffer at the port
  swapped, the writer read -18.49 ps and the timer -40.47 ps. With the flop
  swapped from SDFHx1 to SDFHx2, the writer read -0.05 ps and the timer
  -21.97 ps. The gap stays at 22 to 24 ps.
- At the other endpoints the writer and the timer agree. Each of the 12
  endpoints with the least timer slack was timed alone, with the drivers of
  the other 73 disabled. At 11 of them the writer's rise and fall setup equal
  the timer's to 0.01 ps (for example ``rpt_tdata[56]``, a flop of the same
  type on the same clock leaf: -24.58 and -13.25 ps). Only
  ``rpt_tdata[58]`` differs: 2.45 and 10.64 ps against -19.53 and -14.57 ps.

The cause lies inside the writer, which gives this one endpoint a setup 22 to
25 ps above its own timer's; why this endpoint and no other was not found. It errs on the safe side for setup at the chip
level, by 22 ps on one input of 68. The models are not edited to hide it,
and the bound is unchanged, so ``make handoff`` fails on this figure, and so
does ``make test_handoff`` (below).

Changed arc
===========

``make test_handoff -o build/handoff/work/compare_SS.log`` ran the target's
commands on this run's SS model with the setup of ``grid_tready`` 10 ps
longer, against the block figures of this run::

    compare_timing_model: FAIL, grid_tready setup fall: model 22.08 ps, block 12.03 ps
    compare_timing_model: FAIL, grid_tready setup rise: model 16.60 ps, block 6.63 ps
    compare_timing_model: FAIL, rpt_tready setup fall: model 35.64 ps, block 17.43 ps
    compare_timing_model: FAIL, rpt_tready setup rise: model 27.45 ps, block 5.45 ps
    compare_timing_model: FAIL, 4 of 836 figures out of bounds, 0 missing

The changed arc is found. The target itself fails, as it also asks that no
other port fail, which ``rpt_tready`` breaks.

What was not checked
====================

- The TT and FF models were built and read back in sta, but not compared
  with the block.
- The clock tree path arcs keep the cell derate on their wires, as in
  handoff-2, and are not compared.
- The writer's arcs were not checked against its timer at endpoints other
  than the worst one of each input.
