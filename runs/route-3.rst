=========================================================
Run route-4: the first detailed route to reach the layout
=========================================================

Run route-4 is the detailed route of the global-route database of run
grt-8 (flow at commit 2b92628, the tree and global route kept by content
hash), with 12 threads (``NUM_CORES=12``) and ``OR_SEED`` 42. Run route-3
was the same route, stopped in iteration 1 with the session.

Detailed route
==============

The router's own figures for each iteration (from iteration 8 on, the
router works on the tiles around its markers, and on "stubborn" tiles with
wider windows when the count stalls)::

    iteration        minutes  violations
    0                33.4     45,059
    1                47.4      7,584
    2                33.4      5,938
    3                20.4        859
    4                 8.7        465
    5                 7.7        207
    6                 8.9        121
    7                 7.8         98
    8  guides        20.0         59
    9  guides        15.0         51
    10 guides        10.5         33
    11 guides         7.3         32
    12 guides         5.5         32
    13 stubborn      28.0          1
    14 guides         2.6          1
    15 guides         2.3          1
    16 stubborn       8.8          0
    [INFO DRT-0267] cpu time = 34:49:42, elapsed time = 04:28:00, memory = 35527.56 (MB), peak = 41454.50 (MB)
    Total wire length = 786398 um.
    Total number of vias = 1097476.

The route ends clean after 4 h 28 min, with 0 net and 0 pin antenna
violations, so the antenna repair added nothing; the whole route stage,
with fill cells, took 4 h 34 min. With trunks of double spacing alone
there is no Rect Only marker in any iteration (route-2, with double-width
trunks, still had 4,406 after five). From iteration 4 on, the router's
twelve threads are idle most of the time: iteration 9 used 18.5 minutes of
processor time in 15 minutes, on a few routing windows that each take
about two minutes. Its markers after iteration 9::

    Viol/Layer          M2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      4      0      1      0
    EOL                  6      0      0      0      0      0
    Metal Spacing        4      5      0      2      0      1
    Recheck              4      2      0      0      0      0
    Short                4      0      0      0      0      0
    eolKeepOut          18      0      0      0      0      0

The marker file of iteration 5 (207 markers) places them in two spots:

- 193 in the channel search of the LCP scheduler, at x = 85 to 110 um,
  y = 130 to 150 um. The four 10 um bins there are the four densest in
  signal pins of the whole die (2,056, 2,039, 1,998 and 1,975 pins per
  100 um2 on the grt-8 database, about 20 pins per um2), although cell area
  fills only 50% to 58% of them. Of the 1,922 cells in the window, most are
  single-height cells of three to five inputs (OR3x1 199, OA21x2 122,
  OR4x1 115, OA211x2 108, AO32x1 103, OA33x2 73, AND4x1 73), whose M1 pins
  crowd the M2 access points.
- 14 at x = 168 to 172 um, y = 104 to 107 um, among the clock nets of the
  command queue: the gated nets of several entries
  (``clknet_0_u_command_queue.entry[17].entry_clock`` and its neighbours)
  and the delay buffers of the tree (``delaynet_34_clk``,
  ``delaynet_35_clk``). The clock gates of these entries are moved to the
  centroids of their registers before the tree is built, and the
  centroids of interleaved entries fall on the same spot, so gates, their
  first buffers and the delay chain sit together, with double spacing on
  the trunk nets among them.

Iterations 4 to 16 took 2 h 13 min for the last 465 markers, most of it
in these two spots.

Finishing and hand-off views
============================

The finishing stage (7 minutes) extracted 101,020 nets and wrote the
final database, SPEF and GDS; the kit has no metal fill, and the SRAM
macros have no layout of their own, so their cells in the GDS are empty.
The views target then wrote the LEF abstract, the netlist, the SDC, and a
Liberty model and SPEF for each of the three corners, one session a
corner (``build/views``). The routed layout is ``doc/images/ulmac_final.png``.

Own checks on the final layout
==============================

