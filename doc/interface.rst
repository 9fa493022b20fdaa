=====================
Griffon-CSD interface
=====================

Griffon-CSD has one input stream at the west edge, on clk_fe, and two output
streams at the east edge, on clk_core. The input stream carries subframes from
the scanner's FFT and configuration packets for eight carriers. The output
streams carry the annotated grid of every searched subframe and one report a
subframe. All three use the usual valid/ready handshake, in which a beat moves
at a rising clock edge where both valid and ready are high.

The internal arithmetic, memories and timing are in the Griffon-CSD
specification.

From release 1.1, each macro's clock is gated by its chip enable (Griffon-CSD
specification, section Memories). Nothing changes at the ports: their timing,
handshakes and every outcome in this document are those of release 1.0.1.

Release 1.2.1 changes one outcome. The writer counts a faulty packet as a drop
when it takes the packet's ``tlast``, so a packet that a reset cuts before its
``tlast`` is never counted (sections Packet errors and Resets). Release 1.2
counted a header fault at the header and an overlong subframe at its 8,400th
data beat, so an FE reset after those beats left the cut packet counted
(Griffon-CSD design review, section Release 1.2 review, row 16). The release
1.2.1 design is ``rtl/`` with the patch ``eco/ingest_writer.patch`` applied,
and ``rtl/`` alone is release 1.2.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 12 8 46

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - north
     - core clock, 1.35 GHz
   * - ``clk_fe``
     - in
     - 1
     -
     - west
     - FE clock, 491.52 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - north
     - core reset, active low, asserted asynchronously
   * - ``rst_fe_n``
     - in
     - 1
     - async
     - north
     - FE reset, active low, asserted asynchronously, shared with the FFT
   * - ``in_tdata``
     - in
     - 64
     - clk_fe
     - west
     - input beat
   * - ``in_tvalid``
     - in
     - 1
     - clk_fe
     - west
     - input beat valid
   * - ``in_tlast``
     - in
     - 1
     - clk_fe
     - west
     - last beat of a packet
   * - ``in_tready``
     - out
     - 1
     - clk_fe
     - west
     - the block takes a beat
   * - ``grid_tdata``
     - out
     - 72
     - clk_core
     - east
     - annotated grid beat, two REs
   * - ``grid_tvalid``
     - out
     - 1
     - clk_core
     - east
     - grid beat valid
   * - ``grid_tlast``
     - out
     - 1
     - clk_core
     - east
     - last beat of a subframe
   * - ``grid_tready``
     - in
     - 1
     - clk_core
     - east
     - the demodulator takes a grid beat
   * - ``rpt_tdata``
     - out
     - 64
     - clk_core
     - east
     - report beat
   * - ``rpt_tvalid``
     - out
     - 1
     - clk_core
     - east
     - report beat valid
   * - ``rpt_tlast``
     - out
     - 1
     - clk_core
     - east
     - last beat of a report
   * - ``rpt_tready``
     - in
     - 1
     - clk_core
     - east
     - the demodulator takes a report beat
   * - ``scan_en``
     - in
     - 1
     -
     - north
     - scan shift enable, low in functional mode
   * - ``scan_in``
     - in
     - 12
     -
     - north
     - scan chain inputs
   * - ``scan_out``
     - out
     - 12
     -
     - north
     - scan chain outputs, zero in the RTL, stitched in layout

The block has one parameter, ``NUM_LANES`` (16 to 36, default 19). It changes
throughput only. No result at the ports depends on it.


Input packets
=============

Every packet starts with a header beat and ends with the beat that has
``in_tlast`` set.

Header beat
-----------

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Value
   * - [63:48]
     - marker
     - 16'h6C5D
   * - [47:46]
     - type
     - 2'b01 subframe, 2'b10 configuration (2'b00 and 2'b11 are errors)
   * - [45:43]
     - carrier
     - 0 to 7
   * - [42:33]
     - frame
     - frame number, 10 bits
   * - [32:29]
     - subframe
     - 0 to 9 for a subframe (10 to 15 is an error), ignored for a
       configuration
   * - [28]
     - ssb
     - the subframe carries an NR SSB, ignored for a configuration
   * - [27:8]
     - reserved
     - ignored
   * - [7:0]
     - write count W
     - 1 to 16 for a configuration (0 or above 16 is an error), ignored for a
       subframe

