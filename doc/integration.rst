=============================
Griffon-CSD integration notes
=============================

Griffon-CSD is a hard block for the scanner chip. It sits between the FFT on
its west side and the demodulator, which abuts its east edge. It needs two
asynchronous clocks, two resets and one supply, and it has full scan in 12
chains. The packets and ordering rules are in the Griffon-CSD interface, and
the design itself is in the Griffon-CSD specification.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 18 16 18 34

   * - Clock
     - Functional
     - Period
     - Uncertainty (setup, hold)
     - Use
   * - ``clk_core``
     - 1.35 GHz
     - 740.7 ps
     - 25 ps, 8 ps
     - search core, grid, both east streams
   * - ``clk_fe``
     - 491.52 MHz
     - 2,034.5 ps
     - 60 ps, 8 ps
     - west stream, FE side of the input FIFO

The two clocks have no phase or frequency relation, and the block synchronizes
everything that crosses between them. In scan shift both run at 200 MHz
(5.0 ns). Both clocks must run while either reset is asserted. Each clock has
its own tree inside the block, so you deliver each to its pin as a plain clock,
with no divided or gated version needed.


Resets
======

``rst_core_n`` and ``rst_fe_n`` are active low. The block asserts them
internally as soon as they fall and releases them in step with their own clock,
so you need no timing relation between a reset edge and either clock. Each
reset must be held for at least 16 clk_fe cycles (32.6 ns). The specification,
section Resets, derives this length and describes what each reset clears.

``rst_fe_n`` must also reset the FFT, because the first beat after it must be
a header. ``rst_core_n`` cuts any packet in progress on ``grid_*`` and
``rpt_*``, so the demodulator's input should be reset with it. After a core
reset the next beat on each east stream is the first beat of a new packet.

Reset sequence
--------------

#. Start both clocks and hold ``scan_en`` low.
#. Hold both resets low for at least 16 clk_fe cycles.
#. Release the resets, in either order.
#. Wait until ``in_tready`` rises. Do not count cycles, because the delay
   depends on the phase of the two clocks.
#. Send a configuration packet for every carrier you use. After reset LTE and
   NR are off and every threshold is at its maximum.
#. Send subframes.

A later reset of one domain alone follows steps 2 to 4 for that reset. After
an FE reset alone the carrier registers are kept, so you can skip step 5.


Port timing budgets
===================

The budgets hold at SS 0.63 V 100 C with the figures above. The column "inside"
is what is left for the block's own path, the period minus the external delay
and the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 34 10 12 22 22

   * - Ports
     - Mode
     - Clock
     - Outside the block
     - Inside
   * - ``in_tdata``, ``in_tvalid``, ``in_tlast``
     - func
     - clk_fe
     - input delay 1.0 ns max, 0 ns min
     - 974.5 ps
   * - ``in_tready``
     - func
     - clk_fe
     - output delay 1.0 ns
     - 974.5 ps
   * - ``grid_tdata``, ``grid_tvalid``, ``grid_tlast``, ``rpt_tdata``,
       ``rpt_tvalid``, ``rpt_tlast``
     - func
     - clk_core
     - output delay 0.3 ns max, 0 ns min
     - 415.7 ps
   * - ``grid_tready``, ``rpt_tready``
     - func
     - clk_core
     - input delay 0.3 ns
     - 415.7 ps
   * - ``scan_en``, ``scan_in``
     - shift
     - both
     - input delay 1.0 ns of 5.0 ns
     - 3,975 ps (clk_core), 3,940 ps (clk_fe)
   * - ``scan_out``
     - shift
     - both
     - output delay 1.0 ns of 5.0 ns
     - 3,975 ps (clk_core), 3,940 ps (clk_fe)
   * - ``rst_core_n``, ``rst_fe_n``
     - all
     - none
     - asynchronous
     - no budget

For example, the east outputs leave 740.7 - 300 - 25 = 415.7 ps for the clock
insertion delay, the output register and the wire to the pin. Every east
output is driven straight from a register, ``in_tready`` by a register gated
only by the FE reset, and every east ready input goes to the load enables of
the output registers. Chain 11 of the scan ports is on clk_fe and
the other eleven on clk_core. ``scan_en`` is held low in functional mode.

Drivers and loads
-----------------

The budgets assume that ``BUFx4_ASAP7_75t_R`` drives each clock port and
``BUFx2_ASAP7_75t_R`` every other input, and that every output drives 4 fF.
The block's transition limits, 75 ps on data nets and 45 ps on clock nets,
hold at its pins with these drivers and loads.


Outline and pins
================

The outline is a rectangle 1.3 times as tall (north to south) as wide. It is
planned at about 313 x 406 um and is fixed at RTL freeze from the measured
area. The LEF view gives the final size.

Pins lie on three edges. The input stream and ``clk_fe`` are on the west edge,
the annotated grid and the reports on the east edge, and ``clk_core``, both
resets and the scan ports on the north edge. The south edge has no signal pins.
The specification, section Pins, gives the pin counts. The demodulator abuts
the east edge, so keep the east wires short, since 300 ps is all the outside
path has.

The block uses every metal layer from M1 to M9, M1 to M7 for signals and M8
and M9 for its power grid, so chip wires must go around it.


Power
=====

The block has one supply pair, VDD and VSS, with no power domains or switches.
Its supply pins are on its M8 and M9 power grid and appear in the LEF view.
Static IR drop inside the block is at most 2.5% a rail (15.75 mV at 0.63 V),
measured from the block's supply pins. The block is one level, so this whole
budget is its own, and the drop of the chip grid up to those pins comes on top.
The analysis assumes 4.0 mW for each of the 18 grid macros and 2.5 mW for each
of the six metric macros at full access, 87 mW in all. The logic's power comes
from the activity of the testbench's workload run and is not yet measured.


Hand-off views
==============

The repository's Makefile builds every view from a clean checkout. Figures in
the timing views that involve the SRAM macros rest on their typical-only
Liberty and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Content
   * - GDS
     - full layout of the block with the standard cells and macros merged
   * - LEF
     - abstract with the outline, pins, supply pins and obstructions
   * - Liberty
     - timing model of the block's ports, one for each sign-off corner (SS
       for setup, FF for hold)
   * - Netlist
     - Verilog netlist of the routed block with the scan chains stitched
   * - SPEF
     - parasitics extracted from the routed block
   * - SDC
     - the block's constraints, one set for each mode (func and shift)

The block is signed off as one flat level, so you need no flat timing across
its hierarchy.