``make own-checks`` (2 threads) on the final layout. The reset simulation,
the cell lists, the SLVT share (6.27%), the utilization and outline, and
the scan shift simulation through all 16 chains of the final netlist
pass. The correlation check passes::

    PASS wire_cap: median global-route to extracted ratio 0.997 over 7292 nets over 20 um (medians 8.23 and 8.00 fF), limit 1 +/- 0.10
    PASS setup_slack_correlation: post-CTS -33.55 ps (slack_cts.log), extracted post-route -40.84 ps (slack_route.log), difference +7.29 ps, limit 25 ps

The clock check fails on the extracted layout, at every corner::

    FAIL clock/insertion/slow: 430.8 ps at u_staging_ring.g_bank[1].write_data_q[183]$_SDFF_PN0_/CLK (late), limit 350 ps
    FAIL clock/skew/slow: 119.8 ps, from 280.1 at u_staging_ring.g_bank[1].u_low.u_macro/clk to 399.9 at u_staging_ring.g_bank[1].write_data_q[183]$_SDFF_PN0_/CLK, limit 80 ps
    PASS clock/port_registers/slow: 1919 registers on paths of 1299 ports within 36.7 ps of the mean 317.1 ps of 17482 registers ..., limit 45 ps
    PASS clock/insertion/fast: 332.2 ps at u_staging_ring.g_bank[1].write_data_q[183]$_SDFF_PN0_/CLK (late), limit 350 ps
    FAIL clock/skew/fast: 114.8 ps, ..., limit 80 ps
    FAIL clock/insertion/typical: 364.1 ps at u_staging_ring.g_bank[1].write_data_q[183]$_SDFF_PN0_/CLK (late), limit 350 ps
    FAIL clock/skew/typical: 115.7 ps, ..., limit 80 ps
    FAIL clock/slew/typical: worst 143.9 ps at u_read_tracker.r_data_q[125]$_SDFF_PN0_/CLK over 22013 clock-tree pins, 117 over the limit of 60 ps

The same tree read 384.7 ps of insertion and 66.1 ps of skew at SS on the
placement estimate it was built and repaired on (run cts-8), and 463.1 and
127.6 ps on global-route parasitics (run grt-8). Signal wires correlate
well at global route, so the gap is in the clock estimate. Two causes are
likely, neither yet measured apart: the clock nets are estimated with the average RC of M5 and M6, while their leaves reach
M1 pins through via stacks from M4 and above, and the leaves' wire
lengths on the route exceed the placement's Steiner estimate (one
read-tracker leaf: 8.3 fF estimated, 24.2 fF on the global route).
The skew is the early SRAM clock pins (280 ps) against the latest
register leaves (400 ps): the SRAM clock buffers hang two tree levels
above a leaf, which the placement estimate had balanced.

Timing ECO trial on the example design
======================================

A post-route timing ECO was tried again on the flow's gcd example for
this kit (routed by the stock flow, 2 threads), with the clock tightened
to 950 ps and 40 ps of hold uncertainty to create misses. The earlier
attempt (``runs/route-2.rst``) had extracted parasitics in the session
that then routed; extraction rewrites the wire of every net and drops the
router's patch shapes (all 507 of them on gcd), and a detailed route after
it read 5,698 markers with no ECO at all and stopped with DRT-0206. With
the extraction done in a child session on a copy of the database, a
fresh ``detailed_route`` keeps every net that still has wires and routes
only the nets whose wires the ECO removed::

    setup moves    nets rerouted   new nets   markers at end   setup WNS / TNS (ps)          hold WNS (ps)
    sizing only    62 of 441       38         0                -145.6 / -856 to -150.7 / -1084   -51.6 to +0.2
    all            172 of 441      47         0                -145.6 / -856 to -162.5 / -2685   -51.6 to +0.5

Hold is repaired and the route stays clean; the setup repair loses more
to the hold buffers and moved neighbours than it gains. The script is not
in the flow: it has not run on this block, whose first ECO route would
show whether the untouched nets are kept at this size.