Subframe packet
---------------

A subframe packet is the header and exactly 8,400 data beats, with
``in_tlast`` on the 8,400th data beat and nowhere else. RE n is
``1200*l + k`` for symbol l (0 to 13) and subcarrier k (0 to 1,199, lowest
frequency first). Data beat b (0 to 8,399) carries REs 2b and 2b+1.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - [15:0]
     - I of RE 2b, signed
   * - [31:16]
     - Q of RE 2b, signed
   * - [47:32]
     - I of RE 2b+1, signed
   * - [63:48]
     - Q of RE 2b+1, signed

Configuration packet
--------------------

A configuration packet is the header and exactly W write beats, with
``in_tlast`` on write beat W only. It writes the register set of the carrier in
its header.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Value
   * - [31:0]
     - value
     - register value
   * - [34:32]
     - address
     - 0 to 6 (7 is an error)
   * - [63:35]
     - reserved
     - ignored

The writes are staged and committed together at the ``tlast`` beat, and only if
the whole packet is legal (see Packet errors). Where a packet writes one
address twice, the later write wins. A commit increments the carrier's 4-bit
configuration generation, which wraps from 15 to 0. A configuration packet
needs no grid bank.


Carrier registers
=================

Each of the eight carriers has seven 32-bit registers. They can only be
written, by configuration packets, and are reset by ``rst_core_n`` alone.
Register bits outside the fields below are not stored.

.. list-table::
   :header-rows: 1
   :widths: 8 20 16 42 14

   * - Addr
     - Register
     - Bits
     - Field
     - Reset value
   * - 0
     - CONTROL
     - [0]
     - ``lte_en``, search LTE
     - 0x0000_0054
   * -
     -
     - [1]
     - ``nr_en``, search NR
     -
   * -
     -
     - [3:2]
     - ``cfi``, control symbols (0 is read as 1)
     -
   * -
     -
     - [6:4]
     - bandwidth code (table below)
     -
   * - 1
     - LTE_RANGE
     - [8:0]
     - ``lte_first`` (values above 503 read as 503)
     - 0x01F7_0000
   * -
     -
     - [24:16]
     - ``lte_last`` (values above 503 read as 503)
     -
   * - 2
     - NR_RANGE
     - [9:0]
     - ``nr_first`` (values above 1007 read as 1007)
     - 0x03EF_0000
   * -
     -
     - [25:16]
     - ``nr_last`` (values above 1007 read as 1007)
     -
   * - 3
     - SSB_POS
     - [6:0]
     - ``ssb_rb``, first RB of the 20-RB SSB (values above 80 read as 80)
     - 0x0000_0200
   * -
     -
     - [11:8]
     - ``ssb_sym``, first SSB symbol (values above 10 read as 10)
     -
   * - 4
     - LTE_THRESHOLD
     - [31:0]
     - LTE detection threshold
     - 0xFFFF_FFFF
   * - 5
     - MBSFN_THRESHOLD
     - [31:0]
     - MBSFN continuation threshold
     - 0xFFFF_FFFF
   * - 6
     - NR_THRESHOLD
     - [31:0]
     - NR detection threshold
     - 0xFFFF_FFFF

At reset a carrier has LTE and NR off, one control symbol, 100 RBs, the full
identity ranges, the SSB at RB 0 from symbol 2, and all thresholds at their
maximum. A range whose first identity is above its last searches nothing.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bandwidth code
     - RBs (NRB)
   * - 0
     - 6
   * - 1
     - 15
   * - 2
     - 25
   * - 3
     - 50
   * - 4
     - 75
   * - 5, 6, 7
     - 100

When a subframe header is taken, the block copies the carrier's registers and
generation into the descriptor of the subframe's bank. The search of that
subframe uses the copy only.


Annotated grid
==============

