=====================================================================
Run crossing-1: new layout with the APB crossing's start-up wait
=====================================================================

Run crossing-1 lays out the RTL in which the ``clk`` side of the APB
crossing takes no request until its start-up count has ended (design
review DR-18), from synthesis on, and signs it off with the limits whose
macro powers the ir and power groups can read. A fresh clone at commit
36a26c8 with an empty ``build/`` (a link to an empty folder under
/var/cache) ran ``make final`` from 01:15 UTC on 2026-12-30: 4 h 50 min 47
s, 47.15 GB at the peak (GNU time's maximum resident set, in detailed
routing), 4 threads a stage and 12 for detailed routing. The checkout was
then moved to commit 0f27a4b, whose changes lie in the testbench, the
documents and the own checks, and ``make signoff
JOBS=12`` found every stage's inputs unchanged by content, kept each
stage and ran sign-off and the own checks (27 min 43 s).

Stage times
===========

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - set-up, synthesis, floorplan
     - 2 s, 188 s, 150 s
   * - global placement, placement
     - 561 s, 480 s
   * - clock tree
     - 1,023 s
   * - global route with the shift-mode hold session
     - 3,186 s
   * - detailed route and fill
     - 11,135 s (the router 3 h 0 min, iterations 0 to 10)
   * - repair stage (threshold swaps)
     - 386 s
   * - final report and GDS
     - 334 s

Against release 1.1
===================

The mended RTL synthesizes to 94,323 cells against 93,884, and the
floorplan script, which sizes the outline from the synthesized area at
each run, rounds the core height up by one 8-row step. Every later stage
starts from a different placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.1
     - crossing-1
   * - core, die
     - 278.208 x 198.720 um, 57,364 um2
     - 281.232 x 200.880 um, 58,595 um2
   * - after the tree: setup, hold buffers
     - +24.5 ps, 4,354
     - -5.0 ps, 5,256
   * - global route: wire, setup, TNS
     - 1,007,300 um, -15.1 ps, -90.1 ps
     - 1,043,704 um, -51.1 ps, -4,249.1 ps
   * - router markers, iterations 0 to 10
     - 42,624 / 6,455 / 4,997 / 312 / 58 / 29 / 29 / 3 / 0
     - 43,098 / 6,742 / 4,968 / 259 / 19 / 12 / 12 / 2 / 2 / 2 / 2
   * - wire and vias
     - 824,894 um, 1,129,836
     - 847,806 um, 1,146,834
   * - repair stage, setup at SS
     - -44.5 to +6.0 ps, 88 swaps
     - -54.1 to -54.3 ps, 662 swaps
   * - sign-off setup / hold
     - +5.273 ps / +0.537 ps
     - -54.326 ps / -41.929 ps

The router's two M5 spacing markers left after iteration 10 are not
reported by sign-off's routing group, which runs the checker afresh and
passes. The repair stage's lines::

    eco_swap: start    setup WNS -54.1 TNS -1753.7, hold WNS -7.5 (ps)
    eco_swap: round 1  setup WNS -54.3 TNS -729.1, hold WNS -7.5 (ps)
    eco_swap: round 2, no cell left to swap on the failing paths
    eco_swap: slew over 313.6 ps: 96 pins at start, 95 left after 2 swaps
    eco_swap: 15 launch clock buffers moved up
    eco_swap: func  end      setup WNS -54.3 TNS -729.1 at SS, hold WNS -3.3 TNS -3.9 at FF, 3 endpoints (ps)
    eco_swap: shift end      setup WNS 5392.6 TNS 0.0 at SS, hold WNS 10.0 TNS 0.0 at FF, 0 endpoints (ps)

The worst setup path, from global route on, runs from the core reset
synchronizer to a clock-gate enable::

    Startpoint: u_core_reset_sync.stage2_n$_DFF_PN0_
    Endpoint: u_grant_intake.u_skid_gate.u_icg
                          370.2  370.2   clock network delay (propagated)
       88.5 1024.5 v place16021/Y (BUFx6f_ASAP7_75t_SL)
       94.4 1118.8 ^ _096990_/Y (NAND2x1_ASAP7_75t_SL)
                          226.4 1135.4   clock network delay (propagated)
                            -51.1   slack (VIOLATED)

