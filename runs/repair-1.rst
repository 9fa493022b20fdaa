================================================
repair-1: where the repair buffers of route-3 go
================================================

Synthesis gives 79,922 cells. The route-3 layout (commit 48c892c) has 142,416
cells, fill and taps apart, of which 66,081 were added by placement, the clock
tree and routing: 64,116 buffers and inverters and 1,965 logic cells that
setup repair built anew. This record breaks them down, finds the classes that
come from a flow setting rather than from a limit, and gives the trials that
followed.

The breakdown comes from ``make repair_breakdown`` (``scripts/repair_breakdown.py``)
on a rerun of the route-3 flow at commit 9088587, whose stages record the
cells that each repair step adds (``added.tsv``). That rerun matches route-3
figure for figure and cell for cell. Power is each cell's share of the
workload's total power in sign-off run signoff-2, which timed the same layout.

Method
======

Each added buffer or inverter is followed back through buffers and inverters
to the net that its tree repeats, and is put in the first class that fits:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Class
     - Rule
   * - Clock tree
     - added by the tree builder or the macro branches, or drives a clock net
   * - Hold repair
     - added by a hold repair step
   * - Reset trees
     - the tree starts at a reset synchronizer or a reset port
   * - scan_en
     - the tree starts at the scan_en port
   * - Grid read broadcast
     - the tree starts at a broadcast root or cluster repeater register of the
       grid reader, or at a grid macro's read data
   * - Clock-gate enables
     - at least half of the loads under the buffer are clock-gate enable pins
   * - Setup repair
     - added by a setup repair step or the timing-driven placer, with at most
       eight loads under it
   * - Other fanout and slew repair
     - the rest

The split between the last two is a rule of thumb. The timing-driven placer
and setup repair also buffer wide nets, and these count as fanout and slew
repair here.

Breakdown of route-3
====================

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Area (um²)
     - Power (% of 210.7 mW)
     - Rule that forced it
   * - Clock tree
     - 2,638
     - 546.3
     - 7.84
     - 45 ps clock transition, skew, macro clock arrival
   * - Reset trees
     - 285
     - 24.5
     - 0.00
     - 75 ps transition
   * - scan_en
     - 5,281
     - 508.4
     - 0.01
     - 75 ps transition in shift
   * - Clock-gate enables
     - 446
     - 38.5
     - 0.05
     - 75 ps transition, setup slack
   * - Grid read broadcast
     - 3,236
     - 285.6
     - 0.69
     - 75 ps transition, setup slack
   * - Other fanout and slew repair
     - 9,723
     - 893.2
     - 1.51
     - 75 ps transition, capacitance
   * - Setup repair
     - 38,307
     - 2,548.3
     - 3.16
     - setup slack at SS
   * - Hold repair
     - 6,165
     - 373.8
     - 0.13
     - hold slack at FF with a 10 ps margin
   * - All added cells
     - 66,081
     - 5,218.7
     - 13.39
     -

By step, the timing-driven placer added the most, and later steps took part of
it out again:

.. list-table::
   :header-rows: 1

   * - Stage
     - Step
     - Added
     - Removed
     - Left in route-3
   * - placement
     - global placement
     - 47,575
     - 851
     - 32,242
   * - placement
     - repair of slew and load
     - 3,874
     - 12
     - 1,818
   * - placement
     - setup repair (ideal clocks)
     - 10,351
     - 12,940
     - 7,752
   * - clock tree
     - tree and macro branches
     - 2,638
     - 1,610
     - 2,638
   * - clock tree
     - scan_en tree, without case analysis
     - 1,882
     - 0
     - 1,831
   * - clock tree
     - setup repair
     - 11,394
     - 7,608
     - 11,055
   * - clock tree
     - hold repair
     - 2,748
     - 0
     - 2,747
   * - routing
     - setup repair on global routes
     - 2,579
     - 946
     - 2,579
   * - routing
     - hold repair on global routes
     - 3,418
     - 0
     - 3,418

The clock tree's removals are the buffers between scan flops that the chain
reorder takes out, and the trial branches of the macros.

Causes in the flow
==================

The placer kept its own repair. Timing-driven global placement buffers and
sizes twice while it spreads the cells, and keeps what it adds unless told
otherwise. It added 47,575 cells in route-3, and placement's setup repair then
took out 12,940 buffers. Trial repair-1a keeps the timing weights but not the
placer's repair passes (``-keep_resize_below_overflow 0``), so repair after
placement buffers on final places. This change is kept.

