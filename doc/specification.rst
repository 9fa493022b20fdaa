=========================
Griffon-CSD specification
=========================

Griffon-CSD is the blind LTE and NR cell search engine of the drive-test
scanner. It takes frequency-domain subframes from the scanner's FFT on a 64-bit
stream at the west edge, keeps each one in a double-buffered grid of SRAMs,
tests every LTE and NR cell identity against it, and streams the subframe out
at the east edge with its reference and rate-match resource elements (REs)
flagged. A report of the cells that were found goes out on a second east
stream. The block runs clk_core at 1.35 GHz on ASAP7 and is one flat sign-off
level with 24 SRAM macros.

This document covers what happens inside the block. What you see at the ports
(packet formats, carrier registers, ordering rules and error handling) is
given once in the Griffon-CSD interface, and the clocks, resets, port budgets
and views that a chip needs are in the Griffon-CSD integration notes.

This document describes release 1.2.1. Its design is ``rtl/`` with the patch
``eco/ingest_writer.patch`` applied, and ``rtl/`` alone is release 1.2, whose
RTL is that of release 1.1. The patch changes only the next-state logic of the
ingest writer's drop strobe (section Resets), and release 1.2.1 is made from it
as a metal-only ECO on the spare cells of release 1.2 (section Floorplan).


Design
======

A subframe is 14 symbols of 1,200 subcarriers, that is 16,800 REs of 16-bit I
and Q, sent as one header beat and 8,400 data beats of two REs. Configuration
packets for the eight carriers travel in-band on the same stream.

``fe_ingress`` accepts the beats on clk_fe, the front-end (FE) clock, and
writes them into a 16-entry asynchronous FIFO. On the clk_core side,
``ingest_writer`` checks each header, keeps the eight carrier register sets,
takes a snapshot of the carrier's settings into the descriptor of a free grid
bank, and writes every RE with seven static flag bits into that bank as it
arrives.

While one bank fills, the search core works on the other. ``search_ctrl`` runs
a sequence of passes. In each pass every one of the NUM_LANES hypothesis lanes
(``hyp_lane``) tests one cell identity. ``grid_reader`` reads the pilot symbols
two REs a cycle and broadcasts them to all lanes. Each lane generates its own
reference sequence, correlates it with the REs and sums the products
coherently over each resource block (RB). Four metric units square the RB sums,
accumulate them per lane over the pass, compare the totals with the carrier's
thresholds and write them into six metric macros. Detections set bits in
``mask_builder``, whose flags exclude LTE reference REs from the NR passes and
mark the REs of the outgoing grid.

When the search of a subframe ends, its report is complete in the report
buffer and the bank drains through ``output_unit`` as the annotated grid. The
bank is then free for the next subframe.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 10 10 62

   * - Unit
     - Clock
     - Count
     - Function
   * - ``fe_ingress``
     - clk_fe
     - 1
     - Input handshake, packet boundaries across a core reset, asynchronous
       FIFO of 16 beats with their ``tlast``, reset handshakes.
   * - ``ingest_writer``
     - clk_core
     - 1
     - Header and packet checks, carrier registers and their generation
       counters, bank descriptors, static flags, grid writes, drop counter.
   * - ``grid``
     - clk_core
     - 1
     - Two banks of nine 2048x39 macros with one write port, one search read
       port and one drain read port.
   * - ``search_ctrl``
     - clk_core
     - 1
     - Bank states and descriptors, pass schedule, identity assignment, seed
       engine, history step, report assembly, drain start.
   * - ``grid_reader``
     - clk_core
     - 1
     - Search reads and read broadcast, drain reads with flag merge.
   * - ``hyp_lane``
     - clk_core
     - NUM_LANES
     - Sequence generation, correlation, coherent sums per port and RB,
       holding registers.
   * - ``metric_unit``
     - clk_core
     - 4
     - Collection tree, squarer, metric accumulators, threshold compare,
       metric write-back.
   * - ``mask_builder``
     - clk_core
     - 1
     - Mask set of each bank and the per-RE flags derived from it.
   * - ``output_unit``
     - clk_core
     - 1
     - Skid buffer and output registers of both east streams, report buffer.

Pipeline
--------

Every path between a macro and the lanes runs on a fixed schedule of register
stages, so grid data crosses the macro field without a long combinational
path.

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - Path
     - Register stages
     - Cycles
   * - Grid read (``GRID_RD_LAT``)
     - request register beside the bank, macro, read register, select into
       the output register
     - 4
   * - Read broadcast
     - broadcast root, cluster repeater (one for every 8 lanes, so 19 lanes
       form three clusters of 8, 8 and 3), lane input register
     - 3
   * - Lane
     - correlate and accumulate one pilot a cycle, holding register at the RB
       end
     - 1 a pilot
   * - Metric unit
     - cluster stage, root stage, squarer 1, squarer 2, accumulate, compare
       and mask write
     - 6
   * - Drain read (``DRAIN_LAT``)
     - grid read (4), flag merge, transport to the output unit
     - 6


Pass schedule
=============

Order of work in one subframe
-----------------------------

The search of a bank runs these steps in order:

#. Clear the bank's mask set. Wait until the report buffer is empty, then
   write the report header into it.
#. LTE passes, if ``lte_en`` is set and ``lte_first <= lte_last``. In pass P,
   lane j tests identity ``lte_first + P*NUM_LANES + j``. Lanes beyond
   ``lte_last`` in the last pass are idle.
#. History and LTE report step, under the same condition as the LTE passes.
#. NR cell passes, if ``nr_en`` and the descriptor's ssb flag are set and
   ``nr_first <= nr_last``, with identities assigned to lanes in the same way.
#. SSB-index passes over the hypotheses ``h = 8*c + i`` for every cell c of
   the NR list (at most 16) and every SSB index i from 0 to 7, again
   NUM_LANES hypotheses a pass.
#. NR report step, then the trailer. The bank then waits until the output
   unit has finished the previous bank, and drains.

Read schedules
--------------

An LTE pass reads the six CRS symbols RB by RB. For RB r from 0 to 99, for the
symbols l = 0, 1, 4, 7, 8, 11 in that order, and for j from 0 to 5, it reads
the pair of subcarriers ``12r+2j`` and ``12r+2j+1``. An RB slot is therefore
6 x 6 = 36 cycles and a pass has 3,600 read cycles.

