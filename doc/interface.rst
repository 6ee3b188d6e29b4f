..
   ----------------------------------------------------------------------------
   interface.rst  Flatonia-ULMAC ports, formats and registers
   ----------------------------------------------------------------------------

==========================
Flatonia-ULMAC Interface
==========================

.. sectnum::
   :depth: 2

Port groups
===========

Flatonia-ULMAC takes grants and PDU descriptors on the west edge, reads
payload on the north edge, exchanges it with the cipher engine on the east
edge and delivers transport blocks to the LDPC encoder on the south edge.
All ports except the APB slave are in the ``clk`` domain. Each interface is
registered inside the block, and no combinational path runs from an input to
an output except the reset path of section 8.

The port groups are listed below. The budget is the external input and output
delay, counted from the mean clock arrival at the port registers. Each port is
driven by a BUFx4 and loaded with 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 24 18 10 10 38

   * - Group
     - Prefix
     - Edge
     - Clock
     - Budget
   * - Clocks, resets, test
     - none, ``scan_``
     - south, west
     - none
     - asynchronous, scan 40% of the period
   * - Grant
     - ``grant_``
     - west
     - ``clk``
     - 500 ps
   * - Descriptor
     - ``descriptor_``
     - west
     - ``clk``
     - 500 ps
   * - AXI4 read master
     - ``axi_``
     - north
     - ``clk``
     - 450 ps
   * - Cipher request
     - ``cipher_out_``
     - east, upper
     - ``clk``
     - 320 ps
   * - Cipher return
     - ``cipher_in_``
     - east, lower
     - ``clk``
     - 320 ps
   * - Encoder
     - ``encoder_``
     - south
     - ``clk``
     - 365 ps
   * - APB slave
     - ``apb_``
     - west
     - ``pclk``
     - 4 ns

Ports
=====

Clocks, resets and test
-----------------------

The clock, reset and test ports are listed below. ``clk`` is on the south
edge and the others on the west edge. In ``shift`` mode all inputs and outputs
have a budget of 40% of the 10 ns period.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``clk``
     - 1
     - in
     - core clock, 909 ps, 10 ns in ``shift``
   * - ``pclk``
     - 1
     - in
     - APB clock, 10 ns, asynchronous to ``clk``, unused in ``shift``
   * - ``rst_n``
     - 1
     - in
     - core reset, active low, asserted asynchronously, ARESETn of the AXI,
       cipher, encoder, grant and descriptor interfaces
   * - ``presetn``
     - 1
     - in
     - APB reset, active low, asserted asynchronously
   * - ``test_mode``
     - 1
     - in
     - 1 in scan: bypasses the reset synchronizers and clocks the APB domain
       from ``clk``
   * - ``scan_en``
     - 1
     - in
     - 1 in scan shift, opens all clock gates
   * - ``scan_in``
     - 16
     - in
     - scan chain inputs, budget 40% of the period in ``func`` as well
   * - ``scan_out``
     - 16
     - out
     - scan chain outputs, held at 0 while ``test_mode`` is 0

Grant port
----------

The grant port is on the west edge with a budget of 500 ps.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``grant_valid``
     - 1
     - in
     - a grant is offered
   * - ``grant_ready``
     - 1
     - out
     - the block takes a grant at this edge
   * - ``grant_data``
     - 64
     - in
     - grant, section 3.1

Descriptor port
---------------

The descriptor port is on the west edge with a budget of 500 ps.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``descriptor_valid``
     - 1
     - in
     - a descriptor is offered
   * - ``descriptor_ready``
     - 1
     - out
     - the block takes a descriptor at this edge
   * - ``descriptor_data``
     - 64
     - in
     - descriptor, section 3.2
   * - ``descriptor_full``
     - 32
     - out
     - registered, bit c is 1 while channel c holds 14 or more descriptors

AXI4 read master
----------------