Every searched subframe leaves as one grid packet of 8,400 beats with no
header, ``grid_tlast`` on the last beat, in the order in which the subframes
were accepted. Beat b carries REs 2b and 2b+1 with their I and Q unchanged
and four flags.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - [15:0]
     - I of RE 2b
   * - [31:16]
     - Q of RE 2b
   * - [35:32]
     - flags of RE 2b
   * - [51:36]
     - I of RE 2b+1
   * - [67:52]
     - Q of RE 2b+1
   * - [71:68]
     - flags of RE 2b+1

The flags of an RE at symbol l and subcarrier k come from the subframe's mask
set, as it stands at the end of the search, and from the static flags s0 to s6
(the specification, section Grid word).

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Flag
     - Name
     - Set when
   * - [0]
     - detected CRS
     - the RE is a CRS position of a detected port and shift (table below)
   * - [1]
     - MBSFN region
     - the subframe was declared MBSFN and ``l >= 2``
   * - [2]
     - NR rate-match
     - at least one NR cell was detected in the subframe and s4, s5 or s6 is
       set
   * - [3]
     - static reserved
     - s0, s1, s2 or s3 is set

The mask set holds ``crs_full[p][v]`` and ``crs_ctrl[p][v]`` for port p (0 to
3) and shift v (0 to 5). In the table, ``full(p, x)`` stands for
``crs_full[p][x mod 6]`` and ``ctrl(p, x)`` for ``crs_ctrl[p][x mod 6]``.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Symbol l
     - Detected CRS when
   * - 0
     - full(0, k) or full(1, k+3) or ctrl(0, k) or ctrl(1, k+3)
   * - 1
     - full(2, k) or full(3, k+3) or ctrl(2, k) or ctrl(3, k+3)
   * - 4, 11
     - full(0, k+3) or full(1, k)
   * - 7
     - full(0, k) or full(1, k+3)
   * - 8
     - full(2, k+3) or full(3, k)
   * - other
     - never

A bank is released for output when its search has ended and the previous bank
has been read out of the grid. With ``grid_tready`` high, the first beat of
its grid packet is on ``grid_*`` within 8 clk_core cycles of the release. With
``grid_tready`` high, a bank whose search has ended puts its first beat on
``grid_*`` 9 clk_core cycles after the previous packet's last beat. From the
first beat to the last, ``grid_tvalid`` stays high in every cycle, whatever
``grid_tready`` does.


Report packet
=============

Every searched subframe also gives one report packet on ``rpt_*``: a header,
up to 16 LTE entries, up to 16 NR entries and a trailer with ``rpt_tlast``,
at most 34 beats. Reports leave in the same subframe order as the grid packets.
A report is complete in the report buffer before its grid packet starts.
Beats of one report can be separated by idle cycles, so you should rely on
their order only. With ``rpt_tready`` high, a report has left ``rpt_*`` before
the first beat of its grid packet.

Report header
-------------

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Value
   * - [63:48]
     - marker
     - 16'h6C5D
   * - [47:46]
     - type
     - 2'b11
   * - [45:43]
     - carrier
     - from the subframe header
   * - [42:33]
     - frame
     - from the subframe header
   * - [32:29]
     - subframe
     - from the subframe header
   * - [28]
     - ssb
     - from the subframe header
   * - [27:0]
     - reserved
     - 0

LTE entry
---------

There is one entry for every identity in the LTE range that survives, in
identity order, at most 16. A survivor is either detected in this subframe or
an MBSFN continuation of a survivor of the carrier's last searched subframe
(the specification, section History and LTE report step).

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Value
   * - [63:62]
     - code
     - 2'b01
   * - [61]
     - mbsfn
     - 1 for an MBSFN continuation
   * - [60:59]
     - ports
     - 0 for one port, 1 for two, 2 for four (the old code for an MBSFN
       continuation)
   * - [58:50]
     - N
     - LTE identity
   * - [49:32]
     - reserved
     - 0
   * - [31:0]
     - metric
     - port 0 metric ``M_0``

NR entry
--------

There is one entry for each of the first 16 detected NR cells, in identity
order.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Value
   * - [63:62]
     - code
     - 2'b10
   * - [61:52]
     - N
     - NR identity
   * - [51:49]
     - SSB index
     - best index i, the lowest of those with the greatest ``sat13(M >> 16)``
   * - [48:36]
     - SSB metric
     - best ``sat13(M >> 16)``
   * - [35:16]
     - reserved
     - 0
   * - [15:0]
     - SSS metric
     - ``sat16(M >> 8)``

