==========================================================================
Runs grt-5 to route-3: global routes, and detailed routes that did not end
==========================================================================

All runs of this record continue from the tree-stage database of run cts-7
(commit b54c943, ``runs/route-1.rst``), whose stages up to the tree were
kept by content hash, with 12 threads (``NUM_CORES=12``) and ``OR_SEED`` 42.

Run grt-5: global route on the cts-7 tree
=========================================

The global-route stage at commit 3898914. Scan-enable buffering added 832
buffers on 16 nets; the route has no overflow::

    M2             1211274        357559           29.52%             0 /  0 /  0
    M3             1574072        392327           24.92%             0 /  0 /  0
    M4             1236214        257567           20.84%             0 /  0 /  0
    M5             1395780        138648            9.93%             0 /  0 /  0
    M6             1066662        228762           21.45%             0 /  0 /  0
    M7             1082122         14194            1.31%             0 /  0 /  0
    Total          7566124       1389057           18.36%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 968511 um
    [INFO GRT-0303] Global routing runtime = 00:03:39

After ``repair_design`` (206 buffers on 108 slew misses) and the setup
repair (287 cells resized, 246 of them to another threshold voltage), the
slack on global-route parasitics reads::

    worst slack max -35.8
    worst slack min -52.3
    tns max -113.2

Setup misses are the staging ring's free-space count from ``encoder_ready``
(``u_staging_ring.free_q[10]`` -35.8 ps), as in grt-4. Hold, which this
stage does not repair, is new: -52.3 ps, TNS -685.2 ps at the fast corner,
on scan links (``SI`` pins, scan enable not held in this reading) and on
data inputs of the staging ring's write bank. The worst path is a scan link
between two read-tracker flops on neighbouring clock leaves::

    203.2   launch clock at u_read_tracker.r_data_q[123]/CLK (clkbuf_leaf_8)
    299.4   capture clock at u_read_tracker.r_data_q[125]/CLK (clkbuf_leaf_4)
             95.3 ps slew at clkbuf_leaf_4's input, 31.4 ps of wire before it
            136.8 ps slew at the flop's clock pin, 45.4 ps of wire before it

The capture leaf ``clknet_leaf_4_u_read_tracker.r_clock`` has 20 sinks in
two groups 23 um apart along the die's north edge. Its wire capacitance is
24.2 fF on global-route parasitics against 8.3 fF on the placement
estimate with which the tree was built and repaired; its guides lie on M5
and M6, with M1 to M4 only at the pins. Read with the own clock script on
global-route parasitics (a copy with ``estimate_parasitics
-global_routing``, outside the flow), the whole tree at SS gives::

    FAIL clock/insertion/slow: 417.9 ps at u_descriptor_engine.active_q$_SDFF_PN0_/CLK (late), limit 350 ps
    FAIL clock/skew/slow: 102.3 ps, from 288.8 at u_staging_ring.g_bank[1].u_low.u_macro/clk to 391.1 at u_descriptor_engine.active_q$_SDFF_PN0_/CLK, limit 80 ps
    FAIL clock/port_registers/slow: ... within 57.9 ps of the mean 321.3 ps ..., limit 45 ps
    N/A clock/slew/slow: worst 184.3 ps at u_staging_ring.g_bank[0].read_data_q[237]$_SDFF_PN0_/CLK over 22013 clock-tree pins

against 356.8, 60.3 and 23.7 ps on placement parasitics (cts-7). Whether
the extracted layout shows the same growth is read from the final layout
below. The run's detailed route was stopped after 10 minutes to try the
clock layers.

Runs grt-6, grt-7 and route-2 ran on the flow of commit 3898914 with a
clock-layer line added to the global-route hook: ``-clock M5-M7`` in
grt-6, and in grt-7 and route-2 the ``-clock M4-M7`` line that commit
2b92628 holds (its comment then gave a cause that grt-7 disproved).

Run grt-6: clock nets held to M5 to M7 (stopped)
================================================

