========================================================================
release-4: release run of Griffon-CSD 1.1, SIGNOFF PASS and make handoff
========================================================================

Release run release-4 is ``make signoff SIGNOFF_ARGS="--release -j 12"`` in
a fresh clone of commit 5ba11e2 whose ``build/`` started empty, on
2026-12-24 from 20:53 to 22:35 (102 min), followed in the same clone by
``make handoff`` (25 min 23 s, 22:35 to 23:01) and ``make test_handoff``. The clone sat beside
the working tree, so the lock check had the locked limits and testbench to
compare. Commit 5ba11e2 records signoff-6; since a99a62e, the commit that
signoff-6 ran, only records and documents changed.

The sign-off command ended::

  SIGNOFF PASS griffon_csd: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults

and ``make signoff`` exited 0, so the project's own checks passed too.
``make handoff`` and ``make test_handoff`` passed. Nothing is listed in
``signoff/pending`` or ``tb/pending``.

Sign-off
========

Every check passed as in signoff-6, and ``record`` passed, 17 of 17: every
recorded figure equals its record (setup slack 0.016688 ns, hold slack
0.009455 ns, power 129.66 mW, wire 898,558 um, 79,856 synthesized cells). The
final DEF is the same byte for byte as that of signoff-6 (SHA-256
``a4c91dd2f639a20a…``).

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Items
     - Seconds
   * - ``lock``
     - PASS
     - 3 of 3
     - 0
   * - ``size``, ``design``, ``structure``, ``bench``
     - PASS
     - 2, 14, 6 and 16 of as many
     - 58 to 87
   * - ``equiv``, ``coverage``, ``mutants``
     - PASS
     - 6, 3 and 2 of as many
     - 201 to 264
   * - ``crossings``, ``gatesim``, ``rtl``
     - PASS
     - 7, 24 and 7 of as many
     - 545 to 661
   * - ``drc``, ``lvs``
     - PASS
     - 3 and 7 of as many
     - 1,509 and 1,560
   * - ``placement``, ``power``
     - PASS
     - 4 and 4 of as many
     - 2,608 and 2,864
   * - ``electrical``, ``parasitics``, ``slack``, ``corners``
     - PASS
     - 13, 3, 39 and 17 of as many
     - 3,296 to 3,313
   * - ``grid``
     - PASS
     - 7 of 7
     - 4,410
   * - ``exceptions``, ``clocks``, ``sdc``, ``constrained``
     - PASS
     - 3, 16, 23 and 19 of as many
     - 5,049 to 5,052
   * - ``ir``, ``macros``, ``routing``
     - PASS
     - 2, 11 and 6 of as many
     - 5,276 to 5,667
   * - ``goals``, ``record``
     - PASS
     - 3 of 3 (die area 130,580 um²) and 17 of 17
     - 0

The project's own checks passed in the same command, each with its bad-input
test, as in signoff-6. Equivalence took 5 s (layout step), 1 s (gate step)
and 20 s (RTL step).

Release figures
===============

The figures are those of signoff-6, since the layout is the same:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.0.1
   * - clk_core setup slack at SS, func and shift
     - +16.7 ps and +311.3 ps
     - +26.6 ps and +294.3 ps (period 740.7 ps, 1.35 GHz)
   * - hold slack at SS, TT and FF (func)
     - +24.6, +14.1 and +9.5 ps
     - +25.3, +15.4 and +9.3 ps
   * - IR drop, VDD and VSS
     - 1.95% and 2.06%
     - 2.07% and 2.34% (at most 2.5%)
   * - judged DRC markers
     - 0
     - 0
   * - power on the workload at TT
     - 129.7 mW, 97.1 mW of it in the macros, 6.8 mW of that clock pins
     - 210.1 mW, 177.5 mW of it in the macros, 87.2 mW of that clock pins
   * - cells synthesized and placed
     - 79,856 and 140,642
     - 79,922 and 135,721
   * - die
     - 316.926 x 412.020 um (130,580 um²)
     - the same
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - coverage, lines and branches
     - 98.0%, 97.0%
     - 98.0%, 97.0%
   * - ``bench_subframe_cycles``
     - 130,297
     - 130,297

Hand-off views
==============

``make handoff`` in the release clone built every view and read each one
back, as in run handoff-8: the timing check of the written netlist and SPEF
gave functional setup +16.69 ps and hold +24.64 ps, and scan shift passed
through the 12 chains. The SS, TT and FF models are the same byte for byte as
those of handoff-8, and so is each corner's comparison with the block:

.. list-table::
   :header-rows: 1

   * - Corner
     - Judged figures within bounds
     - Worst clock-to-output, late and early
     - Not judged, beyond max_transition
   * - SS
     - 2,035 of 209 ports
     - +1.63 ps, −0.79 ps
     - 1,251 points
   * - TT
     - 2,080
     - +1.63 ps, −0.54 ps
     - 1,183 points
   * - FF
     - 2,133
     - +1.11 ps, −0.43 ps
     - 1,180 points

``make test_handoff`` found the ``grid_tready`` setup changed by 10 ps alone,
then ``rpt_tdata[37]``'s early fall table changed at the load index that the
comparison names (2.88 fF) alone, and passed.

Release 1.0.1 from its tag
==========================

A clean checkout of the tag v1.0.1 still builds its GDS with the testbench
locked. In a fresh clone at v1.0.1 with ``build/`` empty, on 2026-12-24 from
20:53 to 20:58, ``make final`` took 301 s and exited 0, ``signoff lock``
ended LOCK PASS (0 of 10 locked files missing or changed, 0 pending rows off
the locked list), and the final DEF equals that of release-1 to release-3
byte for byte (SHA-256 ``e80cbb53…a31e``).

The tag
=======

The annotated tag v1.1, "Griffon-CSD 1.1", marks the commit that brings this
record into the repository.
