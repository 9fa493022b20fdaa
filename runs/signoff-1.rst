==================================
signoff-1: first full sign-off run
==================================

Run signoff-1 is ``signoff run signoff/griffon_csd.toml --record -j 4`` on
the layout of run route-2 (commit 9e2f706), started on 2026-12-23 at 04:28
and ended at 07:52, after 3 hours 24 minutes. It judged every check in both modes, func and shift,
at SS, TT and FF. It ended::

  SIGNOFF FAIL griffon_csd (not signed off): 26 passed; failed: ir, drc;
  not applicable: frozen, antenna, rebuilt, levels, faults, record

Both failures stand in ``signoff/pending`` with their figures and causes.

An earlier full run on the layout of commit 57e4efa was stopped after 28
minutes, because its ``equiv`` check found six grid macros clocked from the
clk_fe tree and its ``crossings`` check found their ports crossing clocks. The
clock branches were mended in commit 046f230, and ``--only crossings,equiv``
passed on the new layout before this run was started.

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
   * - ``design``
     - PASS
     - 14 of 14 items passed
     - 128
   * - ``bench``
     - PASS
     - 16 of 16 items passed
     - 263
   * - ``coverage``
     - PASS
     - 3 of 3 items passed
     - 370
   * - ``mutants``
     - PASS
     - 2 of 2 items passed
     - 6293
   * - ``gatesim``
     - PASS
     - 24 of 24 items passed
     - 4600
   * - ``size``
     - PASS
     - 2 of 2 items passed
     - 128
   * - ``equiv``
     - PASS
     - 6 of 6 items passed
     - 330
   * - ``rtl``
     - PASS
     - 7 of 7 items passed
     - 1540
   * - ``structure``
     - PASS
     - 6 of 6 items passed
     - 150
   * - ``crossings``
     - PASS
     - 7 of 7 items passed
     - 853
   * - ``placement``
     - PASS
     - 4 of 4 items passed
     - 9554
   * - ``macros``
     - PASS
     - 11 of 11 items passed
     - 9554
   * - ``grid``
     - PASS
     - 7 of 7 items passed
     - 7027
   * - ``routing``
     - PASS
     - 6 of 6 items passed
     - 11980
   * - ``antenna``
     - N/A
     - nothing to judge
     - 4649
   * - ``power``
     - PASS
     - 4 of 4 items passed
     - 7988
   * - ``ir``
     - FAIL
     - 0 of 2 items passed
     - 11233
   * - ``drc``
     - FAIL
     - 3 of 6 items passed
     - 9210
   * - ``lvs``
     - PASS
     - 7 of 7 items passed
     - 1031
   * - ``corners``
     - PASS
     - 17 of 17 items passed
     - 7667
   * - ``parasitics``
     - PASS
     - 3 of 3 items passed
     - 7651
   * - ``slack``
     - PASS
     - 42 of 42 items passed
     - 7660
   * - ``clocks``
     - PASS
     - 16 of 16 items passed
     - 10583
   * - ``electrical``
     - PASS
     - 13 of 13 items passed
     - 7648
   * - ``sdc``
     - PASS
     - 23 of 23 items passed
     - 10584
   * - ``constrained``
     - PASS
     - 19 of 19 items passed
     - 10582
   * - ``exceptions``
     - PASS
     - 3 of 3 items passed
     - 10582
   * - ``goals``
     - PASS
     - 1 of 1 items passed
     - 0
   * - ``frozen``
     - N/A
     - nothing to judge
     - 0
   * - ``rebuilt``
     - N/A
     - nothing to judge
     - 0
   * - ``levels``
     - N/A
     - nothing to judge
     - 0
   * - ``faults``
     - N/A
     - nothing to judge
     - 0
   * - ``record``
     - N/A
     - nothing to judge
     - 0

Main figures of the run, as written to ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst of both modes and all corners
     - +10.4 ps (func, SS)
   * - hold slack, worst of both modes and all corners
     - +10.1 ps (FF)
   * - clock latency, skew, port skew, clock slew (func, SS)
     - 374.0 ps, 40.5 ps, 11.3 ps, 23.5 ps
   * - power on the workload at 740.7 ps
     - 210.5 mW, of which 177.5 mW in the macros and 10.2 mW in the clock
   * - IR drop
     - VDD 4.19% (29.4 mV), VSS 3.07% (21.5 mV), against 2.5%
   * - cells, synthesized
     - 79,922
   * - die and core area
     - 130,580 um² and 129,010 um²
   * - wire length
     - 958,047 um
   * - ``bench_subframe_cycles``
     - 130,297, against at most 168,750


