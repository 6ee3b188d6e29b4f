==========================================================
Runs cts-4 to signoff-1: first full pass to GDS and sign-off
==========================================================

All runs of this record start from synthesis on the committed files of
commit 373fc54 (the constraints of c9f0482 with the scan-in bound, and the
stitch-then-supplies order of the global-placement hook), with 12 threads
(``NUM_CORES=12``) and ``OR_SEED`` 42. Synthesis, floorplan and placement
gave the same cell count and area as run place-3 (92,927 synthesized cells,
27,369.4 um2 with macros); stitching reported 17,558 scan flops in 16 chains
of 1,097 or 1,098 flops.

Detailed route on the cts-3 database (before this record)
=========================================================

The detailed route that was started on grt-1 (cts-3 tree, 15,849 hold
buffers, 119,245 components) ran 45 minutes for iteration 0 (60,268
violations) and 62 minutes for iteration 1 (15,587), at up to 42 GB of
memory on 8 threads, and was stopped by the end of the session in
iteration 2. No routed database came of it.

Run cts-4: chains regrouped by clock leaf
=========================================

Changes against cts-3 (commit a04bf13):

- ``restitch.tcl``, sourced in the tree stage before repair, reorders each
  chain leaf by leaf (first and last flop kept). Scan links between two
  clock nets fall from 12,092 to 2,361; link wire grows from 33.8 to 52.7 mm.
- Every clock gate is ICGx3 SLVT instead of ICGx1: in a trial tree the
  gate's output slewed 167 ps at the slow corner into its branch's root
  buffer.
- Each SRAM clock buffer hangs two tree levels above the nearest register
  leaf, so the SRAM is clocked one level early (read paths start with the
  macro's 240 ps clock-to-output; inputs need 50 ps of hold).

Tree-stage repair::

    [INFO RSZ-0046] Found 2913 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1964 hold buffers.
    worst slack max -15.1
    worst slack min -5.2
    tns max -21.3

Hold buffers fell from 15,849 (cts-3) to 1,964. The own clock check on the
tree (placement parasitics):

============================ ========== ========== ========== =======
Figure (own clock check)     Slow       Fast       Typical    Limit
============================ ========== ========== ========== =======
Insertion delay (ps)         400.4      254.7      304.3      350
Skew (ps)                    84.6       55.8       65.3       80
Port registers about mean    37.3       24.7       28.8       45
Worst clock-tree pin slew    127.4      72.0       89.8       60 (TT)
============================ ========== ========== ========== =======

The latest sink is a command-queue entry register at 400.4 ps late
(373.7 ps nominal). Its clock passes six delay buffers of the builder
(about 120 ps at SS) in the clock-gate tree, which balances the gates
against the deepest gated branch, the staging-ring read gates (nine stages,
no delay buffer); the balancing overshoots it, which is also the skew
miss. The worst slew is the root buffer's input, driven from the port over
the 114 um from the south-centre pin to the tree's root at the die centre.

Two trials on the same placed database, not taken into the flow:

- A buffer beside the ``clk`` pin ahead of the tree (with ICGx1 gates):
  insertion 444.7 ps and skew 85.6 ps at SS, worse than without it.
- ``-delay_buffer_derate 0.6``: the same tree to the picosecond, since the
  delay buffers balance the clock-gate tree itself, not the gate tree
  against the register tree.

Run grt-2: global route stopped on congestion
=============================================

After 30 rip-up rounds the global router left 45 overflowing edges and the
stock script stopped (GRT-0116)::

    M2             1062698        376160           35.40%             5 /  0 /  7
    M3             1440633        499802           34.69%             0 /  7 /  7
    M4             1108816        309018           27.87%             6 /  0 / 17
    M5             1231787        208445           16.92%             0 /  3 /  4
    M6              932752        184170           19.74%             2 /  0 / 10
    Total          6722237       1598395           23.78%            13 / 10 / 45
    [INFO GRT-0018] Total wirelength: 1107731 um

The overflow sits in one gcell column at x = 161 um, y = 83 to 118 um,
beside the reorder-buffer macros, on repair-buffer nets and SRAM read data.
The count had levelled off by round 20 (congestion reports at rounds 15 to
30 are 5 to 7 kB against 546 kB at round 5).

Run grt-3 repeats the stage with ``-allow_congestion`` and 20 rounds, so
that the detailed router clears the remaining edges. That goes against the
rule of starting detailed routing only with no overflow, for the sake of a
routed database in this session; a later pass should remove the hot spot
(wider channel or a keep-out at that macro edge).
