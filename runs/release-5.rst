=========================================================================
release-5: release run of Griffon-CSD 1.2, SIGNOFF PASS and make handoff
=========================================================================

Release run release-5 is ``make signoff SIGNOFF_ARGS="--release -j 12"`` in
a fresh clone of commit 78bd97e whose ``build/`` started empty, on 2026-12-25
from 02:47 to 04:20 (93 min), followed in the same clone by ``make handoff``
(04:20 to 04:37) and ``make test_handoff``. Commit 78bd97e holds route-8, the
fix of signoff-7's scan enable net (e282f9f), and records signoff-7. The
clone sat beside the working tree, so the lock check had the locked limits
to compare.

The sign-off command ended::

  SIGNOFF PASS griffon_csd: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults

and ``make signoff`` exited 0, so the project's own checks passed too: grade,
floorplan and scan with the spare checks, routed layout, clock trunks (947
nets, none over 10 um below M6), SLVT share (13.35%), port register clocks,
gate-level scan shift through 29,024 flops in 12 chains and four-state reset,
equivalence in three steps, the bad-input tests of each, and ``bench_added``.
``make handoff`` and ``make test_handoff`` passed. Nothing is listed in
``signoff/pending`` or ``tb/pending``.

The final DEF's SHA-256 is
``43ce6f39666427050a0ad0d4844e50735513aef7239dab98592904d9050085bb``, the same
as route-8's in the working tree and the value in ``eco/release_1.2.sha256``,
from which the release 1.2.1 ECO starts.

Sign-off
========

``record`` passed, 17 of 17: every recorded figure of signoff-7 holds within
its bound on route-8.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-7 (route-7)
     - release-5 (route-8)
   * - clk_core setup, func, SS
     - +18.2 ps
     - +18.0 ps, ``rpt_tready`` to ``u_output_unit.rpt_tdata[3]``
   * - setup, shift, SS
     - +303.1 ps
     - +303.1 ps
   * - hold, func, SS / TT / FF
     - +26.5 / +15.7 / +9.5 ps
     - +26.5 / +15.7 / +9.5 ps
   * - hold, shift, FF
     - +9.5 ps
     - +9.5 ps, ``g_lane[8]`` ``port[2]`` to ``port[1]`` (scan input)
   * - electrical
     - 11 of 13, 85.3 ps on one scan enable net
     - 13 of 13, worst slew 72.9 ps at SS, 71.6 ps at FF on a spare tie net
   * - clock slew, TT
     - 25.4 ps
     - 25.4 ps
   * - IR drop VDD / VSS
     - 1.90% / 1.86%
     - 1.90% / 1.86%
   * - power, workload, TT
     - 130.08 mW
     - 130.08 mW
   * - judged DRC markers
     - 0
     - 0
   * - cells placed, wire length
     - 140,615, 910,713 um
     - 140,615, 910,714 um
   * - mutants, coverage
     - 28/30, 20/20; 98.0% / 97.0%
     - 28/30, 20/20; 98.0% / 97.0%
   * - ``bench_subframe_cycles``
     - 130,297
     - 130,297

Check times, in seconds from the start of the command: lock 0, size and
design 62, structure 74, bench 95, coverage 158, equiv 178, placement 235,
crossings 247, mutants 248, gatesim 515, grid 592, rtl 625, LVS 1,506, DRC
1,523, power 1,702, macros 2,336, IR 3,116, parasitics, electrical, slack and
corners 3,508 to 3,516, exceptions, clocks, sdc and constrained 4,673 to
4,675, routing 4,988.

Hand-off
========

``make handoff`` built the GDS, LEF, Liberty at SS, TT and FF, the netlists
with and without supply pins, the SPEF and the SDC of both modes, and read each
back. The models' clock-to-output tables were compared with the block at every
load index:

.. list-table::
   :header-rows: 1

   * - Corner
     - Judged figures within bounds
     - Beyond max_transition, not judged
   * - SS
     - 2,044 of 209 ports
     - 1,289
   * - TT
     - 2,097
     - 1,211
   * - FF
     - 2,196
     - 1,152

The worst clock-to-output differences were +1.94 ps late (``in_tready`` fall
at load index 2, SS) and -0.78 ps early (``rpt_tdata[9]`` rise at 4 fF, SS).
The functional view's timing check gave a worst slack of +18.19 ps (max) and
+26.55 ps (min). ``make test_handoff`` changed the ``grid_tready`` setup arc by
10 ps and the comparison failed on it, 2 of 2,044 figures, as it must.

Not run here: the hand-off views of the release 1.2.1 ECO layout.
