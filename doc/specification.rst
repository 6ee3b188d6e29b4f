..
   ----------------------------------------------------------------------------
   specification.rst  Flatonia-ULMAC block specification
   ----------------------------------------------------------------------------

==============================
Flatonia-ULMAC Specification
==============================

.. sectnum::
   :depth: 2

Design
======

Flatonia-ULMAC assembles NR uplink transport blocks (TBs). A grant from the
uplink scheduler starts logical-channel prioritization over 32 logical
channels, following TS 38.321 (NR Medium Access Control protocol
specification), clause 5.4.3.1. The block picks whole RLC PDUs from
per-channel descriptor rings, fetches their payload over an AXI4 read master,
sends it through the PDCP cipher engine and back, and packs the returned bytes
with MAC subheaders, a short BSR and padding into a staging ring. The LDPC
encoder drains the ring.

The block is delivered as a hard macro, and the modem holds two instances, one
for each uplink cell group. It is implemented flat as one level, top module
``ulmac``, on the ASAP7 kit with OpenROAD-flow-scripts. The 256-bit buses
cross the die, and a partition boundary would cut each of them under a
budget of a few hundred picoseconds.

The ports, data formats, handshakes and registers are specified in the
Flatonia-ULMAC Interface document.

Targets
-------

The block is held to the targets below. They are the specification's limits
for sign-off.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Value
   * - Core clock ``clk``
     - 909 ps (1.1 GHz) at SS, 0.63 V, 100 C, hold also at FF
   * - APB clock ``pclk``
     - 10 ns, asynchronous to ``clk``
   * - Scan shift clock
     - 10 ns
   * - Clock uncertainty
     - 27 ps setup, 8 ps hold, in all clocks and modes
   * - Derates
     - 5% OCV on cells and nets, early and late
   * - Core clock insertion delay
     - at most 350 ps
   * - Core clock skew
     - at most 80 ps, macro clock pins included
   * - Port registers
     - within 45 ps of the mean clock arrival
   * - SLVT share
     - at most 35% of cells
   * - Outline
     - rectangle, 1.4:1 (width to height), 52% starting utilization
   * - Routing layers
     - signals M1 to M7, power on M8 and M9
   * - Static IR drop
     - within 2% on each rail
   * - Scan
     - 16 balanced chains, clock gating throughout
   * - Wire capacitance correlation
     - median global-route capacitance within 10% of extraction on nets over 20 um
   * - WNS correlation
     - post-CTS setup WNS within 25 ps of the extracted post-route WNS
   * - Payload throughput
     - 12 x depth / 32 bytes per cycle at a tracker depth of 24 to 36,
       section 8
   * - Cells
     - only cells from the project's cell lists, at all stages

Clocks, resets and modes
========================

Clocks
------

The block has two clocks, listed below. The clock names in the
constraints equal the port names.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - Clock
     - Period, ``func``
     - Period, ``shift``
     - Domain
   * - ``clk``
     - 909 ps
     - 10 ns
     - all units but the APB slave
   * - ``pclk``
     - 10 ns
     - not defined
     - APB slave and its synchronizers

The two clocks are asynchronous. Transfers between them go through a
four-phase request and acknowledge handshake with two-flop synchronizers on
each side. The handshake restores itself after a reset of either side,
because a new request is raised only after the acknowledge of the last one has
been seen low.

After a core reset the ``clk`` side takes no request until its start-up
count ends, 41 edges after the reset synchronizer releases it, which is at
most 40.0 ns after ``rst_n`` rises. The core therefore counts as in reset for
at least 44 ``clk`` cycles (40 ns) from the first edge of the reset. The
``pclk`` side sees the reset through its synchronizer within three ``pclk``
edges (30 ns) and refuses any access that it started on the old state, and
the dropped request crosses back in three ``clk`` edges, before the count
ends. The release reaches ``pclk`` at most 70 ns after ``rst_n`` rises, so an
access that starts within 8 ``pclk`` cycles of the release may still be
refused. An access is either refused with no effect or served, never both.

Modes
-----

The block is timed in the two modes below.

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 60

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocking
   * - ``func``
     - 0
     - 0
     - ``clk`` at 909 ps, ``pclk`` at 10 ns
   * - ``shift``
     - 1
     - 1
     - ``clk`` at 10 ns clocks both domains through the test clock mux

In ``shift`` the clock mux (``ulmac_clock_mux``) clocks the APB domain from
``clk``, and shift has one clock. ``rst_n`` and ``presetn`` are held at 1
through the shift. All flip-flops except the four reset
synchronizer flops form 16 chains whose lengths differ by at most one flop.

Resets
------

Each domain has one active-low reset, ``rst_n`` for ``clk`` and ``presetn``
for ``pclk``. Each is asserted asynchronously and released through a two-flop
synchronizer (``ulmac_reset_sync``). Because ASAP7 has no scan flop with
an asynchronous reset, all other flops take the synchronized reset
(``rst_sync_n``, ``presetn_sync``) as a synchronous reset. In test mode the
synchronizer is bypassed and the reset comes from the port.

``rst_n`` also resets the AXI, cipher, encoder, grant and descriptor
interfaces, with the AMBA meaning of ARESETn. The peers drop their outstanding
transfers in the same reset, and no read data or cipher packet issued before
a reset returns after it. Every valid and ready output is ANDed with the
released reset of its domain, which is the asynchronously asserted output of
the synchronizer. No port therefore offers or accepts a transfer from the first
clock edge of a reset. This is the only path from an input to an output, and
it is bounded by ``set_max_delay``.

A reset of one domain alone has the effects below. The port-level details are
in the Flatonia-ULMAC Interface document.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Reset
     - Effect
   * - ``rst_n``
     - The whole ``clk`` domain restarts. Grant queue, descriptor rings,
       tracker, reorder buffer, packer and staging ring are empty, and all
       registers return to their reset values. After the release the token store
       writes its 32 words in 32 cycles (bucket level 0, codes 0, channel
       disabled). Grants are accepted into the queue during that time but are
       not scheduled.
   * - ``presetn``
     - Only the APB slave and its synchronizers are reset. Core traffic and
       the configuration held in the core go on unchanged. An APB transfer in
       progress is abandoned, and a write that had already been handed to the
       core may take effect.

Minimum reset length
--------------------

