=========================
Griffon-CSD design review
=========================

The architecture plan was reviewed before design work against the statement of
work. Rows 1 to 11 are the findings of that review, and rows 12 to 16 the cases
of a second review of the refined plan. Every fix is part of the specification
and the interface. A bench run is a run of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A core reset at beat 4,000 of a subframe. The FFT is not reset and
       resumes with beat 4,001, which a cleared writer takes as a header. As
       a configuration it would write samples into a carrier's registers.
     - high
     - The FE keeps its packet state through a core reset and discards to the
       next ``tlast``. Headers carry a marker, and a packet with a wrong
       marker or length is dropped and counted. How ``in_tready`` falls is
       settled by row 14.
     - bench runs core_reset and malformed
   * - 2
     - A synchronous reset reaches no register behind a closed clock gate,
       such as idle lanes 24 to 31 in the last LTE pass at 32 lanes, or a
       carrier register set that is clocked only on a write.
     - high
     - Every clock gate's enable is forced on while its domain is in reset.
     - four-state reset simulation, bench run core_reset
   * - 3
     - At 16 lanes the worst case took 32 x 3,700 + 63 x 820 + 820 + 200 =
       171,080 cycles against 168,750.
     - high
     - NR slots shrink to max(24, NUM_LANES) cycles. The worst case at 16
       lanes is now 160,332 cycles, set-up and report work included
       (159,980 by the cycle model, which leaves the set-up out).
     - the model's cycle count at 16 lanes for the worst case, bench run
       workload for the measured figure at 19 lanes
   * - 4
     - Every SSS subcarrier is a pilot, so a read pair in the SSS symbol gives
       a lane two pilots in one cycle, and a lane with one adder loses one.
     - high
     - The SSS symbol is read one RE a cycle, 24 read cycles an NR slot.
     - bench run nr_many, SSS metrics equal to the model's
   * - 5
     - Sums shifted from lane to lane reach the squarer of lane 31 after 32
       registers, 36 cycles from sum to mask against a limit of 10.
     - high
     - Each metric unit collects sums through a pipelined, arbitrated tree. A
       lone sum reaches the mask in seven cycles.
     - RTL assertion on the loop latency, bench run mask_loop
   * - 6
     - At 33 lanes identities 32 and 33 share CRS word 16 but fall in two
       passes. Without a write mask the second write erases the first.
     - medium
     - Every metric write is a read-modify-write of the word in the pass gap.
     - bench run odd_lanes
   * - 7
     - The 1,008 SSS metrics take 252 of the NR macro's 256 words, so one pass
       of 32 SSB-index metrics does not fit. At 19 lanes the 128 hypotheses
       of 16 cells take seven passes, and every list of three cells or more
       takes more than one.
     - medium
     - Only the best SSB index and metric of each NR cell is kept, for at most
       16 cells in four words.
     - bench run nr_many, with 20 NR cells above threshold, so the list is cut
       at 16 and all seven SSB-index passes run at 19 lanes
   * - 8
     - The history macro keeps old entries through a reset, and a write-back
       from a subframe accepted before a configuration packet lands after it.
     - medium
     - Per-carrier valid bits cleared by ``rst_core_n`` and a configuration
       generation in each descriptor. Row 15 refines the fix.
     - bench run config_order for the configuration, bench run mbsfn for the
       reset (the mbsfn case, a core reset, then the mbsfn_reset case, whose
       subframe would be MBSFN if the old history survived)
   * - 9
     - With beats 101 to 106 in flight when ``grid_tready`` falls, freezing
       the read pipeline from the east pin in one cycle cannot meet 0.3 ns.
     - medium
     - A skid buffer in front of the output register holds every beat in
       flight. Row 12 settles how the ready inputs are used.
     - bench run east_stalls
   * - 10
     - The middle band is about 18,500 um², and the units placed in it came
       to about 60% before scan growth while the channels and east strip stood
       nearly empty.
     - medium
     - Two lane clusters move to the east strip, and the floorplan check holds
       every region under 70% starting density.
     - run records place-1 and place-2, density by region (band 0.549 at
       most), and the floorplan check
   * - 11
     - One M7 clock net of about 200 um from the north pin to the band gives
       far more than 45 ps of transition, and the grid macros' clock pins lie
       at the die edges.
     - medium
     - ``clk_core`` enters above a pin channel with its root buffer within
       20 um. Trunks and macro branches run down the channels with a repeater
       at least every 120 um.
     - run record route-2: every one of the 1,016 nets that drive clock
       buffers keeps to M6 and M7 outside pin access (``make
       check_clock_trunks``), worst clock transition 39.1 ps at SS on
       extracted wires
   * - 12
     - With ``grid_tready`` registered, the block sees a stall one cycle
       late and loads the next beat over one that the demodulator did not
       take.
     - high
     - The unregistered ready loads the output registers, and a registered
       copy controls read issue only. The skid buffer absorbs the extra beats.
     - bench run east_stalls
   * - 13
     - Detected-CRS flags applied in every pass zero the pilot REs of later
       LTE identities with the same shift, so a cell is missed or not
       depending on the pass it falls in, and results change with NUM_LANES.
     - high
     - Exclusion is set by pass type. LTE passes exclude guard REs only. NR
       passes exclude guard and detected-CRS REs, and all of them run after
       the LTE mask is final.
     - bench run mask_loop, the model's lane-independence check
   * - 14
     - With ``in_tready`` gated asynchronously by the core reset, a reset
       asserted just before a clk_fe edge changes ``in_tready`` inside the
       FFT's setup window, so the two sides can disagree on whether a beat
       moved.
     - high
     - ``in_tready`` is a clk_fe register. ``rst_core_n`` is synchronized
       into clk_fe, the FE lowers ``in_tready`` and discards to the next
       ``tlast``, and only then does a clk_fe register assert the internal
       core reset. The sequence is part of the minimum reset length.
     - bench runs core_reset and reset_min
   * - 15
     - A configuration write cleared the carrier's history valid bit, so a
       subframe accepted before the write but searched after it lost the MBSFN
       history it was entitled to.
     - medium
     - Each carrier's history carries the generation that wrote it, and the
       valid bits are cleared only by ``rst_core_n``.
     - bench runs config_order and mbsfn
   * - 16
     - A configuration packet cut short by an early ``tlast`` or an FE reset
       left some of its registers written and others not.
     - medium
     - The header carries the write count. Writes are staged and committed
       only at a ``tlast`` on the last write, and discarded on a mismatch or
       an FE reset.
     - bench runs malformed and fe_reset

