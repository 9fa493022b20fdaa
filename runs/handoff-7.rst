============================================
handoff-7: hand-off views of release 1.1
============================================

Run handoff-7 is ``make handoff`` and ``make test_handoff`` on the route-5
layout (commit cc2c801 for the layout, the hand-off steps of commit 72dd2ca),
on 2026-12-24 from 15:33 to 15:58, with the views built from the flow's
final database in 22 min 40 s. Every view was built and read back, and the
SS, TT and FF models agree with the block within their bounds at every
judged point. Both targets passed.

A first attempt was started with ``-o`` on the flow's ECO database, DEF and
GDS, as for the released layout. Make then kept the copy of the release 1.0.1
GDS in ``build/handoff/``, and the layout check failed on it as it must
(1,506,905 GDS instances where the DEF has 1,502,350). The views were built
again from an empty ``build/handoff/`` without ``-o``.

.. list-table::
   :header-rows: 1

   * - Corner
     - Judged figures
     - Worst clock-to-output, late
     - Worst clock-to-output, early
     - Worst setup, hold
     - Not judged, beyond max_transition
   * - SS
     - 2,042 of 209 ports
     - +1.64 ps (``grid_tdata[9]`` fall, 23.04 fF)
     - −0.83 ps (``rpt_tdata[45]`` rise, 4 fF)
     - +0.18 ps, −0.14 ps
     - 1,307 points, −19.83 to +18.78 ps
   * - TT
     - 2,124
     - +1.12 ps (``in_tready`` rise, 23.04 fF)
     - −0.65 ps (``rpt_tdata[50]`` fall, 4 fF)
     - −0.19 ps, −0.15 ps
     - 1,174 points, −20.97 to +16.70 ps
   * - FF
     - 2,192
     - +1.12 ps (``grid_tdata[42]`` fall, 46.08 fF)
     - −0.53 ps (``rpt_tdata[11]`` rise, 4 fF)
     - −0.14 ps, −0.14 ps
     - 1,172 points, −21.10 to +15.79 ps

The clock-to-output tables are compared at every load index of the model, as
in run handoff-6. Points whose port transition in the block exceeds the
output's 75 ps ``max_transition`` are reported and not judged. There the
model writer's driver delay parts from that of the open timer that sign-off
runs by up to 21 ps, on both sides, so a chip timer must not use those table
points, as the integration notes say.

``make test_handoff`` changed the ``grid_tready`` setup by 10 ps and found it
alone. Its second case named the load index 23.04 fF of ``rpt_tdata[37]``,
which the release 1.1 model does not have, and stopped in ``change_arc``.
The case now takes the largest judged load index above 1 fF of that output's
early fall table from the comparison's report (2.88 fF here, commit
72dd2ca), and the comparison failed on ``rpt_tdata[37]`` at that index and at
4 fF, and on no other port.

Not checked
===========

The views were built from the working build of the route-5 layout, whose
DEF equals the one that the clean checkout of signoff-5 built, byte for byte.
They were not built again in a release run from a clean checkout, because the
release run of 1.1 was not made.