Each reset must stay low for the number of cycles given below. The four cycles
are made up as follows, for ``rst_n`` in ``clk`` cycles and for ``presetn`` in
``pclk`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Need
     - Cycles
   * - The asserted reset crosses the buffered reset network, which no clock
       edge times, before the first edge that is sure to reset the logic
     - 1
   * - Each clock-gate latch passes its enable (load OR reset) during the low
       phase of the clock
     - 1
   * - All flops, gated or not, take their synchronous reset at the next edge
     - 1
   * - Because the reset is not aligned to the clock, its low time can hold
       one complete cycle fewer than its length
     - 1
   * - Total
     - 4

After the reset rises, the synchronizer keeps the logic in reset for two more
edges, which also absorbs a metastable first stage. The minimum lengths in
cycles of each clock are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - Reset
     - ``clk`` cycles
     - ``pclk`` cycles
     - Reason for the other clock
   * - ``rst_n``
     - 4 (3.64 ns)
     - none
     - The crossing handshake restores itself. An APB access that meets a
       short core reset is refused with no effect or, where the ``clk``
       side carried it out before the reset, served. One that starts more
       than 8 ``pclk`` cycles after the release is served.
   * - ``presetn``
     - none
     - 4 (40 ns)
     - No ``clk`` logic is reset. The ``clk`` side finishes the access that
       it holds, and the APB side waits for its acknowledge to fall.

Both resets may be asserted together or in any order, and released in any
order. Each clears its own domain as it does alone.

Clock gating
------------

Clock gating is explicit. Each register group with a common load enable is
clocked through ``ulmac_clock_gate``, which wraps ``ICGx1_ASAP7_75t_R`` with
its SE pin on ``scan_en``. The groups are each 256-bit stage, each tracker
entry, the per-channel state groups and queue entries of 16 bits or more.
Small control flops run on the free clock. Each gate's enable is the load
enable ORed with the asserted synchronized reset. Gated registers are
therefore reset with the others.

Data flow and units
===================

A grant enters a skid buffer and a two-entry queue. The scheduler updates the
token buckets for the time elapsed since the last grant, then picks whole PDUs
from the descriptor rings in priority order. Each pick goes both to the
descriptor engine, which fetches the PDU, and to the packer, which lays out
the TB. The descriptor engine splits a PDU into 128-byte bursts. Each burst
reserves a tracker entry and a reorder slot before it is issued on AXI. Return
beats are written into the reorder buffer in any order and drained in issue
order. The payload aligner drops the bytes outside the PDU, rotates the PDU to
byte lane 0 and sends it to the cipher engine as one packet. The engine
returns each packet in order with the same beat count. The packer inserts the
subheaders, BSR and padding, rotates each segment to the running byte offset
and merges it into the open beat. Closed beats are written into the staging
ring, and the encoder port reads them in order.

The units are listed below in data-flow order. Each is one module in one file.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Unit
     - Function
     - Memories
   * - ``grant_intake``
     - Grant skid buffer and two-entry grant queue
     - none
   * - ``token_store``
     - One 46-bit word per channel, shared by the scheduler and APB writes,
       and the word initialization after reset
     - one 32x46
   * - ``lcp_scheduler``
     - Bucket update by elapsed slots, two rounds in priority order, whole-PDU
       picks, subheader sizing, short-BSR choice
     - none
   * - ``descriptor_rings``
     - 16 descriptors per channel, head and tail pointers, queued bytes and
       descriptor count per channel
     - two 256x64
   * - ``descriptor_engine``
     - Splits each pick into 128-byte bursts and reserves a tracker entry and
       a reorder slot for each
     - none
   * - ``read_tracker``
     - ``TRACKER_DEPTH`` outstanding reads (24 to 36, set to 24), AXI ID
       equal to the entry index, beat counting per entry so that interleaved
       returns are accepted
     - none
   * - ``reorder_buffer``
     - 64 slots of four beats, filled in any order, drained in issue order
     - two 256x128
   * - ``payload_aligner``
     - Drops bytes outside the PDU and rotates its start to lane 0
     - none
   * - ``mac_packer``
     - Subheader, payload, BSR and padding segments, rotation to the running
       byte offset, merge into the open beat
     - none
   * - ``staging_ring``
     - 1,024 beats (32 KB) in four banks of two macros, interleaved on beat
       address bits [1:0]
     - eight 256x128
   * - ``encoder_port``
     - Ring read pipeline and output skid buffer
     - none
   * - ``apb_registers``
     - APB slave in ``pclk``, crossing to ``clk``, registers, counters and
       interrupt
     - none

All interfaces are registered on both sides, and each valid/ready input has a
skid buffer. No combinational path runs from an input port to an output port
apart from the reset path of section 2.3.

Pipeline
========

Fetch
-----

A burst covers one 128-byte line. A pick with byte address A and length L
gives the lines from ``A & ~127`` to ``(A + L - 1) & ~127``, each read as an
INCR burst of four 32-byte beats. The AXI ID is the tracker entry index. Beats
of one ID return in order and IDs interleave freely.

Bursts are issued in pick order and, within a PDU, in ascending line order. A
burst is issued when the reorder slot at the allocation pointer is free, a
tracker entry is free and the AR output has a free place. The slot, the entry
and the place are taken at one edge, and the entry is valid from that edge,
not from the AR handshake. A request that waits for ``axi_arready`` stays in
the AR output unchanged and is never replaced by a later one. Because each
burst has its reorder slot before it is issued, ``axi_rready`` is held high
and the return path never stalls.

The number of reorder slots sets the rate, not freedom from deadlock. A slot
is held only by a burst whose AR is issued or being issued with its own entry,
entries are freed by returns alone, and the drain waits only for bursts
already issued. No slot count of one or more can therefore deadlock. The 64
slots cover the ``TRACKER_DEPTH`` bursts in flight, at most 36, and the drain
backlog.

Read tracker
------------

The read tracker registers every R beat, looks up its entry in the next cycle
and hands the beat to the reorder buffer. The R input register takes a beat in
any cycle, and nothing behind it stalls. The steps of one beat are listed
below, counted from the edge of its R handshake.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Action
   * - n
     - The beat is registered with its ID, ``axi_rlast`` and response.
   * - n + 1
     - Entry[ID] gives the slot and the beat count, ``axi_rlast`` is checked
       against the count, and the write is loaded for the reorder buffer
       port. The count increments, or on the fourth beat the entry is
       cleared.
   * - n + 2
     - The beat is written into the reorder macros.

A cleared entry can be allocated in the cycle after edge n + 1, so an AR with
the same ID is loaded at edge n + 2 at the earliest. The entry must not be
cleared earlier, at edge n, because the lookup of the last beat would then
find it free or owned by a new burst. A beat whose ID has no valid entry is
dropped, and a beat whose ``axi_rlast`` disagrees with its count is kept. Both
are reported as the Flatonia-ULMAC Interface document gives.

Reorder buffer
--------------

The reorder buffer holds 64 slots of four beats in two 256x128 macros that
share one port, addressed as section 5 gives. Slots are reserved at the
allocation pointer in issue order and drained from the drain pointer in the
same order. The reserved slots are therefore exactly those from the drain
pointer up to the allocation pointer.

Each slot keeps a count of received beats in place of a four-bit mask,
because the beats of one ID arrive in order and a slot belongs to one burst.
The drain reads beat b of the head slot only while its count is above b. The
events of a slot are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Event
     - Edge
     - Effect
   * - Reservation
     - burst issue, section 4.1
     - allocation pointer advances
   * - Beat write
     - write of the beat takes the port
     - count increments
   * - Read of beat 0 to 2
     - read takes the port
     - drain moves to the next beat
   * - Read of beat 3
     - read takes the port
     - count cleared, slot released, drain pointer advances

A slot is released when the read of its fourth beat takes the port, not when
that beat leaves the buffer. The next write to the slot comes at least four
edges later (reservation, AR, R input register, port), so the old word is
always read first. A slot must not be released when its fourth beat is
written, because a new burst could then overwrite beats not yet drained.

A beat write always wins the port, and the drain reads only in cycles without
a write. This order is required, because the R path cannot stall. Operations
reach the macros in the order in which they take the port, so a read chosen
after a write of the same word reads the new data.

Read data is valid at the macro output in the cycle after the read and is
captured into the drain output buffer at the next edge. The macro output
cannot be held against the next port operation. A read is therefore issued
only while the reads in flight and the beats held in the buffer are fewer than
its four places. Four places cover the cycles from a read decision to the
drain output, so the drain can give one beat per cycle. The rated workload
needs about 0.42 beats per cycle.

A drain that has a beat ready and buffer space waits at most 255 cycles
(slots x beats - 1) for the port. Every write needs a reserved beat, and a
blocked drain releases no slot, so no more than the other 255 reserved beats
can be written ahead of it.

Cipher return to the staging ring
---------------------------------

The scheduler's commands wait in a command queue of 32 entries of 38 bits,
because the packer takes a PDU's commands only when its payload returns,
about 320 cycles after the pick. The queue holds its head word in a
register, which is loaded from the entry behind the head on a pop, or from
the pushed word when that word becomes the head. The packer's command
intake therefore starts from a flop and not from the queue's 32:1 read
multiplexer. A command pushed into an empty queue is offered to the packer
from the next edge.

The packer takes its commands in TB order and emits one segment of at most 32
bytes per cycle. The segments are the subheader of a PDU, each returned cipher
beat of that PDU, the BSR, and the padding in pieces of at most 32 bytes. Each
segment is rotated to the registered 5-bit running offset and merged into the
open beat, which stays in flip-flops. A beat closes when its 32nd byte arrives,
whatever kind of byte it is, or when the TB ends. Each TB starts at a new beat
with offset 0.

The offset sum and the 32-bit byte-enable decode form a loop that closes in
one cycle. Only those two are inside the loop. The 256-bit rotator takes its
select from the registered offset, and its select nets are buffered per byte
lane.

The path from a returned beat to its ring write has a fixed bound, and its
stages are listed below.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Stage
     - Work
   * - Input register
     - ``cipher_in`` handshake and skid buffer
   * - Rotate
     - rotation of the segment to the running offset
   * - Merge
     - merge into the open beat, closing of full beats
   * - Bank select
     - choice of bank by beat address bits [1:0]
   * - Bank-local register
     - write data registered again in the bank's macro channel
   * - Macro write
     - the bank's two macros take the beat

When the ring has at least two free beats, the ring write of a beat lands at
most six cycles after the ``cipher_in`` handshake edge of the segment that
closes it. The bound also holds for beats that inserted bytes close, counted
from the cycle in which the packer issues that segment. The packer holds
``cipher_in_ready`` low while the ring has fewer than two free beats. The fill
count seen by the encoder side advances in the cycle the write lands.

A ring read lowers the fill count at the edge that accepts it. The packer's
free-space count takes the freed beat one edge later, from a register,
because the accept depends on ``encoder_ready`` late in the cycle. The
free space therefore reads one beat low for one cycle after each read,
which can delay the packer by one cycle, and only while the ring is nearly
full.

TB end and the double write
---------------------------

Because the macros have no write mask, the ring is written only with closed
beats.
A segment closes at most one beat by filling it. When that segment also ends
the TB, the TB's last beat closes in the same cycle, and both beats are
written together. They fall in adjacent banks and do not meet on one
macro. The fill count then advances by two.

A 65-byte TB that holds one 63-byte PDU shows the case. Its 2-byte subheader
and the PDU's first 32 bytes close beat 0 and leave 2 bytes in beat 1. The
PDU's second beat of 31 bytes fills beat 1 and puts the TB's last byte in beat
2. Beats 1 and 2 then close in the same cycle.

Encoder read
------------

The encoder port reads the ring in order into an output skid buffer. A TB of N
bytes leaves as ``ceil(N / 32)`` beats. With the encoder port idle and ready,
``encoder_valid`` is high at most four cycles after the edge at which the
beat's ring write lands. A ring read that meets a write on the same bank
retries in the next cycle.

Memories
========

All macros are the kit's single-port fakerams, each behind a wrapper
(``ulmac_sram_256x128``, ``ulmac_sram_256x64``, ``ulmac_sram_32x46``). Read
data is valid in the cycle after a read and holds until the next one. The
project simulates the macros with models in which a write replaces the word,
because the kit's behavioural models OR each write into the old word. The
macros' Liberty views are typical-only. Their timing carries a 10% derate, and
all figures that rest on it are estimates.

The macros and the sharing of their single ports are given below.

.. list-table::
   :header-rows: 1
   :widths: 18 7 15 25 35

   * - Macro
     - Count
     - Size (um)
     - Use
     - Port sharing
   * - ``fakeram_256x128``
     - 8
     - 16.72 x 84.0
     - staging ring, four banks of (low, high)
     - packer write wins, encoder read retries
   * - ``fakeram_256x128``
     - 2
     - 16.72 x 84.0
     - reorder buffer (low, high)
     - AXI return write wins, drain reads in free cycles
   * - ``fakeram_256x64``
     - 2
     - 16.72 x 42.0
     - descriptor rings
     - scheduler read wins, descriptor write waits with ``descriptor_ready``
       low
   * - ``fakeram_32x46``
     - 1
     - 6.08 x 11.2
     - token buckets and channel configuration
     - the scheduler holds the store for a whole grant, an APB
       read-modify-write goes next

The macro area is 15,520 um2. The addressing of each memory is given below.
Low macros hold bytes 0 to 15 of a beat (bits [127:0]), high macros bytes 16 to
31.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Memory
     - Address
     - Word
   * - Staging ring
     - bank = beat address [1:0], macro address = beat address [9:2]
     - one 32-byte beat over a low and a high macro
   * - Reorder buffer
     - {slot[5:0], beat[1:0]}
     - one 32-byte beat over a low and a high macro
   * - Descriptor rings
     - macro = channel [4], address = {channel[3:0], index[3:0]}
     - {length[15:0], address[39:0]} in bits [55:0]
   * - Token store
     - channel
     - token word, section 7.1

The reorder buffer's port carries one write and one read for each beat, about
0.83 of its cycles at a depth of 32 and 0.94 at 36. Each ring bank takes at
most one write per cycle, also at a TB end, and the encoder reads in the
cycles between.

Prioritization
==============

The scheduler follows TS 38.321, clause 5.4.3.1, with the choices of this
section. It processes one grant at a time. A grant with a TB size of 0 is
accepted and discarded, and no TB leaves on the encoder port.

Order of channels
-----------------

Channels are served in ascending priority value (0 first, 15 last). Channels of
equal priority are served in ascending channel number starting at the
rotation pointer R, that is channel R first, then R + 1 and so on modulo 32.
R is 0 after reset and advances by one after each grant with a TB size above
0. Only enabled channels are served. The same order is used in both rounds and
for the BSR.

Rounds
------

The space left in the TB starts at the TB size. A channel's head PDU of length
L fits when its subheader and L together do not exceed the space left. The two
rounds are:

1. Each enabled channel with a bucket level Bj above 0 is served in order.
   While Bj is above 0 and the head PDU fits, the PDU is picked, the space
   left falls by its subheader and L, and Bj falls by L. Bj can go negative.
2. All enabled channels are served again in order. While the head PDU fits, it
   is picked and the space left falls by its subheader and L. Bj is not
   changed.

A PDU that does not fit ends that channel's turn in that round. It stays at
the head of its ring, and the next channel is served. Descriptors that are
written into the rings while a grant is being scheduled may or may not be seen
by that grant.

Subheaders
----------

Each picked PDU is preceded by an R/F/LCID/L subheader (TS 38.321, clause
6.1.2). The LCID of channel c is c + 1. The two formats are given below, first
byte first.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - PDU length
     - Bytes
     - Content
   * - 1 to 255
     - 2
     - {R = 0, F = 0, LCID[5:0]}, {L[7:0]}
   * - 256 to 65,535
     - 3
     - {R = 0, F = 1, LCID[5:0]}, {L[15:8]}, {L[7:0]}

Short BSR
---------

When at least 2 bytes are left after the picks, a short BSR is added (TS
38.321, clause 6.1.3.1). Its subheader is {2'b00, LCID = 61} and its content
is {LCG[2:0], index[4:0]}. The space left falls by 2. Only the short format is
produced.

The LCG reported is that of the first enabled channel, in the order of section
6.1, that still has queued bytes after the picks. The buffer size is the sum
of the queued bytes of all enabled channels with that LCG. Queued bytes are
those of descriptors written into the rings and not yet picked. When no
enabled channel has queued bytes, LCG 0 and index 0 are sent.

The index is the smallest i for which the buffer size is at most the level of
i in the table below (TS 38.321, Table 6.1.3.1-1). A size above 150,000 bytes
gives index 31.

.. list-table::
   :header-rows: 1
   :widths: 12 13 12 13 12 13 12 13

   * - Index
     - Bytes
     - Index
     - Bytes
     - Index
     - Bytes
     - Index
     - Bytes
   * - 0
     - 0
     - 8
     - 102
     - 16
     - 1,446
     - 24
     - 20,516
   * - 1
     - 10
     - 9
     - 142
     - 17
     - 2,014
     - 25
     - 28,581
   * - 2
     - 14
     - 10
     - 198
     - 18
     - 2,806
     - 26
     - 39,818
   * - 3
     - 20
     - 11
     - 276
     - 19
     - 3,909
     - 27
     - 55,474
   * - 4
     - 28
     - 12
     - 384
     - 20
     - 5,446
     - 28
     - 77,284
   * - 5
     - 38
     - 13
     - 535
     - 21
     - 7,587
     - 29
     - 107,669
   * - 6
     - 53
     - 14
     - 745
     - 22
     - 10,570
     - 30
     - 150,000
   * - 7
     - 74
     - 15
     - 1,038
     - 23
     - 14,726
     - 31
     - above 150,000

Padding and TB layout
---------------------

When at least 1 byte is left after the BSR, the rest of the TB is padding. It
is one subheader byte {2'b00, LCID = 63} followed by zeros. The TB holds, in
this order, the subPDUs with SDUs in pick order, the BSR and the padding. A TB
whose picks leave exactly 0 or 1 byte has no BSR, and one that leaves exactly
2 has a BSR and no padding.

Token buckets
=============

Token word
----------

The token store holds one 46-bit word per channel, laid out as below.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [26:0]
     - Bj, the bucket level in bytes, signed two's complement
   * - [30:27]
     - PBR code
   * - [34:31]
     - BSD code
   * - [38:35]
     - priority, 0 served first
   * - [41:39]
     - LCG
   * - [42]
     - enable
   * - [45:43]
     - 0

Rates and sizes are held as codes because a level, an increment and a bucket
size in bytes do not fit one 46-bit word together.

Code tables
-----------

The codes follow the prioritisedBitRate and bucketSizeDuration fields of
LogicalChannelConfig in TS 38.331 (NR Radio Resource Control protocol
specification), clause 6.3.2. The PBR codes are listed below in bytes per
millisecond (equal to kBps).

.. list-table::
   :header-rows: 1
   :widths: 12 13 12 13 12 13 12 13

   * - Code
     - Bytes/ms
     - Code
     - Bytes/ms
     - Code
     - Bytes/ms
     - Code
     - Bytes/ms
   * - 0
     - 0
     - 4
     - 64
     - 8
     - 1,024
     - 12
     - 16,384
   * - 1
     - 8
     - 5
     - 128
     - 9
     - 2,048
     - 13
     - 32,768
   * - 2
     - 16
     - 6
     - 256
     - 10
     - 4,096
     - 14
     - 65,536
   * - 3
     - 32
     - 7
     - 512
     - 11
     - 8,192
     - 15
     - infinity

The BSD codes are listed below in milliseconds. Codes 9 to 15 are spare and
act as 1,000 ms.

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 10 10 10 10 10 10 10

   * - Code
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8 to 15
   * - ms
     - 5
     - 10
     - 20
     - 50
     - 100
     - 150
     - 300
     - 500
     - 1,000

Slots
-----

The grant's slot field is a free-running slot count modulo 65,536, in units
of the slot duration set by the numerology mu in the CONTROL register. The slot
lasts 1 ms / 2^mu. The elapsed time at a grant is ``(slot - previous slot) mod
65,536`` slots. The first grant after ``rst_n`` has 0 elapsed slots. The
uplink scheduler keeps this count itself. It cannot be derived from the frame
and slot numbers, whose combined period of 10,240 x 2^mu slots does not divide
65,536. A gap of more than 65,535 slots between grants is seen modulo 65,536.
A change of the numerology applies to the whole gap before the next grant.

Update
------

At each grant, before the picks, the buckets of all channels are updated,
disabled channels included. The increment per slot is PBR >> mu bytes, which is exact
for all codes. The cap is PBR x BSD bytes, at most 65,536,000. The update is
as follows:

- PBR code 15 (infinity) sets Bj to 67,108,863, the largest level.
- Otherwise Bj becomes the lesser of Bj + elapsed x (PBR >> mu) and the cap.
  The sum saturates rather than overflows, and a level already above the cap
  falls to the cap.
- Round 1 lowers Bj by the PDU length (not the subheader) and saturates at
  -2^26.

The product elapsed x (PBR >> mu) reaches 65,535 x 65,536 at PBR code 14 and
mu 0, far beyond the 27-bit level, and the result must still equal the lesser
of the exact sum and the cap, also when Bj is negative.

Throughput
==========

A tracker entry lives from the cycle in which its read is requested to the
cycle after its last R beat is registered. Its lifetime with 300 cycles of
memory latency is made up as below.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Step
     - Cycles
   * - Request loaded into the registered AR output
     - 1
   * - AR handshake
     - 1
   * - Memory latency to the first R beat
     - 300
   * - Four R beats
     - 4
   * - Last beat in the registered R input
     - 1
   * - Entry free and requested again
     - 1
   * - Lifetime
     - 308

By Little's law, 32 entries of 128 bytes give 32 x 128 / 308 = 13.3 bytes
per cycle of read data. A PDU of L bytes that starts on a 128-byte line reads
L rounded up to whole lines. At a random start address it reads L + 127 bytes
on average. The payload rates for some lengths are listed below, at a depth of
32.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - PDU bytes
     - Read, line-aligned
     - Payload/cycle
     - Read, random start
     - Payload/cycle
   * - 256
     - 256
     - 13.3
     - 383
     - 8.9
   * - 1,000
     - 1,024
     - 13.0
     - 1,127
     - 11.8
   * - 1,500
     - 1,536
     - 13.0
     - 1,627
     - 12.3
   * - 4,096
     - 4,096
     - 13.3
     - 4,223
     - 12.9

At a random start address the payload rate falls below 12 bytes per cycle for
PDUs shorter than 1,174 bytes. The layer-2 buffer pool is line-aligned, and the
rated workload uses 1,500-byte PDUs in line-aligned buffers.

The requirement is 12 x depth / 32 bytes of payload per cycle at a tracker
depth of 24 to 36, where the depth is the peak number of outstanding reads
that the workload reaches. All rates scale with the depth, and the margin of
the line-aligned 1,500-byte workload is 8% at any depth, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Depth
     - Required
     - Read data
     - Payload, 1,500 bytes aligned
   * - 24
     - 9.0
     - 10.0
     - 9.7
   * - 32
     - 12.0
     - 13.3
     - 13.0
   * - 36
     - 13.5
     - 15.0
     - 14.6

At the block's depth of 24, the entries give 24 x 128 / 308 = 9.97 bytes per
cycle of read data, and line-aligned 1,500-byte PDUs give 9.74 bytes of
payload per cycle against the 9.0 required.

The sustained workload answers each read 300 cycles after its AR handshake
with the bursts in issue order, returns cipher packets after a fixed delay,
keeps the encoder ready and offers grants back to back. It prints the PDU
bytes accepted on the AXI read channel per cycle, over a window that excludes
fill and drain, as the figure ``payload_bytes_per_cycle``, and the peak number
of outstanding reads as ``peak_outstanding_reads``. The requirement is met
when ``payload_bytes_per_cycle`` is at least 0.375 x
``peak_outstanding_reads`` and the peak lies between 24 and 36.

The sign-off function run at commit a7105a7 reports the two figures as
``bench_payload_bytes_per_cycle`` and ``bench_peak_outstanding_reads``. Its
``workload`` results are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Required
     - Measured
   * - ``bench_peak_outstanding_reads``
     - 24 to 36
     - 24
   * - ``bench_payload_bytes_per_cycle``
     - at least 9.0
     - 9.85

Size
====

The first estimate was about 8,000 flip-flops and 50,000 standard cells, with
the 256-bit stages holding about 4,100 flops and the tracker about 1,000. The
first synthesis of the full RTL at a ``TRACKER_DEPTH`` of 32 gave 72,401 cells
and 14,879 flip-flops. The scheduler's parallel channel search, which the
throughput of section 8 needs, raised the count to 93,643 cells at the same
depth. At a depth of 24 the count is 92,927, only 716 cells fewer.
``TRACKER_DEPTH`` is therefore set to 24, the bottom of its range and the
nearest to the estimate.

The planned size is corrected to the synthesized one. The miss has the causes
below:

- Every skid buffer, bank-local register, per-bank read register and the
  encoder output queue holds whole 256-bit beats. The packer, staging ring and
  encoder port alone hold about 5,700 flops.
- The 64-entry PDU information FIFO holds about 1,800 flops.
- The parallel channel search keeps each channel's head length and queued-byte
  count in flops, and the scheduler maps to about 16,100 cells.
- ABC inserts 10,240 buffers.

The synthesized size at a depth of 24 is listed below, from Yosys with the SS
Liberty views. Of the flip-flops, 17,558 are scan-replaceable DFFHQNx1 and 4
are the reset synchronizer flops with asynchronous reset. The cell area is
taken before scan replacement.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Planned
     - Synthesized
   * - Standard cells
     - 50,000
     - 92,927
   * - Buffers inserted by ABC
     - not planned
     - 10,240
   * - Flip-flops
     - 8,000
     - 17,562
   * - Clock gates
     - not planned
     - 261
   * - Standard-cell area
     - 6,300 um2
     - 12,127 um2
   * - Macros
     - 13
     - 13
   * - Macro area, LEF outlines
     - 15,520 um2
     - 15,520 um2
   * - ``TRACKER_DEPTH``
     - 32
     - 24

The synthesis and floorplan figures of this section and section 10 come from
the flow's run at commit a7105a7. Macro timing in that run rests on the
typical-only SRAM views, and its macro figures are estimates.

Floorplan
=========

Core size
---------

The core is a rectangle at 1.4:1. Its area is the standard-cell area with scan
flops plus the macro area, divided by the starting utilization of 0.52. The
height is rounded to a whole number of 8-row steps (2.16 um) and the width to
whole sites. The netlist with scan flops holds 13,540 um2 of cells, which gives
(13,540 + 15,520) / 0.52 = 55,885 um2 and rounds to the outline below. The
utilization check counts 52.57% at the start.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Core
     - Die
   * - Width x height
     - 278.208 x 198.720 um
     - 282.528 x 203.040 um
   * - Area
     - 55,285 um2
     - 57,364 um2
   * - Width to height
     - 1.4000
     - 1.3915
   * - Lower-left corner, die coordinates
     - 2.16, 2.16 um
     - 0, 0 um

Macro placement
---------------

Macros block M1 to M4 only, and the 256-bit buses cross them on M5 to M7. The
macro pins are on one long side, and each pair of macros faces across an 8 um
channel, the low macro mirrored (MY) and the high one unmirrored (R0). Each
macro carries a 2 um halo, which leaves 4 um of rows in each channel. Each
macro is flush with a core edge or at least 14 um from it, because shorter
rows get no well taps.

The placed macros are listed below. The positions are the lower-left corners
in die coordinates, which exceed the core-relative ones by 2.16 um on each
axis.

.. list-table::
   :header-rows: 1
   :widths: 28 26 16 14 16

   * - Macros
     - x (um)
     - y (um)
     - Orientation
     - Size (um)
   * - Ring bank 0 (low, high)
     - 37.384, 62.104
     - 2.160
     - MY, R0
     - 16.72 x 84.0
   * - Ring bank 1 (low, high)
     - 78.824, 103.544
     - 2.160
     - MY, R0
     - 16.72 x 84.0
   * - Ring bank 2 (low, high)
     - 162.264, 186.984
     - 2.160
     - MY, R0
     - 16.72 x 84.0
   * - Ring bank 3 (low, high)
     - 203.704, 228.424
     - 2.160
     - MY, R0
     - 16.72 x 84.0
   * - Reorder pair (low, high)
     - 120.544, 145.264
     - 116.880
     - MY, R0
     - 16.72 x 84.0
   * - Descriptor rings (0, 1)
     - 26.240, 50.960
     - 158.880
     - MY, R0
     - 16.72 x 42.0
   * - Token store
     - 16.160
     - 189.648
     - R0
     - 6.08 x 11.2

The staging ring banks are flush with the south core edge. Each bank's low and
high macros face across an 8 um channel that holds the bank-local registers,
and adjacent banks abut. The row is centred, and a 42 um gap between banks 1
and 2 (x 120.3 to 162.3) holds the encoder port and the ring read pipeline.
The reorder pair is flush with the north edge above that gap. The descriptor
rings are flush with the north edge in the west. The token store is flush with
the north edge, 14 um from the west core edge, with its pins facing west
toward the scheduler and the APB side. The band above the ring, about 115 um
high, holds the scheduler in the west, the descriptor engine and tracker in
the north centre, the aligner in the north-east and the packer in the east
centre.

Pins
----

The signal pins are on M4 on the east and west edges and on M5 on the north
and south edges, at least two tracks (0.096 um) apart. The windows of the
north and south groups are widened where needed to leave three M5 tracks
(0.144 um) per pin, and the placer orders the pins inside each window. The
positions below come from the placement run place-3, with the flow at commit
a7105a7.

The placed groups are listed below. A span runs from the first to the last pin
centre along the edge, in die coordinates (x on the north and south edges, y
on the east and west edges).

.. list-table::
   :header-rows: 1
   :widths: 26 12 10 36 16

   * - Group
     - Edge
     - Layer
     - Span along the edge (um)
     - Pins
   * - ``axi_*``
     - north
     - M5
     - 117.660 to 164.796
     - 328
   * - ``cipher_out_*``
     - east
     - M4
     - 132.732 to 164.316
     - 271
   * - ``cipher_in_*``
     - east
     - M4
     - 76.092 to 101.436
     - 265
   * - ``encoder_*``
     - south
     - M5
     - 123.900 to 161.244
     - 269
   * - ``grant_*``
     - west
     - M4
     - 142.524 to 202.236
     - 66
   * - ``descriptor_*``
     - west
     - M4
     - 120.636 to 202.140
     - 98
   * - ``apb_*``
     - west
     - M4
     - 92.988 to 101.436
     - 82
   * - ``scan_*``, ``test_mode``
     - west
     - M4
     - 10.332 to 100.668
     - 34
   * - ``clk``
     - south
     - M5
     - 141.276
     - 1
   * - ``pclk``
     - west
     - M4
     - 100.860
     - 1
   * - ``rst_n``
     - south
     - M5
     - 121.308
     - 1
   * - ``presetn``
     - west
     - M4
     - 95.292
     - 1

Each group faces the units that it serves. The AXI pins are centred over the
reorder pair, the cipher request leaves the upper half of the east edge, and
the cipher return enters the lower half close to the packer in the east
centre. The encoder pins lie in the gap between ring banks 1 and 2, by the ring
read pipeline, with ``clk`` at the centre of the south edge where the clock
tree is rooted and ``rst_n`` at the west end of the encoder window. The grant
and descriptor pins take the upper half of the west edge toward the scheduler
and the descriptor rings, and the APB, scan and test pins the lower half.

Well taps
---------

The flow's tap insertion leaves out row segments shorter than its tap pitch,
and the row segments inside the macro channels are that short. A well tap is
therefore placed explicitly in each row segment inside the ring, reorder and
descriptor channels. Abutting macros (ring banks 0 and 1, banks 2 and 3)
and the halos of descriptor ring 0 and the token store leave no rows between
them.
The floorplan check and the early sign-off tap rule both judge these rows.

Power grid
----------

The grid keeps the kit's M1 and M2 rails and M5 and M6 straps. M6 and M8 run
in the same direction, and M7 straps join them. The layers are used as below.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Layer
     - Use
   * - M1, M2
     - standard-cell rails
   * - M4
     - macro rails, joined by the M5 straps over each macro, which over the
       32x46 SRAM stand at a fifth of the core pitch (1.08 um)
   * - M5, M6
     - straps of the kit's grid
   * - M7
     - a VDD and VSS strap pair about every 10.8 um, about 12% of the M7
       tracks, joining M6 to M8
   * - M8, M9
     - 1.6 um straps, a VDD and VSS pair every 5.4 um
   * - M9
     - feed points at a 40 um bump pitch for each rail

The via cut pitches follow the kit's V6 and V8 spacing rules. Static IR drop
is judged at the typical corner with the macro power below, which is an
estimate because the macro views are typical-only. Sign-off takes the cells
at the workload's activity and every SRAM at the 3.09 mW that the macro
views give it on the workload, plus the locked macro power: 0.91 mW for
each 256x128, which brings it to 4 mW, and nothing for the 256x64 and the
32x46, which the views already put above their figures below. Sign-off's
ir group judges the drop against 2% on each rail.
A report without a verdict (``make ir-diagnostic``) ranks grid trials, with
the SRAMs at the same powers and every cell at OpenSTA's default activity.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Macro
     - Power
     - Total
   * - ``fakeram_256x128``
     - 4 mW
     - 40 mW for 10
   * - ``fakeram_256x64``
     - 2 mW
     - 4 mW for 2
   * - ``fakeram_32x46``
     - 1 mW
     - 1 mW

Clock structure
===============

The ``clk`` pin is at the centre of the south edge, in the gap between the
ring banks. The clock tree is built from it by the tree builder with these
settings:

- The buffer list holds the SLVT buffers BUFx4, BUFx8, BUFx12f and BUFx16f
  (``_ASAP7_75t_SL``). With the regular-VT list the tree reached 600 ps of
  insertion at the slow corner.
- The clock wires are estimated with the R and C of M5 and M6, on which the
  tree is routed.
- Sinks are clustered so that the slew at each clock pin stays within 60 ps
  at the typical corner. The builder clusters only nets of more than 200
  sinks, so the leaf drivers of gated branches can stand far from their
  registers. After the tree is built, such a driver more than 10 um from
  the centroid of its registers moves toward them until it stands 10 um
  from it (run clock-3). Then a driver whose clock pins
  still slew over 52 ps at the slow corner is split in two, each half
  driving half of its loads, and a trunk net over 58 ps is split in place.
- The trunk is routed with double width and double spacing.

Each clock gate is placed beside the registers that it drives. The SRAM clock
pins are taken off the net before the tree is built and joined to the register
tree afterwards, so that the macros are not clocked on a separate, early
branch. A fixed H-tree is not used, because gated and ungated branches under a
fixed trunk give about 84 ps of skew on this kit, and its taps in the south
half would fall on ring macros.

The tree must meet the limits below, macro clock pins included. They are
measured at CTS, before routing, and again on the routed design.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Limit
   * - Insertion delay
     - at most 350 ps
   * - Skew
     - at most 80 ps
   * - Port registers against the mean arrival
     - within 45 ps (5% of the period)
   * - Clock-pin slew, typical corner
     - at most 60 ps

The macro clock-pin loads come from the typical-only macro views. The
insertion delay and skew at the macro pins are therefore estimates. ``pclk`` drives a
small tree in the west through the clock mux.

Timing closure
==============

Port budgets
------------

Port budgets are the external input and output delays, counted from the mean
clock arrival at the port registers. The time left inside the block for the
path to or from the port register is listed below, after the 27 ps setup
uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 35 15 20 30

   * - Group
     - Edge
     - Budget
     - Left inside
   * - AXI4 read master
     - north
     - 450 ps
     - 432 ps
   * - Cipher request and return
     - east
     - 320 ps
     - 562 ps
   * - Encoder
     - south
     - 365 ps
     - 517 ps
   * - Grant and descriptor
     - west
     - 500 ps
     - 382 ps
   * - APB
     - west
     - 4 ns
     - 5.97 ns
   * - Scan, ``func``
     - west
     - 40% of the period
     - 518 ps

Each port is driven by a BUFx4 and loaded with 10 fF in the constraints.

Macro paths
-----------

Macro outputs are registered before any logic, and macro inputs are driven
from flops. The macro clock-to-output of about 240 ps and setup of about 55 ps
include the 10% derate and are estimates.

Stage margins
-------------

The flow repairs at the slow and fast corners together. Placement, CTS and
global route each carry a setup margin, and the global-route layer RC is set
from extraction on this block. The margins are justified from correlation
runs: each is the gap between that stage's WNS and the extracted, routed WNS
on this block. The values are listed below.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Stage
     - Covers
     - Margin
   * - Placement
     - clock tree, detailed routing and coupling not yet seen
     - to be recorded at first correlation
   * - CTS
     - routing detours and extraction against estimated RC
     - to be recorded at first correlation
   * - Global route
     - detailed routing and extraction against layer RC
     - to be recorded at first correlation

The layer RC must bring the median wire capacitance on nets over 20 um within
10% of extraction, and the post-CTS WNS within 25 ps of the routed, extracted
WNS. Long paths are fixed in the RTL until the placed WNS at the slow corner,
with scan, clock gates, OCV and uncertainty, is within 5% of the period.

Exceptions
----------

The reset path to the valid and ready outputs and the crossings between
``clk`` and ``pclk`` are bounded by ``set_max_delay`` with the hold check
removed. Any other exception needs a written reason and, inside one clock, a
proof or a testbench assertion.

Verification
============

Reference model and testbench
-----------------------------

The reference model computes from the grants, descriptors, configuration and
AXI data the TBs that the encoder port must show, and the packets that must
leave on the cipher request port. The self-checking testbench is written from
this specification and the Flatonia-ULMAC Interface document. It compares
both streams and the registers with the model, asserts the six-cycle bound on
every closed beat and the drain wait bound of section 4.3 on every drain, and
resets its peer models with ``rst_n``. The memory model answers each read 300
cycles after its AR handshake. Outside the workload it returns bursts in
random order with beats of different IDs interleaved, and PDUs start at random
addresses. The ``traffic`` run also answers at the minimum latency, with the
first beat in the cycle after the AR handshake.

The testbench runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Case
   * - ``fill_count``
     - 100-byte grant with empty queues (a TB of BSR and padding only),
       40-byte PDUs (more closed ring beats than returned cipher beats) and a
       100 KB TB with 2 KB of data, more than the ring holds
   * - ``traffic``
     - random return order and interleaving, random PDU alignment and
       lengths, small and large grants and PDUs, and the return cases C1,
       C4, C6 and C7 of section 13.2
   * - ``axi_errors``
     - SLVERR and DECERR responses, an unexpected ID, ``axi_rlast`` early or
       missing, status, counters and interrupt
   * - ``backpressure``
     - random backpressure on every port, with APB reads interleaved, and the
       return cases C2, C3 and C5 of section 13.2
   * - ``offsets``
     - every running offset 0 to 31 against every last-beat length,
       including TB ends that close two beats
   * - ``reset_core``
     - ``rst_n`` in mid-traffic with reads and cipher packets outstanding,
       with tracker entries waiting behind closed gates, at the minimum length
       and at each phase of a crossing transfer; writes of CONTROL,
       IRQ_ENABLE and CHANNEL_CONFIG starting 0 to 12 ``clk`` cycles after a
       minimum-length ``rst_n``, each read back against its ``apb_pslverr``,
       and writes from the 9th ``pclk`` edge after the release, which must
       be served
   * - ``reset_apb``
     - ``presetn`` alone in mid-traffic and during APB accesses
   * - ``reset_both``
     - both resets together and overlapping, from a random start state
   * - ``ring_full``
     - one channel's ring full while the others flow, descriptors for a full
       channel
   * - ``buckets``
     - small bucket with long PDUs under a backlogged higher priority, the
       largest PBR and BSD codes, slot wrap and each numerology
   * - ``apb_traffic``
     - channel configuration writes and bucket reads during traffic
   * - ``workload``
     - the sustained workload of section 8, which also gives the activity
       for power

The reset runs also check that no handshake takes place from the first edge
of a reset, and make an access in the first cycle after the reset ends.

Protocol models
---------------

The AXI return ordering of the read tracker and reorder buffer is
model-checked with Rumur in two Murphi models. The message model joins the
descriptor engine, tracker, AXI slave, reorder buffer and drain by AR, R and
reorder-write channels two messages deep, and a message that a state does not
expect is an error. The pipeline model fires one rule per ``clk`` edge. It
holds the AR output register, R input register, entry and slot tables, macro
port register, macro contents, read data, a drain output buffer of two places
and an AXI slave, with only the stalls and bypasses of sections 4.1 to 4.3.

Both models run at the smallest size at which requests collide: two tracker
entries, three reorder slots and four beats per burst. Each burst carries a
tag modulo four, more tags than slots, so data left in a slot by an earlier
burst never matches. The descriptor engine can offer a burst in any state,
which covers entry and slot reuse and pointer wrap. ``make model`` builds each
model with four threads and stuttering deadlock detection and runs it under a
300 s time-out, then runs each seeded fault, which must fail with its named
property. A missing tool, a model failure, a time-out or a fault that is not
found fails the run.

The properties are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Property
     - Check
   * - Ownership
     - One entry per slot, a valid entry owns a reserved slot, an outstanding
       ID has a valid entry, no slot is reserved twice, the reserved slots are
       exactly those between the drain and allocation pointers, and no AR is
       sent for an outstanding ID. The pipeline model adds that the AR
       register holds a valid entry that is not outstanding and that received
       beats lie only in reserved slots.
   * - Data
     - Every drained beat carries the tag of the burst that owns the slot and
       its own beat index. The pipeline model also fails a read of a word not
       written for the current burst.
   * - Order
     - Beats leave the drain in burst issue order and in beat order.
   * - Protocol
     - An R beat for an ID that is not outstanding, and ``axi_rlast`` on a
       beat other than the fourth or missing on the fourth, are errors. The
       slave model is correct, so such a beat shows a design fault.
   * - Deadlock
     - Stuttering deadlock detection, and the liveness property that from
       every reachable state all reads can be drained.
   * - Output buffer
     - Pipeline model only. Read data never exceeds the drain output buffer.
   * - Wait bound
     - Pipeline model only. A ready drain waits at most slots x beats - 1
       cycles, 11 at this size.

The models leave out the data width and addresses (a tag and a beat index
stand for the data), the 300-cycle memory latency (any latency of one cycle or
more is taken), RRESP errors, a slave that breaks AXI, resets, and the payload
aligner and everything after the drain, which is ready in every cycle. The
two macros of a beat are one port with one word. The testbench covers these in
``traffic`` for data and addresses, ``workload`` for the latency,
``axi_errors`` for RRESP errors and protocol breaks, ``backpressure`` for the
stalled drain and ``reset_core`` for resets.

The results of ``make model`` on four threads are listed below. The whole run,
with the six seeded faults, takes about 60 s.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 12 22

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - Message
     - 95,004
     - 285,456
     - 1 s
     - no error
   * - Pipeline
     - 345,000
     - 6,456,000
     - 30 s
     - no error

No slot count of one or more deadlocks. Outside ``make model`` the message
model was also run at (entries, slots) of (2, 1), (2, 2), (3, 2) and (3, 3),
and the pipeline model at (2, 1), (2, 2) and (3, 2), all without error. The
pipeline model at (3, 3) runs longer than 5 minutes and is not checked. The
message model reserves the slot first and may hold it while the burst waits
for an entry, and the pipeline model takes both at one edge as section 4.1
gives. Both orders are free of deadlock. An entry allocated in the cycle of
the lookup of its last beat also passes, so the entry reuse of section 4.2 is
one cycle conservative.

No counterexample was found on the design. Each seeded fault is found with
its named property, and the wait bound, tightened by one cycle, gives one more
counterexample. Each is kept as a testbench case, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 22 32 40

   * - Case
     - Fault
     - Counterexample
     - Testbench case and run
   * - C1
     - Message model, entry freed on its third beat
     - The fourth beat arrives with ``axi_rlast`` where the entry no longer
       expects it, and a later burst with that ID would take a stale beat.
     - Two IDs interleaved, each entry reused only after its fourth beat
       (``traffic``). ``axi_rlast`` on beats 1 to 3 or missing on beat 4 sets
       STATUS.axi_protocol (``axi_errors``).
   * - C2
     - Message model, slot released when its fourth beat is written
     - The slot leaves the reserved range with beats not yet drained, and a
       new burst overwrites them.
     - The drain held off while all slots fill. No AR is issued until a slot
       drains, and all data compares (``backpressure``).
   * - C3
     - Pipeline model, AR output reloaded while ``axi_arready`` is low
     - The waiting AR is lost, its entry and slot stay owned, all slots fill
       and the model deadlocks.
     - ``axi_arready`` low for long stretches with bursts waiting. The AR
       stays stable and every burst's AR appears exactly once
       (``backpressure``).
   * - C4
     - Pipeline model, entry freed when its last beat is registered
     - The lookup of that beat in the next cycle finds its ID not
       outstanding.
     - An ID reused at the minimum latency right after its last beat, and the
       last beat of one ID in the cycle of the first beat of another
       (``traffic``).
   * - C5
     - Pipeline model, drain read without output space
     - With the drain stalled, one read more than the buffer holds is issued
       and its data is lost.
     - The drain stalled for long stretches while slots are complete, then
       released, with every beat compared (``backpressure``).
   * - C6
     - Pipeline model, drain read taking the port from an R beat
     - The beat's write is lost, and the drain later reads a word never
       written for that burst.
     - R beats on every cycle while the head slot is complete, with data
       compared and the drain wait bound asserted (``traffic``).
   * - C7
     - Pipeline model, wait bound of 10 cycles
     - With three slots the ready drain waits 11 cycles for beat 0 of the
       head slot while the slave returns the other 11 beats back to back.
     - The same pattern at 64 slots, with the 255-cycle bound asserted and
       the order checked (``traffic``).

Project checks
--------------

Checks of the project's own cover what the sign-off command does not measure:
a scan shift simulation through all chains, a four-state reset simulation in
which no control output is unknown after reset, clock insertion and skew, SLVT
share, wire-capacitance and WNS correlation, the cell lists, the starting
utilization and the floorplan rules (keep-outs, pin sides, macro orientation,
well taps in the macro channels, chains and routing layers).

RTL freeze
==========

The RTL is frozen at commit a7105a7. The first full pass (clock tree,
routing, GDS and sign-off) made no RTL change: each miss that it found was
traced to the flow (tree balancing, routing, repair) and is listed in the
README and the sign-off pending list. A later RTL change needs a reason from
a report, a review or a failing test, and the commit that makes it names
that reason.

One such change has been made. Sign-off's setup report on the routed layout
of run route-5 (run signoff-4) traced its misses to the command queue's read
multiplexer and to ``encoder_ready`` inside the staging ring's free-space
count. The command queue now holds its head word in a register, and the
free-space count takes a read's freed beat one edge later (section Cipher
return to the staging ring). The outline is unchanged.

The freeze fixes the outline. The synthesized standard-cell area and the
outline that 52% starting utilization at 1.4:1 gives are:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - Synthesized standard cells
     - 92,927 cells, 12,127 um2
   * - Standard cells with scan flops
     - 13,540 um2
   * - Macros (13, LEF outlines)
     - 15,520 um2
   * - Core, width x height
     - 278.208 x 198.720 um, 55,285 um2, 1.4000:1
   * - Die, width x height
     - 282.528 x 203.040 um, 57,364 um2

The die area is a goal of the sign-off configuration (at most 57,364.5 um2),
judged by every whole ``signoff run``. The figures come from the flow's
synthesis and floorplan at the frozen RTL.

Sign-off
========

The block is signed off in both modes at the corners below, with extracted
parasitics and 5% OCV.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Corner
     - Conditions
     - Checks
   * - SS
     - 0.63 V, 100 C
     - setup and hold in ``func`` and ``shift``
   * - TT
     - typical
     - clock-pin slew, static IR drop
   * - FF
     - fast
     - hold and setup in ``func`` and ``shift``

Only ``clk`` is timed in ``shift``, at 10 ns, with all port budgets at 40% of
the period. Macro timing rests on typical-only views with a 10% derate at
all corners. The slack of macro paths is therefore an estimate.

Technology set-up
=================

The technology set-up is the part of the flow that the next modem block on
ASAP7 takes unchanged. It covers the cell lists, the SLVT cap, the layer
stack, the layer RC for the stages before extraction and the repair margins
of each stage. It lies in ``flow/setup/``, apart from this block's own
settings, and names no design, path, instance or figure of this block. The
block's configuration includes it and sets none of its variables.

Files
-----

The set-up consists of the files below. ``make setup`` runs the generator
on the installed ASAP7 platform of OpenROAD-flow-scripts at build time and
writes the generated files into the build folder.

.. list-table::
   :header-rows: 1
   :widths: 28 47 25

   * - File
     - Content
     - Read by
   * - ``generate.py``
     - the generator
     - ``make setup``
   * - ``policy.toml``
     - cells barred on top of the platform's list, each with its reason,
       instantiate-only cells, the reset-synchronizer flop, clock-tree and
       hold-buffer drives, the SLVT cap, signal and clock-estimate layers,
       the resistance factor of the estimate
     - the generator
   * - ``tech.mk``
     - platform, threshold voltages, cell-list and layer-RC files, routing
       layers, corners, setup margins at placement, tree and global route,
       hold margin
     - every stage
   * - ``tech_route.mk``
     - SLVT clock-tree buffer list, slew and capacitance margins, no metal
       fill
     - the tree stage and every later stage
   * - ``setup.mk`` (generated)
     - dont-use patterns for synthesis and for the later stages, buffer
       lists for each threshold voltage, routing layers, paths of the
       generated Tcl files
     - ``tech.mk``, the stage targets
   * - ``cells.tcl`` (generated)
     - the expanded cell lists and the SLVT cap
     - the cell-list checks
   * - ``layers.tcl`` (generated)
     - signal and power layers, direction and pitch of each layer
     - the flow's own scripts
   * - ``layer_rc.tcl`` (generated)
     - layer, via and wire RC before extraction
     - every stage (``LAYER_PARASITICS_FILE``), the own checks

``tech.mk`` is an input of every stage's content hash and ``tech_route.mk``
of the tree stage and every later one, so a change to either reruns the
stages that read it. The policy, the generator and the kit files below are
inputs of the set-up stage, whose generated files are inputs of every
stage. The platform writes ``DONT_USE_CELLS`` itself, so the stage targets
pass the generated list on ORFS's command line, the synthesis list in
synthesis and the other list in every later stage.

Kit inputs
----------

The generator reads the installed platform's files and fields listed below.
It takes each of them as it is.

.. list-table::
   :header-rows: 1
   :widths: 32 36 32

   * - Kit file
     - Field
     - Gives
   * - ``config.mk``
     - ``DONT_USE_CELLS``, every assignment and addition
     - the platform's barred cells, which head the dont-use list
   * - ``config.mk``
     - ``MIN_ROUTING_LAYER``, ``MAX_ROUTING_LAYER``
     - the bounds of the signal layers
   * - ``lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*``
     - the name of each ``cell`` group, and the threshold-voltage field of
       the file name (RVT, LVT, SLVT)
     - the kit's cells and the threshold voltage of each
   * - ``lef/asap7_tech_1x_201209.lef``
     - each ``LAYER`` of ``TYPE ROUTING``, with its ``DIRECTION`` and
       ``PITCH``
     - the layer stack
   * - ``setRC.tcl``
     - ``set_layer_rc -layer`` (``-resistance``, ``-capacitance``),
       ``set_layer_rc -via`` (``-resistance``), ``set_wire_rc -signal``
     - layer, via and signal-wire RC
   * - ``rcx_patterns.rules``
     - the resistance of the first row of the ``Metal N RESOVER 0`` table,
       for M2 to M9
     - the resistance of the signal and power layers

Only removes or tightens
------------------------

The set-up takes the platform's settings as they are and only removes cells
or tightens limits. The generator stops with an error on any of the inputs
below, and writes nothing.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Input
     - Error
   * - a cell in the clock-tree buffer, hold-buffer or reset-flop list that
       the platform's ``DONT_USE_CELLS`` bars
     - the cell, its list and the platform's pattern
   * - such a cell that the set-up's own dont-use list bars
     - the cell
   * - signal layers below the platform's ``MIN_ROUTING_LAYER`` or above its
       ``MAX_ROUTING_LAYER``
     - the layer and the platform's setting
   * - an instantiate-only cell that is not barred
     - the cell
   * - a policy pattern that matches no cell of the kit, a list entry
       without a reason, or a buffer drive missing from the Liberty of one
       threshold voltage
     - the pattern, the entry or the cell
   * - an SLVT cap outside 0 to 1
     - the value
   * - a resistance factor of the estimate that is missing or below 1
     - the value
   * - no routing layer left above the signal layers for power, a
       clock-estimate layer outside the signal layers, or a signal layer
       without RC in ``setRC.tcl``
     - the layer

A policy whose hold-buffer list takes the ``HB1xp67`` delay cell, which the
platform bars with ``*xp*_ASAP7*``, is kept as a bad input of the project's
self-test (``make setup-selftest``, part of ``make checks-selftest``). The
generator must stop on it with::

    generate.py: HB1xp67_ASAP7_75t_R in the hold-buffer list is barred by the platform's DONT_USE_CELLS (*xp*_ASAP7*)

Cell lists
----------

The dont-use list is the platform's list followed by the set-up's
additions. The entries and their reasons are listed below.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Pattern
     - From
     - Reason
   * - ``*x1p*_ASAP7*``, ``*xp*_ASAP7*``
     - platform
     - fractional drives, barred by the platform to ease congestion
   * - ``SDF*``
     - platform
     - scan flops, placed by the scan swap only
   * - ``ICG*``
     - platform
     - clock gates, placed by the RTL's clock-gate wrapper only
   * - ``DFFHQx4_*``
     - set-up
     - the only flop with Q, which has no scan twin, so the scan swap could
       not replace it
   * - ``DFFLQ*``
     - set-up
     - negative-edge flop, whereas every register of the flow is
       rising-edge and scan-replaceable
   * - ``DHLx*``, ``DLLx*``
     - set-up
     - latches, whereas the flow times and scans flip-flops only
   * - ``*_ASAP7_75t_SL``
     - set-up, synthesis only
     - synthesis maps to RVT and LVT, and SLVT is left to repair under the
       cap

The lists of usable and instantiate-only cells are given below. Each
buffer list holds the same drives in each threshold voltage
(``_ASAP7_75t_R``, ``_L`` and ``_SL``).

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - List
     - Cells
     - Use
   * - Instantiate-only
     - ``ICGx1_*``, ``ICGx3_*``, ``SDFHx1_*`` to ``SDFHx4_*``
     - clock gates of the wrapper and after upsizing ahead of the tree,
       scan flops of the scan swap; they stay in the dont-use list, so that
       no tool picks them
   * - Reset flop
     - ``DFFASRHQNx1_*``
     - asynchronous set and reset flop of the reset synchronizers, usable
   * - Clock-tree buffers
     - BUFx4, BUFx8, BUFx12f, BUFx16f
     - the SLVT list from the tree stage on; the stages before it carry the
       RVT list, which none of them uses
   * - Hold buffers
     - BUFx2, BUFx3, BUFx4
     - generated for each threshold voltage

With the installed kit the generator reports 276 barred, 357 usable and 18
instantiate-only cells. Note that no tool or check reads the hold-buffer
list yet. ORFS's hold repair picks from every usable buffer, and the
cell-list check holds each stage to the dont-use, usable and clock-tree
lists and the SLVT cap, but not to the hold-buffer list.

Threshold voltages
------------------

The flow uses RVT, LVT and SLVT, in that order (``ASAP7_USE_VT``). The
first one named gives the flops and the tie cells. SLVT cells are capped at
35% of the logic cells, the target of section Targets, and the cell-list check
holds every stage to the cap. The SLVT clock-tree buffers count against
it. They are used because the first tree, built with the RVT list, reached
600.7 ps of insertion at SS (run cts-1).

Layer stack
-----------

M1 holds the cell pins and rails. Signals route on M2 to M7, the platform's
own routing layers, and M8 and M9 carry power only. Every stage takes the
signal layers from the set-up (``MIN_ROUTING_LAYER``,
``MAX_ROUTING_LAYER``). The directions and pitches below are those of the
technology LEF.

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - Layer
     - Use
     - Direction
     - Pitch (um)
   * - M1
     - cell pins and rails
     - vertical
     - 0.036
   * - M2
     - signals
     - horizontal
     - 0.045
   * - M3
     - signals
     - vertical
     - 0.036
   * - M4
     - signals
     - horizontal
     - 0.048
   * - M5
     - signals, clock tree
     - vertical
     - 0.048
   * - M6
     - signals, clock tree
     - horizontal
     - 0.064
   * - M7
     - signals
     - vertical
     - 0.064
   * - M8
     - power
     - horizontal
     - 0.080
   * - M9
     - power
     - vertical
     - 0.080

Layer RC
--------

Placement, the tree and global routing estimate parasitics from the layer
RC below, in ``layer_rc.tcl``. Each signal layer takes the resistance of
the extraction rules times the policy's factor of 1.25, or the platform's
resistance where that is higher (M2), and the platform's capacitance. The
vias, the signal wire of placement and the clock wire of the tree keep the
platform's values from ``setRC.tcl``. M8 and M9, to which the platform
gives no RC, take the resistance of the extraction rules, which drop
analysis needs, and the capacitance of M7. The kit's resistances are in
kilohms, so 1.93005E-02 reads as 19.3 ohm/um.

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - Layer
     - R (ohm/um)
     - C (fF/um)
     - Source
   * - M1
     - 70.42
     - 1e-10
     - ``setRC.tcl``
   * - M2
     - 46.23
     - 0.1845
     - ``setRC.tcl`` (rules times 1.25 gives 37.14)
   * - M3
     - 39.11
     - 0.1540
     - rules 31.29 times 1.25, C of ``setRC.tcl``
   * - M4
     - 22.55
     - 0.1894
     - rules 18.04 times 1.25, C of ``setRC.tcl``
   * - M5
     - 23.74
     - 0.1716
     - rules 18.99 times 1.25, C of ``setRC.tcl``
   * - M6
     - 14.85
     - 0.1761
     - rules 11.88 times 1.25, C of ``setRC.tcl``
   * - M7
     - 15.64
     - 0.1470
     - rules 12.51 times 1.25, C of ``setRC.tcl``
   * - M8
     - 8.45
     - 0.1470
     - ``rcx_patterns.rules``, C of M7
   * - M9
     - 8.89
     - 0.1470
     - ``rcx_patterns.rules``, C of M7
   * - signal wire
     - 32.32
     - 0.1733
     - ``setRC.tcl``, ``set_wire_rc -signal``
   * - clock wire
     - 19.30 / 11.86
     - 0.1716 / 0.1761
     - the platform's M5 vertically and M6 horizontally
       (``set_wire_rc -clock -layers {M5 M6}``, read before the signal
       layers change)

Via resistances are 17.2 ohm for V1 to V3, 11.8 ohm for V4 and V5, 8.2 ohm
for V6 and V7, and 6.3 ohm for V8, as ``setRC.tcl`` gives them.

The extraction that the flow and sign-off read gives each wire the rules'
resistance and each via the platform's resistance. Over the 9,896 signal
nets of route-7 longer than 20 um, a fit of the extracted resistance to
the routed length of each layer returns the rules' values within 0.2% and
17.7, 12.2 and 8.7 ohm for the vias (run corr-1). The global-route
estimate reads the same total R and C as extraction on these nets, but
less delay, because the extractor puts each wire segment's capacitance at
one end. A long straight wire is one segment, so it is extracted as an L
section, whose Elmore delay is up to twice that of the estimate's evenly
split segments (a 48 um M6 segment of 568 ohm on ``_079750_`` carries 1.0
fF at its near node and 11.8 fF at its far node). The factor was chosen
by estimating route-7's global-route database with the rules' resistance
times 1.15 to 1.30. The ratios of extraction to the estimate are listed
below for some of these factors, as medians over the 9,896 nets (R, C,
Elmore delay) and over the run's 419 sample nets (wire delay and slew at
the worst load, from OpenSTA), with the worst setup slack at SS of the
same database against -52.2 ps extracted. The stored database reads below
the +5.4 ps that run grt-12 reported, because the shift-mode hold session
routed it globally again after that report.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Signal-layer R of the estimate
     - R
     - C
     - Elmore
     - wire delay
     - slew
     - WNS (ps)
   * - platform (``setRC.tcl``)
     - 0.940
     - 1.008
     - 1.192
     - 1.115
     - 1.025
     - -35.6
   * - rules
     - 1.022
     - 1.008
     - 1.341
     - 1.242
     - 1.051
     - -22.6
   * - rules times 1.20
     - 0.865
     - 1.008
     - 1.114
     - 1.041
     - 1.010
     - -49.3
   * - rules times 1.25
     - 0.842
     - 1.008
     - 1.082
     - 1.013
     - 1.003
     - -55.5
   * - rules times 1.30
     - 0.818
     - 1.008
     - 1.053
     - 0.987
     - 0.997
     - -61.7

The rules' resistance alone predicts the extracted R and reads the delay
lowest. The factor of 1.25 brings the wire delay and slew to within 2% and
the worst slack to 3.3 ps on the safe side, so the estimate's R is a
delay-equivalent resistance, 1.19 times the extracted total. Detours and
layer assignment play no part: the routed length is 1.007 times the guides'
length at the median, and M2 and M3 carry 30% of the routed length against
27% of the guides'. The estimate still reads low where wires run side by
side (17% to 20% more capacitance extracted on the nets of the worst path,
from ``axi_rdata[123]`` on M5 to M7) and on high-fanout nets, where the
detailed route reaches the last sink over a longer path (2.2 times the
resistance on the 111-load ``net18555``).

The median ratio of global-route to extracted wire capacitance on nets
over 20 um was 0.997 over 7,292 nets on run route-4 and 1.017 over 7,493
nets on run route-5, well within the 10% of section Targets. The
capacitance is the platform's and is not changed by the factor.
The clock wires are estimated on M5 and M6, where the tree is routed, in
place of the platform's clock estimate of 51.4 ohm/um and 0.1445 fF/um. On
that estimate the tree stage read the insertion delay at SS 46 ps below
extraction on run route-4 (384.7 against 430.8 ps) and 9 ps below on run
route-5 (334.8 against 344.1 ps).

Stage margins
-------------

Each stage repairs setup to a positive margin that covers what the later
stages lose against the routed, extracted layout. ORFS keeps its own
``SETUP_SLACK_MARGIN`` only in the stages it knows, so the block's repair
hooks set it from the set-up's margin of their stage. The margins and
their derivation from correlation on this block are listed below. Each
loss is the drop in the worst setup slack at SS from the stage's own
estimate to extraction.

.. list-table::
   :header-rows: 1
   :widths: 24 10 20 46

   * - Variable
     - Value
     - Applied at
     - Derivation
   * - ``FLOW_SETUP_MARGIN_PLACE``
     - 40 ps
     - placement repair
     - set before the first correlation and kept. No run records the placed
       slack of the route-4 or route-5 flows. On one database, run place-3
       read +0.2 ps placed and the first tree on it (run cts-2) -37.2 ps.
   * - ``FLOW_SETUP_MARGIN_CTS``
     - 25 ps
     - repair after the tree
     - loss from the tree to extraction of 7.3 ps on run route-4 (-33.6 to
       -40.8 ps) and 22.7 ps on run route-5 (-27.7 to -50.4 ps), both within
       the margin, which equals the 25 ps that section Targets allows
       between the two
   * - ``FLOW_SETUP_MARGIN_GRT``
     - 10 ps
     - repair at global route
     - global route read run route-4 20 ps pessimistic (-60.7 against -40.8
       ps extracted), because it overstates the clock tree, and run route-5
       0.2 ps optimistic (-50.2 ps on run grt-10 against -50.4 ps), so a
       small margin covers it
   * - ``HOLD_SLACK_MARGIN``
     - 10 ps
     - hold repair after the tree, in both repairs there, and in the
       post-route repair stage
     - on run route-5, repaired to 0 ps at global route, extraction read
       hold at FF -5.9 ps in the functional mode and -27.3 ps in the shift
       mode (run signoff-3). The global-route step now keeps the margin, and
       the shift-mode session repairs the scan links to it (run hold-1).
   * - ``SLEW_MARGIN``
     - 30%
     - repair from the tree on
     - on run route-5, with a 10% margin, 55 pins were over the 320 ps slew
       limit at SS (run signoff-3). Over the pins that extraction put
       above 250 ps, extracted slew was 1.17 times the global-route
       estimate at the median and 1.42 times at the 90th percentile (run
       slew-1), which a 30% margin covers.
   * - ``CAP_MARGIN``
     - 10%
     - repair from the tree on
     - no capacitance miss on runs route-4 and route-5

The setup margins above were set on runs route-4 and route-5. The closure
run (run release-1.0, whose layout repeats route-7's) read the worst setup
slack at SS as follows at each stage, on the flow of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage and parasitics
     - Worst slack
     - Loss to extraction
   * - placement, placement estimate (run grt-12)
     - +11.1 ps
     - 62.0 ps
   * - after the tree, placement estimate (run grt-12)
     - +25.0 ps
     - 75.9 ps
   * - global route, global-route estimate (run grt-12)
     - +5.4 ps
     - 56.3 ps
   * - routed, extracted, before the repair stage
     - -50.9 ps
     - 
   * - final, extracted, after 31 threshold swaps
     - +1.8 ps
     - 

No stage margin covers these losses, and the closure run meets setup only
through the repair stage's swaps. The losses do not come from a margin
set too small but from the global-route estimate, which read the long
nets of the worst paths faster than extraction, and from the shift-mode
hold session, which routed the block globally again after the last setup
repair (run corr-1). The flow after release 1.0 corrects both: the
estimate takes the rules' resistance times 1.25, with which route-7's
global route reads -55.5 ps against -52.2 ps extracted, and the session
keeps the stored route.

Run closure-2 is the closure run on that flow (commit 36cdd3a, a clean
checkout), and run eco-8 repeats its repair stage with the port budgets
read as sign-off reads them. The worst setup slack at SS at each stage is
listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage and parasitics
     - Worst slack
     - Loss to extraction
   * - placement, placement estimate (run closure-2)
     - +7.4 ps
     - 51.9 ps
   * - after the tree, placement estimate (run closure-2)
     - +24.5 ps
     - 69.0 ps
   * - global route, global-route estimate (run closure-2)
     - -15.1 ps
     - 29.4 ps
   * - routed, extracted, before the repair stage (run eco-8)
     - -44.5 ps
     - 
   * - final, extracted, after 88 threshold swaps (run eco-8)
     - +5.3 ps
     - 

The resistance factor halved the loss from global route to extraction
(56.3 to 29.4 ps), but the losses from placement and from the tree still
exceed their margins by 12 and 44 ps, and the block meets setup only
through the repair stage's swaps (SLVT 6.16% of the logic cells against
the 35% cap). Hold lost more than its 10 ps margin at one SRAM address pin
between global route and extraction (-0.1 ps before the repair stage).
The margins stay at 40, 25, 10 ps and 10 ps, since no run has tried wider
ones, and the next block takes them with these measured losses, not as
values that cover them.

Run crossing-1 lays out the RTL with the APB crossing's start-up wait on
the same flow. Its worst setup slack at SS at each stage is listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage and parasitics
     - Worst slack
     - Loss to extraction
   * - placement, placement estimate
     - +18.1 ps
     - 72.2 ps
   * - after the tree, placement estimate
     - -5.0 ps
     - 49.1 ps
   * - global route, global-route estimate
     - -51.1 ps
     - 3.0 ps
   * - routed, extracted, before the repair stage
     - -54.1 ps
     - 
   * - final, extracted, after 662 threshold swaps
     - -54.3 ps
     - 

The loss arises between the tree and global route, on the synchronized
core reset's paths to the clock-gate enables, and the 25 ps allowed
between the post-tree and routed slack is missed by 24.1 ps.
