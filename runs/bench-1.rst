=========================================
bench-1: a faster testbench in Verilator
=========================================

The 12 runs of the testbench took 39.6 s in sign-off run signoff-2, against
the 40 s that the sign-off command allows. Run bench-1 measured where that
time goes and changed the testbench only. The RTL, the reference model, the
cases and the plusargs of every run are unchanged.

Where the time goes
===================

The block has 448 clock triggers in Verilator, nearly all of them gated clocks.
Verilator evaluates every one of them on each pass through its scheduler, and
it makes at least one such pass at every edge of either clock. A profile of
the smoke run (callgrind, instruction counts) puts 47% of all work in the two
functions that compute and dispatch the triggers. The DUT alone, idle, with
both clocks running and no testbench process, costs 72% of what the full
smoke run costs per clk_core cycle. The monitors, the ready sources and the
comparison of the output beats are within the noise of that profile.

Two things in the testbench added to the cost:

- The driver waited on falling clk_fe edges, the ready sources ran on falling
  clk_core edges and the scan window waited on falling clk_core edges. Any
  wait on a falling edge makes Verilator run one more scheduler pass at every
  falling edge of that clock, whether a process is waiting or not.
- Every phase ended with a fixed drain of 2,000 clk_core cycles, and the
  fe_reset run waited for the first subframe to leave the block before it sent
  the last one.

Changes
=======

- The driver stages each beat, and the clk_fe process applies it on the falling
  edge, so the input signals change exactly when they did before. The driver
  itself wakes only on rising edges. The scan window now changes ``scan_en`` a
  quarter cycle after a rising clk_core edge.
- The ready sources choose ``tready`` on the rising edge and apply it by
  nonblocking assignment. Each stall pattern therefore reaches the stream one
  cycle later than before, with the same random sequence.
- The drain after the last expected beat is 200 cycles. A stray beat would
  leave the skid buffer (8 entries) or the report buffer (34 entries) within
  that time, and a spurious search takes thousands of cycles, which no
  reasonable drain covers.
- In the fe_reset run, the last subframe is sent as soon as the second FE
  reset has acted, while the first subframe is still searched and drained. The
  phase then expects the outputs of the case twice. Smoke drops no packet, so
  both copies have the same drop count, and the run fails if the case ever
  changes to one that drops.

The smoke run takes 12.8% fewer instructions with the staged driver and the
rising-edge ready sources (3.26 x 10^9 against 3.74 x 10^9 under callgrind,
both with the short drain), and the scheduler passes fall from 2.0 to 1.5 for
each clock edge.
The shorter drains and the overlap in fe_reset cut the simulated time of the
12 runs from 554 us to 530 us.

Results
=======

Times are the walltimes that Verilator prints in each run's log. "Before" is
run signoff-2 (testbench of commit 3d55877, unchanged up to 4b7c753, on which
this change was made). "After" is
``signoff run signoff/griffon_csd.toml --only bench --out build/signoff_bench_fast -j 4``
on the testbench of this change. Both were taken on this machine, which other
jobs shared at the time, so a single run varies by several tenths of a second.

.. list-table::
   :header-rows: 1

   * - Run
     - clk_core cycles before
     - clk_core cycles after
     - Seconds before
     - Seconds after
   * - workload
     - 195,995
     - 194,195
     - 9.68
     - 7.50
   * - smoke
     - 25,893
     - 24,093
     - 1.56
     - 1.14
   * - config_order
     - 79,161
     - 77,361
     - 4.63
     - 4.37
   * - malformed
     - 44,631
     - 42,831
     - 2.39
     - 2.24
   * - mbsfn
     - 70,075
     - 66,506
     - 3.99
     - 3.33
   * - nr_many
     - 26,147
     - 24,347
     - 1.51
     - 1.13
   * - mask_loop
     - 36,861
     - 35,061
     - 2.14
     - 1.69
   * - odd_lanes
     - 38,330
     - 36,530
     - 2.16
     - 1.86
   * - east_stalls
     - 35,900
     - 34,099
     - 2.07
     - 1.77
   * - core_reset
     - 74,661
     - 72,862
     - 3.86
     - 3.68
   * - fe_reset
     - 51,364
     - 37,497
     - 2.93
     - 2.25
   * - reset_min
     - 70,701
     - 68,901
     - 3.19
     - 3.38
   * - sign-off figure ``rtl_simulation_s``
     -
     -
     - 39.6
     - 34.2

In the whole sign-off run signoff-3 (commit 8323c05, same testbench), the 12
runs took 30.1 s (``rtl_simulation_s``), against 39.6 s in signoff-2 and
33.8 s in signoff-1 with the old testbench.

reset_min is the one run that took longer, although it simulates 1,800 fewer
cycles. It keeps the nominal clk_fe period, so it gains least from the change
at the falling edges, and the difference lies within the spread of the machine.

The workload figures are unchanged: ``bench_subframe_cycles`` 130,297 and
``bench_cycles`` 193,939. The workload still runs its three subframes at the
nominal clk_fe period, and only its idle drain at the end is shorter, by
1,800 cycles.

``make -f tb/bench.mk bench BENCH_BUILD=...`` gave 47.3 s for the testbench of
4b7c753 and 43.0 s for this change, run back to back with a load average of
about 5 from other jobs. Its build differs from the sign-off build (no
``--x-initial unique``, default C++ optimization), and those two totals are
too noisy to compare run by run.

``signoff run signoff/griffon_csd.toml --only coverage,mutants --out build/signoff_bench_cov -j 4``
gives the same figures as signoff-2, and ``coverage/uncovered.txt`` lists the
same 24 items::

  PASS  coverage     3 of 3 items passed, 130 s
  PASS  mutants      2 of 2 items passed, 476 s
        note: survivor 11 (all): rtl/sram_256x64.sv:16: '~scan_en' stuck at 1, ...
        note: survivor 25 (all): rtl/clock_gate.sv:19: g_lane[13].u_lane.u_flag_gate.gclk inverted

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2
     - bench-1
   * - lines covered
     - 98.0%
     - 98.0% (1,463 of 1,493)
   * - branches covered
     - 97.0%
     - 97.0% (559 of 576)
   * - mutants caught, all
     - 28 of 30
     - 28 of 30
   * - mutants caught, control
     - 20 of 20
     - 20 of 20

``make -f tb/bench.mk bench-four-state`` passes all 12 runs in the four-state
simulator with the same workload figures, and ``bench-random-start`` passes
in both simulators.

Not reached
===========

The sign-off figure is 34.2 s, not the 30 s that was aimed at. What remains is
the DUT's own cost per clock edge, which the testbench cannot change. Two
further steps would each save a few seconds but change what the runs apply,
so they were not taken:

- Stopping clk_fe, or running it at its nominal period, while no beat is due
  in the runs that take ``+fe_period_ns=0.8``. clk_fe edges cost about a fifth
  of those runs, and the FE is idle in about half of each run.
- Ending the core_reset run with a case that searches for fewer cycles than
  ``odd_lanes``. No generated case other than ``odd_lanes`` keeps every lane
  in use in both LTE and NR passes.

The gate-level runs of the sign-off command (gatesim) were not run. The
ready sources now change ``tready`` at the rising clk_core edge by nonblocking
assignment, and the input beats still change on the falling clk_fe edge, so
they should see the netlists as the RTL does. A full sign-off run will show it.
