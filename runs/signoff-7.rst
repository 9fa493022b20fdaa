==================================================
signoff-7: release 1.2 fails on one scan_en net
==================================================

Run signoff-7 was ``make signoff SIGNOFF_ARGS="--record -j 12"`` in a fresh
clone of commit dbaddbb with ``build/`` empty, on 2026-12-25 from 01:08 to
02:50. It built the route-7 layout again (DEF SHA-256 ``aa1c1f9a...``, equal
to route-7's), ran the project's own checks, and then the sign-off command
with every check. The command ended::

   SIGNOFF FAIL griffon_csd (not signed off): 27 passed; failed: electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed in the same command: grade and its bad input, the
floorplan and scan check (with the spare checks) and its three bad inputs, the
routed check, clock trunks (947 nets, none over 10 um below M6), SLVT share,
port register clocks, gate-level scan shift and four-state reset with their bad
inputs, equivalence in three steps (layout 5 s, gate 1 s, RTL 20 s) with the
bad netlist and bad gate found unequal, and ``bench_added``.

Failure
=======

::

   FAIL  electrical   11 of 13 items passed, 3530 s
           fail slew/func/SS: 3 pins over; worst rebuffer227798/A 0.08532 ns (at most 0.075)
           fail slew/shift/SS: 3 pins over; worst rebuffer227798/A 0.08532 ns (at most 0.075)

The three pins lie on one net of the scan enable tree, driven by
``rebuffer227757``, an ``INVxp33`` at (140.1, 250.6) um in the pin channel
above the band. Case analysis holds ``scan_en`` in both modes, so the flow's
timer gives these nets no slew; the clock tree stage repairs the tree once
without the case analysis, with a 10% margin, and keeps its cells from later
repair. The routed wires then took this net past the limit. Route-8 (commit
e282f9f) repairs it in the routed ECO stage: drivers of the tree whose
load pins reach 65 ps on the extracted wires, case analysis released, move one
size up. Six were upsized, and the tree's worst slew at SS by the flow's
extraction went from 88.5 to 64.6 ps. ``signoff run --only electrical`` on
route-8 (run ``so_r8_elec``, 4 jobs) then passed 13 of 13, worst slew 72.9 ps
at SS (``g_lane[3].u_lane._2580_/Y``) and 71.6 ps at FF on a spare tie net.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-6 (release 1.1)
     - signoff-7
   * - clk_core setup, func, SS
     - +16.7 ps
     - +18.2 ps, ``rpt_tready`` to ``u_output_unit.rpt_tdata[3]``
   * - setup, shift, SS
     - +311.3 ps
     - +303.1 ps
   * - hold, func, SS / TT / FF
     - +24.6 / +14.1 / +9.5 ps
     - +26.5 / +15.7 / +9.5 ps
   * - hold, shift, FF
     - +9.5 ps
     - +9.5 ps, ``g_lane[8]`` ``port[2]`` to ``port[1]`` (scan input)
   * - electrical
     - 13 of 13
     - 11 of 13, see above; worst data slew at FF 71.6 ps on a spare tie
       net (``spare_core_06_nor2_5/B``)
   * - clock slew, TT
     - 23.1 ps
     - 25.4 ps
   * - port register skew, clk_core, SS
     - passed
     - 10.1 ps (at most 37.0 ps)
   * - IR drop VDD / VSS
     - 1.95% / 2.06%
     - 1.90% / 1.86%
   * - power, workload, TT
     - 129.66 mW
     - 130.08 mW
   * - judged DRC markers
     - 0
     - 0
   * - cells synthesized / placed
     - 79,856 / 140,642
     - 79,856 / 140,615
   * - wire length
     - 898,558 um
     - 910,713 um
   * - SLVT share
     - 13.60%
     - 13.35%
   * - die area
     - 130,580 um²
     - 130,580 um²
   * - mutants, all / control
     - 28 of 30 / 20 of 20
     - 28 of 30 / 20 of 20
   * - coverage, lines / branches
     - 98.0% / 97.0%
     - 98.0% / 97.0%
   * - ``bench_subframe_cycles``
     - 130,297
     - 130,297

The worst setup path runs from the input ``rpt_tready`` into the output
unit's report register, the port's budget path. The worst hold path is a
scan hop between neighbouring lane registers, whose functional data path is
longer. Lock, design, structure, bench (12 runs), coverage and mutants (with
the extra bench's ``fe_reset_window`` run), equiv, rtl, crossings, gatesim,
LVS, placement, grid, DRC, macros, power, parasitics, slack, corners,
exceptions, clocks, sdc, constrained, IR, routing and goals passed.
``runs/signoff.csv`` holds the 15 figures that the command wrote.

The spare tie nets carry the slowest data slews that pass: a TIELO drives all
the gate inputs of its cluster, about 70 pins over some 25 um, and reaches
71.6 ps at FF against 75 ps. It is listed as an observation for the next
base-layer release.
