==========================================================
signoff-3: clean-checkout sign-off of 8323c05, one failure
==========================================================

Run signoff-3 is ``make signoff SIGNOFF_ARGS="--record -j 12"`` in a fresh
clone of commit 8323c05 whose ``build/`` started empty. It rebuilt the grade,
synthesis and the flow to the GDS, ran the project's own checks, then the
sign-off command on the same layout. It ended::

  SIGNOFF FAIL griffon_csd: 26 passed; failed: crossings; not applicable:
  lock, frozen, antenna, rebuilt, levels, faults, record

The first command, at 17:25 on 2026-12-23, asked for ``--record --release``.
It built the layout and passed every own check, and the sign-off command then
refused the pair of options (``SIGNOFF ERROR: CI and releases compare figures
with the record; write it in a run of your own``). The second command, at
17:53, found the layout up to date, ran the own checks again and then the
command, from 18:05 to 20:25 (8,395 s). Both commands ran in the same clone,
so the layout is the one that the clean checkout built.

The lock check had nothing to compare in this clone, whose parent folder holds
no lock copy. ``signoff run --only lock`` passed in the working tree at commit
ea627b7, and CI runs it on every landing.

Results
=======

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Items
     - Seconds
   * - ``size``, ``design``, ``structure``
     - PASS
     - 2, 14 and 6 of as many
     - 109 to 127
   * - ``bench``
     - PASS
     - 16 of 16
     - 146
   * - ``coverage``, ``mutants``, ``equiv``
     - PASS
     - 3, 2 and 6 of as many
     - 266 to 426
   * - ``gatesim``, ``rtl``, ``lvs``
     - PASS
     - 24, 7 and 7 of as many
     - 1,096 to 1,855
   * - ``crossings``
     - FAIL
     - 6 of 7
     - 2,042
   * - ``placement``, ``drc``, ``grid``, ``power``
     - PASS
     - 4, 3, 7 and 4 of as many
     - 2,519 to 5,320
   * - ``corners``, ``parasitics``, ``slack``, ``electrical``, ``macros``
     - PASS
     - 17, 3, 42, 13 and 11 of as many
     - 5,081 to 5,738
   * - ``ir``
     - PASS
     - 2 of 2
     - 7,028
   * - ``exceptions``, ``constrained``, ``clocks``, ``sdc``, ``routing``
     - PASS
     - 3, 19, 16, 23 and 6 of as many
     - 8,004 to 8,395
   * - ``goals``
     - PASS
     - 3 of 3, with the die area 130,580 um² (130,500 to 130,600)
     - 0

The project's own checks passed in both commands on this layout, each with
its bad-input test: grade, floorplan and scan, routed layout, clock trunks
(0 of 1,021 nets), SLVT share (12.78%), port register clocks, scan shift and
four-state reset at gate level, and equivalence in two steps.

The failure
===========

::

  fail synchroniser/u_fe_ingress.core_ready: u_fe_ingress.core_ready to
  u_fe_ingress.core_ready_sync.stage1: stage 1 of 2 must feed one flip-flop of
  its own clock and nothing else, and feeds scan_out[11],
  u_fe_ingress.core_ready_sync.stage2

Scan chain 11 ended on the first stage of the core-ready synchronizer, so
``scan_out[11]`` loaded it. The stitch takes a first stage to be a flop of a
synchronizer whose D comes from outside it, and moves such a flop away from
the chain's end. Synthesis puts an inverter inside the synchronizer in front
of the first stage of a QN flop, so the D of this stage came from inside and
the stage was missed. The floorplan check used the same rule and passed. In
route-3 the chain happened to end elsewhere.

Commit 16fbdf1 follows D back through buffers and inverters in both the
stitch and the check (13 first stages), and ends each chain on its last flop
that is no first stage. The check fails on the place.def of signoff-3 and
passes on a placement with the fix. ``signoff --only
crossings,structure,slack,electrical,clocks`` on the layout of 16fbdf1 passed
crossings (7 of 7), structure, slack and clocks, and failed electrical: five
clock-gate SE pins on the scan_en tree reached 77.5 ps against 75 ps at SS on
the routed wires. The scan_en tree is kept from the repairs after the clock
tree, so it got no repair on routes. Commit 456989b gives that tree's repair
the routing stage's 10% slew margin. On its layout (route-4), ``signoff
--only electrical,slack`` passed: 13 of 13 and 42 of 42 items, setup
+26.6 ps, hold +9.3 ps. The full run of route-4 is still to come.

Main figures
============

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2 (route-3, 48c892c)
     - signoff-3 (8323c05)
   * - setup slack, func at SS
     - +13.7 ps
     - +12.2 ps
   * - hold slack at SS, TT, FF
     - +26.0, +15.6, +10.0 ps
     - +24.6, +14.8, +9.7 ps
   * - setup slack, shift at SS
     - +265.3 ps
     - +263.4 ps
   * - clock transition at TT
     - 23.6 ps
     - 24.3 ps
   * - IR drop, VDD and VSS
     - 1.85%, 1.83%
     - 2.18%, 2.40%
   * - judged DRC markers
     - 0
     - 0 (107,543 in rules that stock blocks break too, not judged)
   * - power on the workload (TT)
     - 210.7 mW
     - 210.5 mW, 177.5 mW of it in the macros
   * - cells placed
     - 142,416
     - 139,199
   * - wire
     - 964,957 um
     - 890,890 um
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
     - 39.6 s
     - 30.1 s

The IR drop rose with the new placement and stays under 2.5%. Its worst
points are in the middle band: VDD at ``g_lane[0].u_lane.term_i[4]`` and VSS
at a clock leaf buffer of lane 9.

Surviving mutants
=================

The same two mutants survive as in signoff-2, at the same instances: 11, the
chip enable of ``u_metric_store.g_crs[3].u_crs`` left ungated by ``scan_en``,
and 25, the gated clock of ``g_lane[13].u_lane.u_flag_gate`` inverted.
Neither changes a port, and the bench cannot reach inside the block. The
wrapper assertions ``idle_in_shift`` and ``rise_with_clock`` catch both in
the project's own runs, but the command simulates its mutants with assertions
ignored. Both stay listed as survivors.

Not run
=======

The hand-off views of this layout were built in run handoff-2 in another
folder, from the same DEF byte for byte. The release bars were not run.
