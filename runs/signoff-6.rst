=============================================================
signoff-6: clean-checkout sign-off of release 1.1, all passed
=============================================================

Run signoff-6 is ``make signoff SIGNOFF_ARGS="--record -j 12"`` in a fresh
clone of commit a99a62e whose ``build/`` started empty, on 2026-12-24 from
19:06 to 20:45 (99 min). The clone sat beside the working tree, so the lock
check had the locked limits and testbench to compare. It rebuilt the grade,
synthesis and the flow to the GDS (the route-6 layout), ran the project's own
checks, then the sign-off command on the same layout. It ended::

  SIGNOFF PASS griffon_csd: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

and ``make`` exited 0. The command wrote its figures to ``runs/signoff.csv``,
which this record brings into the repository. The clean checkout's final DEF
equals that of the working build byte for byte.

The project's own checks all passed in the same command, each with its
bad-input test: grade, floorplan and scan, routed layout, clock trunks (938
nets, none over 10 um below M6), SLVT share (13.60% of instances), port
register clocks, scan shift through all 12 chains and four-state reset at
gate level, and equivalence in three steps (layout 5 s, gate 1 s, RTL 23 s),
with the layout and gate steps failing on their bad inputs.

This run closes the burn-down of signoff-5 (record of run route-6): the VSS
drop, fixed by strap pairs along the band's edges, and the project's
equivalence check, whose RTL step now goes through the gate cell.

Results
=======

Every check passed: ``lock`` (3 of 3), ``size``, ``design`` (14 of 14),
``structure``, ``bench`` (16 of 16), ``coverage``, ``equiv`` (6 of 6),
``placement``, ``mutants``, ``gatesim`` (24 of 24), ``crossings`` (7 of 7),
``lvs``, ``rtl``, ``grid``, ``drc`` (3 of 3), ``power``, ``macros`` (11 of
11), ``electrical`` (13 of 13), ``parasitics``, ``slack`` (39 of 39),
``corners`` (17 of 17), ``ir`` (2 of 2), ``exceptions``, ``clocks`` (16 of 16),
``sdc`` (23 of 23), ``constrained`` (19 of 19), ``routing`` and ``goals`` (the
die area 130,580 um² within 130,500 to 130,600, and ``bench_subframe_cycles``
130,297, as before). Not applicable, with the command's reasons: ``frozen``,
``antenna``, ``rebuilt``, ``levels``, ``faults`` and ``record`` (a recording
run writes the figures and compares none). ``signoff/pending`` is empty.