The AXI4 read master is on the north edge with a budget of 450 ps. It has no
write channels, and the AXI read-address signals not listed are not ports.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``axi_arvalid``
     - 1
     - out
     - a burst request is offered
   * - ``axi_arready``
     - 1
     - in
     - the interconnect takes the request
   * - ``axi_araddr``
     - 40
     - out
     - byte address, 128-byte aligned
   * - ``axi_arid``
     - 6
     - out
     - tracker entry index, 0 to ``TRACKER_DEPTH`` - 1
   * - ``axi_arlen``
     - 8
     - out
     - always 3 (four beats)
   * - ``axi_arsize``
     - 3
     - out
     - always 5 (32 bytes)
   * - ``axi_arburst``
     - 2
     - out
     - always 1 (INCR)
   * - ``axi_rvalid``
     - 1
     - in
     - a read beat is offered
   * - ``axi_rready``
     - 1
     - out
     - 1 whenever the core is out of reset
   * - ``axi_rdata``
     - 256
     - in
     - read data
   * - ``axi_rid``
     - 6
     - in
     - ID of the beat
   * - ``axi_rresp``
     - 2
     - in
     - response, only OKAY (0) is taken as good data
   * - ``axi_rlast``
     - 1
     - in
     - last beat of a burst

Cipher request
--------------

The cipher request port is on the upper east edge with a budget of 320 ps.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``cipher_out_valid``
     - 1
     - out
     - a payload beat is offered
   * - ``cipher_out_ready``
     - 1
     - in
     - the cipher engine takes the beat
   * - ``cipher_out_data``
     - 256
     - out
     - PDU bytes from lane 0
   * - ``cipher_out_bytes``
     - 6
     - out
     - valid bytes in the beat, 1 to 32
   * - ``cipher_out_first``
     - 1
     - out
     - first beat of a PDU
   * - ``cipher_out_last``
     - 1
     - out
     - last beat of a PDU
   * - ``cipher_out_channel``
     - 5
     - out
     - logical channel of the PDU, on every beat

Cipher return
-------------

The cipher return port is on the lower east edge with a budget of 320 ps.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``cipher_in_valid``
     - 1
     - in
     - a ciphered beat is offered
   * - ``cipher_in_ready``
     - 1
     - out
     - the packer takes the beat
   * - ``cipher_in_data``
     - 256
     - in
     - ciphered PDU bytes from lane 0
   * - ``cipher_in_bytes``
     - 6
     - in
     - valid bytes in the beat, checked against the PDU length
   * - ``cipher_in_last``
     - 1
     - in
     - last beat of a PDU, checked against the PDU length

Encoder port
------------

The encoder port is in the centre of the south edge with a budget of 365 ps.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``encoder_valid``
     - 1
     - out
     - a TB beat is offered
   * - ``encoder_ready``
     - 1
     - in
     - the encoder takes the beat
   * - ``encoder_data``
     - 256
     - out
     - TB bytes from lane 0
   * - ``encoder_bytes``
     - 6
     - out
     - valid bytes in the beat, 32 except in the TB's last beat
   * - ``encoder_last``
     - 1
     - out
     - last beat of a TB
   * - ``encoder_harq``
     - 4
     - out
     - HARQ process of the TB, on every beat

APB slave
---------

The APB slave is on the west edge in ``pclk`` with a budget of 4 ns. It
follows the AMBA APB protocol specification, APB3.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``apb_psel``
     - 1
     - in
     - slave selected
   * - ``apb_penable``
     - 1
     - in
     - access phase
   * - ``apb_pwrite``
     - 1
     - in
     - 1 for a write
   * - ``apb_paddr``
     - 12
     - in
     - byte address, bits [1:0] are not decoded
   * - ``apb_pwdata``
     - 32
     - in
     - write data
   * - ``apb_prdata``
     - 32
     - out
     - read data, valid with ``apb_pready``
   * - ``apb_pready``
     - 1
     - out
     - the access ends at this edge
   * - ``apb_pslverr``
     - 1
     - out
     - error, valid with ``apb_pready``
   * - ``apb_irq``
     - 1
     - out
     - interrupt, level, high while any enabled STATUS bit is set

Data formats
============

Byte i of a 256-bit beat is carried on ``data[8i+7:8i]``. Byte 0 is the
first byte of the stream. Byte k of a PDU or TB is then in beat ``k / 32``,
lane ``k mod 32``.

Grant
-----

