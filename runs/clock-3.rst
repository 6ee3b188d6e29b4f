=====================================================================
Run clock-3: far gated leaf drivers moved part of the way
=====================================================================

Run clock-3 is the third attempt at the clock-pin slew at TT. Run clock-2
found the cause: the tree builder leaves the leaf drivers of gated
branches 18 to 57 um from their registers, and the long leaf wire sets
the slew. Moving every such driver onto its registers (trial clock-2b)
cured the leaf nets but lengthened the nets above them, and the tree's
skew at SS rose from 57.5 to 68.1 ps. This run judges two moves that
lengthen the nets above less.

Both trials start from the placed database of the release run (equal to
grt-12's) and run the tree and global-route stages with 4 threads, with
the set-up of commit 59bcefa, so they differ from grt-12 and route-7
only by the move. The commit of the trials is 8c3bf8c on its own branch.

1. Moves
========

A leaf driver is a clock buffer whose loads are flip-flop clock pins only.
Where one stands more than 10 um from the centroid of its registers, after
the tree is built and before the split step, it moves:

=========  ==============================================================
Trial      Target of the move
=========  ==============================================================
clock-2b   the register nearest the centroid (run clock-2)
clock-3a   the register nearest the driver's old place
clock-3b   the point on the line to the centroid that stands 10 um from it
=========  ==============================================================

The 10 um is the largest offset of any leaf that the builder clustered.
In each trial 306 drivers moved, 24.9 um from their centroid on average.

2. At the tree
==============

The own clock check on the tree's placement estimate gives, in ps
(insertion / skew), with the clock-tree pins over 60 ps at TT:

=========  ===============  ===============  ===============  =======  ============
Tree       SS               FF               TT               TT pins  Hold buffers
=========  ===============  ===============  ===============  =======  ============
grt-12     314.1 / 57.5     224.5 / 43.5     253.6 / 47.1     13       4,711
clock-2b   327.1 / 68.1     223.8 / 43.1     258.6 / 51.6     9        4,962
clock-3a   318.3 / 59.3     225.7 / 44.5     254.2 / 47.1     6        4,981
clock-3b   318.3 / 59.3     225.7 / 44.5     254.2 / 47.1     10       4,871
=========  ===============  ===============  ===============  =======  ============

Both moves keep the skew within 2 ps of grt-12's, where clock-2b added
10.6 ps.

3. At global route
==================

The tree was judged again on the global-route estimate, which reads the
leaf nets of route-7 within a few percent (run clock-2). The own clock
check now takes ``CHECK_ESTIMATE=global_routing`` (``make
check-clocks-grt``) and counts the register and macro clock pins among
the tree pins over the TT limit, which is what sign-off's clocks group
judges. grt-12 was read from the release run's global-route database::

    grt-12    FAIL clock/slew/typical: worst 103.9 ps at clkbuf_4_4__f_u_staging_ring.select1_clk_clone/A over 22806 clock-tree pins, 118 over the limit of 60 ps (55 register or macro clock pins)
    clock-3a  FAIL clock/slew/typical: worst 98.3 ps at clkbuf_leaf_10_clock_root/A over 22798 clock-tree pins, 65 over the limit of 60 ps (9 register or macro clock pins)
    clock-3b  FAIL clock/slew/typical: worst 102.4 ps at u_staging_ring.g_bank[3].data_select_q$_SDFF_PN0_/CLK over 22790 clock-tree pins, 67 over the limit of 60 ps (6 register or macro clock pins)

The table gives the rest, in ps. Setup and hold are the stage's own
figures after its repairs.

=====================================  ===============  ===============  ===============
Figure                                 grt-12           clock-3a         clock-3b
=====================================  ===============  ===============  ===============
Insertion / skew, SS                   349.0 / 80.3     364.2 / 89.8     347.5 / 78.4
Insertion / skew, FF                   259.8 / 69.1     273.5 / 82.4     257.0 / 68.0
Insertion / skew, TT                   288.9 / 70.6     303.2 / 84.5     287.1 / 70.6
Register clock pins over 60 ps, TT     55               9                6
Clock-tree pins over 60 ps, TT         118              65               67
Wire length                            1,008,503 um     1,003,511 um     982,664 um
Slew buffers / hold buffers            1,187 / 528      1,090 / 499      894 / 556
Setup WNS                              +5.4             -1.2 (TNS -4.0)  +0.2
Functional hold WNS                    +7.2             +7.9             +9.8
Shift-mode hold after repair           +10.0            +11.2            +10.4
Overflow                               0                0                0
=====================================  ===============  ===============  ===============

Route-7 extracted at 319.1 / 75.9 ps at SS and 46 register clock pins over
60 ps at TT, where its global route read 349.0 / 80.3 ps and 55 pins, so
the estimate reads high on both.

Clock-3a's late end moves to ``u_staging_ring.g_bank[2].write_data_q[106]``
(364.2 ps at SS), behind a gate whose leaf drivers now stand at the far
edge of their registers, and its skew misses 80 ps on the estimate.
Clock-3b keeps grt-12's late end (``u_descriptor_engine``, 323 ps) and its
early end, and takes the register pins over 60 ps at TT from 55 to 6.

4. What is left in clock-3b
===========================

The six register pins over 60 ps at TT lie on three leaf nets, listed
in the table below.

========================================================  ====  ============  ================================================
Leaf net                                                  Pins  TT ps         Cause
========================================================  ====  ============  ================================================
``clknet_leaf_133_clock_root_regs`` (ungated)             1     102.4         driver at the centroid, one register 31 um away
``clknet_2_2__leaf_u_descriptor_engine.burst_clock``      1     74.1          driver at the centroid, one register 51 um away
``clknet_4_9__leaf_...g_bank[1].u_write_gate.gclk``       4     78.9 to 80.1  driver 18 um from the centroid on the final tree
========================================================  ====  ============  ================================================

Two are outliers of a cluster whose driver already stands at its
centroid. The third driver stands 18 um from its registers on the tree
that global route read, at the edge of a staging-ring bank; whether the
move or a later step left it there was not traced. A split of the outlier registers onto a
buffer of their own is the next step for them; it was not run.

Trial clock-3c adds that split to clock-3b: after the move, every
register more than 25 um from its leaf driver moves to a clone of the
driver placed at those registers' centroid and fed from the driver's own
input net, so that it stays at the same depth. On the release placement
it moved 95 registers to 52 clones. The own clock check on the tree's
placement estimate reads, in ps (insertion / skew)::

    SS  312.8 / 55.0    FF  225.3 / 44.2    TT  254.2 / 47.1
    FAIL clock/slew/typical: worst 83.6 ps at clkbuf_leaf_10_clock_root/A over 22912 clock-tree pins, 19 over the limit of 60 ps (0 register or macro clock pins)

Against clock-3b the skew at SS falls by 4.3 ps and no register pin is
over 60 ps, but nine more tree pins are (the clones' inputs lengthen the
nets above them), and hold repair after the tree added 5,614 hold
buffers against 4,871. Its global route was stopped before the end, to
leave memory for the detailed route of run closure-1 (42 GB of 47), so
clock-3c is judged at the tree only and is not in the flow.

5. Outcome
==========

Clock-3b is taken into the flow (``clock_split_far_leaves`` in
``flow/scripts/clock_split.tcl``, called from ``post_cts.tcl`` with a
limit of 10 um). It removes most of the measured cause without raising
the skew, and gives global route more hold slack with fewer slew buffers,
at 5 ps less setup slack on this set-up's estimate.

6. Not checked
==============

- No tree of this run was detail-routed or extracted, so the extracted
  figures are not known. The closure run that started before this
  change (closure-1) routes the tree without the move.
- The trials used the set-up of commit 59bcefa, without the global-route
  resistance factor of run corr-1, which reads setup about 3 ps lower.
- Clock-3c was not judged at global route, and the typical-corner
  figures at the SRAM clock pins rest on the typical-only macro views.
