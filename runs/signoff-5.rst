===========================================================
signoff-5: clean-checkout sign-off of release 1.1, IR fails
===========================================================

Run signoff-5 is ``make signoff SIGNOFF_ARGS="--record -j 12"`` in a fresh
clone of commit cc2c801 whose ``build/`` started empty, on 2026-12-24 from
14:43 to 16:37 (113 min 38 s). The clone sat beside the working tree, so the
lock check had the locked limits and testbench to compare. It rebuilt the
grade, synthesis and the flow to the GDS, ran the project's own checks, then
the sign-off command on the same layout. It ended::

  SIGNOFF FAIL griffon_csd (not signed off): 27 passed; failed: ir; not
  applicable: frozen, antenna, rebuilt, levels, faults, record

  fail drop/VSS: 2.52 % (at most 2.5), 17.6 mV at clkbuf_7_12__f_clk_core (182.628, 243)

The command wrote its figures to ``runs/signoff.csv``, which this record
brings into the repository. The clean checkout built the route-5 layout again:
its final DEF equals that of the working build byte for byte. The project's
own checks ran in the same command. Grade, floorplan and scan, routed layout,
clock trunks (913 nets, none over 10 um below M6, the 24 nets between macro
gate and end buffer among them), SLVT share (15.67% of instances), port
register clocks, and scan shift through all 12 chains and four-state reset at
gate level with the new gates passed, each with its bad-input test.
``make equivalence`` failed: its layout step passed (5.9 s), but its RTL step
ended with no answer at its 1,200 s budget (exit 2, no pairing of the gate
latches found), and ``test_equivalence`` passed.

Correction (written after the run): the first version of this record said that
equivalence passed in both steps. That was wrong; the command's log shows the
RTL step's exit 2 and ``make: *** [Makefile:367: signoff] Error 1``, which was
missed when the record was written. CI failed on the same step. The fix and
its figures are in the record of run route-6. The sign-off command's own
``equiv`` check, which is not the project's, passed in this run.

Results
=======

Every check but ``ir`` passed: ``lock`` (3 of 3), ``design``, ``size``,
``structure``, ``bench`` (16 of 16), ``coverage``, ``equiv``, ``mutants``,
``gatesim`` (24 of 24), ``rtl``, ``grid``, ``placement``, ``electrical`` (13
of 13), ``parasitics``, ``slack`` (39 of 39), ``corners`` (17 of 17),
``power``, ``macros``, ``exceptions``, ``clocks`` (16 of 16), ``sdc``,
``constrained``, ``lvs``, ``crossings``, ``drc`` (3 of 3), ``routing`` and
``goals`` (the die area 130,580 um² within 130,500 to 130,600, and
``bench_subframe_cycles`` 130,297, as before). ``ir`` passed VDD (2.20%) and
failed VSS by 0.02 points. Not applicable, with the command's reasons:
``frozen``, ``antenna``, ``rebuilt``, ``levels``, ``faults`` and ``record``.

Burn-down
=========

The burn-down was finished after this record was first written, in the
record of run route-6: the VSS drop (strap pairs along the band's edges, VSS
2.06%) and the project's equivalence check (the RTL step through the gate
cell). The rest of this section is as first written.

The one failure is the VSS drop, and it is not fixed. One trial was made in a
scratch build from the flow's power grid stage: the M3 ties between the rails
and the M8 straps at 0.162 um in place of 0.090 um (0.126 um is not a legal
width). Routing was clean, but the ECO stage's legalization then found no site
for three clock gates that it had upsized (DPL-9525), so the trial stopped
before any IR figure. The item stands in ``signoff/pending`` with its figure.
The release run of 1.1 (release-4) and the tag v1.1 are not made, because the
release bars allow no open item.

A clean checkout of the tag v1.0.1 still builds its GDS: ``make final`` in a
fresh clone with ``build/`` empty took 308 s, ``signoff lock`` passed there
with the testbench locked, and its DEF equals that of release-1 to release-3
byte for byte (SHA-256 ``e80cbb53…``).

