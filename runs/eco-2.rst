========================================================
eco-2: the drop strobe patch within the slew limit at SS
========================================================

Run eco-2 made release 1.2.1 again from the release 1.2 layout with ``make
eco_layout`` (commit 31d88e4) on 2026-12-25, at 4 threads. It replaces the
layout of eco-1, whose electrical check failed at SS.

Cause
=====

The ECO configuration's electrical check on eco-1 (run ``so_eco_timing3``)
failed at SS on 21 pins. The record of eco-1 put all of them on the
``fe_busy`` copy. The command's ``max_slew`` report of the same layout, built
again at commit bc293b9 in run ``so_make_signoff_before`` (record of run
signoff-8), names three nets, each of which the patch lengthened by about
28 um, from the registers at x = 257 um to cluster ``spare_core_02`` at x =
281 to 288 um:

.. list-table::
   :header-rows: 1

   * - Tapped net
     - Driver
     - Pins over 75 ps
     - Worst, eco-1
   * - ``net259376``, copy of ``fe_busy``
     - BUFx2 (RVT), 49.9 um
     - 3
     - 85.3 ps
   * - ``net277287``, copy of ``state[1]``
     - BUFx2 (SLVT), 39.8 um, 13 pins
     - 13
     - 83.1 ps
   * - ``_4858_``, the FIFO's ``read_valid``
     - SDFHx2 (LVT) output, 32.6 um
     - 5
     - 76.9 ps

No cluster lies nearer these registers than 24 um, and the patch may not add
a cell, so each tap has to be a net whose driver can take the wire. Two trials
were judged and not kept:

- The scan hold buffer on the ``fe_busy`` copy moved to the synchronizer's own
  output, so that the copy's buffer drove the patch alone: 49.0 ps on the copy
  but 79.2 ps on the flop's output (flow's timer, SS).
- The patch read the writer's OR of ``fe_busy`` and the core reset in place of
  both signals (below). ``signoff run signoff/griffon_csd_eco.toml --only
  electrical`` (run ``so_eco_electrical``, 27 min) still failed on 17 pins: 80.2 ps on
  the ``state[1]`` copy and 76.7 ps on ``read_valid``.

Fix
===

- The writer already forms ``fe_busy | rst`` in one OR2x2 (``_6938_``), whose
  copy a BUFx8 drives. The patch reads it as ``busy_or_reset``, which takes a
  NAND2 and both the ``fe_busy`` and the core reset taps out.
- The copy of a register output is the one whose pins stand nearest the patch
  gates, no longer the one whose driver does. ``state[0]`` now comes from an
  INVx4 copy whose pins reach the cluster.
- Each gate that reads or drives layout pins takes the free spare of its kind
  nearest those pins, so the taps end at the cluster's west edge.
- ``state[1]`` is inverted again inside the cluster, so that its long wire has
  one load.

The patch has twelve gates and changes 21 nets, 359.0 um of wire in all. The
frozen check's goal of the ECO configuration is 21 rerouted nets.

.. list-table:: Tapped nets, flow's extraction at SS
   :header-rows: 1

   * - Port
     - Net
     - eco-1
     - eco-2
   * - ``state_qn_0``
     - ``net232476`` (eco-1), ``net232478`` (eco-2)
     - 69.3 ps
     - 42.3 ps
   * - ``state_qn_1``
     - ``net277287``
     - 86.2 ps
     - 68.0 ps
   * - ``state_qn_2``
     - ``net232494``
     - 57.3 ps
     - 59.4 ps
   * - ``header_last_qn``
     - ``u_ingest_writer._1618_``
     - 58.3 ps
     - 53.6 ps
   * - ``fifo_valid_qn``
     - ``_4858_``
     - 78.6 ps
     - 69.6 ps
   * - ``fifo_last_qn``
     - ``net207334``
     - 66.7 ps
     - 57.8 ps
   * - ``fe_busy_qn``, ``rst_core_qn`` (eco-1); ``busy_or_reset`` (eco-2)
     - ``net259376``, ``net219928``; ``net221479``
     - 87.0 ps, 38.8 ps
     - 51.1 ps

On eco-1 the flow's timer read 1.4 to 1.7 ps above the sign-off command on
the same pins (87.0 against 85.3 ps).

.. list-table:: Spares used
   :header-rows: 1

   * - Patch gate
     - Spare
     - From the drop register
   * - ``u_state_1``
     - ``spare_core_02_inv_4``
     - 16.0 um
   * - ``u_active``
     - ``spare_core_02_nor2_1``
     - 16.4 um
   * - ``u_last``
     - ``spare_core_02_nor2_3``
     - 14.2 um
   * - ``u_discard_last``
     - ``spare_core_02_nand2_6``
     - 13.6 um
   * - ``u_discard_last_inv``
     - ``spare_core_02_inv_1``
     - 16.8 um
   * - ``u_in_discard``
     - ``spare_core_02_nor2_4``
     - 15.8 um
   * - ``u_state_1_n``
     - ``spare_core_02_inv_2``
     - 16.6 um
   * - ``u_early_end``
     - ``spare_core_02_ao22_1``
     - 18.1 um
   * - ``u_state_2``
     - ``spare_core_02_inv_6``
     - 18.7 um
   * - ``u_header_or_subframe``
     - ``spare_core_02_nor2_6``
     - 18.9 um
   * - ``u_keep``
     - ``spare_core_02_nand2_1``
     - 13.9 um
   * - ``u_drop``
     - ``spare_core_02_ao22_2``
     - 18.1 um

Timing of the patched registers
===============================

``make eco_paths``, flow's extraction, setup at SS and hold at FF:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup, release 1.2
     - Setup, eco-2
     - Hold FF, release 1.2
     - Hold FF, eco-2
   * - ``drop`` D
     - +184.6 ps
     - +110.0 ps
     - +45.4 ps
     - +42.6 ps
   * - ``state[0]`` D
     - +138.5 ps
     - +138.0 ps
     - +46.2 ps
     - +46.1 ps
   * - ``state[1]`` D
     - +160.6 ps
     - +159.4 ps
     - +41.4 ps
     - +48.4 ps
   * - ``state[2]`` D
     - +125.7 ps
     - +124.5 ps
     - +36.1 ps
     - +42.1 ps

Other checks
============

``make eco_equivalence`` proved the ECO netlist equal to the patched copy's
netlist (layout step, 4 s) and that netlist equal to the patched RTL (RTL
step, 15 s). ``make eco_clock_trunks``: 947 nets, none over 10 um below M6.
``make test_eco_reach`` stops with "no free spare NOR2x1 within 10 um of
u_ingest_writer.drop$_SDFF_PP0_ for gate u_last". The layout check of the
splice found 0 markers and 0 wiring faults.

The whole sign-off of this layout is run signoff-8.