With ``set_routing_layers -clock M5-M7`` the clock nets' own route
overflowed, and the router dropped the trunk rule of one clock net at a
time, each drop followed by 20 more rip-up rounds on one thread::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_command_queue.entry\[21\].entry_clock
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_command_queue.entry\[18\].entry_clock
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_command_queue.entry\[10\].entry_clock

M6 is then the only horizontal layer open to the clock, with 22.7% of its
tracks under straps. The run was stopped after 15 minutes in that loop.

Run grt-7: clock nets held to M4 to M7
======================================

The same stage with ``-clock M4-M7`` gave the route of grt-5 to the
micrometre (968,511 um, the same congestion table and the same slack), so
the router had already kept the clock nets off M2 and M3; the growth of the
tree on global-route parasitics has another cause. The setting stays in the
hook as the stated rule. Detailed routing started from this database.

Run route-2: detailed route on grt-7, stopped
=============================================

Detailed routing from the grt-7 database, 12 threads. The router's own
figures for each iteration::

    iteration  minutes  violations  peak memory
    0          32.3     62,515      37.8 GB
    1          41.7     17,692      41.9 GB
    2          35.6     14,830      41.9 GB
    3          29.4      7,803      41.9 GB
    4          24.6      6,354      41.9 GB

Every kind of marker fell from iteration 0 to 4 except one. Iteration 4::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0     44      0     30      0      5      0      2      0
    EOL                  0     83      0     28      0     20      0      6      0      1      0      0
    Metal Spacing        2     96      0    182      0    350      0     51      0     22      0      2
    NS Metal             0      0      0      0      0      2      0      0      0      0      0      0
    Recheck              1     23      0     20      0      2      0      0      0      0      0      0
    Rect Only            0    487      0    187      0   1463      0   2205      0     64      0      0
    Short                0    142      7     85      1     61      1     11      0     10      0      0
    eolKeepOut           0    334      0    119      0    146      0     44      0     15      0      0

Rect Only (a shape that must be a rectangle) went from 3,288 and 3,451 on
M4 and M5 in iteration 0 to 1,463 and 2,205 in iteration 4, 4,406 of the
6,354 markers in all, while shorts, spacing and end-of-line markers fell by
90% or more. M4 and M5 carry the clock nets, and the 786 trunk nets had a
rule of double width and double spacing (``post_cts.tcl``); wide wires
form non-rectangular shapes where they meet vias. The router's marker file
for this block (written every fifth iteration) was not reached, so the
nets were read on the flow's small example design instead: with the same
rule (double width and spacing) on its 6 clock nets, global and detailed
route (6 iterations) left 17 markers, 15 of them Rect Only on M2 and M4,
every one on a clock net (``net:clk``, ``net:clknet_2_0__leaf_clk``, ...);
with double spacing alone the same route ended with none. With
these markers left, the route would have run to its iteration limit of 30,
at 20 to 30 minutes an iteration, beyond the session; it was stopped during
iteration 5 after 2 h 45 min, and no routed database exists.

A timing ECO after detailed routing (a finishing-stage hook: extraction,
``repair_timing``, legalization with unchanged cells locked, and
``detailed_route``) was tried on the flow's small example design. After
the hold buffers were placed, ``detailed_route`` routed every net of the
design again rather than the nets that had changed, and its connectivity
check stopped on nets whose guides no longer reached moved pins
(DRT-0206). At this block's size a detailed route of every net takes
hours, so the hook was not taken into the flow, and hold is repaired at
global route instead (below).

Runs cts-8 and grt-8: trunk rule of double spacing, hold repaired at global route
=================================================================================

The flow at commit 2b92628, with two changes, both judged at global route:

