===============================
signoff-2: the block signs off
===============================

Run signoff-2 is ``signoff run signoff/griffon_csd.toml --record -j 12`` on
the layout of run route-3 (commit 48c892c, recorded at 1eb8963), started on
2026-12-23 at 11:41 and ended at 14:21, after 2 hours 40 minutes. It judged every check in both
modes, func and shift, at SS, TT and FF. It ended::

  SIGNOFF PASS griffon_csd: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

``signoff/pending`` is empty. The two failures of signoff-1, DRC and IR drop,
were mended in the power grid (record of run route-3).

Results
=======

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Items
     - Seconds
   * - ``lock``
     - PASS
     - 2 of 2 items passed
     - 0
   * - ``rebuilt``
     - N/A
     - no [[rebuilt]] view is listed
     - none
   * - ``frozen``
     - N/A
     - the configuration freezes nothing
     - none
   * - ``size``
     - PASS
     - 2 of 2 items passed
     - 128
   * - ``design``
     - PASS
     - 14 of 14 items passed
     - 128
   * - ``structure``
     - PASS
     - 6 of 6 items passed
     - 159
   * - ``bench``
     - PASS
     - 16 of 16 items passed
     - 171
   * - ``antenna``
     - N/A
     - the kit has no antenna rules
     - none
   * - ``coverage``
     - PASS
     - 3 of 3 items passed
     - 276
   * - ``equiv``
     - PASS
     - 6 of 6 items passed
     - 411
   * - ``mutants``
     - PASS
     - 2 of 2 items passed
     - 476
   * - ``placement``
     - PASS
     - 4 of 4 items passed
     - 686
   * - ``crossings``
     - PASS
     - 7 of 7 items passed
     - 1047
   * - ``gatesim``
     - PASS
     - 24 of 24 items passed
     - 1201
   * - ``lvs``
     - PASS
     - 7 of 7 items passed
     - 1482
   * - ``rtl``
     - PASS
     - 7 of 7 items passed
     - 1607
   * - ``grid``
     - PASS
     - 7 of 7 items passed
     - 1866
   * - ``drc``
     - PASS
     - 3 of 3 items passed
     - 3076
   * - ``power``
     - PASS
     - 4 of 4 items passed
     - 3746
   * - ``macros``
     - PASS
     - 11 of 11 items passed
     - 4408
   * - ``ir``
     - PASS
     - 2 of 2 items passed
     - 6141
   * - ``electrical``
     - PASS
     - 13 of 13 items passed
     - 6776
   * - ``parasitics``
     - PASS
     - 3 of 3 items passed
     - 6780
   * - ``slack``
     - PASS
     - 42 of 42 items passed
     - 6791
   * - ``corners``
     - PASS
     - 17 of 17 items passed
     - 6799
   * - ``exceptions``
     - PASS
     - 3 of 3 items passed
     - 9074
   * - ``constrained``
     - PASS
     - 19 of 19 items passed
     - 9075
   * - ``clocks``
     - PASS
     - 16 of 16 items passed
     - 9075
   * - ``sdc``
     - PASS
     - 23 of 23 items passed
     - 9076
   * - ``routing``
     - PASS
     - 6 of 6 items passed
     - 9402
   * - ``levels``
     - N/A
     - no macro is a hardened block with a gds and no netlist
     - none
   * - ``goals``
     - PASS
     - 1 of 1 items passed
     - 0
   * - ``faults``
     - N/A
     - no [[fault]] is listed for this run
     - none
   * - ``record``
     - N/A
     - 15 figures were written to runs/signoff.csv, not compared
     - none

Main figures
============

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-1
     - signoff-2
   * - setup slack, func at SS
     - +10.4 ps
     - +13.7 ps (``g_lane[3]`` port register to ``hold[61]``)
   * - hold slack at SS, TT, FF
     - +21.8, +13.8, +10.1 ps
     - +26.0, +15.6, +10.0 ps
   * - clock transition at TT
     - passes
     - 23.6 ps against 45 ps
   * - IR drop, VDD and VSS
     - 4.19%, 3.07%
     - 1.85%, 1.83%
   * - judged DRC markers
     - 1,564
     - 0 (96,837 in 15 rules that stock blocks break too, not judged)
   * - power on the workload (TT)
     - 210.5 mW
     - 210.7 mW, 177.5 mW of it in the macros
   * - cells placed
     - 139,585
     - 142,416
   * - mutants, all and control
     - 27 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - coverage, lines and branches
     - 98.0%, 96.9%
     - 98.0%, 97.0%
   * - RTL simulation time of the 12 runs
     - 33.8 s
     - 39.6 s (the sign-off command aims at 40 s)

Surviving mutants
=================

Two mutants survived, which the bars allow:

- 11: ``~scan_en`` stuck at 1 in the chip enable of the metric macro
  ``u_metric_store.g_crs[3].u_crs``, so the macro stays enabled in shift.
- 25: the gated clock of ``g_lane[13].u_lane.u_flag_gate`` inverted.

Commits 3d55877 and 100cce2 answered the survivors of signoff-1 (the same two
faults at other instances) with a shift window in the reset_min run and with
two assertions in the wrappers, ``idle_in_shift`` and ``rise_with_clock``.
Hand-made copies of those mutants fail the bench in Verilator by these
assertions. The sign-off command, however, simulates its mutants from a
netlist that it reads with assertions ignored, so the assertions cannot catch
them there. At the ports neither fault shows. Macro accesses in shift change
only memory words that a reset makes the design rewrite before it reads
them. The inverted flag gate loads the lane's flags half a cycle late, and the
search controller writes the lane's shadow only after the pass before has
loaded, so the flags take the same values. Both survivors stay listed as open.

Not run in this record: the project's own checks ran on the same layout at
09:45 (record of run route-3), before the full run, and were not repeated.