The synchronizer sits at (12.6, 88.6) um on the west edge, on a leaf at
370 ps of insertion, and its output reaches every gate enable (design
review DR-05) through about ten buffers that are SLVT already, so no
threshold swap helps.

Sign-off
========

``signoff run signoff/ulmac.toml`` (signoff 1.6d, 12 jobs), the failing
items cut to their first lines::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 43 pins over; worst _149078_/A 0.3339 ns (at most 0.32)
            fail slew/func/FF: 81 pins over; worst _149078_/A 0.3494 ns (at most 0.32)
    FAIL  slack        35 of 39 items passed
            fail setup/func/SS: -0.054326 ns (at least 0), u_core_reset_sync.stage2_n$_DFF_PN0_/QN to u_grant_intake.u_skid_gate.u_icg/ENA; 29 of 37042 endpoints miss
            fail hold/func/FF: -0.003297 ns (at least 0); 3 of 37036 endpoints miss
            fail hold/shift/FF: -0.041929 ns (at least 0), u_apb_registers.hold_wdata[3]$_SDFF_PN0_/QN to u_apb_registers.core_up$_SDFF_PN0_/SI; 6 of 37040 endpoints miss
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    OPEN  clocks       10 of 13 items passed
            fail port_skew/func/SS/clk: 0.048317 ns (at most 0.04545); 4 of 1918 port registers over
            fail slew/func/TT: 124.34 ps (at most 60); 13 of 17601 pins over
    FAIL  goals        3 of 4 items passed
            fail die_area_um2: 58595 (at most 57364)
    FAIL  record       12 of 18 items passed
    SIGNOFF FAIL ulmac (not signed off): 24 passed; failed: slack, electrical, goals, record; open: clocks

Lock, size, structure, placement, grid, design, crossings, equiv, bench,
macros, coverage, parasitics, corners, lvs, gatesim, drc, rtl,
exceptions, constrained, sdc, mutants and routing pass. The power group
gives 67.35 mW on the bench workload (49.48 mW in the SRAMs, 8.70 mW in
the clock), and the ir group 0.83% (5.81 mV) on VDD and 0.86% (5.99 mV)
on VSS against 2%, the first analysis of the ir group since the limits'
0 mW macro powers. The record group failed on the moved figures, and
``signoff run --only slack,power,routing,goals,placement --record``
renewed ``runs/signoff.csv`` from this layout (8 figures written).

Own checks
==========

::

    reset_sim: PASS (13 items)
    cells: PASS at every stage (SLVT 6.09% of 102,630 logic cells on the final layout)
    PASS utilization: 51.48%, target 52 +/- 1 points
    own-checks: check-clocks-cts FAIL      (skew 87.8 ps, insertion 353.9 ps at SS on the placement estimate)
    own-checks: check-clocks-final FAIL    (see below)
    PASS wire_cap: median ratio 0.996 over 8,113 nets
    FAIL setup_slack_correlation: post-CTS -5.03 ps, extracted post-route -54.12 ps (before the repair stage), difference +49.09 ps, limit 25 ps
    SCAN SHIFT PASS: 16 chains

=========  ==============  ==============  ==================
Corner     insertion (ps)  skew (ps)       port registers (ps)
=========  ==============  ==============  ==================
SS         379.1 (FAIL)    127.8 (FAIL)    48.3 (FAIL)
TT         313.2           110.7 (FAIL)    40.4
FF         281.0           103.3 (FAIL)    37.2
=========  ==============  ==============  ==================

Not done
========

- No closure work followed on this layout: the reset fan-out to the gate
  enables, the frozen outline in the flow configuration and the shift-mode
  hold difference between the repair stage and sign-off are open.
- ``signoff run --release``, since items fail.