An NR pass (cell or SSB-index) reads the 20 RBs of the SSB. For SSB RB r it
reads symbol t = 1 in pairs (6 cycles), symbol t = 3 in pairs (6 cycles) and
the SSS symbol t = 2 one RE a cycle (12 cycles), then idles until the slot has
``max(24, NUM_LANES)`` cycles.

Two rules set these schedules. A lane takes one pilot a cycle. The two ports of
an LTE symbol sit three subcarriers apart and the PBCH DMRS every fourth
subcarrier, so an aligned pair never holds two pilots of one lane. Every SSS
subcarrier is a pilot, so the SSS symbol is read one RE at a time. A metric
unit also takes one RB sum a cycle, so a slot needs at least NUM_LANES cycles.
The LTE slot of 36 cycles therefore limits NUM_LANES to 36, and the NR slot
grows with NUM_LANES above 24.

A pass is its read cycles plus a gap of at most 100 cycles, in which the last
sums drain, the thresholds are applied, the metrics are written back and the
lanes swap in the seeds of the next pass. An LTE pass is thus at most 3,700
cycles and an NR pass at most ``20*max(24, NUM_LANES) + 100`` cycles. The gap
is sized in the section Elimination loop.

The seeds of a further pass of a kind are made while the pass before it runs.
The first pass of a kind has no pass before it, so it waits for its set-up:

* The first LTE pass waits for six seed words a lane, which the seed engine
  makes one a cycle from the search's first step (``SEARCH_OPEN``) on: 6
  cycles a lane.
* The first SSB-index pass waits for the DMRS seeds, which are made one lane at
  a time (three stages and 13 DMRS steps) once the last NR cell pass has been
  written back: 16 cycles a lane, which lengthen the gap after that pass.
* The first NR cell pass waits for six seed words a lane (6 cycles a lane), and
  before them for the SSS generator to walk one identity a cycle to
  ``nr_first``: from where the last NR search of any carrier left it (the first
  identity of its last pass plus NUM_LANES), or from 0 after one cycle when
  ``nr_first`` lies below that point, up to 1,008 cycles. With LTE on, the walk
  and the seeds run during the last LTE pass and hide in it. With LTE off they
  start in ``SEARCH_OPEN``, so the time of a search with LTE off depends on the
  NR range of the last NR search.

Cycle budget
------------

The scanner needs eight subframes a millisecond (the statement of work, section
Function), so a subframe may take 1.35 GHz x 1 ms / 8 = 168,750 clk_core
cycles. The worst case has an SSB in every subframe, full identity ranges and
16 NR cells, so every step runs at its largest size.

The report work needs at least 252 cycles, because the history step reads all
504 identities from the CRS metric macros at two identities a word. The NR
report step adds at most 20 word reads (16 SSS words and 4 best-SSB words), and
the header and the trailer one buffer write each. The budget below allows 400
cycles for all of it.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Work for one subframe (NUM_LANES = L)
     - L = 16
     - L = 19
     - L = 32
     - L = 36
   * - LTE, ceil(504/L) passes of 3,700
     - 32 x 3,700 = 118,400
     - 27 x 3,700 = 99,900
     - 16 x 3,700 = 59,200
     - 14 x 3,700 = 51,800
   * - NR cell, ceil(1008/L) passes of 20 x max(24, L) + 100
     - 63 x 580 = 36,540
     - 54 x 580 = 31,320
     - 32 x 740 = 23,680
     - 28 x 820 = 22,960
   * - SSB-index, ceil(128/L) passes of the same length
     - 8 x 580 = 4,640
     - 7 x 580 = 4,060
     - 4 x 740 = 2,960
     - 4 x 820 = 3,280
   * - Set-up of the first LTE and SSB-index passes, 6 + 16 = 22 cycles a
       lane
     - 22 x 16 = 352
     - 22 x 19 = 418
     - 22 x 32 = 704
     - 22 x 36 = 792
   * - Report work
     - 400
     - 400
     - 400
     - 400
   * - Total, worst case
     - 160,332
     - 136,098
     - 86,944
     - 79,232
   * - Margin to 168,750
     - 8,418 (5.0%)
     - 32,652 (19.3%)
     - 81,806 (48.5%)
     - 89,518 (53.0%)

A search with LTE off adds at most the 1,008 cycles of the SSS walk to the
set-up and saves every LTE pass, so it stays below these totals.

Ingest and drain overlap the search of the other bank. At the full FE rate a
subframe of 8,401 beats takes 8,401 x 2.0345 ns = 17.09 us, or 23,074 clk_core
cycles, and its drain takes 8,400 cycles plus the 8-cycle start. A bank can
be searched again after a drain and a fill (31,482 cycles), which is less than
the shortest worst-case search above, so the search sets the rate at every
legal NUM_LANES.

The design uses NUM_LANES = 19, the lane count whose synthesized netlist
comes nearest 80,000 cells. The value was set from four trial synthesis runs
of 2026-12-22 on the RTL at commit 82bd193 with work in progress in the
search core. The counts are of the synthesized netlist before scan insertion,
clock tree and repair.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Run
     - NUM_LANES
     - Cells
   * - synth-lanes16
     - 16
     - 73,301
   * - synth-lanes17
     - 17
     - 76,217
   * - synth-lanes18
     - 18
     - 79,050
   * - synth-lanes19
     - 19
     - 80,482

A 32-lane synthesis of an earlier RTL gave 112,752 cells. Every legal value
meets the budget.

The testbench's workload run measures the search time of each subframe at the
ports. In the bench run workload of the sign-off run on 2026-12-22, at 19
lanes, it printed ``FIGURE subframe_cycles`` 130,209 for the full-range
subframe. The cycle model gives 135,583 cycles for that subframe at 19 lanes,
so the measured figure is 4.0% below the model's.


Sequences and arithmetic
========================

All arithmetic is two's complement. ``sat32(x)`` is ``min(x, 2^32-1)`` for an
unsigned x, and ``sat16`` and ``sat13`` saturate in the same way to 16 and 13
bits. A received RE is ``y = (yI, yQ)``.

Gold sequence
-------------

