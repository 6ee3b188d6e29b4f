..
   ----------------------------------------------------------------------------
   design_review.rst  Faults found in the plan and their fixes
   ----------------------------------------------------------------------------

===============================
Flatonia-ULMAC Design Review
===============================

.. sectnum::
   :depth: 1

Review of the plan
==================

The plan was reviewed against the requirements before design work. Each fault
below was shown with a concrete failing case, and each fix is part of the
Flatonia-ULMAC Specification. Testbench runs are named as they are selected
(``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - A 100-byte grant with empty queues closes four ring beats of BSR and
       padding but returns no cipher beat. A fill count taken from returned
       beats then never lets the encoder read the TB. 40-byte PDUs return
       two cipher beats each but fill 1.31 ring beats, and the count runs ahead
       and the encoder reads the open beat and stale beats.
     - high
     - The fill count advances once for every closed ring beat, whatever it
       holds, in the cycle its write lands.
     - run ``fill_count``
   * - DR-02
     - At a running offset of 30, a 40-byte PDU's last beat closes beat k + 1
       and opens beat k + 2. Writing the open beat in each cycle needs two
       writes, and the second misses the six-cycle bound.
     - high
     - The ring is written only with closed beats, and a segment closes at
       most one beat by filling it. The TB end is treated in DR-12.
     - run ``offsets``
   * - DR-03
     - IDs 0 to 31 are outstanding when ``rst_n`` falls. After the release ID
       0 is issued again, the old ID 0 data arrives first and is taken as the
       new burst, and later TBs carry wrong payload with no error.
     - high
     - ``rst_n`` is also the reset of the AXI, cipher, encoder, grant and
       descriptor interfaces (ARESETn), and the peers drop their outstanding
       transfers with it. The testbench resets its models with it.
     - run ``reset_core``
   * - DR-04
     - ``rst_n`` falls mid-cycle while the registered ``grant_ready`` is
       still 1. The next edge takes a grant into logic being reset, and it is
       lost. The same edge takes an R beat, a descriptor and a cipher beat.
     - high
     - Every valid and ready output is ANDed with the asynchronously asserted
       synchronizer output, and that path is bounded by ``set_max_delay``.
     - runs ``reset_core``, ``reset_apb``, ``reset_both``
   * - DR-05
     - Tracker entry 7 waits for its beats with its clock gate closed while
       ``rst_n`` is low. Its valid bit is never reset, and the tracker runs
       at depth 31 after the release.
     - medium
     - Each gate's enable is the load enable ORed with the reset, and the
       minimum reset length covers the gate latch.
     - run ``reset_core``
   * - DR-06
     - Channel 9's head PDU does not fit a 1,000-byte grant. Its ring fills,
       and the next channel-9 descriptor holds ``descriptor_ready`` low for
       all channels while the other rings drain.
     - medium
     - A registered ``descriptor_full[31:0]`` shows which rings are full.
       DR-14 completes the fix.
     - run ``ring_full``
   * - DR-07
     - With round 1 limited to PDUs within Bj, a channel with a 40-byte
       bucket and 1,500-byte PDUs does not qualify and gets nothing while a
       higher-priority channel has a backlog.
     - high
     - Round 1 serves each channel with Bj above 0, whole PDUs at a time,
       while Bj stays above 0 and the PDU fits. Bj is signed and can go
       negative, as TS 38.321, clause 5.4.3.1, allows.
     - run ``buckets``
   * - DR-08
     - A 46-bit word cannot hold level, increment and bucket size in bytes.
       PBR 1,024 kBps with BSD 300 ms needs 19 + 10 + 20 = 49 bits, and the
       largest legal values need 70.
     - medium
     - The word holds a 27-bit signed level and 4-bit PBR and BSD codes.
       Increments and caps come from tables indexed by the codes.
     - run ``buckets``
   * - DR-09
     - At a random start address a 1,500-byte PDU reads 1,627 bytes (7.8%
       waste, not 5%), and the registered AR and R stages make an entry live
       about 308 cycles. That gives 12.3 bytes per cycle, and shorter PDUs
       fall below 12.
     - medium
     - The budget counts 308 cycles and the real waste. The workload uses
       1,500-byte PDUs in line-aligned buffers (13.0 bytes per cycle), and
       the specification states the rates for other lengths and alignments.
     - run ``workload``
   * - DR-10
     - A fixed H-tree with about 80 clock gates gives about 84 ps of skew on
       this kit, over the 80 ps limit, and its taps in the south half fall on
       ring macros.
     - high
     - The tree is built from the south-centre root with a chosen buffer
       list, clock wire RC, sink clusters and a trunk rule. Gates sit beside
       their registers, and the SRAM clock pins join the register tree after
       it is built.
     - clock tree run at CTS, not yet run
   * - DR-11
     - M6 and M8 are both horizontal, so an M8 strap has no via path to the
       grid below and the M9 feed points supply nothing.
     - high
     - M7 carries a VDD and VSS strap pair about every 10.8 um to join M6 to
       M8, with via cut pitches that meet the V6 and V8 spacing rules.
     - ``check_power_grid`` on the placed database, a flow step

Further cases
=============

Five further faults were found in the plan while it was written up as the
specification. They are listed below in the same form.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-12
     - A 65-byte TB holds one 63-byte PDU. The PDU's last beat fills ring beat
       1 and puts the TB's last byte in beat 2, so one segment closes two
       beats, but the packer allowed one ring write per cycle.
     - high
     - Both beats are written in the same cycle, in adjacent banks. The
       packer accepts a beat only when the ring has 2 free beats, and the
       fill count advances by two.
     - run ``offsets``
   * - DR-13
     - An APB write to CHANNEL_CONFIG lands between the scheduler's read of
       that channel's token word and its write-back. The write-back of the
       whole 46-bit word, which has no write mask, restores the old
       configuration without any sign.
     - high
     - Updates of a token word are indivisible. The scheduler holds the token
       store for a whole grant, and an APB write goes next as one
       read-modify-write that keeps Bj.
     - run ``apb_traffic``
   * - DR-14
     - A registered ``descriptor_full`` set at 16 descriptors arrives after a
       producer has two more descriptors on their way. The first of them
       holds ``descriptor_ready`` low and blocks all channels.
     - medium
     - ``descriptor_full`` is set at 14 descriptors, with 2 places reserved.
       A descriptor for a channel that holds 16, or of length 0, is accepted,
       dropped, counted and flagged. The port does not block on a full ring.
     - run ``ring_full``
   * - DR-15
     - The 8 um channels between paired macros leave 4 um row segments
       between the halos. The flow's tap insertion skips rows that short, so
       the bank-local registers sit in rows without well taps.
     - high
     - A well tap is placed explicitly in every row segment inside a macro
       channel.
     - floorplan check script, early sign-off tap rule
   * - DR-16
     - The grant's slot field has no defined numbering, wrap or duration.
       With the slot index within a frame (0 to 19 at mu 1), a difference
       modulo 65,536 turns a 5 ms gap across a frame boundary into 65,526
       slots and fills all buckets to their caps.
     - medium
     - The slot field is a free-running count modulo 65,536 in units of the
       slot duration set by CONTROL.numerology. The first grant after reset
       has no elapsed slots.
     - run ``buckets``

Findings after RTL freeze
=========================

Two further cases changed the RTL after its freeze: one from sign-off's
timing report on a routed layout, and one from a simulation of an APB write
just after a minimum-length core reset. They are listed below in the same
form.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-17
     - Sign-off's setup report at SS on the routed layout of run route-5
       (run signoff-4) misses by 50.4 ps at 31 endpoints, TNS -641.5 ps.
       Twenty-one of them start at the command queue's read pointer. Its
       55-sink net selects the head word through a 32:1 multiplexer of 38
       bits, ahead of about 12 levels of the packer's command intake
       (``current_word_q[55]``, -50.4 ps). Five start at ``encoder_ready``,
       whose read accept enters the carry chain of the staging ring's
       free-space count, 13 levels in all (``free_q[10]``, -28.9 ps).
     - high
     - The command queue holds its head word in a register, loaded from
       the entry behind the head, so the packer's intake starts from a flop
       and the queue's ports see the same word in every cycle. The
       free-space count adds a registered copy of the read accept, one edge
       later.
     - all testbench runs; placement trial run place-4; routed layout of
       run release-1.0 (route-7's): none of the six worst failing paths
       before the repair stage starts at the read pointer or at
       ``encoder_ready``, and setup passes at +1.8 ps after it
   * - DR-18
     - ``rst_n`` low for 4 ``clk`` cycles, and an APB write of CONTROL = 3
       whose setup phase starts 6 cycles after the release. The ``pclk``
       side still holds the old ``core_up_sync`` = 1 and raises the
       request, the ``clk`` side leaves its wait state as soon as the
       request is seen low, takes the request and carries it out, and the
       ``pclk`` side then sees the reset and ends the write with
       ``apb_pslverr`` = 1. A later read returns 3. Writes starting 0 to 7
       cycles after the release do the same, for IRQ_ENABLE and
       CHANNEL_CONFIG too.
     - high
     - The ``clk`` side takes no request until its start-up count has
       ended, 41 edges after its reset synchronizer releases. By then the
       ``pclk`` side has seen the reset and dropped any request that it
       raised on the old state, so an access is refused with no effect or
       served, never both.
     - run ``reset_core`` (writes 0 to 12 cycles after the release, each
       read back); layout of run crossing-1