A grant is laid out in ``grant_data`` as below.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [17:0]
     - TB size
     - bytes, 0 to 262,143. A grant of 0 bytes is accepted and discarded.
       It updates no bucket, records no slot, and neither counts as the
       first grant after ``rst_n`` nor moves R or GRANT_COUNT.
   * - [21:18]
     - HARQ
     - HARQ process, carried to ``encoder_harq``
   * - [37:22]
     - slot
     - free-running slot count modulo 65,536, in units of the slot duration
       set by CONTROL.numerology
   * - [63:38]
     - reserved
     - ignored

Descriptor
----------

A descriptor is laid out in ``descriptor_data`` as below.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [39:0]
     - address
     - byte address of the PDU, any alignment
   * - [55:40]
     - length
     - PDU length in bytes, 1 to 65,535. A length of 0 is dropped.
   * - [60:56]
     - channel
     - logical channel 0 to 31
   * - [63:61]
     - reserved
     - ignored

Each channel keeps its descriptors in arrival order and the block picks them
from the head. A channel holds a descriptor from its handshake until the
descriptor is picked, and ``descriptor_full`` counts the descriptors held.

AXI bursts
----------

A PDU with byte address A and length L is read as the 128-byte lines from
``A & ~127`` to ``(A + L - 1) & ~127``, in ascending order, one burst per
line. PDUs are read in pick order. Beat j of a burst carries bytes 32j to
32j + 31 of its line. The beats of one ID must return in order, and beats of
different IDs may interleave in any way.

At most one burst per ID is outstanding. An ID is offered again only after
the fourth beat of its previous burst has been taken, and an AR with that
ID is offered from the second edge after that beat's handshake at the
earliest. The slave can return the first beat of a burst in the cycle after
its AR handshake. A beat for a burst whose AR is offered but not yet accepted
breaks AXI, and its outcome is free.

Cipher packets
--------------

Each picked PDU leaves on ``cipher_out_`` as one packet, in pick order. A PDU
of L bytes takes n = ``ceil(L / 32)`` beats. Beat j carries PDU bytes 32j to
32j + 31 from lane 0, ``cipher_out_bytes`` is 32 on every beat but the last and
``L - 32(n - 1)`` on the last. ``cipher_out_first`` marks beat 0 and
``cipher_out_last`` beat n - 1, and a one-beat packet has both. Lanes above the
byte count carry no meaning.

The cipher engine returns each packet on ``cipher_in_``, in the order sent,
with the same number of beats, the same byte counts and ``cipher_in_last`` on
the last beat. Lanes above the byte count are ignored.

Encoder beats
-------------

Each TB leaves as n = ``ceil(N / 32)`` beats for a TB of N bytes, in grant
order. ``encoder_bytes`` is 32 on all beats but the last and ``N - 32(n - 1)``
on the last, which also carries ``encoder_last``. Lanes above the byte count
in the last beat are 0. ``encoder_harq`` carries the grant's HARQ process on
every beat. The TB content (subheaders, SDUs, short BSR and padding) is laid
out as the Flatonia-ULMAC Specification, section 6, gives it.

Handshake rules
===============

The stream ports (grant, descriptor, AXI AR and R, cipher request and return,
encoder) follow the rules below.

- A transfer takes place at a rising edge of ``clk`` at which valid and ready
  are both 1.
- A valid output of the block, once high, stays high with its payload
  unchanged until the transfer. The only exception is a reset, which lowers
  it at once.
- A peer that drives a valid input must keep it high with its payload
  unchanged until the transfer.
- Each ready output is registered and does not depend on the valid input of
  the same cycle. A ready output can fall in any cycle without a transfer.
- ``axi_rready`` is 1 whenever the core is out of reset, and R beats are not
  stalled.

The APB slave inserts wait states while the request crosses to ``clk`` and
its acknowledge returns, which takes several ``pclk`` cycles. An access to the
token store (CHANNEL_CONFIG, CHANNEL_BUCKET) also waits for the end of the
grant being scheduled. A grant is scheduled until its picks, BSR and padding
have been handed to the data path, so the wait has no bound while the cipher
or encoder port holds the data path back.

Registers
=========