Both standards use the same length-31 Gold sequence (E-UTRA physical channels
and modulation, section Pseudo-random sequence generation)::

   c(n)     = x1(n+1600) xor x2(n+1600)
   x1(0)    = 1,  x1(1..30) = 0
   x1(n+31) = x1(n+3) xor x1(n)
   x2(n+31) = x2(n+3) xor x2(n+2) xor x2(n+1) xor x2(n)
   x2(i)    = bit i of c_init, i = 0..30

The x1 sequence does not depend on the identity, so it is generated once and
broadcast with the REs. For the LTE CRS each lane keeps an x2 state for each
pilot symbol and advances it by four steps an RB. The seed engine in
``search_ctrl`` computes each lane's starting states for the next pass (the
1600-step advance is a fixed GF(2) matrix) while the current pass runs, or
before the first pass of a kind (section Pass schedule), and shifts them into
shadow registers in the lanes.

LTE cell-specific reference signals
-----------------------------------

The grid is normal cyclic prefix at 20 MHz. For identity N from 0 to 503 the
frequency shift is ``v = N mod 6``. The CRS symbols are l = 0, 1, 4, 7, 8 and
11, with slot ``ns = 2*subframe + (l >= 7)`` and ``ls = l mod 7``::

   c_init = (2^10 * (7*(ns+1) + ls + 1) * (2N+1) + 2N + 1) mod 2^31

A pilot of a port sits where ``k mod 6`` takes the value below.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Symbol l
     - Port 0
     - Port 1
     - Port 2
     - Port 3
   * - 0, 7
     - v
     - (v+3) mod 6
     -
     -
   * - 4, 11
     - (v+3) mod 6
     - v
     -
     -
   * - 1
     -
     -
     - v
     - (v+3) mod 6
   * - 8
     -
     -
     - (v+3) mod 6
     - v

The pilot at subcarrier k uses ``m' = floor(k/6) + 10`` and the bits
``c0 = c(2m')`` and ``c1 = c(2m'+1)``. The two ports of one symbol share m' for
the same ``floor(k/6)``. With ``a = 1 - 2*c0`` and ``b = 1 - 2*c1`` the
contribution of a pilot RE is ``(a*yI + b*yQ, a*yQ - b*yI)``.

NR secondary synchronization signal
-----------------------------------

The SSB occupies symbols ``l = ssb_sym + t`` for t from 0 to 3 and subcarriers
``k = 12*ssb_rb + kk`` for kk from 0 to 239. Its RB r is ``kk div 12``. A cell
pass tests identity N from 0 to 1007 on the SSS in symbol t = 2::

   N1 = N div 3,  N2 = N mod 3
   m0 = 15*(N1 div 112) + 5*N2,  m1 = N1 mod 112
   x0(i+7)  = x0(i+4) xor x0(i)
   x1s(i+7) = x1s(i+1) xor x1s(i)
   x0(0..6) = x1s(0..6) = 1,0,0,0,0,0,0
   d(n) = (1 - 2*x0((n+m0) mod 127)) * (1 - 2*x1s((n+m1) mod 127)),  n = 0..126

Element d(n) sits at ``kk = 56 + n`` of symbol t = 2, and its contribution is
``(d*yI, d*yQ)``.

NR PBCH demodulation reference signal
-------------------------------------

An SSB-index pass tests hypotheses (N, i) of a detected NR cell N and an SSB
index i from 0 to 7, with ``v = N mod 4``::

   c_init = 2^11*(i+1)*(N div 4 + 1) + 2^6*(i+1) + v

DMRS element m uses the bits ``c(2m)`` and ``c(2m+1)`` with the same QPSK
contribution as the LTE pilots. Its position is as follows.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Symbol t
     - m
     - kk
   * - 1
     - 0 to 59
     - 4m + v
   * - 2
     - 60 to 71
     - 4(m-60) + v (below 48)
   * - 2
     - 72 to 83
     - 192 + 4(m-72) + v
   * - 3
     - 84 to 143
     - 4(m-84) + v

Exclusion
---------

An excluded RE counts as zero. An LTE pass excludes only guard REs (static flag
s0). An NR pass excludes guard REs and every RE whose detected-CRS flag is set
by the mask as it stands when the RE is read. The mask changes only in LTE
passes and in the history step, which both end before the first NR pass, so
an NR pass always sees the final LTE mask. No result therefore depends on
NUM_LANES or on the order of lanes within a pass.

Coherent sums and metrics
-------------------------

Each active lane adds the contributions of its pilots per RB and per port into
a coherent sum S of 22-bit signed I and Q. LTE uses the four ports. NR cell and
SSB-index passes use the port-1 slot only. At the end of an RB the lane moves S
into its holding register and clears the accumulator.

The sum width follows from the largest RB. A QPSK contribution has components
of at most ``2 x 2^15 = 2^16``, and each of the four RBs at either end of the
SSB holds nine DMRS pilots (three in each of symbols 1, 2 and 3), so
``|S| <= 9 x 2^16 = 589,824 < 2^21``. LTE port 0 has eight pilots an RB and the
SSS twelve of at most 2^15, which are smaller.

Metric unit p takes holding register p of every lane, one sum a cycle, and
computes::

   s     = S >>> 6                       (16-bit signed, |s| <= 9,216)
   sq    = sI^2 + sQ^2                   (32-bit unsigned)
   M_lane = sat32(M_lane + sq)

LTE port p goes to unit p. The SSS of a cell pass and the DMRS of an
SSB-index pass go to unit 1.

Compare and write-back
----------------------

After the last RB of a lane (RB 99 in LTE, RB 19 in NR) the unit compares the
lane's metric M with the carrier's threshold. The compare and the mask write
share one cycle.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Pass
     - Compare
     - Effect
   * - LTE, unit p
     - ``M_p >= LTE_THRESHOLD``
     - ``crs_full[p][N mod 6] = 1`` in the bank's mask set
   * - NR cell, unit 1
     - ``M >= NR_THRESHOLD``
     - cell detected, ``nr_any = 1``, identity appended to the NR list
   * - SSB-index, unit 1
     - none
     - none

The NR list keeps the first 16 detected identities and counts all of them up
to 1,008. Lanes append in lane order and passes run in identity order, so the
list is in identity order.

In the gap after each pass every unit writes its lanes' metrics into its
macro. The macros have no write mask, so every write is a read-modify-write of
the whole word.