Trailer
-------

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Value
   * - [63:62]
     - code
     - 2'b11
   * - [61]
     - mbsfn
     - the subframe was declared MBSFN
   * - [60]
     - NR searched
     - NR cell passes ran
   * - [59]
     - LTE searched
     - LTE passes ran
   * - [58:50]
     - LTE total
     - detected LTE identities in range, up to 504
   * - [49:40]
     - NR total
     - detected NR identities, up to 1,008
   * - [39:16]
     - reserved
     - 0
   * - [15:0]
     - drops
     - drop counter when the trailer is written

LTE passes run when ``lte_en`` is set and ``lte_first <= lte_last``. NR cell
passes run when ``nr_en`` and the subframe's ssb flag are set and
``nr_first <= nr_last``.


Ordering and shared resources
=============================

This section gives the outcome wherever two requests can meet on one address or
resource, or says that the order is free.

Configuration against subframes
-------------------------------

Packets take effect in stream order. A configuration packet committed before a
subframe's header applies to that subframe, and one that follows the header
never does, even while the subframe still waits for a bank or for the search.
A configuration packet behind a waiting subframe header waits with it, so it
can never overtake the subframe.

The MBSFN history of a carrier is tagged with the generation of the subframe
that wrote it. A search uses the old history only if the carrier's history is
valid and its tag equals the generation in the subframe's descriptor.
Otherwise every old entry reads as zero. So after a reconfiguration the first
subframe of the new generation starts from an empty history, while subframes
accepted before the commit still use, and update, the history of their own
generation. The history valid bits are cleared only by ``rst_core_n``.

Because the generation has four bits, a carrier that commits exactly 16
configurations (or a multiple) between two searched subframes sees its old
history again.

Bank states
-----------

Each of the two grid banks is in one of five states. A bank is used by one
port of the grid at a time, so filling, searching and draining never meet on
one bank.

.. list-table::
   :header-rows: 1
   :widths: 14 48 38

   * - State
     - Left when
     - Next state
   * - FREE
     - a legal subframe header reaches the head of the input FIFO
     - FILLING
   * - FILLING
     - the 8,400th data beat arrives with ``tlast``
     - FULL
   * - FILLING
     - the subframe is dropped, or an FE reset discards it (see Resets)
     - FREE
   * - FULL
     - the search engine is idle and the other bank holds no older full
       subframe
     - SEARCHING
   * - SEARCHING
     - the trailer is written and the previous bank has finished draining
     - DRAINING
   * - DRAINING
     - the last beat has been read from the grid into the output unit
     - FREE

``rst_core_n`` returns both banks to FREE. Banks are searched and drained in
the order in which their subframes were accepted. Which of two free banks a
subframe takes is free and cannot be seen at the ports. A bank whose search has
ended stays SEARCHING until the other bank's drain is done, which happens when
a search is short (LTE and NR both off, for example).

Metric words
------------

The metric macros have no write mask, so every metric write reads the word,
replaces its own field and writes the word back. The outcome is the same as if
every field had a word of its own:

* Within a pass, two lanes that share a word (identities 2m and 2m+1 of a CRS
  macro, four identities of an NR SSS word, four cells of a best-SSB word, or
  several SSB indices of one cell) both leave their own field.
* A word shared by two passes (when a pass starts on an odd LTE identity, an NR
  identity that is not a multiple of four, or when the eight SSB indices of
  a cell fall into two passes) is written by the later pass after the earlier
  one has written it, so both fields survive.
* The best-SSB field of a cell ends with the SSB index that is the lowest of
  those with the greatest ``sat13(M >> 16)``, whatever the number of lanes.
* Fields of identities outside the searched range keep values of earlier
  subframes. They are never reported.
* The report steps read the macros after every write-back of the subframe.

Masks and history
-----------------

Each bank has its own mask set, cleared at the start of its search. A draining
bank keeps its flags while the other bank is searched. A mask bit set during
the LTE passes or the history step is in force for every later read of that
bank, and the NR passes start after both, so NR results see the final LTE mask.