All registers are 32 bits wide and live in the ``clk`` domain, reset by
``rst_n``. Each APB access crosses to ``clk`` and back. The register map is
listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 28 10 16 30

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 0x554C4D01
     - block identifier
   * - 0x004
     - CONTROL
     - RW
     - 0
     - numerology
   * - 0x008
     - STATUS
     - W1C
     - 0
     - error and event flags
   * - 0x00C
     - IRQ_ENABLE
     - RW
     - 0
     - interrupt enables
   * - 0x010
     - GRANT_COUNT
     - RO
     - 0
     - TBs scheduled (TB size above 0)
   * - 0x014
     - PDU_COUNT
     - RO
     - 0
     - PDUs picked
   * - 0x018
     - AXI_ERROR_COUNT
     - RO
     - 0
     - R beats with a response other than OKAY
   * - 0x01C
     - DESCRIPTOR_DROP_COUNT
     - RO
     - 0
     - descriptors dropped
   * - 0x100 + 4c
     - CHANNEL_CONFIG[c]
     - RW
     - 0
     - configuration of channel c, 0 to 31
   * - 0x180 + 4c
     - CHANNEL_BUCKET[c]
     - RO
     - 0
     - bucket level Bj of channel c
   * - 0x200 + 4c
     - CHANNEL_QUEUE[c]
     - RO
     - 0
     - queue of channel c

All other addresses are unmapped. The counters are 32 bits and wrap. Reserved
bits read 0 and ignore writes.

The fields of CONTROL, STATUS and IRQ_ENABLE are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 10 24 48

   * - Register
     - Bits
     - Field
     - Meaning
   * - CONTROL
     - [1:0]
     - numerology
     - mu, slot duration 1 ms / 2^mu
   * - STATUS
     - [0]
     - axi_error
     - an R beat had a response other than OKAY
   * - STATUS
     - [1]
     - axi_protocol
     - an R beat had an ID on which no burst had been issued, or
       ``axi_rlast`` on the wrong beat
   * - STATUS
     - [2]
     - descriptor_drop
     - a descriptor was dropped
   * - STATUS
     - [3]
     - cipher_mismatch
     - a returned beat's byte count or last flag differed from the PDU
   * - IRQ_ENABLE
     - [3:0]
     - enable
     - bit i enables STATUS bit i onto ``apb_irq``

The fields of the per-channel registers are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 10 20 50

   * - Register
     - Bits
     - Field
     - Meaning
   * - CHANNEL_CONFIG
     - [3:0]
     - PBR
     - prioritized bit rate code
   * - CHANNEL_CONFIG
     - [7:4]
     - BSD
     - bucket size duration code
   * - CHANNEL_CONFIG
     - [11:8]
     - priority
     - 0 served first, 15 last
   * - CHANNEL_CONFIG
     - [14:12]
     - LCG
     - logical channel group
   * - CHANNEL_CONFIG
     - [15]
     - enable
     - channel takes part in prioritization
   * - CHANNEL_CONFIG
     - [16]
     - clear
     - write 1 to set Bj to 0, reads 0
   * - CHANNEL_BUCKET
     - [31:0]
     - Bj
     - bucket level in bytes, sign-extended from 27 bits
   * - CHANNEL_QUEUE
     - [20:0]
     - bytes
     - bytes of the descriptors written and not yet picked
   * - CHANNEL_QUEUE
     - [28:24]
     - descriptors
     - descriptors written and not yet picked, 0 to 16

The PBR and BSD codes and the use of Bj are given in the Flatonia-ULMAC
Specification, section 7.

The outcome of each kind of access is listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Access
     - Outcome
   * - Read or write of a mapped register
     - ``apb_pslverr`` = 0
   * - Any access that starts while the core is in reset, as seen in
       ``pclk``, which lasts until at most 8 ``pclk`` cycles after ``rst_n``
       rises
     - ``apb_pslverr`` = 1, ``apb_prdata`` = 0, no effect
   * - Any access to an unmapped address
     - ``apb_pslverr`` = 1, ``apb_prdata`` = 0, no effect
   * - Write to a read-only register
     - ``apb_pslverr`` = 1, no effect
   * - Write to STATUS
     - each bit written 1 is cleared. An event in the same cycle leaves its
       bit set.
   * - Write to CHANNEL_CONFIG
     - one indivisible read-modify-write of the channel's token word that
       keeps Bj, or sets it to 0 when bit 16 is 1

