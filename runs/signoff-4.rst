===========================================================
signoff-4: clean-checkout sign-off of 8ca41d3, SIGNOFF PASS
===========================================================

Run signoff-4 is ``make signoff SIGNOFF_ARGS="--record -j 12"`` in a fresh
clone of commit 8ca41d3 whose ``build/`` started empty, on 2026-12-23 from
21:59 to 23:29 (89 min 44 s). The clone sat beside the working tree, so the
lock check had the locked limits to compare. It rebuilt the grade, synthesis
and the flow to the GDS (4 min 14 s), ran the project's own checks, then the
sign-off command on the same layout (about 79 min). It ended::

  SIGNOFF PASS griffon_csd: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

The command wrote its figures to ``runs/signoff.csv``, which this record
brings into the repository.

Commit 8ca41d3 has the same flow inputs as commit 456989b, and the clean
checkout built the route-4 layout again: the flow's figures after the ECO
equal route-4's (setup +18.1 ps, hold +25.8 ps at SS and +9.3 ps at FF,
135,721 cells, 0 router markers). The burn-down of signoff-3's failure thus
closed with two fixes, each at its cause: the chain end (16fbdf1) and the
scan_en tree's slew margin (456989b).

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
     - 2 of 2
     - 0
   * - ``size``, ``design``, ``structure``
     - PASS
     - 2, 14 and 6 of as many
     - 56 to 69
   * - ``bench``
     - PASS
     - 16 of 16
     - 77
   * - ``coverage``, ``equiv``, ``mutants``
     - PASS
     - 3, 6 and 2 of as many
     - 180 to 246
   * - ``grid``, ``gatesim``, ``crossings``, ``rtl``, ``lvs``
     - PASS
     - 7, 24, 7, 7 and 7 of as many
     - 504 to 707
   * - ``drc``, ``placement``, ``macros``, ``power``
     - PASS
     - 3, 4, 11 and 4 of as many
     - 1,251 to 2,581
   * - ``electrical``, ``parasitics``, ``slack``, ``corners``
     - PASS
     - 13, 3, 42 and 17 of as many
     - 2,852 to 2,864
   * - ``exceptions``, ``constrained``, ``clocks``, ``sdc``
     - PASS
     - 3, 19, 16 and 23 of as many
     - 4,059 to 4,061
   * - ``ir``, ``routing``
     - PASS
     - 2 and 6 of as many
     - 4,394 and 4,746
   * - ``goals``
     - PASS
     - 3 of 3, with the die area 130,580 um² (130,500 to 130,600)
     - 0

Not applicable, with the command's reasons: ``frozen`` (the configuration
freezes nothing), ``antenna`` (the kit has no antenna rules), ``rebuilt`` (no
view is listed), ``levels`` (no macro is a hardened block), ``faults`` (none
listed) and ``record`` (figures written, not compared, since this run writes
them).

The project's own checks passed in the same command, each with its bad-input
test: grade, floorplan and scan, routed layout, clock trunks (0 of 931 nets
over 10 um below M6), SLVT share (13.68% of instances), port register clocks,
scan shift and four-state reset at gate level, and equivalence in two steps.

Main figures
============

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-3 (8323c05)
     - signoff-4 (8ca41d3)
   * - setup slack, func at SS
     - +12.2 ps
     - +26.6 ps
   * - hold slack at SS, TT, FF
     - +24.6, +14.8, +9.7 ps
     - +25.3, +15.4, +9.3 ps
   * - setup slack, shift at SS
     - +263.4 ps
     - +294.3 ps
   * - clock transition at TT
     - 24.3 ps
     - 25.0 ps
   * - port register skew at SS, clk_core
     - not kept
     - 9.7 ps (bar 37.0 ps)
   * - IR drop, VDD and VSS
     - 2.18%, 2.40%
     - 2.07%, 2.34%
   * - judged DRC markers
     - 0
     - 0 (105,598 in rules that stock blocks break too, not judged)
   * - power on the workload (TT)
     - 210.5 mW, 177.5 mW of it in the macros
     - 210.1 mW, 177.5 mW of it in the macros
   * - cells placed
     - 139,199
     - 135,721
   * - standard-cell area
     - 20,552 um²
     - 20,372 um²
   * - wire
     - 890,890 um
     - 885,819 um
   * - die area
     - 130,580 um²
     - 130,580 um²
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - coverage, lines and branches
     - 98.0%, 97.0%
     - 98.0%, 97.0%
   * - RTL simulation time of the 12 runs
     - 30.1 s
     - 18.6 s

The testbench time fell on this machine, which ran the whole command in 79
minutes against 140 for signoff-3; the runs and their checks are those of
signoff-3. The IR drop's worst points are in the middle band: VDD at a clock
leaf buffer of lane 0 and VSS at a cell of lane 9.

Surviving mutants
=================

The same two mutants survive as in signoff-2 and signoff-3, at the same
instances: 11, the chip enable of ``u_metric_store.g_crs[3].u_crs`` left
ungated by ``scan_en``, and 25, the gated clock of
``g_lane[13].u_lane.u_flag_gate`` inverted. Neither changes a port, and the
bench cannot reach inside the block. The wrapper assertions
``idle_in_shift`` and ``rise_with_clock`` catch both in the project's own
runs, but the command simulates its mutants with assertions ignored. Both
stay listed as survivors.

Not run
=======

The release bars were not on in this run: the command refuses ``--record``
together with ``--release``, so the release run is a run of its own. The
hand-off views of this layout were built in run handoff-3, in another folder,
from the same flow results.