.. list-table::
   :header-rows: 1
   :widths: 18 16 16 50

   * - Pass
     - Macro
     - Word
     - Field and value
   * - LTE, unit p
     - CRS p
     - N div 2
     - bits [31:0] for even N, [63:32] for odd N, ``M_p``
   * - NR cell, unit 1
     - NR
     - N div 4
     - field ``f = N mod 4`` at [16f+15:16f], ``sat16(M >> 8)``
   * - SSB-index, unit 1
     - NR
     - 252 + (c div 4)
     - field ``f = c mod 4`` at [16f+15:16f], ``{i[2:0], sat13(M >> 16)}``,
       written when i = 0 or when the new ``sat13(M >> 16)`` is greater than
       the stored one (the first maximum wins)

History and LTE report step
---------------------------

Each carrier c has a valid bit ``hist_valid[c]``, cleared only by
``rst_core_n``, and a 4-bit generation ``hist_gen[c]``. The old history entries
of the carrier are usable only if ``hist_valid[c]`` is set and ``hist_gen[c]``
equals the descriptor's generation. Otherwise they read as zero.

With ``T = LTE_THRESHOLD`` and the old entry e, the step visits N = 0 to 503 in
order:

* N outside ``[lte_first, lte_last]`` keeps e if it is usable, or else gets
  zero, and is not reported.
* ``det = (M_0 >= T)``. The port code is 2 if ``M_2 >= T`` and ``M_3 >= T``,
  else 1 if ``M_1 >= T``, else 0.
* If det, the new entry is ``{mbsfn 0, code, survivor 1}``.
* Else, if e is a survivor and ``M_0 >= MBSFN_THRESHOLD``, the new entry is
  ``{mbsfn 1, e.code, survivor 1}``. The subframe is then MBSFN
  (``mbsfn_declared = 1``), and ``crs_ctrl[p][N mod 6] = 1`` is set for p = 0,
  for p = 1 if ``e.code >= 1``, and for p = 2 and 3 if ``e.code == 2``.
* Else the new entry is zero.

The report gets every in-range N whose new entry is a survivor, in identity
order, up to 16 entries. ``lte_total`` counts the in-range identities with
det, up to 504. The step ends with ``hist_valid[c] = 1`` and ``hist_gen[c]``
set to the descriptor's generation.

NR report step
--------------

For each cell of the NR list, in list order, the step reads its SSS metric
(NR word N div 4) and its best SSB index and metric (NR word 252 + c div 4)
and writes one NR entry. The trailer follows. The entry and trailer formats
are in the Griffon-CSD interface, section Report packet.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 30 22 10 38

   * - Content
     - Macro
     - Count
     - Organisation
   * - Subframe grid, two banks
     - ``fakeram7_2048x39``
     - 2 x 9
     - RE n in macro n mod 9, word n div 9
   * - CRS metric of port p, current subframe
     - ``fakeram_256x64``
     - 4
     - two 32-bit metrics a word, word N div 2
   * - MBSFN history, on unit 0
     - ``fakeram_256x64``
     - 1
     - 32 words a carrier, 16 entries of 4 bits a word
   * - NR SSS metrics and best SSB, on unit 1
     - ``fakeram_256x64``
     - 1
     - words 0 to 251 SSS, words 252 to 255 best SSB

Every macro sits behind a wrapper, and its read data is valid in the cycle
after the read. Chip enable is held low while ``scan_en`` is high.

The wrapper also gates the macro's clock with the macro's own chip enable, so
that a macro is clocked only in the cycles in which it is accessed. Nothing
changes at the wrapper's ports or at the block's ports: an access happens
exactly when the chip enable is high at a ``clk_core`` edge, as before. With
the clock stopped, the read data holds instead of changing. No consumer may
depend on either, because read data is used only in the cycle after the read.

Grid word
---------

A bank holds 16,800 REs in nine macros, 16,800 / 9 = 1,866.7, so addresses 0 to
1,866 of 2,048 are used. The two REs of a beat or of a read pair, n and n+1,
always lie in two different macros.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - [15:0]
     - I
   * - [31:16]
     - Q
   * - [38:32]
     - static flags s0 to s6 (s0 at bit 32)

``ingest_writer`` computes the static flags from the descriptor and the RE's
symbol l and subcarrier k. NRB comes from the bandwidth code.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Flag
     - Name
     - Set when
   * - s0
     - guard
     - ``k < 600 - 6*NRB`` or ``k >= 600 + 6*NRB``
   * - s1
     - LTE sync
     - subframe 0 or 5, l in {5, 6}, 564 <= k <= 635
   * - s2
     - LTE PBCH
     - subframe 0, l in {7, 8, 9, 10}, 564 <= k <= 635
   * - s3
     - control region
     - ``l < cfi`` (cfi 0 read as 1)
   * - s4
     - NR PSS
     - ssb flag, ``l == ssb_sym``, ``12*ssb_rb <= k < 12*ssb_rb + 240``
   * - s5
     - NR SSS symbol
     - ssb flag, ``l == ssb_sym + 2``, same k range
   * - s6
     - NR PBCH
     - ssb flag, l in {ssb_sym+1, ssb_sym+3}, same k range

CRS metric macros
-----------------

Macro CRS p holds ``M_p`` of identity N at word N div 2, bits [31:0] for even
N and [63:32] for odd N, so 504 identities use words 0 to 251. Only identities
searched in the current subframe are written. The others keep stale values,
which nothing reads.

History macro
-------------

Carrier c owns words 32c to 32c+31, so the eight carriers fill all 256 words.
Word w of carrier c holds the identities ``N = 16w + e`` for e from 0 to 15 at
bits [4e+3:4e]. The 512 slots cover the 504 identities, and slots for N of 504
and above are always zero.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Entry bit
     - Content
   * - [0]
     - survivor
   * - [2:1]
     - port code (0 for one port, 1 for two ports, 2 for four ports)
   * - [3]
     - MBSFN in the carrier's last searched subframe

NR macro
--------

Words 0 to 251 hold the SSS metrics of the 1,008 NR identities, four a word.
Identity N is field ``f = N mod 4`` of word N div 4 at bits [16f+15:16f], with
value ``sat16(M >> 8)``. Words 252 to 255 hold the best SSB of up to 16 list
cells, four a word. Cell c is field ``f = c mod 4`` of word 252 + c div 4.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Field bits
     - Content
   * - [16f+15:16f+13]
     - best SSB index i
   * - [16f+12:16f]
     - best metric, ``sat13(M >> 16)``