``apb_irq`` is 1 while any STATUS bit whose IRQ_ENABLE bit is 1 is set. It is
brought into ``pclk`` through a two-flop synchronizer and follows a change of
either register within three ``pclk`` cycles.

Latency bounds
==============

The bounds below hold when nothing else holds the path. The ring write is
not seen at the ports, and the third bound, which is, joins the first two.

.. list-table::
   :header-rows: 1
   :widths: 36 36 10 18

   * - From
     - To
     - Bound
     - Condition
   * - ``cipher_in`` handshake edge of the beat whose bytes close a ring
       beat
     - edge at which that beat's ring write lands
     - 6 cycles
     - ring has 2 free beats
   * - edge at which a ring write lands
     - ``encoder_valid`` high for that beat
     - 4 cycles
     - encoder port idle and ready
   * - ``cipher_in`` handshake edge of the closing beat
     - first edge with ``encoder_valid`` and ``encoder_ready`` for that beat
     - 10 cycles
     - encoder port idle and ready
   * - handshake edge at which channel c reaches 14 descriptors held
     - ``descriptor_full[c]`` set (high when sampled at the following edge)
     - 1 cycle
     - none

The descriptor is judged in the cycle after its handshake, so the bit is set
one edge after the 14th handshake and a producer first samples it high at the
second edge. A producer that offers the next descriptor from the sample it
took at the previous edge can therefore have two more descriptors accepted,
at the two edges after the 14th handshake. The bit is set with 2 of the 16
places still free, which covers exactly those two.

Shared resources and ordering
=============================

Where two requests meet on one address or resource, the outcome is as listed
below.

.. list-table::
   :header-rows: 1
   :widths: 20 32 48

   * - Resource
     - Requests that meet
     - Outcome
   * - Staging-ring bank
     - packer write and encoder read in one cycle
     - The write wins and the read retries in the next cycle.
   * - Staging-ring space
     - packer and a ring with fewer than 2 free beats
     - ``cipher_in_ready`` is low until 2 beats are free. A beat read for
       the encoder counts as free one edge after the edge that accepts its
       read.
   * - Staging ring at a TB end
     - two closed beats in one cycle
     - Both are written in that cycle, in adjacent banks.
   * - Reorder buffer port
     - R beat write and drain read
     - The write wins and the drain reads in free cycles. ``axi_rready``
       stays high.
   * - Descriptor ring macro
     - descriptor write and scheduler read
     - The read wins. The write waits, and ``descriptor_ready`` is low while
       the waiting descriptor fills the skid buffer.
   * - Token store
     - grant being scheduled and an APB access to CHANNEL_CONFIG or
       CHANNEL_BUCKET
     - The scheduler holds the store for the whole grant (bucket update,
       picks, write-backs). The APB access goes next, before the next grant
       starts, as one indivisible read-modify-write. Neither side undoes the
       other's update.
   * - Channel configuration and CONTROL
     - APB write during traffic
     - The new values take effect at the next grant's bucket update. A grant
       already being scheduled uses the old values.
   * - Descriptor rings
     - descriptor written while a grant is being scheduled
     - The grant may or may not see it. The order is free.
   * - Tracker entries and reorder slots
     - bursts waiting for a free entry or slot
     - Bursts are issued in pick order as entries and slots free up.
       ``axi_arvalid`` stays low meanwhile.
   * - Grant queue
     - grants back to back
     - Two grants queue behind the skid buffer, and ``grant_ready`` is low
       while both places and the skid buffer are full. Grants are scheduled in
       arrival order.
   * - STATUS bit
     - event and a write of 1 in one cycle
     - The bit stays set.
   * - Counters, CHANNEL_QUEUE
     - read and update in one cycle
     - The read returns the value before or after the update. The order is
       free.

Resets
======

Each domain is reset by its own port. Both resets are asserted asynchronously
and released through a two-flop synchronizer. Every valid and ready output is
ANDed with the released reset of its domain. No port therefore offers or
accepts a transfer from the first edge of a reset. This path from the reset
input is the only combinational path from an input to an output.

