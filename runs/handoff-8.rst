===============================================
handoff-8: hand-off views of the route-6 layout
===============================================

Run handoff-8 is ``make handoff`` and ``make test_handoff`` on the route-6
layout (commit a99a62e for the layout, the hand-off steps of commit 72dd2ca),
on 2026-12-24 from 19:44 to 20:07, from an empty ``build/handoff/``. It
checks the views of release 1.1 after the power grid change of route-6,
ahead of the release run. Every view was built and read back, and the SS, TT
and FF models agree with the block within their bounds at every judged point.
Both targets passed.

.. list-table::
   :header-rows: 1

   * - Corner
     - Judged figures
     - Worst clock-to-output, late
     - Worst clock-to-output, early
     - Worst setup, hold
     - Not judged, beyond max_transition
   * - SS
     - 2,035 of 209 ports
     - +1.63 ps (``grid_tdata[53]`` rise, load index 2)
     - −0.79 ps (``rpt_tdata[45]`` rise, 4 fF)
     - −0.15 ps, −0.15 ps
     - 1,251 points, −12.74 to +18.43 ps
   * - TT
     - 2,080
     - +1.63 ps (``grid_tdata[30]`` fall, load index 2)
     - −0.54 ps (``grid_tdata[9]`` fall, 4 fF)
     - −0.19 ps, +0.14 ps
     - 1,183 points, −12.95 to +16.41 ps
   * - FF
     - 2,133
     - +1.11 ps (``grid_tdata[68]`` fall, load index 2)
     - −0.43 ps (``grid_tdata[42]`` rise, 4 fF)
     - −0.19 ps, +0.15 ps
     - 1,180 points, −12.93 to +15.57 ps

The timing check of the written netlist and SPEF gave a worst setup slack of
+16.69 ps and a worst hold slack of +24.64 ps in func at SS, as sign-off's
slack check on the same layout (+16.7 ps). Points beyond the outputs' 75 ps
``max_transition`` are reported and not judged, as in handoff-7, and there
the model writer and the open timer still part by up to 18 ps.

``make test_handoff`` changed the ``grid_tready`` setup by 10 ps and found it
alone, then changed ``rpt_tdata[37]``'s early fall table at the load index
that the comparison's report gives (2.88 fF) and found that arc alone, at
that index and at 4 fF.