Registers and buffers
---------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Store
     - Content
   * - Carrier register sets
     - eight sets of the seven carrier registers, with a 4-bit configuration
       generation a carrier
   * - Bank descriptors
     - one a bank: carrier, frame, subframe, ssb flag, the seven registers
       decoded, generation
   * - Mask set
     - one a bank: ``crs_full[4][6]``, ``crs_ctrl[4][6]``, ``mbsfn_declared``,
       ``nr_any``
   * - NR list
     - 16 identities of 10 bits and a count up to 1,008
   * - Input FIFO
     - 16 entries of 65 bits (``tlast`` and data), written on clk_fe
   * - Report buffer
     - 34 x 64 bits, the largest report (header, 16 LTE entries, 16 NR
       entries, trailer)

The mask set is kept per bank so that a drained bank keeps its flags while the
other bank's search builds its own. The flags are applied on every read and
never written into the grid.


Elimination loop
================

From the holding register of a lane to a mask bit in force, a sum that meets no
other takes seven cycles: holding register, cluster stage, root stage,
squarer 1, squarer 2, accumulate, and compare with the mask write. The
statement of work (section Known risks) allows ten, which leaves three cycles
of margin.

With contention, every lane presents its sum at the same RB end and a unit
takes one a cycle, so the last sum waits ``NUM_LANES - 1`` cycles. The slot is
at least NUM_LANES cycles long, so the tree is empty before the next RB's sums
arrive. After the last RB of a pass the last compare is done
``7 + NUM_LANES - 1`` cycles after the RB ends, 25 cycles at 19 lanes and 42
at 36.

The write-back then reads and writes each word once. An LTE pass touches at
most ``floor(NUM_LANES/2) + 1`` words of each CRS macro, 10 words at 19 lanes
and 19 at 36. An even NUM_LANES reaches the bound when the pass starts on an
odd identity. At two cycles a word on the single-port macro that is 20 and 38
cycles, so the gap needs about 45 cycles at 19 lanes and 80 at 36, within the
100 allowed. NR passes touch at most ``ceil(NUM_LANES/4) + 1`` words and need
less.


Output latency
==============

Once a bank is released for output, its first annotated beat is on ``grid_*``
within 8 cycles, and the beats follow without a gap while ``grid_tready`` is
high (the statement of work, section Known risks). The path has no spare
cycle.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Stage
     - Cycle
   * - release (drain start)
     - 0
   * - read issue
     - 1
   * - grid request register
     - 2
   * - macro
     - 3
   * - read register
     - 4
   * - select into the grid output register
     - 5
   * - flag merge
     - 6
   * - transport to the output unit
     - 7
   * - output register, beat on ``grid_*``
     - 8

The ready inputs ``grid_tready`` and ``rpt_tready`` control the loading of the
output registers directly, and the output registers drive the ports with no
logic after them. A registered copy of ``grid_tready`` controls read issue, so
up to eight beats are in flight when the stream stalls. A skid buffer in front
of the output register holds all of them, so no beat is lost, repeated or
delayed beyond what the stall explains.


Clocks and clock domains
========================

.. list-table::
   :header-rows: 1
   :widths: 16 20 16 16 32

   * - Clock
     - Frequency
     - Period
     - Shift mode
     - Domain
   * - clk_core
     - 1.35 GHz
     - 740.7 ps
     - 5.0 ns
     - everything but the FE side
   * - clk_fe
     - 491.52 MHz
     - 2,034.5 ps
     - 5.0 ns
     - the FE side of ``fe_ingress`` and the FIFO's write side and storage

The clocks are asynchronous. Only these signals cross between them:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Signal
     - Direction
     - Synchronization
   * - FIFO write pointer
     - FE to core
     - Gray code, 3-stage synchronizer
   * - FIFO read pointer
     - core to FE
     - Gray code, 3-stage synchronizer
   * - FIFO data
     - FE to core
     - read only when the synchronized write pointer says it is stable
   * - ``fe_busy`` (FE in reset)
     - FE to core
     - 3-stage synchronizer
   * - ``core_ready``
     - core to FE
     - 3-stage synchronizer
   * - ``core_go`` (core reset request)
     - FE to core
     - asynchronous clear of the core's ``reset_sync``, released through its
       three stages

Every signal synchronizer is a three-flop ``sync_cell``, and each reset
synchronizer is a three-flop ``reset_sync``. A crossing path is constrained to one clk_core period of
data delay without clock latency, so that the bits of a Gray pointer stay
within one destination cycle of each other, and has no hold check.


Resets
======

Each domain has its own active-low reset input with a 3-stage synchronizer
that asserts asynchronously and releases synchronously. Functional registers
reset synchronously from the synchronizer output, because the kit's scan flops
have no asynchronous reset. The synchronizer flops are the only flops with an
asynchronous clear. Both clocks must run during either reset.

FE reset alone
--------------

``rst_fe_n`` is also the FFT's reset, so the first beat after it is a header.
While the FE is in reset, ``in_tready`` is low, because it is the AND of a
clk_fe register and the FE reset synchronizer output. The FE signals
``fe_busy`` to the core and clears the FIFO write pointer after it has been in
reset for 8 clk_fe cycles, by which time the core has seen ``fe_busy``. While
``fe_busy`` is high the core discards the FIFO (its read pointer follows the
synchronized write pointer), returns a filling bank to free, discards staged
configuration writes, and keeps everything else: carrier registers, banks that
are full, searching or draining, history, drop counter and both east streams.
The writer raises its drop strobe for a faulty packet in the cycle in which it
takes the packet's ``tlast``, or for a packet of one beat in the next cycle,
when it checks the header. A packet that ``fe_busy`` cuts before then leaves
the drop counter as it was.
After the release, ``in_tready`` rises once the core's ``core_ready`` has come
back through its synchronizer.

Core reset alone
----------------

``rst_core_n`` resets every core register, including the carrier registers,
the bank states, the history valid bits and the drop counter. The request goes
to the FE first. A 3-stage synchronizer brings ``rst_core_n`` into clk_fe, the
FE lowers ``in_tready`` from its register, and only one clk_fe cycle after
``in_tready`` is low does a clk_fe register (``core_go``) clear the core's
reset synchronizer. No beat is therefore accepted while any core logic is in
reset, and ``in_tready`` never changes asynchronously, so the FFT and the FE
always agree on a transfer. If the FE is inside a packet when it sees the
request, it discards beats up to and including the next ``tlast``.