Setup was repaired before the tree. Placement repairs setup under ideal
clocks, and the tree's setup repair took out 7,608 buffers and added 11,394.
Trial repair-1b left placement's setup repair out. The tree's repair then
reached +0.3 ps, but the routed layout had 3.8 ps less setup slack, a clock
transition of 49.2 ps against the 45 ps limit and two tracks of overflow at
global route. This change is not kept.

The hold margin is larger than the records justify. Hold is repaired with
10 ps in hand at the clock tree and on global routes, while the routed FF hold
of the flow and of sign-off agreed within 0.4 ps in route-2 and signoff-1, and
route-3 and signoff-2 (+10.2 against +10.0 ps). Trial repair-1c, on top of
repair-1a, took 6 ps in hand at both stages, which keeps the 4 to 6 ps by which
hold inside a block can read worse in a flat timing of the chip. It saved 214
cells, because most hold buffers sit on paths that missed hold by more than
the margin, and it left one track of overflow at global route. This change is
not kept.

Two other settings were looked at and left as they are:

- The routing stage repairs slew with 10% of each limit in hand. It added one
  buffer in route-3, so the margin costs no buffering.
- The scan_en tree is repaired without the case analysis that holds scan_en
  low in the functional mode. This is the shift mode, which sign-off judges,
  so the tree is forced by the 75 ps limit there.

Hold is repaired at SS and FF together. The SS hold slack stays 19 to 26 ps
above the margin in every run, so the SS corner forces no hold buffer. This
was read from the stage figures, not path by path.

Causes in the RTL
=================

The RTL is frozen for the release. Two of its choices cost area that a later
version can recover:

- 5,414 registers have a synchronous reset. Most of them need it (carrier
  configuration, valid bits, counters), and the 3,192 lane accumulators clear
  on the reset with the same gate that clears them at each resource block.
  About 300 are pipeline data registers of the grid reader (``side``,
  ``root_beat`` and the cluster repeaters' ``beat_q`` and ``ring_q``), whose
  valid bits already reset. Their reset costs a gate each and a share of the
  285 reset tree buffers, about 30 um² in all.
- The broadcast of each grid read to 19 lanes is the widest fanout of the data
  path: 3,236 buffers, 285.6 um² and 0.69% of the power.

Correction
==========

The grid reader's broadcast data (``re0`` and ``re1`` of ``root_beat`` and
``beat_q``, ``x1``, ``port``, and ``ring3`` and ``sss`` of ``ring_q``) has no
reset, so the about 300 data registers with an unneeded reset named above do
not exist. With NUM_LANES = 19 (three cluster repeaters of 8, 8 and 3 lanes)
the grid reader has 1,424 registers, and 376 of them have a synchronous
reset:

.. list-table::
   :header-rows: 1

   * - Registers
     - Width
     - Copies
     - With reset
   * - ``nr_ready``, ``setup_rbs``, ``setup_symbols``, ``nr_base``
     - 1, 7, 4, 15
     - 1
     - 27
   * - ``schedule``, ``lte``, ``sss``, ``rb``, ``section``, ``index``
     - 2, 1, 1, 7, 3, 4
     - 1
     - 18
   * - ``srd_valid0``, ``srd_valid1``
     - 1, 1
     - 1
     - 2
   * - ``side``, a whole stage
     - 30
     - 5 stages
     - 150
   * - ``root_live``, ``root_rb_end``
     - 1, 1
     - 1
     - 2
   * - ``root_ring`` ``load``, ``step``, ``rotate``
     - 3
     - 1
     - 3
   * - ``root_beat`` ``near0``, ``far0``, ``near1``, ``far1``
     - 15
     - 1
     - 15
   * - ``root_seed.shift``
     - 1
     - 1
     - 1
   * - ``hold_pipe``, ``reading``, ``read_tail``
     - 2, 1, 1
     - 1
     - 4
   * - ``live``, ``rb_end_beat``, ``clear_q``, ``rb_end_q``
     - 4
     - 3 repeaters
     - 12
   * - ``beat_q`` ``near0``, ``far0``, ``near1``, ``far1``
     - 15
     - 3 repeaters
     - 45
   * - ``ring_q`` ``load``, ``step``, ``rotate``
     - 3
     - 19 lanes
     - 57
   * - ``seed_q.shift``
     - 1
     - 3 repeaters
     - 3
   * - ``drain_place``, ``drain_l``, ``drain_pair``, ``drain_third``
     - 15, 4, 10, 2
     - 1
     - 31
   * - ``drain_valid``, ``ann_valid``
     - 5, 1
     - 1
     - 6
   * - All
     -
     -
     - 376

