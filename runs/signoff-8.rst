=====================================================
signoff-8: releases 1.2 and 1.2.1 in one make signoff
=====================================================

Run signoff-8 was ``make signoff SIGNOFF_ARGS="--record -j 12"`` in a fresh
clone of commit 31d88e4 with ``build/`` empty, on 2026-12-25 from 13:11 to
16:09. It is the first run of the target in which it builds and judges the
delivered release 1.2.1 beside release 1.2. It built the route-8 layout again
(DEF SHA-256 ``43ce6f39...85bb``, equal to release-5's) and the eco-2 layout
on it (DEF SHA-256 ``b3823b33d8caa0cb51c20dc689d124dc92372076338cde55c9f8f557cdf7c79b``),
ran the own checks of both, then the sign-off command on each configuration.
Both ended::

   SIGNOFF PASS griffon_csd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS griffon_csd_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own check passed, each with its bad input: grade, the floorplan and
scan check, the routed check, clock trunks (947 nets, none over 10 um below
M6, on both layouts), SLVT share, port register clocks, gate-level scan shift
and four-state reset, equivalence in three steps (layout 4.9 s, gate 1.3 s,
RTL 17.3 s), ``bench_added``, ``test_eco_patch`` (exactly ``fe_cut_header``
and ``fe_cut_overlong`` fail on the release RTL, every run passes on the
copy, in both simulators), ``test_eco_reach``, ``test_eco_splice``,
``test_eco_check`` and ``eco_equivalence`` (layout step 5.1 s, RTL step
16.1 s).

Before the change
=================

Before commit 1029352, ``make signoff`` built neither the ECO layout nor
judged it. Run ``so_make_signoff_before`` was ``make signoff
SIGNOFF_ARGS="--only electrical -j 6"`` in a fresh clone of commit bc293b9,
which has the new target and still the patch of eco-1. The own checks passed,
release 1.2's electrical check passed 13 of 13, and the ECO configuration's
failed, so the target failed (``make: *** [Makefile:475: signoff] Error 1``)::

   FAIL  electrical   11 of 13 items passed, 1666 s
           fail slew/func/SS: 21 pins over; worst spare_core_02_nand2_0/B 0.08533 ns (at most 0.075), hold281962/A 0.08531 ns (at most 0.075)
   SIGNOFF FAIL griffon_csd_eco (not signed off): 0 passed; failed: electrical

In signoff-8 the same check on the eco-2 layout passed 13 of 13, with the
worst slew at SS (72.9 ps at ``g_lane[3].u_lane._2580_/Y``) the same as
release 1.2's, outside the patch.

Figures
=======

Power and IR drop are judged at SS (0.63 V, 100 C) from this run on, where
signoff-7 judged them at the command's default, TT (0.70 V, 25 C). The macros'
87 mW are fixed power in both, and the logic draws less at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-7, release 1.2
     - signoff-8, release 1.2
     - signoff-8, release 1.2.1
   * - clk_core setup, func, SS
     - +18.2 ps
     - +18.0 ps
     - +20.7 ps, ``rpt_tready`` to ``u_output_unit.rpt_tdata[3]``
   * - setup, shift, SS
     - +303.1 ps
     - +303.1 ps
     - +303.1 ps
   * - hold, func, SS / TT / FF
     - +26.5 / +15.7 / +9.5 ps
     - +26.5 / +15.7 / +9.5 ps
     - +26.5 / +15.7 / +9.5 ps
   * - hold, shift, FF
     - +9.5 ps
     - +9.5 ps
     - +9.5 ps, ``g_lane[8]`` ``port[2]`` to ``port[1]`` (scan input)
   * - electrical
     - 11 of 13 (route-7)
     - 13 of 13, worst 72.9 ps at SS
     - 13 of 13, worst 72.9 ps at SS; 71.6 ps at FF on a spare tie net
   * - IR drop VDD / VSS
     - 1.90% / 1.86% at TT (13.3 / 13.0 mV)
     - 1.93% / 1.88% at SS (12.1 / 11.9 mV)
     - 1.93% / 1.88% at SS (12.1 / 11.9 mV)
   * - power, workload
     - 130.08 mW at TT
     - 125.24 mW at SS
     - 125.24 mW at SS
   * - clock slew, TT
     - 25.4 ps
     - 25.4 ps
     - 25.4 ps
   * - judged DRC markers
     - 0
     - 0
     - 0
   * - cells synthesized / placed
     - 79,856 / 140,615
     - 79,856 / 140,615
     - 79,823 (the patched copy) / 140,615
   * - wire length
     - 910,713 um
     - 910,714 um
     - 910,960 um
   * - frozen: cells added, removed, moved, resized; nets rerouted
     -
     -
     - 0, 0, 0, 0; 21 (goal at most 21)
   * - SLVT share
     - 13.35%
     - 13.35%
     - the same cells
   * - mutants, all / control
     - 28 of 30 / 20 of 20
     - 28 of 30 / 20 of 20
     - 28 of 30 / 20 of 20
   * - coverage, lines / branches
     - 98.0% / 97.0%
     - 98.0% / 97.0%
     - 98.0% / 97.0%
   * - ``bench_subframe_cycles``
     - 130,297
     - 130,297
     - 130,297

The worst drop of each rail lies at clock buffers of the grid reader in the
middle of the band, as at TT. The worst setup path of release 1.2.1 is the
port budget path of release 1.2, 2.7 ps faster with the patch's wires beside
it. ``runs/signoff.csv`` holds the 15 figures of each configuration that the
command wrote; those of release 1.2 replace signoff-7's, with the power now at
SS.

Not run here: the release run of 1.2.1 with the release bars and ``make
handoff`` in the same clone. ``make handoff`` and ``make test_handoff``
passed on the eco-2 layout in the working tree of commit 31d88e4, with
2,044, 2,097 and 2,196 judged figures within bounds at SS, TT and FF.