While the core is in reset its FIFO read pointer follows the synchronized write
pointer, so the FIFO is flushed, with the beats of the packet that was cut.
After ``rst_core_n`` is released, the FE releases ``core_go``, the core leaves
reset three clk_core cycles later, and ``in_tready`` rises once the FE sees
``core_ready``. The east streams stop with the core reset, and a packet in
progress is cut.

The core reset needs clk_fe. With clk_fe stopped, ``rst_core_n`` has no
effect until clk_fe runs again.

Both resets
-----------

With both resets asserted, ``in_tready`` falls at once with the FE reset, the
FE forgets its packet state, the FIFO is cleared from both sides and the core
is reset. The release order is free. ``in_tready`` rises only after both
domains are out of reset and the handshake has completed, and the first beat
must then be a header.

Minimum reset length
--------------------

Either reset must stay asserted until every action it starts has finished. One
clk_fe cycle is 2.0345 ns, or 2.75 clk_core cycles. A 3-stage synchronizer
takes up to four destination cycles, which is four clk_fe cycles or four
clk_core cycles (2.96 ns, under two clk_fe cycles).

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - FE reset step
     - clk_fe cycles
   * - synchronizer asserts, FE registers clear at the next edge
     - 1
   * - write pointer held (``fe_busy`` reaches the core in under 2, and
       ``core_ready`` falls and returns in under 7)
     - 8
   * - cleared write pointer reaches the core, which drops its FIFO contents
     - 2
   * - total
     - 11

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Core reset step
     - clk_fe cycles
   * - ``rst_core_n`` through the FE synchronizer
     - 4
   * - FE registers the request and lowers ``in_tready``
     - 2
   * - ``core_go`` clears the core's reset synchronizer, core registers
       clear at the next clk_core edge
     - 1
   * - pointer of the last accepted beat reaches the core, which flushes it
     - 2
   * - total
     - 9