Main figures
============

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-4 (8ca41d3, release 1.0.1)
     - signoff-5 (cc2c801, release 1.1)
   * - setup slack, func at SS
     - +26.6 ps
     - +28.6 ps
   * - hold slack at SS, TT, FF (func)
     - +25.3, +15.4, +9.3 ps
     - +22.8, +14.8, +9.6 ps
   * - setup slack, shift at SS
     - +294.3 ps
     - +286.6 ps
   * - hold slack, shift at FF
     - +9.3 ps
     - +5.2 ps
   * - clock transition at TT
     - 25.0 ps
     - 23.8 ps
   * - port register skew at SS, clk_core
     - 13.9 ps (release-3's report, same layout)
     - 25.8 ps (bar 37.0 ps)
   * - IR drop, VDD and VSS
     - 2.07%, 2.34%
     - 2.20%, 2.52% (fails, limit 2.5%)
   * - judged DRC markers
     - 0
     - 0 (100,272 in rules that stock blocks break too, not judged)
   * - power on the workload (TT)
     - 210.1 mW, 177.5 mW of it in the macros
     - 129.8 mW, 97.1 mW of it in the macros
   * - clock power (TT)
     - 9.86 mW
     - 9.52 mW
   * - cells synthesized, placed
     - 79,922, 135,721
     - 79,856, 137,071
   * - standard-cell area
     - 20,372 um²
     - 20,551 um²
   * - wire
     - 885,819 um
     - 905,128 um
   * - die area
     - 130,580 um²
     - 130,580 um²
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - coverage, lines and branches
     - 98.0%, 97.0%
     - 98.0%, 97.0%
   * - bench_subframe_cycles
     - 130,297
     - 130,297
   * - RTL simulation time of the 12 runs
     - 18.6 s
     - 18.3 s

The figures of signoff-4 are those of the release 1.0.1 layout. In signoff-5
the power falls by 80.3 mW, which is the macros' clock-pin energy of the idle
cycles (record of run power-2), and the VSS drop rises by 0.18 points,
although the block draws less. The IR analysis still adds the statement of
work's 4.0 and 2.5 mW a macro at full access, and the worst points lie in the
lane logic of the middle band, not at the macros. There the route-5 cells
draw more than route-4's: 9.17 mW against 8.25 mW in an 80 um square around
the worst VSS point, with more tree buffers at the tree's seventh level (14
against 6), one of which is the worst point. The change comes from the new
placement and tree of that region, not from the gating.

Worst paths
===========

The worst setup path (func, SS) runs in a hypothesis lane, from a port
register of the accumulator through 14 levels of adder and compare logic to
the lane's hold register. Its launch and capture clocks come through two of
the lane's clock gates, and it ends in three delay cells that the repair steps
added. The lane arithmetic limits it::

  Startpoint: g_lane[9].u_lane.g_port[0].port_q[0]$_SDFF_PP0_
  Endpoint:   g_lane[9].u_lane.hold[74]$_DFF_P_
     0.4083 ^ g_lane[9].u_lane.g_port[0].port_q[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
     0.5529 ^ g_lane[9].u_lane._2600_/CON (FAx1_ASAP7_75t_SL)
     0.8692 ^ g_lane[9].u_lane._2853_/Y (XNOR2x2_ASAP7_75t_SL)
     1.0101 ^ g_lane[9].u_lane.hold[74]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)
     1.0714 ^ g_lane[9].u_lane.hold[74]$_DFF_P_/CLK (capture, after the lane's hold gate)
     1.0387   data required time
     0.0286   slack (MET)

The worst hold path (FF) is a scan hop between two accumulator gates of lane
14: the QN of one port register feeds the SI of the next in the chain, with
no logic between. The capture branch arrives 50 ps later than the launch
branch, and the clock reconvergence pessimism removal of 37 ps on the shared
tree keeps it positive. The skew between two gated leaf branches limits it::

  Startpoint: g_lane[14].u_lane.g_port[3].port_i[13]$_SDFF_PP0_
  Endpoint:   g_lane[14].u_lane.g_port[1].port_q[16]$_SDFF_PP0_ (SI)
     0.2080 ^ g_lane[14].u_lane.g_port[3].port_i[13]$_SDFF_PP0_/CLK
     0.2416 v g_lane[14].u_lane.g_port[1].port_q[16]$_SDFF_PP0_/SI
     0.2578 ^ g_lane[14].u_lane.g_port[1].port_q[16]$_SDFF_PP0_/CLK
    -0.0371   clock reconvergence pessimism
     0.2320   data required time
     0.0096   slack (MET)

Surviving mutants
=================

The same two mutants survive as in signoff-2 to signoff-4, with the same
reason. Survivor 11 holds ``~scan_en`` at 1 in the logic of
``u_metric_store.g_crs[3].u_crs.macro_ce``, so a metric macro can be accessed
in shift, and survivor 25 inverts the gated clock of lane 13's flag gate.
Neither changes a port, and the testbench may not reach inside the block. The
wrappers' ``idle_in_shift`` and the clock gate's ``rise_with_clock``
assertions catch both in the project's own runs, but the sign-off command
simulates its mutants with assertions ignored. The new macro gates added no
surviving mutant.