Minimum length
--------------

Each reset must be held low for the time below. The derivation is given in
the Flatonia-ULMAC Specification, section 2.4.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Reset
     - ``clk`` cycles
     - ``pclk`` cycles
     - Note
   * - ``rst_n``
     - 4
     - none
     - the APB crossing restores itself
   * - ``presetn``
     - none
     - 4
     - no ``clk`` logic is reset

Core reset
----------

A reset on ``rst_n`` alone has the effects below at the ports.

- From the assertion, without a clock edge, ``grant_ready``,
  ``descriptor_ready``, ``axi_arvalid``, ``axi_rready``, ``cipher_out_valid``,
  ``cipher_in_ready`` and ``encoder_valid`` are 0. Other outputs of these
  groups carry no meaning while their valid is 0.
- ``descriptor_full`` is 0 from the first ``clk`` edge at which the reset acts.
- The peers on the AXI, cipher, encoder, grant and descriptor ports are reset
  by the same ``rst_n`` (ARESETn) and drop their outstanding transfers. No
  read data or cipher packet issued before the reset may arrive after it.
- All registers return to their reset values, all queues, rings and counters
  are empty, and ``apb_irq`` falls within three ``pclk`` cycles.
- An APB access that finds the core in reset ends with ``apb_pslverr`` = 1,
  ``apb_prdata`` = 0 and no effect. In ``pclk`` the reset lasts until at most
  8 ``pclk`` cycles after ``rst_n`` rises, and an access that starts later is
  served. An access in progress when the reset begins ends the same way, or
  normally where the ``clk`` side had carried it out before the reset, which
  then returns the register to its reset value. No access is carried out
  after the release unless it ends normally. Software writes the
  configuration again after a core reset.

The ready outputs rise no earlier than the third ``clk`` edge after ``rst_n``
rises. A transfer offered from the first cycle after the release is taken once
ready rises. For 32 cycles after the release the token store writes its reset
words. Grants are accepted into the queue during that time and scheduled
afterwards, and APB accesses to CHANNEL_CONFIG and CHANNEL_BUCKET wait.

APB reset
---------

A reset on ``presetn`` alone has the effects below.

- From the assertion ``apb_pready`` is 0 and an APB transfer in progress is
  abandoned. A write that had already been handed to the ``clk`` side may take
  effect.
- ``apb_irq`` is 0 from the first ``pclk`` edge of the reset and follows
  STATUS and IRQ_ENABLE again within three ``pclk`` cycles after the release.
- The core, its registers, its traffic and all ``clk`` ports go on
  unchanged.

After the release an access is served normally. The first one may wait until
the acknowledge of an abandoned access has fallen.

Errors and events
=================

The block goes on with traffic after each event below. Each sets a STATUS
bit, which raises ``apb_irq`` when its IRQ_ENABLE bit is 1.

.. list-table::
   :header-rows: 1
   :widths: 34 40 14 12

   * - Event
     - Outcome
     - STATUS bit
     - Counter
   * - Descriptor for a channel that holds 16
     - accepted and discarded, other channels unaffected
     - descriptor_drop
     - DESCRIPTOR_DROP_COUNT
   * - Descriptor of length 0
     - accepted and discarded
     - descriptor_drop
     - DESCRIPTOR_DROP_COUNT
   * - R beat with ``axi_rresp`` other than OKAY
     - the beat's data is replaced by zeros
     - axi_error
     - AXI_ERROR_COUNT, per beat
   * - R beat with an ID on which no burst has been issued
     - the beat is dropped, whatever its response
     - axi_protocol
     - none
   * - ``axi_rlast`` on a beat other than the fourth, or missing on the
       fourth
     - the beat is kept, and the burst ends with its fourth beat
     - axi_protocol
     - none
   * - ``cipher_in_bytes`` or ``cipher_in_last`` differs from the PDU length
     - the packer keeps to the PDU length of the pick, and each TB keeps its
       size and layout
     - cipher_mismatch
     - none

Because the port never blocks on a full ring, a descriptor for a full channel
cannot hold up the other 31 channels.
