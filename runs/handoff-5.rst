===================================================================
handoff-5: the input checks at the largest output load, cause found
===================================================================

Run handoff-5 is ``make handoff`` and ``make test_handoff`` at commit 3921ec7
in the working tree, on the flow database of the released layout (the final
DEF is the same byte for byte as that of signoff-4, release-1 and release-2),
on 2026-12-24 from 05:57 to 06:09 (11 min 7 s). Both passed. The release run
release-3 repeats it from a clean checkout.

The setup of ``rpt_tready``
===========================

Runs handoff-3 and handoff-4 found the model writer's setup of ``rpt_tready``
22.0 ps above the layout tool's timer at SS, at one endpoint,
``u_output_unit.rpt_tdata[58]``, and took it for an error of the writer. It
is not one. The last gates of that path are a ``NAND2xp33`` (``_05789_``)
and an ``A2O1A1Ixp33`` (``_07949_``). The NAND's other input is the net of the
output register ``rpt_tdata[58]``, which also drives the output port, since
the register holds its word while ``rpt_tready`` is low. The port's load sets
the slew of that net, the NAND's output takes the larger of its inputs'
slews, and every later delay on the path grows with it. In a scratch session
of the layout tool, with ``rpt_tready`` timed to that endpoint alone and
every output at one load, the setup before uncertainty was:

.. list-table::
   :header-rows: 1

   * - Load on every output
     - 4 fF
     - 23 fF
     - 46 fF
     - 92.16 fF
   * - Setup of ``rpt_tready`` (rise) at ``rpt_tdata[58]``
     - -19.53 ps
     - -12.35 ps
     - -5.64 ps
     - +2.57 ps

The writer's figure is +2.45 ps: the writer times the setup with the outputs
at the largest load of the model's tables (92.16 fF for these outputs). This
explains the probes of run handoff-4 too: feeding the ``A2O1A1Ixp33``
straight from the port removed the NAND and its loaded input from the path.

A Liberty model can't tie an input's check to another pin's load. So the
model must hold the input checks at the worst load in its range, as the
writer does for setup. Run handoff-4's timed tables used the constraints' 4
fF instead, which would have made the SS setup of ``rpt_tready`` up to 22 ps
optimistic for a chip that loads ``rpt_tdata`` more heavily; release-2 was
built with them.

What changed
============

- The model step (``flow/handoff_model.tcl``) times the setup tables with
  each output at the largest load of its own tables in the model (92.16 fF
  on 113 outputs, 184.32 fF on 36, 368.64 fF on 4), and the hold tables with
  no load outside the block. The timed tables now agree with the writer's at
  every point of all 272 tables of each corner: by 0.18 ps at most at SS,
  0.13 ps at TT and 0.14 ps at FF.
- The comparison (``scripts/compare_timing_model.py`` and
  ``scripts/block_port_timing.tcl``) times the block's input checks at the
  same loads, and the outputs at the constraints' 4 fF as before.

Comparison with the block
=========================

Model less block:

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
     - -0.11 to +1.46 ps
     - -0.16 to +1.00 ps
     - -0.15 to +0.55 ps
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

    compare_timing_model: input setup with each output at its largest load in the model (92.16 to 368.64 fF), hold with none
    compare_timing_model: PASS, 836 figures of 209 ports within bounds; skipped rst_core_n rst_fe_n scan_out[*]

The largest setup difference is that of ``rpt_tready`` at SS: the model
gives 27.57 ps and the open timer 26.11 ps at the rise (35.79 and 34.58 ps
at the fall). At the constraints' 4 fF the block's own setup of
``rpt_tready`` is 5.45 ps, so the model is up to 22 ps pessimistic there.
``make test_handoff`` found the changed ``grid_tready`` arc and passed.

Outputs at other loads
======================

By hand, not in the target: the SS model's clock-to-output arcs were also
compared with the block at 23 and 46 fF on every output (scratch copies of
the comparison's constraints with another ``set_load``). The late arcs
differed by -1.69 to +2.96 ps and the early ones by -2.13 to +0.20 ps, within
the bounds. A third run, at 92.16 fF, was broken off by an edit of its timing
script and gave no figures.

What was not checked
====================

- The resets' setup arcs and the clock tree path arcs are the writer's and
  are not compared.
- The input checks were timed at the outputs' largest loads (setup) and at
  no load (hold) only. Loads between them were timed for the setup of
  ``rpt_tready`` alone (the table above), where it lay below the model's.
- The clock-to-output arcs were compared at 4 fF in the target, and at 23
  and 46 fF by hand at SS only.