- ``post_cts.tcl``: the trunk rule keeps double spacing and drops double
  width (``create_ndr -name clock_trunk -spacing {*2}``), for the Rect Only
  markers of route-2. The rule is assigned after the tree's trim and
  repair, which gave cts-7's figures again (9 delay buffers trimmed, 1,222
  hold buffers, 786 trunk nets), in 437 s. The placement estimate reads
  the rule's width, so the stage's closing report and the own clock check
  differ from cts-7's::

      worst slack max -36.7
      worst slack min 6.4
      tns max -115.3

  ============================ ========== ========== ========== =======
  Figure (own clock check)     Slow       Fast       Typical    Limit
  ============================ ========== ========== ========== =======
  Insertion delay (ps)         384.7      272.5      310.0      350
  Skew (ps)                    66.1       53.9       57.9       80
  Port registers about mean    23.2       17.3       18.9       45
  Worst clock-tree pin slew    84.3       85.5       82.9       60 (TT)
  ============================ ========== ========== ========== =======

  Single-width trunks cost 27.9 ps of insertion at SS against cts-7, and
  52 tree pins now exceed 60 ps at TT, the worst at the input of
  ``clkbuf_leaf_9_u_staging_ring.g_bank[3].read_clk``: the tree was sized
  for trunks of double width. A tree built for single-width trunks is the
  next step at the tree stage.
- ``pre_global_route.tcl``: the global-route stage repairs hold to 0 ps as
  well as setup, since a repair after detailed routing reroutes the whole
  block (above).

The route has no overflow and 959,408 um of wire (grt-7: 968,511)::

    M2             1211274        351254           29.00%             0 /  0 /  0
    M3             1574072        376679           23.93%             0 /  0 /  0
    M4             1236214        252611           20.43%             0 /  0 /  0
    M5             1395780        143236           10.26%             0 /  0 /  0
    M6             1066662        239966           22.50%             0 /  0 /  0
    M7             1082122         16951            1.57%             0 /  0 /  0
    Total          7566124       1380697           18.25%             0 /  0 /  0

The repair on global-route parasitics (317 s)::

    [INFO RSZ-0046] Found 155 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 261 hold buffers.
    worst slack max -60.7
    worst slack min -0.2
    tns max -238.6

Hold is closed to -0.2 ps on this reading with 261 buffers. Setup is
worse than in grt-7 (-35.8 ps), on the same endpoints, the staging ring's
free-space count from ``encoder_ready``. The path's input delay counts
from the mean clock arrival at the port registers (381.2 ps in the path's
report on these parasitics), while the capturing register ``u_staging_ring.free_q[10]`` is clocked at
311.2 ps, 70 ps early. The 13 levels of logic take 462.7 ps from the
port to the D pin, which would leave 9.3 ps of slack with the register
clocked at the mean; the miss is the tree's spread. The own clock script on global-route parasitics (the copy
described under grt-5) at SS::

    FAIL clock/insertion/slow: 463.1 ps at u_staging_ring.g_bank[1].write_data_q[183]$_SDFF_PN0_/CLK (late), limit 350 ps
    FAIL clock/skew/slow: 127.6 ps, from 303.0 at u_staging_ring.g_bank[1].u_low.u_macro/clk to 430.6 at u_staging_ring.g_bank[1].write_data_q[183]$_SDFF_PN0_/CLK, limit 80 ps
    PASS clock/port_registers/slow: ... within 30.2 ps of the mean 347.2 ps ..., limit 45 ps
    N/A clock/slew/slow: worst 124.0 ps at clkbuf_leaf_9_u_mac_packer.u_write0_gate.gclk/A over 22013 clock-tree pins

Insertion grew by 45 ps against grt-5, as at the tree stage: single-width
trunk wires have about twice the resistance of double-width ones. On this
reading
the tree is 113 ps over its insertion limit and 48 ps over its skew limit,
against 384.7 and 66.1 ps on the placement parasitics of the tree stage. How much of the difference the extracted layout keeps
is not known until a route completes: on the flow's small example design
the global-route estimate of wire capacitance stood 43% above extraction
(median over 60 nets over 2 um). The own cell-list check::

    5_1_grt: PASS cells/count: 98834 logic cells, 9294 taps, fillers and decaps, 13 macros
    5_1_grt: PASS cells/slvt: 6193 SLVT of 98834 logic cells, 6.27% (limit 35% ...)

Run route-3: detailed route on grt-8, iteration 0
=================================================

