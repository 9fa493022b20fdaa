==============================================
eco-1: the drop strobe fix as a metal-only ECO
==============================================

Run eco-1 made release 1.2.1 from the release 1.2 layout with ``make
eco_layout`` (commit 99ca67a) on 2026-12-25, at 4 threads. It
fixes finding 16 of the design review: a faulty packet that an FE reset cuts
was counted as a drop. The corrected ``ingest_writer`` is the patch
``eco/ingest_writer.patch``, and the metal-only change is the gate netlist
``eco/drop_strobe.v`` on pins of the held layout.

Steps
=====

#. The stage rebuilt the release 1.2 layout (route-8) and found its DEF equal
   to ``eco/release_1.2.sha256`` (``43ce6f39...``).
#. Synthesis of the patched copy gave 79,823 cells (release: 79,856). The
   register-by-register comparison with the release netlist found one point
   that differs, ``u_ingest_writer.drop$_SDFF_PP0_:data``, in 5 s. That is the
   register the patch drives, so the patch step went on.
#. ``flow/eco_patch.tcl`` mapped the twelve gates onto free spares of cluster
   ``spare_core_02``, the nearest of the four clusters within 40 um of the
   drop register at (267.84, 205.60) um, by reconnecting pins only. Each
   input takes the copy of its register output, behind buffers or pairs of
   inverters, whose driver stands nearest the gates that read it.
#. The 22 changed nets were routed in a session of their own with the 140,960
   other nets held as special wiring (11 s), spliced into the patched DEF, and
   the block read back with 0 markers and 0 wiring faults. The whole stage,
   rebuild aside, took about a minute.

.. list-table:: Spares used
   :header-rows: 1

   * - Patch gate
     - Spare
     - From the drop register
   * - ``u_active_n``
     - ``spare_core_02_nand2_0``
     - 15.4 um
   * - ``u_active``
     - ``spare_core_02_nor2_0``
     - 20.7 um
   * - ``u_last``
     - ``spare_core_02_nor2_1``
     - 16.4 um
   * - ``u_discard_last``
     - ``spare_core_02_nand2_1``
     - 13.9 um
   * - ``u_discard_last_inv``
     - ``spare_core_02_inv_0``
     - 18.8 um
   * - ``u_in_discard``
     - ``spare_core_02_nor2_2``
     - 19.6 um
   * - ``u_state_1``
     - ``spare_core_02_inv_1``
     - 16.8 um
   * - ``u_early_end``
     - ``spare_core_02_ao22_0``
     - 19.3 um
   * - ``u_state_2``
     - ``spare_core_02_inv_2``
     - 16.6 um
   * - ``u_header_or_subframe``
     - ``spare_core_02_nor2_3``
     - 14.2 um
   * - ``u_keep``
     - ``spare_core_02_nand2_2``
     - 19.0 um
   * - ``u_drop``
     - ``spare_core_02_ao22_1``
     - 18.1 um

The changed nets are the twelve gates' outputs (11 ``eco_*`` nets and the
drop register's new D net ``eco_drop_next``), the register's old D net
(``u_ingest_writer._3548_``, now an input of ``u_drop``), the eight taken
copies of the register outputs that the patch reads (the three state bits,
``header_last``, the FIFO's ``read_valid`` and tlast bit, ``fe_busy`` and the
core reset), and the cluster's low tie, which lost the twelve gates' inputs.
They hold 405.8 um of wire on M2 to M6; the longest is the ``fe_busy`` copy's
net, 49.9 um. No logic was left without a load, because the old D net feeds
the patch.

Frozen check
============

``signoff run signoff/griffon_csd_eco.toml --only frozen`` against the
rebuilt release 1.2 layout (run ``so_eco_frozen4``): 5 of 5 passed, with
base_layers, clock_tree, pins, ports and outline unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Goal
   * - cells_added
     - 0
     - at most 0
   * - cells_removed
     - 0
     - at most 0
   * - cells_resized
     - 0
     -
   * - cells_moved
     - 0
     - at most 0
   * - nets_rerouted
     - 22
     - at most 22, the nets that the patch changes

Timing of the patched registers
===============================

``make eco_paths`` times the release 1.2 layout and the ECO layout with the
flow's extraction, setup at SS and hold at FF:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup, release 1.2
     - Setup, eco-1
     - Hold FF, release 1.2
     - Hold FF, eco-1
   * - ``drop`` D
     - +184.6 ps
     - +103.1 ps
     - +45.4 ps
     - +45.0 ps
   * - ``state[0]`` D
     - +138.5 ps
     - +129.8 ps
     - +46.2 ps
     - +46.1 ps
   * - ``state[1]`` D
     - +160.6 ps
     - +158.7 ps
     - +41.4 ps
     - +51.4 ps
   * - ``state[2]`` D
     - +125.7 ps
     - +124.2 ps
     - +36.1 ps
     - +41.9 ps