Release 1.1 review
==================

The plan for release 1.1, which gates each macro's clock by its chip enable,
was reviewed against the statement of work, the released specification, RTL,
tree script and records. It found no fault in the port behaviour of a gated
macro, at power-up, in shift or at either reset. Its four findings are
numbered 12 to 15 within that review, apart from rows 12 to 16 above.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 12
     - Half the macro power cannot be gated. The sign-off figure adds the
       limits' macro power for the IR assumption (87.0 mW) to the clock-pin
       energy (87.2 mW) and leakage (3.1 mW), and only the clock-pin part
       depends on the clock.
     - high
     - The saving is stated against the clock-pin part alone, before and
       after, with each macro's access duty.
     - run records power-1 and power-2
   * - 13
     - A clock gate cannot drive the 25 fF macro clock pin within the 45 ps
       transition limit at SS.
     - high
     - The gate stands before the tree's end buffer (branch, gate, end
       buffer, pin), both within a few microns of the pin.
     - run record route-5 (clock transition of every macro clock net at
       SS), clock-trunk report of the same layout
   * - 14
     - The tree script would hang the macro pin on a trunk rooted on the
       gate's output and balance the gate's clock pin as a register sink, 60
       to 80 ps late for the read registers.
     - high
     - The script takes the gate's clock pin off the tree and hangs it on a
       branch aimed so that the macro pin arrives where it did, earlier by
       the delay of gate and end buffer.
     - run record route-5 (each macro's clock arrival at SS against its
       launch and capture registers, released layout and release 1.1)
   * - 15
     - The repair record's "about 300 pipeline data registers" of the grid
       reader with an unneeded reset is not what the RTL holds. The data
       fields of the broadcast pipeline have no reset.
     - medium
     - The item is dropped from release 1.1. The record and the README are
       corrected from a count of the reset registers by field, and no RTL
       changes.
     - run record repair-1, section Correction

