==========================================================================
release-3: release run of Griffon-CSD 1.0.1, SIGNOFF PASS and make handoff
==========================================================================

Release run release-3 is ``make signoff SIGNOFF_ARGS="--release -j 12"`` in
a fresh clone of commit 3921ec7 whose ``build/`` started empty, on
2026-12-24 from 06:09 to 07:37 (88 min 12 s), followed in the same clone by
``make handoff`` (11 min 15 s) and ``make test_handoff``. The clone sat beside the working
tree, so the lock check had the locked limits to compare.

Since release-1 (tag v1.0) only the hand-off steps changed (commits 1d9cc05
to 3921ec7): the models' input setup and hold tables are timed at the load
extremes, and each corner's model is compared with the block (records of runs
handoff-4 and handoff-5). No design, constraint or layout file changed.

The sign-off command ended::

  SIGNOFF PASS griffon_csd: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults

``make handoff`` and ``make test_handoff`` passed.

Nothing is listed in ``signoff/pending`` or ``tb/pending``.

Sign-off
========

Every check passed as in release-1 and release-2, and ``record`` passed, 17
of 17: every recorded figure equals its record (setup slack 0.026648 ns, hold
slack 0.009291 ns, power 210.05 mW, wire 885,819 um, 79,922 synthesized
cells). The final DEF is the same byte for byte as that of signoff-4,
release-1 and release-2 (SHA-256 ``e80cbb53…a31e``). The testbench's 12 runs
took 18.0 s.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Items
     - Seconds
   * - ``lock``
     - PASS
     - 2 of 2
     - 0
   * - ``size``, ``design``, ``structure``, ``bench``
     - PASS
     - 2, 14, 6 and 16 of as many
     - 60 to 85
   * - ``equiv``, ``coverage``, ``mutants``, ``crossings``
     - PASS
     - 6, 3, 2 and 7 of as many
     - 210 to 357
   * - ``placement``, ``gatesim``, ``rtl``
     - PASS
     - 4, 24 and 7 of as many
     - 470 to 699
   * - ``drc``, ``lvs``, ``grid``
     - PASS
     - 3, 7 and 7 of as many
     - 1,360 to 2,054
   * - ``electrical``, ``parasitics``, ``slack``, ``corners``
     - PASS
     - 13, 3, 42 and 17 of as many
     - 2,575 to 2,584
   * - ``power``, ``ir``
     - PASS
     - 4 and 2 of as many
     - 3,332 and 3,799
   * - ``exceptions``, ``constrained``, ``clocks``, ``sdc``, ``macros``,
       ``routing``
     - PASS
     - 3, 19, 16, 23, 11 and 6 of as many
     - 4,274 to 4,614
   * - ``goals``, ``record``
     - PASS
     - 3 of 3 (die area 130,580 um²) and 17 of 17
     - 0

The project's own checks passed in the same command, each with its bad-input
test, as in release-1.

Release figures
===============

The figures are those of release-1, since the layout is the same:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1
   * - clk_core setup slack at SS, func and shift
     - +26.6 ps and +294.3 ps (period 740.7 ps, 1.35 GHz)
   * - hold slack at SS, TT and FF
     - +25.3, +15.4 and +9.3 ps
   * - IR drop, VDD and VSS
     - 2.07% and 2.34% (at most 2.5%)
   * - judged DRC markers
     - 0
   * - power on the workload at TT
     - 210.1 mW, 177.5 mW of it in the macros
   * - cells synthesized and placed
     - 79,922 and 135,721
   * - die
     - 316.926 x 412.020 um (130,580 um²)
   * - mutants, all and control
     - 28 of 30, 20 of 20
   * - coverage, lines and branches
     - 98.0%, 97.0%

Hand-off views
==============

``make handoff`` in the release clone built every view and read each one
back: the LEF and GDS in KLayout (PASS), the netlist with supply pins
(1,506,905 instances, all supplied), and the models, netlist, SPEF and SDC in
sta (functional setup +26.62 ps and hold +25.29 ps; shift setup +426.84 ps
and hold +26.22 ps). The model step timed the 272 input check tables of each
corner, the setup with each output at the largest load of its tables and the
hold with none; the writer's tables differ from them by at most 0.18 ps (SS),
0.13 ps (TT) and 0.14 ps (FF). The three models are the same byte for byte
as those of run handoff-5.

Each corner's model against the block, model less block (input setup at the
largest output loads, hold at none, outputs at 4 fF):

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

    compare_timing_model: PASS, 836 figures of 209 ports within bounds; skipped rst_core_n rst_fe_n scan_out[*]

(the same line for SS, TT and FF). ``make test_handoff`` then compared a copy
of the SS model with the setup of ``grid_tready`` 10 ps longer::

    compare_timing_model: FAIL, grid_tready setup fall: model 22.08 ps, block 12.03 ps
    compare_timing_model: FAIL, grid_tready setup rise: model 16.60 ps, block 6.63 ps
    compare_timing_model: FAIL, 2 of 836 figures out of bounds, 0 missing
    handoff: the changed arc was found, as it must be

Surviving mutants
=================

Mutants 11 and 25 survive, as in signoff-2 to release-2, for the reason given
in the record of run signoff-4.

Tag
===

The annotated tag v1.0.1, "Griffon-CSD 1.0.1", marks the commit that records
this run. The tag v1.0 stays on the commit that records release-1.