Three earlier patches were judged and replaced. The first decoded the next
state from the state registers' D nets. Their drivers are weak buffers at the
end of the writer's longest cone, and the wire to the cluster took one from
0.8 to 8.8 fF: the drop register's setup fell to -199.9 ps and state[0] and
state[2] to -15.2 and -19.9 ps (commit 8a86678 replaced it). The second read
the register outputs themselves. The ECO configuration's ``--only
slack,electrical`` run on it (run ``so_eco_timing``, 3 jobs) failed
electrical with 35 pins over 75 ps at SS, worst 154.7 ps on the FIFO tlast
bit's output with 51 um of new wire, and clk_core setup fell to +3.4 ps on
paths from the core reset synchronizer, whose output took 42 um more. The
third took the nearest buffered copy of each output (commit b0fa76c): setup
came back, but the FIFO tlast bit's copy hung behind an ``INVxp67`` and
reached 226.1 ps at SS (run ``so_eco_timing2``). The stage now passes over
copies behind weak cells.

Whole layout
============

The clock-trunk report of the ECO layout (``make eco_clock_trunks``) equals
that of release 1.2: 947 nets, none over 10 um below M6. The project's
equivalence for the ECO (``make eco_equivalence``) proved the ECO netlist
equal to the patched copy's (layout step, 5 s, with 12 of the 1,680 spares in
use and the rest stripped) and the copy's netlist equal to the patched RTL
(RTL step, 20 s). ``make test_eco_reach`` ran the patch step with a reach of
10 um, and it stopped with "no free spare NAND2x1 within 10 um of
u_ingest_writer.drop$_SDFF_PP0_ for gate u_active_n".

Whole ECO layout at every corner
================================

``signoff run signoff/griffon_csd_eco.toml --only slack,electrical`` on this
layout (run ``so_eco_timing3``, 3 jobs): slack passed 39 of 39 items in both
modes at SS, TT and FF, with clk_core setup +18.4 ps at SS and hold +9.5 ps at
FF, as in release 1.2. Electrical failed 11 of 13: 21 pins over 75 ps at SS
in both modes, worst 85.3 ps at ``spare_core_02_nand2_0/B`` and
``hold281962/A``, on the ``fe_busy`` copy, whose 49.9 um net the patch
lengthened; TT and FF passed. (Correction, from the record of run eco-2:
the 21 pins lie on three tapped nets, 3 on the ``fe_busy`` copy, 13 on the
``state[1]`` copy and 5 on the FIFO's ``read_valid``.) This is open: the ``fe_busy`` synchronizer
stands about 40 um from the cluster, and no copy of its output lies nearer.
A trial that took the copy whose pins pass nearest the cluster, the
synchronizer's own output (28.8 um), was worse: 94.1 ps at 22 pins (run
``so_eco_timing5``), because the flop drives it directly; it was not kept. A
repeater would take a spare buffer of a cluster between the synchronizer and
the drop register, which the patch step does not place yet.

Function of the patched copy
============================

``make test_eco_patch`` runs the three added runs on the release 1.2 RTL with
the patched testbench, where exactly ``fe_cut_header`` and
``fe_cut_overlong`` fail, on the trailer's drop count (5 and 3 where 2 is
expected), in both simulators, and then all 16 runs on the copy, which pass.
``signoff run signoff/griffon_csd_eco.toml --only
lock,design,bench,coverage,mutants`` on the copy (run ``so_eco_function``, 8
jobs, 4 min): lock, design 14 of 14 and bench 16 of 16 passed, coverage 98.0%
of lines and 97.0% of branches, mutants 28 of 30 and 20 of 20, with the same
two survivors as release 1.2. ``signoff lock`` passed with both
configurations present.

The RTL step of the project's equivalence, run on the release 1.2 netlist
against the reference of the patched RTL (``make test_equivalence_rtl``),
ended with no answer (exit 2) after 877 s, where it must find them unequal.
That test fails and is listed as open; the register-by-register comparison
of the two synthesized netlists finds the drop strobe as the only difference
in 5 s.

Not run here: the ECO configuration's whole sign-off run (signoff-8) and its
release run (release-6), and the hand-off views of the ECO layout.
