=====================================================================
Run crossing-2: the frozen outline and the flow's shift-mode view
=====================================================================

Run crossing-2 lays out the same RTL as run crossing-1 with two flow
changes: the outline frozen with the RTL is given in ``flow/config.mk``
(die 282.528 x 203.040 um, 57,364.5 um2), so the floorplan script no
longer grows it from the synthesized area, and the flow's own shift-mode
sessions time the registers behind clock gates
(``flow/scripts/shift_view.tcl``). The shift constraints hold ``scan_en``
at 1, and OpenSTA passes no clock edge through an ICG whose SE is held at
1, so up to crossing-1 the hold repair at global route and the repair
stage's shift view left every register behind a gate untimed: the repair
stage read +10.0 ps of shift-mode hold at FF where sign-off read -41.9 ps.
On crossing-1's final layout, with ``scan_en`` released and the scan
flops' SE pins held at 1, OpenSTA read -41.93 ps on sign-off's worst path
and the same six endpoints; without the change it read +9.99 ps.

How it was run
==============

A fresh clone at commit d82b9be (the frozen outline) with an empty
``build/`` (a link to an empty folder under /var/cache) started ``make
final`` at 14:26 UTC on 2026-12-30, 4 threads a stage and 12 for detailed
routing. At 14:34, before the global-route stage began, the clone took
commit ff0062b's shift-mode view as commit cf863e6 (the same change on
d82b9be); the global-route session sourced it (its log: hold WNS -24.0 ps
before, +10.0 ps after, 802 hold buffers), while the ``make`` already
running kept the older stage list, without ``shift_view.tcl`` among the
global-route stage's hashed inputs.