Both resets therefore have a minimum length of 16 clk_fe cycles (32.6 ns, 44
clk_core cycles). That is 5 cycles more than the longer chain, the FE reset's, and gives one
rule for both inputs. The testbench's reset_min run applies both resets at
that length, alone and together. Before that, it raises ``scan_en`` for 6,533
clk_core cycles (the subframe's longest search at any lane count, plus 400)
while bank 0 is searched and bank 1 fills, so that every macro is accessed in
shift. Both resets then follow together at the minimum length, and the outputs
are judged again only once they have acted, so the state that the shift leaves
is one more start state for the reset.


Scan
====

The block has full scan in 12 chains of ``SDFHx*`` flops. Chains 0 to 10 hold
the clk_core flops and are balanced to within one flop. Chain 11 holds the
clk_fe flops. No chain crosses a clock, so no chain needs a lockup latch.
Shift runs at 200 MHz on both clocks.

``SDFH`` has only a QN output, so every stage inverts. A bit shifted into a
chain is stored in the chain's flop i (counted from 1 at ``scan_in``)
inverted ``i - 1`` times and leaves at ``scan_out`` inverted once for every
flop of the chain. The chain lengths follow from the flop count after
synthesis, and the longest chain sets the shift time at 5.0 ns a bit.

The reset synchronizer flops have an asynchronous clear, for which the kit has
no scan flop, and stay out of the chains. The ``sync_cell`` flops are in the
chains, but no chain ends on a synchronizer's first stage, because a value
that went metastable in the capture cycle would then drive ``scan_out`` with
no flop to settle it. ``scan_out`` is tied to zero in the RTL, and the chains
are stitched in layout.

Each macro wrapper holds the macro's chip enable low while ``scan_en`` is high,
so shifting neither writes nor reads a macro. An assertion in the wrapper
(``idle_in_shift``) fails any simulation in which the enable reaches the macro
in shift.


Clock gating
============

Clock gates are instantiated wrappers that map to the kit's ``ICGx*`` cells.
There is one gate per lane, per metric unit and per register bank (each
carrier's register set, for example). A lane's gate is closed when the lane is
idle, as in the last pass of a range. Every gate's enable is forced on while
its domain is in reset, so that the synchronous reset reaches every gated
register. Every gate's test enable is ``scan_en``, so the gates are open during
shift.

The macro gates in the two memory wrappers are the one exception to the reset
rule. Their enable is the macro's chip enable alone, because a macro holds no
state that a reset clears, and its chip enable is low in reset. Their test
enable is ``scan_en``, as for every other gate, so the macro clocks run in
shift while the chip enables stay low.

An assertion in the gate wrapper (``rise_with_clock``) fails any simulation in
which the gated clock rises while the clock is low, as it would from an
inverted gate.

An assertion in each memory wrapper (``pulse_with_enable``) counts the macro
clock's edges in every ``clk_core`` cycle. It fails any simulation in which a
cycle with the chip enable or ``scan_en`` high passes no macro clock edge, or
in which any other cycle passes one. A second assertion (``idle_in_shift``)
fails any simulation in which the chip enable is high in shift.


Timing plan
===========

Timing is signed off at SS 0.63 V 100 C for setup and at SS and FF for hold,
with the statement of work's figures (section Physical requirements).

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Value
   * - clk_core uncertainty, setup and hold
     - 25 ps, 8 ps
   * - clk_fe uncertainty, setup and hold
     - 60 ps, 8 ps
   * - OCV on cells and nets
     - 5% early and late
   * - Aging
     - 7% late on every cell
   * - Late cell derate
     - 1.05 x 1.07 = 1.1235
   * - Late macro derate (typical-only Liberty, 10% OCV)
     - 1.10 x 1.07 = 1.177
   * - Maximum transition
     - 75 ps on data nets, 45 ps on clock nets
   * - SLVT share
     - at most 25% of instances, LVT unrestricted
   * - Port register clock arrival
     - within 5% of the period of the mean register arrival of its clock
       (37.0 ps on clk_core, 101.7 ps on clk_fe), because the port budgets
       count from that mean

A clk_core cycle leaves 740.7 - 25 = 715.7 ps for launch, logic and setup.
The macros' Liberty is typical-only, so every macro figure below is an
estimate.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Path
     - Plan
   * - Grid macro read
     - Clock to output 218 ps x 1.177 = 257 ps, leaving 459 ps for the wire
       and the setup of the read register beside each bank. The select
       follows the register.
   * - Read broadcast to the lanes
     - Three register stages with a fan-out of 8 to 9 a stage.
   * - Lane accumulate
     - One complex add a cycle into 22 bits.
   * - Collection tree
     - Cluster and root stages, each a registered select of at most eight
       inputs (8 to 1 at a cluster and 3 to 1 at the root for 19 lanes).
   * - Squarer and accumulate
     - Two squarer stages, then one 32-bit saturating accumulate.
   * - Compare and mask update
     - One cycle, with the threshold registered inside the unit.
   * - Metric read-modify-write
     - Read data of a metric macro (257 ps, also an estimate) is merged into
       the word and written back. The pass gap allows two cycles a word.
   * - East outputs
     - Output registers at the east edge with no logic after them. With
       300 ps outside, 740.7 - 300 - 25 = 415.7 ps remain for the clock
       insertion delay, clock to output and the wire to the pin.
   * - East ready inputs
     - Arriving 300 ps after the clock, ``grid_tready`` drives the load
       enables of the 74 grid output registers, and ``rpt_tready`` those of
       the 66 report output registers, within the same 415.7 ps. This is the
       widest fan-out from a port.

There are no multicycle paths. The only exceptions are the clock crossings
described in the section Clocks and clock domains.


Floorplan
=========

The floorplan figures below are planned values. The outline that the RTL
freeze fixes, from the measured area, is given under RTL freeze below.

Outline
-------

The outline is 1.3 times as tall (north to south) as wide at a starting
utilization of 62%, taken as the area of the standard cells plus the macros
over the core area. The 18 grid macros are 20.33 x 166.6 um (3,387 um²) and the
six metric macros 16.72 x 42.0 um (702 um²), 65,180 um² together. With about
13,600 um² of cells the core is::

   area   = (13,600 + 65,180) / 0.62 = 127,060 um²
   width  = sqrt(127,060 / 1.3)      = 313 um
   height = 1.3 x 313                = 406 um

RTL freeze
----------

The RTL is frozen at NUM_LANES = 19. Later RTL changes need a reason from a
report, a review or a failing test, named in the commit. The freeze fixes the
outline from the measured area of the synthesized netlist with its scan flops
(build run of the floorplan stage, recorded in the run record route-2):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Standard cells, synthesized
     - 12,674.6 um²
   * - Growth from the scan flop swap
     - 2,115.8 um²
   * - Macros (18 grid, 6 metric)
     - 65,179.0 um²
   * - Core at 62% starting utilization, 1.3 times as tall as wide
     - 314.766 x 409.860 um, 129,010 um² (61.99% utilization after
       snapping to the site and row grid)
   * - Die, with 1.08 um from core to die edge
     - 316.926 x 412.020 um, 130,580 um²

From the freeze on, the core and die are fixed figures, read by the floorplan
stage from its settings (``floorplan_core``, ``floorplan_die``). The 1.3 aspect
and the 1.08 um margin are checked against them, and the outline no longer
follows the netlist. The starting utilization is a measured figure: the
floorplan stage reports the cells after the scan swap plus the macros over the
frozen core (``start_utilization``). The floorplan check fails when the die or
core differs from the frozen one, or when the starting utilization lies more
than half a point from 62%.

Release 1.1 reopens the freeze for one change, the macro clock gates in the
two memory wrappers. The reason is the power report of the sign-off run
signoff-4: 177.5 mW of the block's 210.1 mW on the workload at TT is in the
24 macros, and 87.2 mW of that is clock-pin energy that is charged at every
``clk_core`` edge, although a macro is accessed in only a few percent of the
cycles. The outline, ports, modes and every other RTL file stay as frozen.

Regions
-------

Bank 0 is a row of nine grid macros along the north edge and bank 1 a row
along the south edge. A grid macro has all its pins on one long side, with the
read data nearest one end and the clock at the other. Both rows are oriented so
that their read-data pins face the middle band and their clock pins lie at the
die edges. The macros stand in facing pairs around pin channels at least 14 um
wide, four pairs and one single macro a row, so a row takes
9 x 20.33 + 5 x 14 = 253 um of the width. The channels get tap cells, the read
registers and room for hold buffers.

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - Region
     - Size
     - Content
   * - North and south rows
     - 253 x 166.6 um each
     - grid banks 0 and 1, five pin channels each
   * - Middle band
     - 253 x 73 um, about 18,500 um²
     - ``grid_reader``, ``mask_builder``, ``search_ctrl`` and two lane
       clusters along a west-to-east broadcast spine, ``fe_ingress`` and
       ``ingest_writer`` at the west end behind the west pins
   * - East strip
     - 60 x 406 um, 24,360 um², 20,150 um² without the macros
     - the third lane cluster at the east end of the spine, the four metric
       units beside their six macros (pins facing west), ``output_unit``
       against the east pins

The band height is 406 - 2 x 166.6 = 73 um and the strip width is 313 - 253 =
60 um. The regions are sized from the measured areas of the units, not from
planned figures. In the trial synthesis run synth-lanes19 the 19 lanes
(``hyp_lane``) came to 36,634 cells, about 1,930 a lane, where 1,700 a lane
was planned. At the planned 1,700 cells a lane and 32 lanes, a band holding
every lane would have started at 60% before scan growth, so one cluster stands
in the east strip. No region may start above 70% placement density, and the
floorplan check measures each region.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 15 60 25

   * - Edge
     - Ports
     - Count
   * - West
     - ``in_tdata``, ``in_tvalid``, ``in_tlast``, ``in_tready``, ``clk_fe``
     - 68
   * - East
     - ``grid_tdata``, ``grid_tvalid``, ``grid_tlast``, ``grid_tready``,
       ``rpt_tdata``, ``rpt_tvalid``, ``rpt_tlast``, ``rpt_tready``
     - 142
   * - North
     - ``clk_core``, ``rst_core_n``, ``rst_fe_n``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - 28

The west pins sit in the 73 um of the middle band behind ``fe_ingress``, about
1 um apart.

Clock structure
---------------

``clk_core`` enters on the north edge above a pin channel, and its root buffer
sits within 20 um of the pin. Trunks run on M7 (vertical) down that channel to
the middle band and on M6 (horizontal) along the spine, with a repeater at
least every 120 um. The grid macros' clock pins lie at the die edges, so their
branches also run down the channels. A branch from the north pin to the south
row is about 406 um long and needs at least three repeaters (406 / 120 = 3.4).
Every net that drives clock buffers stays on M6 and M7 except for 10 um, pin
access excluded. ``clk_fe`` feeds a small tree at the west end of the band.

Each macro is clocked through its wrapper's gate and an end buffer
(``BUFx24``) of its own, in the order branch, gate, end buffer, clock pin. Gate
and buffer are placed 3 to 6 um from the pin, so the nets between them stay far
below 10 um. The gate cannot drive the 25 fF clock pin within the 45 ps
transition limit by itself, which is why the buffer stands after it. The tree
script takes each gate's clock pin off the tree before the tree is built and
hangs it on a branch afterwards, aiming the macro pin 30 ps ahead of the mean
register arrival. The gate's clock pin therefore arrives earlier by the delay
of gate and buffer, about 75 ps at SS.

Power
-----

Signals use M1 to M7. The power grid uses M8 and M9 straps over the M1 and M2
rails, joined by via stacks, and reaches the macros' M4 supply pins by via
stacks from M9. Static IR drop is at most 2.5% a rail, that is 15.75 mV at
0.63 V, and it is judged at SS (0.63 V, 100 C) with the workload's power. The
analysis takes 4.0 mW for each grid macro and 2.5 mW for each metric macro at
full access, 18 x 4.0 + 6 x 2.5 = 87 mW for the macros, as fixed power, which
draws about 11% more current at 0.63 V than at 0.70 V. The block is one level,
so the whole budget belongs to it.

Spare cells
-----------

From release 1.2 the layout carries clusters of spare cells, so that a late
fix of control logic can be made in the metal layers alone. A cluster serves
every register within 40 um of its centre, because a patch then needs no net
much longer than the nets it joins. Clusters are placed for each clock domain
apart, since a spare flop is clocked from its own domain's tree.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Item
     - Value
     - Derivation
   * - Reach
     - 40 um
     - every register, ``clk_fe`` registers included, has a cluster of its
       own clock within 40 um of it
   * - Cover radius
     - 34 um
     - registers are counted in 6 um bins, whose half diagonal is 4.2 um,
       and legalization and repair move cells by a few microns after the
       clusters are placed
   * - Cluster count
     - measured, 35 in release 1.2 (33 ``clk_core``, 2 ``clk_fe``)
     - a greedy cover of the register bins, taking the candidate centre that
       serves the most registers still uncovered, until none is left; a
       centre needs 24 um² of free sites within 9 um of it
   * - Share
     - 2% of the synthesized cells
     - 0.02 x 79,856 / 35 = 45.6, so 46 gates and flops a cluster, plus one
       TIEHI and one TIELO; 1,680 cells in all, 2.1%
   * - Mix
     - weights 4, 2, 4, 4, 2, 2, 2, 2, 2 and 4
     - ``INVx2``, ``BUFx2``, ``NAND2x1``, ``NOR2x1``, ``AOI21x1``,
       ``OAI21x1``, ``XOR2x1``, ``XNOR2x1``, ``AO22x1`` and ``SDFHx1``,
       dealt out to 7, 4, 7, 7, 3, 3, 3, 3, 3 and 6 a cluster
   * - Flavour
     - LVT gates
     - the fastest flavour without the SLVT share's limit; the spare flops
       come out of placement in RVT, as most registers are

The kit has no 2:1 mux cell, so a mux is an ``AO22x1`` with an inverter on
its select. The mix serves the fixes that control logic usually needs: a
changed condition (NAND2, NOR2, AOI21, OAI21), an inverted or buffered
signal, a compare bit (XOR2, XNOR2), a select (AO22), and a new state bit
(scan flop).

Spares are placed after a first legalization of the global placement, in free
sites near each centre, and named ``spare_<domain>_<cluster>_<kind>_<n>``
(``spare_core_02_nand2_0``). Spare gates have every input on the cluster's
TIELO, no output net, and dont_touch, so no repair uses them. Spare flops hang
on their domain's clock port net before the tree is built, so the tree clocks
them like any register, and they are free of dont_touch, because the tree
builder stops on a dont_touch sink. Their D and SE are on the TIELO, their SI
on the TIEHI, and their QN is open. Scan stitching, the floorplan and scan
check and the gate-level scan simulation leave ``spare_*`` out by name and
print the count, so an ECO that uses a spare flop can join it to a chain by
metal. The equivalence steps strip the unused spares, since they share
masters with the logic. The floorplan check holds every cluster to the full
mix, its ties and its domain's clock, and every register to the reach.

Base layers and metal-only ECOs
-------------------------------

From release 1.2 the base layers are held: every cell, its place and
orientation, the taps and the fill stay as released. A change that cannot be
made in metal waits for a release that reopens the base layers. A metal-only
ECO is made this way:

#. The RTL, testbench and scripts of the held release stay as they are, so
   ``make`` rebuilds its layout byte for byte. The RTL and testbench changes
   are patches in ``eco/``, which ``make`` applies to a copy.
#. The patched copy is synthesized, and the equivalence checker compares it
   with the release's netlist register by register. The registers whose next
   state differs are the ones that the patch must change.
#. The changed next-state logic is written as a small gate netlist of spare
   kinds whose inputs are pins of the held layout (``eco/drop_strobe.v``
   and its pin list in release 1.2.1). A script maps each gate onto a free
   spare of its kind within reach of the changed register, reconnecting pins
   only. Each input takes the copy of its signal whose pins lie nearest the
   spare gates, because at SS a small driver takes little more than 20 um of
   new wire within the 75 ps slew limit. Logic that the fix leaves without a
   load stays placed.
#. The changed nets are routed in a session of their own, with every other
   net held as special wiring with exactly its shapes, and their wiring is
   spliced into the patched layout. The rest of the DEF stays byte for byte.
#. The ECO has its own sign-off configuration, with the same limits and a
   ``[frozen]`` table that starts from the rebuilt held layout.


Sign-off level
==============

The block is signed off as one flat level, ``griffon_csd``, against the locked
limits of that level. There is no lower level, so no flat timing across levels
is needed.