The four fields that the earlier text named hold 267 of them: ``side`` 150,
``root_beat`` 15, ``beat_q`` 45 and ``ring_q`` 57. Apart from 50 bits of
``side``, these are valid bits, the ring controls and the ``near`` and
``far`` lane enables, which decide the accumulators a beat adds to. The 50 bits
are ``first``, ``last``, ``nr``, ``crs0``, ``crs1``, ``sss``, ``x1`` and
``port`` in each of the five stages, reset only because each stage is
written as one vector. They are the only candidates left, worth about 5 um²
at a gate each, and whether the four-state reset check at gate level still
passes without them was not checked.

The count was read from the RTL and checked against the synthesized netlist
of signoff-4 (commit 8ca41d3, whose ``grid_reader.sv`` is that of the
release). That netlist names every register after the generic cell that
synthesis mapped it from, which tells a synchronous reset apart. It has the
same 1,424 registers under ``u_grid_reader``, 376 with a synchronous reset,
and the same count field by field. No RTL changes for this correction.

Trials
======

All trials start from the same synthesized netlist and the frozen outline, with
8 threads a stage. Figures are the flow's own, on extracted wires after
detailed routing, before the routed-layout ECO.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Cells
     - Setup (ps)
     - Hold SS, FF (ps)
     - Clock transition (ps)
     - Overflow at global route
     - Wire (um)
     - Router markers
   * - route-3 rerun
     - none
     - 142,416
     - +9.5
     - +26.3, +10.2
     - 41.5
     - 0
     - 1,193,212
     - 0
   * - repair-1a
     - placer's repair not kept
     - 138,926
     - +11.0
     - +24.4, +8.7
     - 41.3
     - 0
     - 1,114,550
     - 0
   * - repair-1b
     - as 1a, no setup repair before the tree
     - 138,330
     - +5.7
     - +22.6, +10.0
     - 49.2
     - 2
     - 1,149,013
     - 0
   * - repair-1c
     - as 1a, 6 ps hold margin
     - 138,712
     - +10.8
     - +19.3, +6.7
     - 41.1
     - 1
     - 1,114,470
     - 0

Repair-1a gives 3,490 fewer cells, 7% less wire and 1.5 ps more setup slack.
Its routed FF hold (+8.7 ps) is 1.5 ps lower but above the limit, and the
routed-layout ECO took it to +9.9 ps, the same as route-3's +10.2 ps within
the flow's resolution. Its breakdown at routing: 62,920 added cells and
5,027.2 um², against 66,081 and 5,218.7 um². Setup repair fell from 38,307 to
27,156 cells, and slew repair after placement rose from 9,723 to 16,307,
since placement no longer hands over nets that the placer had buffered.
Hold repair rose from 6,165 to 7,112 cells.

.. list-table::
   :header-rows: 1

   * - Class
     - route-3 cells
     - repair-1a cells
     - route-3 area (um²)
     - repair-1a area (um²)
     - route-3 power (%)
     - repair-1a power (%)
   * - Clock tree
     - 2,638
     - 2,569
     - 546.3
     - 531.9
     - 7.84
     - 7.86
   * - Reset trees
     - 285
     - 191
     - 24.5
     - 17.0
     - 0.00
     - 0.00
   * - scan_en
     - 5,281
     - 6,283
     - 508.4
     - 579.5
     - 0.01
     - 0.00
   * - Clock-gate enables
     - 446
     - 375
     - 38.5
     - 32.5
     - 0.05
     - 0.04
   * - Grid read broadcast
     - 3,236
     - 2,927
     - 285.6
     - 249.0
     - 0.69
     - 0.62
   * - Other fanout and slew repair
     - 9,723
     - 16,307
     - 893.2
     - 1,481.6
     - 1.51
     - 2.53
   * - Setup repair
     - 38,307
     - 27,156
     - 2,548.3
     - 1,688.1
     - 3.16
     - 1.65
   * - Hold repair
     - 6,165
     - 7,112
     - 373.8
     - 447.6
     - 0.13
     - 0.17
   * - All added cells
     - 66,081
     - 62,920
     - 5,218.7
     - 5,027.2
     - 13.39
     - 12.87

The repair-1a layout is the one that commit 8323c05 builds, and sign-off run
signoff-3 timed it, so its power shares are of that run's workload. The added
cells take 12.87% of the power there, against 13.39% in route-3.

A later fix of the scan chain ends (commit 16fbdf1) moves one flop in chain 11,
and repair after the stitch then takes another course: that layout has 134,356
cells, setup +18.3 ps and hold +9.8 ps at FF after the ECO, no global-route
overflow and no router marker. It was not broken down by class.

Not checked
===========

- Which rule forced a single buffer is not read from the tool. The rule of each
  class is that of the step and net that the buffer belongs to.
