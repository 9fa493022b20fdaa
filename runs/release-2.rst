=============================================================================
release-2: release run with the hand-off views, SIGNOFF PASS and make handoff
=============================================================================

Release run release-2 is ``make signoff SIGNOFF_ARGS="--release -j 12"`` in
a fresh clone of commit 3767412 whose ``build/`` started empty, on
2026-12-24 from 03:19 to 04:55 (95 min 31 s), followed in the same clone by
``make handoff`` (14 min 1 s) and ``make test_handoff``. The clone sat beside
the working tree, so the lock check had the locked limits to compare.

Release 1.0 (run release-1, tag v1.0) signed off the same layout, but its
``make handoff`` failed on the SS model's setup of ``rpt_tready``. Commits
1d9cc05, f3b4d92 and 3767412 change only the hand-off steps: the models take
their input setup and hold tables from the timer, and each corner's model is
compared with the block (record of run handoff-4). No design, constraint or
layout file changed, and release-2 repeats the whole release on that commit.

Correction (run handoff-5): this run's timing models time the input setup
with 4 fF on every output. The setup of ``rpt_tready`` grows with the load on
``rpt_tdata``, so these models are up to 22 ps optimistic for it at larger
loads, and release-2 does not release them. Release-3 (commit 3921ec7) times
the setup at the largest output load.

The sign-off command ended::

  SIGNOFF PASS griffon_csd: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults

``make handoff`` and ``make test_handoff`` passed. Nothing is listed in
``signoff/pending`` or ``tb/pending``.

Sign-off
========

Every check passed as in release-1, and ``record`` passed, 17 of 17: every
recorded figure equals its record (setup slack 0.026648 ns, hold slack
0.009291 ns, power 210.05 mW, wire 885,819 um, 79,922 synthesized cells). The
final DEF is the same byte for byte as that of signoff-4 and release-1
(SHA-256 ``e80cbb53…a31e``); the GDS differs from release-1's only in its
creation dates. The testbench's 12 runs took 15.3 s.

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
     - 59 to 82
   * - ``placement``, ``equiv``, ``coverage``, ``crossings``, ``mutants``
     - PASS
     - 4, 6, 3, 7 and 2 of as many
     - 178 to 301
   * - ``gatesim``, ``lvs``, ``rtl``
     - PASS
     - 24, 7 and 7 of as many
     - 540 to 667
   * - ``drc``, ``power``
     - PASS
     - 3 and 4 of as many
     - 1,432 and 1,637
   * - ``electrical``, ``parasitics``, ``slack``, ``corners``
     - PASS
     - 13, 3, 42 and 17 of as many
     - 2,990 to 3,001
   * - ``exceptions``, ``clocks``, ``constrained``, ``sdc``
     - PASS
     - 3, 16, 19 and 23 of as many
     - 4,123 to 4,124
   * - ``grid``, ``ir``, ``macros``, ``routing``
     - PASS
     - 7, 2, 11 and 6 of as many
     - 4,300 to 5,077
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
     - release-2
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
and hold +26.22 ps). The model step timed 272 input check tables at each
corner; the writer's own tables differ from them by at most 0.14 ps, except
the setup of ``rpt_tready`` (21.98 ps at SS, 12.97 ps at TT, 5.33 ps at FF),
as in run handoff-4. The three models are the same byte for byte as those of
handoff-4.

Each corner's model against the block, model less block:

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

    build/handoff/work/compare_SS.log:compare_timing_model: PASS, 836 figures of 209 ports within bounds; skipped rst_core_n rst_fe_n scan_out[*]
    build/handoff/work/compare_TT.log:compare_timing_model: PASS, 836 figures of 209 ports within bounds; skipped rst_core_n rst_fe_n scan_out[*]
    build/handoff/work/compare_FF.log:compare_timing_model: PASS, 836 figures of 209 ports within bounds; skipped rst_core_n rst_fe_n scan_out[*]
    handoff: 10 views in build/handoff

``make test_handoff`` then compared a copy of the SS model with the setup of
``grid_tready`` 10 ps longer::

    compare_timing_model: FAIL, grid_tready setup fall: model 22.08 ps, block 12.03 ps
    compare_timing_model: FAIL, grid_tready setup rise: model 16.60 ps, block 6.63 ps
    compare_timing_model: FAIL, 2 of 836 figures out of bounds, 0 missing
    handoff: the changed arc was found, as it must be

Surviving mutants
=================

Mutants 11 and 25 survive, as in signoff-2 to release-1, for the reason given
in the record of run signoff-4.

Tag
===

No tag marks this run, for the reason in the correction above. The tag v1.0
stays on the commit that records release-1.
