========================================================
release-1: release run of Griffon-CSD 1.0, SIGNOFF PASS
========================================================

Release run release-1 is ``make signoff SIGNOFF_ARGS="--release -j 12"`` in
a fresh clone of commit c73862e whose ``build/`` started empty, on
2026-12-23 and 24 from 23:31 to 01:01 (90 min), followed by ``make
handoff`` in the same clone (7 min 39 s). The clone sat beside the working
tree, so the lock check had the locked limits to compare. The commits after
c73862e change records and documents only.

The release bars were on. The command refuses ``--record`` together with
``--release`` (``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``, seen in signoff-3), so the figures
were recorded by signoff-4 and this run compared its own with them. It
ended::

  SIGNOFF PASS griffon_csd: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults

Nothing is listed in ``signoff/pending`` or ``tb/pending``.

Results
=======

Every check passed as in signoff-4, and ``record`` passed as well: all 15
recorded figures were measured again within the command's bounds, and every
one of them equals its record (setup slack 0.026648 ns, hold slack
0.009291 ns, power 210.05 mW, wire 885,819 um, 79,922 synthesized cells).
Of all the run's figures, only the testbench time differs from signoff-4
(15.6 s against 18.6 s). The final DEF is the same byte for byte as
signoff-4's; the GDS differs only in the creation dates of its library and
its 442 cells.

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
     - 60 to 82
   * - ``equiv``, ``coverage``, ``mutants``
     - PASS
     - 6, 3 and 2 of as many
     - 192 to 250
   * - ``grid``, ``placement``, ``gatesim``, ``rtl``, ``lvs``, ``macros``,
       ``crossings``
     - PASS
     - 7, 4, 24, 7, 7, 11 and 7 of as many
     - 420 to 821
   * - ``drc``
     - PASS
     - 3 of 3
     - 1,323
   * - ``power``, ``ir``, ``routing``
     - PASS
     - 4, 2 and 6 of as many
     - 2,853 to 3,424
   * - ``parasitics``, ``electrical``, ``slack``, ``corners``
     - PASS
     - 3, 13, 42 and 17 of as many
     - 3,687 to 3,703
   * - ``exceptions``, ``constrained``, ``clocks``, ``sdc``
     - PASS
     - 3, 19, 16 and 23 of as many
     - 4,755 to 4,757
   * - ``goals``, ``record``
     - PASS
     - 3 of 3 (die area 130,580 um²) and 17 of 17
     - 0

The project's own checks passed in the same command, each with its bad-input
test, as in signoff-4.

Release figures
===============

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
   * - clk_core setup slack at SS, func and shift
     - +26.6 ps and +294.3 ps (period 740.7 ps, 1.35 GHz)
   * - hold slack at SS, TT and FF
     - +25.3, +15.4 and +9.3 ps
   * - clock transition at TT; port register skew at SS, clk_core
     - 25.0 ps; 9.7 ps (bar 37.0 ps)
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
and hold +26.22 ps). The target then failed, as in run handoff-3 and with the
same figures, on the SS model's setup of ``rpt_tready``::

    compare_timing_model: FAIL, rpt_tready setup fall: model 35.64 ps, block 17.43 ps
    compare_timing_model: FAIL, rpt_tready setup rise: model 27.45 ps, block 5.45 ps
    compare_timing_model: FAIL, 2 of 836 figures out of bounds, 0 missing

Every other figure lies in its bound (setup -0.11 ps at worst, hold -0.22 to
+0.02 ps, clock-to-output -0.67 to +0.94 ps). The cause is in the model
writer and is traced to one endpoint in the record of run handoff-3. The model
errs on the safe side for setup at the chip level, and is released as built.

Surviving mutants
=================

Mutants 11 and 25 survive, as in signoff-2 to signoff-4, for the reason given
in the record of run signoff-4.