Release 1.2 review
==================

The plan for releases 1.2 and 1.2.1, spare cells and a metal-only fix, came
after two reads. The released RTL was read against the interface and the
specification, with short directed simulations, and showed no fault in
ordinary subframes, configuration packets, east back-pressure, packet errors,
the core reset, a full bank pair or a configuration during a search. It showed
two faults under ``rst_fe_n`` alone (16 and 17). The plan was then read
against the statement of work, the released flow and checks, and the notes of
the sign-off command, which gave four more (18 to 21). These numbers follow
the release 1.1 review and stand apart from row 16 of the first table.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 16
     - A subframe header with subframe number 12, or a wrong marker, and 40
       data beats, cut after 20 beats by ``rst_fe_n`` held low for 20
       cycles, leaves the trailer's drop count at 1. The writer counts a
       header fault at the header and an overlong subframe at its 8,400th
       beat, and the FE reset cannot take the count back, while a cut packet
       must never be counted.
     - high
     - Every discarded packet is counted at its ``tlast``, so a cut one never
       is. The change is in the next-state logic of the writer's drop strobe,
       a few gates and no register, made as the metal-only ECO of release
       1.2.1 on spare gates.
     - bench runs fe_cut_header, fe_cut_overlong and fe_cut_config of the
       ECO patch (``make test_eco_patch``), run records eco-1 and eco-2
   * - 17
     - A one-write configuration whose ``tlast`` the core takes 0.05 to 1.9 ns
       before ``rst_fe_n`` falls is committed, and so is a whole subframe,
       while the interface said that an FE reset discards complete packets
       already taken. The specification times the discard from ``fe_busy``,
       which reaches the core through its synchronizer.
     - medium
     - The interface's Resets table states the window, in cycles of both
       clocks, in which a packet completed around the fall is still
       committed. No RTL change.
     - bench run fe_reset_window
   * - 18
     - A spare scan flop with a tied clock stops the placement script's chain
       sort, and spare flops left out of the chains fail the floorplan and
       scan check and the gate-level scan simulation, which count every scan
       flop. A dont_touch spare flop also stops the tree builder.
     - high
     - Spare flops hang on their domain's clock port net and stay free of
       dont_touch, with D, SI and SE tied. Stitching and both checks leave
       ``spare_*`` out by name and print the count.
     - run record route-7 (spare count by kind, what each script left out),
       ``make test_check_floorplan`` (a layout without one cluster)
   * - 19
     - With the corrected ``ingest_writer`` in ``rtl/``, make would
       resynthesize the base and the layout would no longer be release 1.2's.
       Left out, the ``rtl`` and ``bench`` checks of the main configuration
       would fail.
     - high
     - The RTL and testbench changes are patches in ``eco/`` that make applies
       to a copy. The ECO has its own sign-off configuration, with the same
       limits and a ``[frozen]`` table that starts from the rebuilt release
       1.2 layout, whose DEF must equal the released one by SHA-256.
     - ``make eco_layout`` (the SHA-256 check of the rebuilt layout), run
       records eco-2 and signoff-8 (the ECO configuration's frozen check)
   * - 20
     - Rerouting the changed nets in the full database also moves neighbouring
       nets and the clock trunks, and a held wire type does not stop it. A
       moved trunk shifts clock arrivals with hold at +9.5 ps at FF.
     - medium
     - The changed nets are routed in a session of their own with every other
       net held as special wiring, and their wiring is spliced in. A goal of
       the ECO's configuration bounds ``nets_rerouted``, and the ECO layout is
       timed in every mode and corner with the clock-trunk report rerun.
     - run records eco-1 and eco-2 (changed nets, the frozen check's
       figures, timing before and after), signoff-8, ``make test_eco_splice``
   * - 21
     - The draft plan read the worst setup path's 77 ps between launch and
       capture clock, and the worst hold path's 47 ps, as skew between a
       lane's gated branches. Both compare a late-derated arrival with an
       early-derated one, and on the hold path the pessimism removal returns
       35.7 ps of the 47.
     - medium
     - The tree change is dropped from release 1.2. The hold buffers on the
       worst setup path stay a listed observation.
     - none