The history macro is read and written only by the history step, and one search
runs at a time, so two updates of a carrier's history never overlap. The
history of a carrier changes in the order its subframes were accepted.

Drop counter and trailer
------------------------

The trailer shows the drop counter when the trailer is written. It counts
every packet dropped before the subframe's header. While the subframe is
searched the input keeps running, so the count can also include packets that
follow the subframe on the stream, up to the first legal subframe header after
the next complete subframe, which has to wait for this subframe's bank. Which
of these drops a trailer shows is free.


Flow control
============

West stream
-----------

``in_tready`` is a clk_fe register. It falls when the input FIFO (16 beats)
has no room, while the FE is in reset, and after a core reset until the core
is ready again. Behind a subframe header that waits for a bank, the block
takes 17 more beats (16 in the FIFO and one in its output register) before
``in_tready`` falls, and the FFT must then hold its beat. Nothing is lost.
Configuration packets need no bank but never overtake a waiting header.

The block takes a subframe in 8,401 clk_fe cycles (17.09 us) when ``in_tvalid``
stays high. In the worst case, with an SSB in every subframe and 19 lanes, a
search takes up to 136,098 clk_core cycles (100.8 us), so a sustained stream
of subframes faster than one every 100.8 us is held back by ``in_tready``. Eight
subframes a millisecond, evenly spaced at 125 us, never wait for a bank while
both east streams keep up.

East streams
------------

The grid and report streams are independent. A stall on one never stops the
other.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Condition
     - Outcome
   * - ``grid_tready`` low
     - The grid beat on the port is held and the drain pauses. The skid buffer
       keeps every beat in flight, so no beat is lost, repeated or delayed
       beyond the stall. The search of the other bank goes on, and the bank
       waits in SEARCHING once its search ends. With both banks busy the west
       stream is held back.
   * - ``rpt_tready`` low
     - The report beat on the port is held. The grid stream goes on. A search
       writes its report header only into an empty report buffer, so the next
       search waits at its start until the previous report has left the port.
       The buffer holds the largest report, 34 beats, so it never overflows.
       With both banks busy the west stream is held back.
   * - both low
     - Both of the above. When the ready inputs rise again both streams resume
       where they stopped.

``grid_tready`` and ``rpt_tready`` load the output registers directly, so a
beat moves in every cycle in which the ready input is high and a beat is
valid.


Resets
======

Both resets are asserted asynchronously and released synchronously inside the
block. Each must be held for at least 16 clk_fe cycles (32.6 ns) with both
clocks running. The specification, section Resets, derives this figure.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - What
     - ``rst_fe_n`` alone
     - ``rst_core_n`` alone
     - Both
   * - ``in_tready``
     - low at once, until the core's handshake after the release
     - low from when the FE sees the request (up to 6 clk_fe cycles), and
       the core enters reset only after that, until the core is ready again
     - low at once, until both domains are out of reset and the handshake is
       done
   * - Input packet in progress
     - ends with the reset, and the next beat must be a header
     - the rest of it, up to and including its ``tlast``, is taken after
       ``in_tready`` rises and discarded
     - ends with the reset, and the next beat must be a header
   * - Beats already taken
     - discarded from the FIFO, except a packet whose ``tlast`` the core
       takes before the reset reaches it (see below)
     - flushed, including those taken before the FE saw the request
     - discarded
   * - Subframe being filled
     - dropped, its bank returns to FREE
     - lost
     - lost
   * - Configuration being received
     - nothing committed
     - lost
     - lost
   * - Carrier registers and generations
     - kept
     - reset values, generation 0
     - reset values, generation 0
   * - Full, searching and draining banks
     - kept, searched and output as usual
     - lost
     - lost
   * - History valid bits
     - kept
     - cleared
     - cleared
   * - Drop counter
     - kept, the cut packet is not counted
     - cleared
     - cleared
   * - ``grid_*`` and ``rpt_*``
     - unaffected
     - ``tvalid`` low within two clk_core cycles of the core entering reset
       (up to 7 clk_fe cycles after ``rst_core_n`` falls), a packet in
       progress is cut without its ``tlast``
     - as for ``rst_core_n``

