==============================================
handoff-2: timing models of the 8323c05 layout
==============================================

Run handoff-2 built the hand-off views again for the layout of commit 8323c05,
in which placement no longer keeps the global placer's repair passes. The flow
stages were not rerun (``make handoff -o build/flow/eco/eco.odb -o
build/flow/final/griffon_csd.def -o build/flow/final/griffon_csd.gds``, 4
threads). On this layout the first build failed the comparison of the SS model
with the block in five figures::

    compare_timing_model: FAIL, grid_tdata[18] clock_to_output rise: model 594.00 ps, block 599.46 ps
    compare_timing_model: FAIL, grid_tdata[55] clock_to_output rise: model 628.96 ps, block 635.18 ps
    compare_timing_model: FAIL, rpt_tdata[20] clock_to_output fall: model 547.44 ps, block 553.27 ps
    compare_timing_model: FAIL, rpt_tdata[20] clock_to_output rise: model 558.50 ps, block 565.03 ps
    compare_timing_model: FAIL, rpt_tready setup rise: model 53.99 ps, block 43.36 ps

Causes
======

Output load of the comparison
-----------------------------

The model writer gives each output the capacitance of its net inside the
block (``rpt_tdata[20]`` 4.18 fF, ``grid_tdata[55]`` 6.21 fF) and indexes the
clock-to-output tables by that plus the load outside. The first index point
is the pin's own capacitance. A timer adds the pin's capacitance to the load,
so sta at the top reads ``rpt_tdata[20]`` at 8.185 fF::

       Cap     Slew    Delay     Time   Description
     8.185   40.196  568.799  568.799 ^ u/rpt_tdata[20] (griffon_csd)

The comparison looked the tables up at the bare 4 fF, which lies at or below
the first index point, and so read the model 4 to 10 ps too early. On route-3
the output nets inside the block were small (0.19 fF at the worst port), and
the error was hidden. On this layout the drivers of the east outputs stand
further from their pins (up to 7.2 fF, median 1.5 fF). Read as the top reads
it, the first model was pessimistic, not optimistic, by up to 5.1 ps
(``grid_tdata[55]`` rise 640.26 ps against 635.18 ps).

Derates on the wires
--------------------

The writer leaves the derates off the clock-to-output arcs, and
``scripts/handoff_liberty.py`` applied the late cell derate (1.1235) to the
whole arc. Sign-off derates late wires by 1.05, and the path of
``grid_tdata[55]`` holds about 63 ps of wire delay in the clock tree and the
output net. At an external load of
0 fF the model read 632.98 ps for ``grid_tdata[55]`` rise, where the layout
tool's own timing with the derates of the constraints gave 627.53 ps.

Inputs that switch together
---------------------------

The layout tool times the inputs of a gate that carry the same signal as
switching together, and adds delay for it. Sign-off's timer does not. On this
layout ``rpt_tready`` reaches inputs B1 and C2 of one OAI322 cell, where the
tool added 3.3 ps before derating::

    B1 v -> Y ^
    Inputs that switch together: delay 3.301, slew 1.965

With the setting left on, the writer's hold of ``grid_tready`` (fall) read
260.54 ps against 254.31 ps in the block, and that of ``rpt_tready`` 241.95 ps
against 238.19 ps. With it off, the tool's timing of the block agrees with
sta's to 0.1 ps at every port checked.

Fixes
=====

- The model session calls ``time_inputs_apart`` before it writes the model,
  which times the inputs of a gate one at a time, as sign-off does.
- The model session also times every output at the constraints' load and an
  ideal clock edge, once with the derates and once without them, into
  ``arrivals.tsv``. ``scripts/handoff_liberty.py`` still scales each
  clock-to-output table by the cell derate, and then takes off what that
  derate put on the wires of the path, which is the cell derate times the
  arrival without derates less the arrival with them. The early side has the
  same derate on cells and wires, so its credit is about 0.
- ``scripts/compare_timing_model.py`` adds the pin's own capacitance to the
  4 fF load, the high end of the pin's range for late arcs and the low end for
  early arcs, as sta does. Its figures now equal sta's timing of the model at
  the top to 0.01 ps for the three ports above.

The bounds are unchanged. A missing uncertainty still moves a setup or hold
figure by 25 ps. A missing derate in the model session makes its credit
equal to the whole derate, 60 to 75 ps, and a missing derate in the
constraints stops ``handoff_liberty.py``.

Comparison at SS
================

.. list-table::
   :header-rows: 1

   * - Figure
     - Ports
     - Model less block, first build
     - Model less block, after the fixes
     - Bound
   * - Setup
     - 68
     - -0.16 to +10.63 ps
     - -0.16 to +10.63 ps
     - ±5 ps
   * - Hold
     - 68
     - -0.16 to +6.23 ps
     - -0.16 to +0.06 ps
     - -1 to +10 ps
   * - Late clock-to-output
     - 141
     - -6.53 to +4.66 ps
     - +0.14 to +0.88 ps
     - ±5 ps
   * - Early clock-to-output
     - 141
     - -9.94 to -0.28 ps
     - -0.71 to -0.05 ps
     - -10 to +1 ps

The comparison still fails on one figure::

    compare_timing_model: FAIL, rpt_tready setup rise: model 53.99 ps, block 43.36 ps
    compare_timing_model: FAIL, 1 of 836 figures out of bounds, 0 missing

Setup of rpt_tready
===================

The writer's raw setup of ``rpt_tready`` (rise) is 28.99 ps, 53.99 ps with the
25 ps uncertainty. The layout tool's own path timing of the same session does
not reach it: 43.44 ps with the inputs timed one at a time (sta: 43.36 ps),
47.90 ps with them switching together, both at the worst endpoint
``u_output_unit.rpt_tdata[13]$_DFFE_PP_/D``. The writer's figure did not move
when the inputs were timed apart, when the port budgets were replaced by a
delay of 0 against clk_core, or when the case on ``scan_en`` was taken off in
the session. The fall setup is 2.5 ps high as well. The error lies on the safe
side for setup at the top, but it is outside the bound, and its cause was not
found, so the bound was left as it is.

Changed arc
===========

``make test_handoff`` needs a passing comparison and so did not run. Its
commands were run by hand on the new SS model (10 ps more setup on
``grid_tready``, block figures of this run)::

    compare_timing_model: FAIL, grid_tready setup fall: model 51.67 ps, block 41.62 ps
    compare_timing_model: FAIL, grid_tready setup rise: model 55.36 ps, block 45.32 ps
    compare_timing_model: FAIL, rpt_tready setup rise: model 53.99 ps, block 43.36 ps
    compare_timing_model: FAIL, 3 of 836 figures out of bounds, 0 missing

The changed arc is found. The target's own test also asks that no other port
fail, which ``rpt_tready`` breaks until its setup is resolved.

What was not checked
====================

- The clock tree path arcs keep the cell derate on their wires, which makes
  the late insertion delay a few ps high. They are not compared.
- The TT and FF models were rebuilt in the same way and read back in sta, but
  not compared with the block.
- The credit is measured at the 4 fF load. At larger loads the added delay is
  the driver's and takes the cell derate, which is right, but the wire share
  of a long output net was not checked there.
- The hand-off SDC read in sta gave the same slacks as the first build
  (functional setup +10.52 ps and hold +24.59 ps, shift setup +440.93 ps).