The top ``make`` was stopped by mistake at 15:58 while the detailed
router ran; the router and its stage script ran on and recorded the route
stage (3 h 8 min 31 s, peak 45.3 GB). The checkout was then moved to
commit db442b6, whose flow files are those of cf863e6 by content.
``make signoff`` there found the global-route stage's inputs changed (the
stage list now hashes ``shift_view.tcl``) and ran global route again from
the same tree database: the same figures (hold -24.0 to +10.0 ps, 802
buffers), but a database that differs from the first in its bytes, so the
route stage would have been redone. With no time left for a second
detailed route, the repair stage (``make flow-run-eco``), the final
report and GDS (the final stage's ORFS command) and ``make signoff`` with
every stage target marked as not to be remade (``make -o``) ran by hand on
the routed database of the first global route. So ``make final`` at
db442b6 does not yet rebuild this layout from its stamps: it would run
detailed routing again. This is a deviation from the flow's stage
records, written down here and in the README.

Trial crossing-2b
=================

A second clone at commit 50662c9 held the core reset synchronizer and its
test-mode gate on the free row nearest the core's centre through global
placement (run crossing-1 had placed them at the west edge). After the
tree it read +24.6 / +6.3 ps of setup / hold against crossing-2's +24.0 /
+3.2 ps, no gain, and it was stopped in global route to leave memory to
crossing-2's detailed route. The change was withdrawn (commit db442b6).

Stage figures
=============

.. list-table::
   :header-rows: 1

   * - Stage
     - crossing-1
     - crossing-2
   * - floorplan: core, utilization
     - 281.232 x 200.880 um, 51.48%
     - 278.208 x 198.720 um (frozen), 52.60%
   * - placement, setup after repair
     - n/a
     - +17.8 ps
   * - after the tree: setup, hold
     - -5.0 ps
     - +24.0 ps, +3.2 ps
   * - global route: setup, hold, wire
     - -51.1 ps, 1,043,704 um
     - +10.1 ps, +10.0 ps, 983,919 um
   * - shift-mode hold at global route
     - +10.0 ps (gated registers untimed)
     - -24.0 to +10.0 ps, 802 buffers
   * - router markers, iterations 0 to 8
     - 43,098 / ... / 2 after iteration 10
     - 40,575 / 6,483 / 4,856 / 270 / 22 / 2 / 1 / 1 / 0
   * - wire and vias
     - 847,806 um, 1,146,834
     - 808,050 um, 1,112,715
   * - repair stage, setup at SS
     - -54.1 to -54.3 ps
     - -16.7 to +0.2 ps (40 swaps)
   * - repair stage, hold at FF
     - -7.5 to -3.3 ps
     - -4.9 to -1.0 ps (15 launch-clock buffers moved up)

The repair stage's lines::

    eco_swap: start    setup WNS -16.7 TNS -94.6, hold WNS -4.9 (ps)
    eco_swap: round 1  setup WNS 0.2 TNS 0.0, hold WNS -4.9 (ps)
    eco_swap: slew over 313.6 ps: 88 pins at start, 88 left after 1 swaps
    eco_swap: func round 1, no cell on the failing hold paths can move up (30 cells, 29 at the highest threshold, 1 clock gates or macros, 0 held by setup)
    eco_swap: 15 launch clock buffers moved up
    eco_swap: func  end      setup WNS 0.2 TNS 0.0 at SS, hold WNS -1.0 TNS -1.1 at FF, 2 endpoints (ps)
    eco_swap: shift end      setup WNS 3132.9 TNS 0.0 at SS, hold WNS -1.0 TNS -1.1 at FF, 2 endpoints (ps)

The slew misses lie on the net of ``place13990``, already a BUFx24, so no
driver swap is left; the net's loads need splitting, which needs routing.

Sign-off
========

``signoff run signoff/ulmac.toml`` (signoff 1.6d, 12 jobs), the failing
items cut to their first lines::

    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 83 pins over; worst _152939_/A2 0.4112 ns (at most 0.32)
            fail slew/func/FF: 87 pins over; worst _152939_/A2 0.4606 ns (at most 0.32)
    OPEN  slack        37 of 39 items passed
            fail hold/func/FF: -0.001023 ns (at least 0), u_staging_ring.g_bank[3].write_data_q[165]$_SDFF_PN0_/QN to u_staging_ring.g_bank[3].u_high.u_macro/wd_in[37]; 2 of 37038 endpoints miss
            fail hold/shift/FF: -0.001023 ns (at least 0), same path; 2 of 37040 endpoints miss
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    OPEN  clocks       11 of 13 items passed
            fail slew/func/TT: 84.601 ps (at most 60), u_staging_ring.g_bank[0].read_data_q[122]$_SDFF_PN0_/CLK; 9 of 17601 pins over
    PASS  goals        4 of 4 items passed
    FAIL  record       13 of 19 items passed
    SIGNOFF FAIL ulmac (not signed off): 25 passed; failed: record; open: slack, clocks, electrical

Setup passes at every corner and mode (+0.215 ps at SS, the worst).
The ir group reads 0.81% (5.68 mV) on VDD and 0.88% (6.16 mV) on VSS
against 2%, and the power group 67.22 mW on the bench workload. The
record group failed on the moved figures (areas, slack, wire length,
excepted endpoints), and ``signoff run --only
slack,power,routing,goals,placement --record`` renewed
``runs/signoff.csv`` from this layout (8 figures written). That
partial run does not measure ``excepted_endpoints``, which the record
group read as 164 against the recorded 168 (2.4% against its 2%
tolerance), so the record group would still fail on that one figure; the
groups' own goal errors in that run come from leaving the bench out.

Own checks
==========

::

    reset_sim: PASS (13 items)
    cells: PASS at every stage (SLVT 6.12% of 101,518 logic cells on the final layout)
    PASS utilization: 52.60%, target 52 +/- 1 points; die 57364.5 um2
    own-checks: check-clocks-cts FAIL      (9 clock-tree pins over 60 ps at TT; skew 68.3 ps, insertion 332.9 ps at SS)
    own-checks: check-clocks-final FAIL    (see below)
    PASS wire_cap: median ratio 1.007 over 8,077 nets
    FAIL setup_slack_correlation: post-CTS 24.02 ps, extracted post-route -16.73 ps (before the repair stage), difference +40.75 ps, limit 25 ps
    SCAN SHIFT PASS: 16 chains

The scan shift simulation ran a second time on its own: in the hand-run
``make signoff`` the overridden ``MAKE`` reached Verilator's build and
stopped it (exit 127); run alone on the same final database it passed.

=========  ==============  ==============  ==================
Corner     insertion (ps)  skew (ps)       port registers (ps)
=========  ==============  ==============  ==================
SS         340.6           84.8 (FAIL)     36.7
TT         283.3           74.7            29.8
FF         255.4           70.1            26.5
=========  ==============  ==============  ==================

At TT 50 clock-tree pins exceed 60 ps, 9 of them register or macro clock
pins, worst 127.6 ps at ``u_staging_ring.g_bank[2].u_write_gate.u_icg_clone/CLK``.

Not done
========

- The layout is not rebuilt by ``make final`` from its stamps (see How it
  was run); a clean run from commit db442b6 or later is the next step.
- ``signoff run --release``, since items fail.