Timing
======

Worst slack from sign-off's timer on extracted wires, with the long-life
grade, OCV, aging and uncertainty. Paths through the macros rest on their
typical-only Liberty and are estimates.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Worst setup path
     - Hold WNS
     - Worst hold path
   * - func, SS
     - +10.4 ps
     - ``rpt_tready`` to ``u_output_unit.rpt_tdata[63]``
     - +21.8 ps
     - ``u_grid_reader.g_repeater[0].beat_q[133]`` to ``beat_q[104]``
   * - func, TT
     - +119.9 ps
     - ``grid_tready`` to the clock gate of ``u_output_unit.skid[5]``
     - +13.8 ps
     - the same as at SS
   * - func, FF
     - +178.3 ps
     - ``grid_tready`` to the clock gate of ``u_output_unit.skid[1]``
     - +10.1 ps
     - ``u_mask_builder.g_bank[1].flags[0]`` to ``g_bank[0].flags[1]``
   * - shift, SS
     - +335.8 ps
     - FIFO word to ``u_fe_ingress.fifo.read_data[11]`` (crossing bound)
     - +21.8 ps
     - the same as func
   * - shift, TT
     - +471.1 ps
     - the same
     - +13.8 ps
     - the same as func
   * - shift, FF
     - +544.9 ps
     - the same
     - +10.1 ps
     - the same as func

The worst setup path at SS runs from the ``rpt_tready`` port, which arrives
300 ps after the mean clock arrival, through the load enable of the report
output registers (review case 1 of the second review). Its excerpt::

  Startpoint: rpt_tready (input port clocked by clk_core)
  Endpoint: u_output_unit.rpt_tdata[63]$_DFFE_PP_
                              0.3000    0.7129 v input external delay
     6   11.2208    0.0275    0.0308    0.7583 ^ remap109068/Y (AND2x6_ASAP7_75t_SL)
     ...  four hold buffers and an OAI22 ...
                                        0.9998   data arrival time

The hold buffers on this path come from hold repair against the port's
minimum input delay of 0.

DRC
===

The deck ran 258 rules on 269 of the die's 1,344 windows. Three rules that
stock blocks do not break failed, all at the power grid's via stacks::

  fail rule/M4.W.2: 428 of 'Max. vertical width of M4 : 480nm' at (100.98, 219.78) ...
  fail rule/M6.W.2: 428 of 'Max. vertical width of M6 : 640nm' at (100.98, 219.78) ...
  fail rule/M7.W.2: 708 of 'Max. horizontal width of M7 : 640nm' at (100.98, 244.37) ...
  note: 117405 markers lie in 21 rules that stock blocks break too, and are not judged

The M4 and M6 markers lie on the M3 ties (x = 100.98, 106.38, 111.78 um, 5.4 um
apart), where pdngen's stack from M3 to M8 leaves a pad on each layer between
as tall as the 1.6 um M8 strap. The M7 markers lie over the grid macros,
where the stack from the macros' M4 pins to the 1.6 um M9 straps leaves M7
pads as wide as the strap. Limiting both stacks to 2 x 2 cuts
(``add_pdn_connect -max_rows 2 -max_columns 2``) passed the DRC check in the
trials pdn-1 and pdn-2.

IR drop
=======

Sign-off fed each net over its 29 pin shapes on M9, with ideal supplies::

  fail drop/VDD: 4.1949 % (at most 2.5), 29.4 mV at clock_branch_1_5 (91.368, 2.97)
  fail drop/VSS: 3.0724 % (at most 2.5), 21.5 mV at rebuffer60397 (136.242, 409.32)

Both worst points lie by the die's south and north edges, beside the grid
macros, which draw 177.5 of the 210.5 mW through their M4 supply pins. The
M3 ties stand 10.8 um apart for each net. The 2 x 2 limit above raised the
drop to 5.33%; with ties at half the pitch as well, VDD passed and VSS read
2.68% (trials pdn-1 and pdn-2).

Not checked or estimated
========================

- The macros have typical-only Liberty, so their paths, power and IR drop are
  estimates, as sign-off notes.
- Power comes from a bench run without cell delays, so glitch power is left
  out.
- ASAP7 has no LVS deck: sign-off traced the GDS's metal and vias to the
  cells' pins, and extracted no device.
- The ``rtl`` check rests 35 of 88,635 compare points (squarer bits of the
  metric units) on 20,000 random cycles, not on a proof.
- The kit has no antenna rules, so ``antenna`` has nothing to judge.