The detailed route from the grt-8 database (commit 2b92628), 12 threads,
was started to read its first iteration and was stopped with the session
during iteration 1::

    [INFO DRT-0199]   Number of violations = 45059.
    [INFO DRT-0267] cpu time = 06:38:54, elapsed time = 00:34:54, memory = 34485.93 (MB), peak = 37849.85 (MB)

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    663      0    566      0     50      0     15      0
    EOL                  0   2361      0    502      0    306      0     42      0     19      0      2
    Metal Spacing      114   1018      0   2627      0   1205      0    309      0     70      0      7
    Recheck             22   7042      0   4513      0   1103      0    186      0     53      0     11
    Short                0   4306    167   1152     52    897     61    287     11    143      2      4
    eolKeepOut           0  11688      0   1730      0   1531      0    159      0     57      0      6

No Rect Only marker is left (route-2, iteration 0: 6,739 on M4 and M5 and
1,858 elsewhere), M4 spacing markers fall from 3,465 to 1,205, and the
iteration ends with 45,059 violations against 62,515. The route itself is
still to be run to its end.

Trial cts-9: buffers every 50 um along the tree's wires
=======================================================

A tree-stage trial on the same placed database, outside the flow (its own
work folder, 3 threads), with ``-distance_between_buffers 50`` added to the
tree builder's arguments to shorten branch nets such as the one above,
and the flow's hooks as committed (repair included)::

    clock_trim: 7 delay buffers removed, latest sink now 374.8 ps
    [INFO RSZ-0032] Inserted 2164 hold buffers.
    post_cts: clock_trunk rule on 668 trunk nets
    worst slack max -21.9
    worst slack min 6.6
    tns max -38.4

============================ ========== ========== ========== =======
Figure (own clock check)     Slow       Fast       Typical    Limit
============================ ========== ========== ========== =======
Insertion delay (ps)         393.9      279.5      317.8      350
Skew (ps)                    74.5       58.5       61.9       80
Port registers about mean    37.7       28.9       31.1       45
Worst clock-tree pin slew    105.0      101.2      101.3      60 (TT)
============================ ========== ========== ========== =======

Setup after the stage improves (-21.9 ps, TNS -38.4, against -36.7 and
-115.3), but insertion, skew and slew are all worse than cts-8, hold
buffers rise from 1,222 to 2,164, and 63 tree pins exceed 60 ps at TT,
the worst now at the input of an SRAM clock buffer
(``sram_clock_buffer_3/A``) that the hook hangs on a trunk net after the
tree is built. The setting was not taken into the flow.

What comes next
===============

- Rebuild the tree for single-width trunks at the start of a session and
  judge it at global route (tree and global route take about 30 minutes):
  the worst typical slews sit on branch nets of the gated trees, such as
  ``clknet_1_1__leaf_u_staging_ring.g_bank[3].read_clk`` (7 leaf buffers
  over about 110 um of wire, 18.5 fF). Then start the detailed route,
  read the Rect Only markers at iteration 0 against route-2's 3,288 and
  3,451 on M4 and M5, and take the route to GDS, the views and the whole
  ``signoff run`` in the same session (about four hours in all).
- Clock tree: on global-route parasitics the tree reads 463.1 ps of
  insertion and 127.6 ps of skew at SS against 384.7 and 66.1 ps on the
  placement estimate (run cts-8), which is 27.9 ps over cts-7 for the
  single-width trunks and breaks the typical slew limit at 52 pins. The extracted layout decides how
  much of that stands; if it does, the tree must be built on clock-wire
  parasitics calibrated against the route (the correlation check's
  figures), with shorter leaves or trunks on M6 and M7.
- Setup: ``encoder_ready`` into ``u_staging_ring.free_q`` misses by the
  tree's spread at that register (70 ps early against the mean); a later
  leaf for those registers, or a tree that holds port registers to the
  mean, closes it.
- A timing ECO after routing needs a detailed route that touches only the
  changed nets; until one is found, hold is closed at global route.
- The stage margins and the layer RC of the set-up files wait for the
  correlation figures of the first extracted layout.