After ``rst_fe_n`` falls, the core goes on taking beats from the FIFO until the
reset reaches it through a 3-stage synchronizer. The core takes its last beat
at the third clk_core edge after the first clk_fe edge that follows the fall,
which is at most one clk_fe cycle and three clk_core cycles after the fall. A
packet whose ``tlast`` the core has taken by then is committed: a configuration
packet writes its registers, and a subframe is searched and output. Every beat
still in the FIFO is discarded with its packet, even where the packet's
``tlast`` was transferred before the fall.

When the FIFO is empty and the core is waiting, a beat is taken at the fifth
clk_core edge after the clk_fe edge that transferred it (three edges for the
write pointer's synchronizer, one to load the FIFO's output register and one to
take the beat). For a packet that reaches the core this way, the outcome
follows from the clk_fe edge that transferred its ``tlast``:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - ``rst_fe_n`` falls
     - Packet
   * - before the ``tlast`` edge
     - in progress, nothing committed
   * - after the ``tlast`` edge, before the next clk_fe edge
     - committed if the second clk_core edge after the ``tlast`` edge comes
       before the next clk_fe edge, otherwise discarded
   * - after the next clk_fe edge
     - committed, as long as a clk_fe cycle is longer than a clk_core cycle

At the nominal clocks a clk_fe cycle is 2.75 clk_core cycles, so every packet
whose ``tlast`` is transferred into an empty FIFO before the fall is committed.
A faulty packet of one beat is counted one clk_core cycle after it is taken, so
one transferred in the last clk_fe cycle before the fall can go uncounted.
A complete packet can be discarded when beats wait ahead of it in the FIFO
(behind a subframe header that waits for a bank, for example), or when a clk_fe
cycle is shorter than two clk_core cycles.

In silicon either synchronizer can take one more clk_core cycle when its first
flop samples a changing input. A packet whose ``tlast`` was transferred in the
last clk_fe cycle before the fall can then go either way. To make sure that a
packet takes effect, transfer its ``tlast`` at least one clk_fe cycle before you
assert ``rst_fe_n``.

No port takes a beat in the first cycle after either reset ends. ``in_tready``
is still low then, because the FE waits three clk_fe cycles for its reset
synchronizer and then for the core's handshake, and the east streams have
nothing valid. You should not rely on a fixed number of cycles before
``in_tready`` rises.


Packet errors
=============

The writer drops a faulty packet whole and counts it once in a 16-bit drop
counter when it takes the packet's ``tlast`` (a packet of one beat one clk_core
cycle later), whichever beat shows the fault. The counter saturates at 65,535,
is cleared only by ``rst_core_n`` and appears in every trailer. Where the writer
discards "to the next ``tlast``", it discards beats up to and including that
beat, so a following packet can be discarded with the faulty one without being
counted again.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Fault
     - Outcome
   * - marker other than 16'h6C5D
     - dropped, discard to the next ``tlast``
   * - type 2'b00 or 2'b11
     - dropped, discard to the next ``tlast``
   * - subframe number 10 to 15 in a subframe header
     - dropped, discard to the next ``tlast``
   * - W of 0 or above 16 in a configuration header
     - dropped, discard to the next ``tlast``
   * - header beat with ``tlast`` (a packet of one beat)
     - dropped
   * - subframe with ``tlast`` before its 8,400th data beat
     - dropped, its bank returns to FREE, never searched or output
   * - subframe without ``tlast`` on its 8,400th data beat
     - dropped, discard to the next ``tlast``, its bank returns to FREE
   * - configuration with ``tlast`` before write beat W
     - dropped, nothing committed
   * - configuration without ``tlast`` on write beat W
     - dropped, discard to the next ``tlast``, nothing committed
   * - configuration write to address 7
     - dropped, nothing committed

A packet with several faults counts once. A subframe with a legal header takes
a bank before its length is known, so it may wait for a bank even if it turns
out to be short. A packet that a reset reaches before the writer counts it (at
its ``tlast``, or one clk_core cycle later for a packet of one beat) is not
counted.