Main figures
============

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-4 (8ca41d3, release 1.0.1)
     - signoff-5 (cc2c801, route-5)
     - signoff-6 (a99a62e, route-6)
   * - setup slack, func at SS
     - +26.6 ps
     - +28.6 ps
     - +16.7 ps
   * - hold slack at SS, TT, FF (func)
     - +25.3, +15.4, +9.3 ps
     - +22.8, +14.8, +9.6 ps
     - +24.6, +14.1, +9.5 ps
   * - setup slack, shift at SS
     - +294.3 ps
     - +286.6 ps
     - +311.3 ps
   * - hold slack, shift at FF
     - +9.3 ps
     - +5.2 ps
     - +9.5 ps
   * - clock transition at TT
     - 25.0 ps
     - 23.8 ps
     - 23.1 ps
   * - worst port register clock offset from the mean at SS, clk_core (own
       check ``check_port_clocks``, from each run's log)
     - not recorded here
     - 27.6 ps
     - 13.0 ps (bar 37.0 ps)
   * - IR drop, VDD and VSS
     - 2.07%, 2.34%
     - 2.20%, 2.52% (failed)
     - 1.95%, 2.06%
   * - judged DRC markers
     - 0
     - 0
     - 0 (100,394 in rules that stock blocks break too, not judged)
   * - power on the workload (TT)
     - 210.1 mW, 177.5 mW of it in the macros
     - 129.8 mW, 97.1 mW of it in the macros
     - 129.7 mW, 97.1 mW of it in the macros
   * - clock power (TT)
     - 9.86 mW
     - 9.52 mW
     - 9.57 mW
   * - cells synthesized, placed
     - 79,922, 135,721
     - 79,856, 137,071
     - 79,856, 140,642
   * - standard-cell area
     - 20,372 um²
     - 20,551 um²
     - 20,751 um²
   * - wire
     - 885,819 um
     - 905,128 um
     - 898,558 um
   * - SLVT share of instances (own check)
     - not recorded here
     - 15.67%
     - 13.60%
   * - die area
     - 130,580 um²
     - 130,580 um²
     - 130,580 um²
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - coverage, lines and branches
     - 98.0%, 97.0%
     - 98.0%, 97.0%
     - 98.0%, 97.0%
   * - bench_subframe_cycles
     - 130,297
     - 130,297
     - 130,297
   * - RTL simulation time of the 12 runs
     - 18.6 s
     - 18.3 s
     - 25.3 s

The RTL simulation took longer because CI ran beside this run on the same
machine; the testbench did not change. The setup slack is 11.9 ps below
signoff-5's on a different placement (record of run route-6), and the
route-6 layout has 3,571 more cells, most of them from setup repair at
placement and after the tree.

Worst paths
===========

The worst setup path (func, SS) runs in a hypothesis lane, from a port
register of the accumulator through carry logic to the lane's hold register,
as in signoff-5. Its launch and capture clocks come through the lane's
accumulator and hold gates. Three hold buffers (141 ps) sit before the
capture register, which hold repair at FF put there for the same endpoint's
short paths; they and the lane arithmetic limit it::

  Startpoint: g_lane[6].u_lane.g_port[1].port_i[1]$_SDFF_PP0_
  Endpoint:   g_lane[6].u_lane.hold[78]$_DFF_P_
     0.4198 ^ g_lane[6].u_lane.g_port[1].port_i[1]$_SDFF_PP0_/CLK (SDFHx2_ASAP7_75t_L)
     0.6251 v g_lane[6].u_lane._2629_/CON (FAx1_ASAP7_75t_SL)
     0.8652 v g_lane[6].u_lane._2761_/Y (XNOR2x2_ASAP7_75t_L)
     0.9584 ^ hold283137/Y (HB3xp67_ASAP7_75t_R)
     1.0299 ^ g_lane[6].u_lane.hold[78]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
     1.0830 ^ g_lane[6].u_lane.hold[78]$_DFF_P_/CLK (capture, after the lane's hold gate)
     1.0466   data required time
     0.0167   slack (MET)

The worst hold path (FF) is a scan hop between two gated branches of lane 12:
the QN of a shadow register feeds the SI of a body register, with no logic
between. The capture branch (body gate) arrives 47 ps after the launch branch
(shadow gate), and the clock reconvergence pessimism removal of 36 ps on the
shared tree keeps it positive. The skew between two gated leaf branches
limits it::

  Startpoint: g_lane[12].u_lane.shadow[166]$_DFF_P_
  Endpoint:   g_lane[12].u_lane.body[104]$_DFF_P_ (SI)
     0.2091 ^ g_lane[12].u_lane.shadow[166]$_DFF_P_/CLK
     0.2428 v g_lane[12].u_lane.body[104]$_DFF_P_/SI
     0.2562 ^ g_lane[12].u_lane.body[104]$_DFF_P_/CLK
    -0.0357   clock reconvergence pessimism
     0.2333   data required time
     0.0095   slack (MET)

Surviving mutants
=================

The same two mutants survive as in signoff-2 to signoff-5, with the same
reason. Survivor 11 holds ``~scan_en`` at 1 in the logic of
``u_metric_store.g_crs[3].u_crs.macro_ce``, so a metric macro can be accessed
in shift, and survivor 25 inverts the gated clock of lane 13's flag gate.
Neither changes a port, and the testbench may not reach inside the block. The
wrappers' ``idle_in_shift`` and the clock gate's ``rise_with_clock``
assertions catch both in the project's own runs, but the sign-off command
simulates its mutants with assertions ignored.
