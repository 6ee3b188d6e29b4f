=====================================================================
Run crossing-3: the mends for run crossing-2's hold and slew misses
=====================================================================

Run crossing-2 missed hold at FF by 1.0 ps on two inputs of one
staging-ring SRAM, where the repair stage after routing had no cell left
to slow, and slew on 83 to 87 pins of one net, driven by a BUFx24 from the
placement's buffering with 149 loads. Run crossing-3 lays out the same
RTL with the flow mended at the stages that make those misses:

- ``flow/scripts/fanout_limit.tcl`` gives the placement's
  ``repair_design`` a fanout limit of 64 (``FLOW_MAX_FANOUT``), so that
  it builds a buffer tree on every net with more loads while cells can
  still be placed. Run crossing-1's failing net had 110 loads on a
  BUFx10; nets of 80 to 136 loads on a BUFx10 passed on crossing-2.
- ``flow/scripts/sram_hold_margin.tcl`` gives the 13 SRAM clock pins a
  hold uncertainty 10 ps above the clock's (``FLOW_SRAM_HOLD_MARGIN``)
  and the clock's setup uncertainty, for the hold repair after the tree
  and at global route. Sign-off and the hand-off views read the block's
  own constraints, without it.
- ``flow/scripts/post_global_route.tcl`` repairs setup again after its
  test-control slew repair, routes its repairs incrementally from their
  start, and then runs up to two setup rounds on the routed nets while
  the worst slack lies below half the stage's 10 ps margin.

How it was run
==============

Three trials came first, in one folder. A fresh clone at commit c2ad0a2
with an empty ``build/`` (a link to an empty folder under /var/cache)
started ``make`` at 03:12 UTC on 2026-12-31, 4 threads a stage. The
stages up to placement ran there and are kept by every later commit,
whose placement inputs are the same by content. That first version of
the SRAM margin (20 ps) is trial crossing-3a below. The tree and
global-route stages were then run again in the same folder at commits
452cb50 and 6e2bd41 (trial crossing-3c, to global route). Trial
crossing-3b is a copy of that folder on a branch without the SRAM
margin, kept outside the main line. The trials' folders were lost with
the machine before detailed routing.

Run crossing-3 is the layout of record: a clean checkout at commit
6e2bd41 with an empty ``build/`` started ``make all`` at 13:12 UTC on
2026-12-31 (4 threads a stage, 12 for detailed routing), and every
stage ran from synthesis.

Trial crossing-3a (commit c2ad0a2)
==================================

The first version of ``sram_hold_margin.tcl`` set only the pins' hold
uncertainty, 20 ps above the clock's. A pin's uncertainty replaces the
clock's for setup and hold alike, so the SRAM inputs' setup paths lost
their 27 ps of setup uncertainty in the flow. The tree's hold repair
placed 7,529 hold buffers, against 4,163 on crossing-2, and at the end
of the global-route stage a chain of eight hold buffers into
``u_reorder_buffer.u_high.u_macro/wd_in[100]`` read -105.1 ps of setup,
with 20.7 fF on single buffer outputs where legalization had spread the
chain. The run was stopped there. Commit 452cb50 keeps the setup
uncertainty on the pins and lowers the margin to 10 ps, the loss of
crossing-2's worst SRAM hold path from global route to extraction
(+10 to -4.9 ps) with 5 ps to spare.

Global route with the fanout limit
==================================

On both trees (with and without the SRAM margin) the global-route stage
ended below its setup repair. Without the SRAM margin (trial
crossing-3b, commit 6b0871f's flow without ``sram_hold_margin.tcl``):

- The stock setup repair reached +10.0 ps, and the test-control slew
  repair in ``post_global_route.tcl`` then buffered 27 functional nets
  (42 buffers), which took setup to -35.1 ps (staging-ring bank 2's
  read-data select to ``u_encoder_port.out_word_q[16]``).
- With setup repaired again after that slew repair, the repair read
  +10.0 ps, and the incremental route of the stage's repairs took it to
  -15.2 ps (core reset fan-out into ``u_staging_ring.g_bank[2].read_data_q[236]``).
- One setup round on the routed nets (``post_global_route.tcl`` at commit
  6e2bd41, tried on that global-route database in a session of its own)
  resized 7 cells and read +10.0 ps of setup and +10.0 ps of hold after
  routing them.

With the SRAM margin (trial crossing-3c, the flow of commit 6e2bd41), the
stock setup repair reached only +1.9 ps (79 endpoints below the margin);
the stage's own setup repair read -17.2 ps before its first round on the
routed nets and +3.1 ps before the second, and the stage ended at +10.1 ps
of setup and +5.1 ps of hold, with no negative slack. Its shift-mode hold
repair took -45.1 ps to +10.0 ps with 87 buffers.

Stage figures
=============

.. list-table::
   :header-rows: 1

   * - Stage
     - crossing-2
     - crossing-3 (trial crossing-3c where it differs)
   * - placement repair: fanout, setup
     - no limit; +17.8 ps
     - 133 nets over 64 loads, 296 buffers in 159 nets; +14.7 ps
   * - hold buffers after the tree
     - 4,163
     - 6,208 (5,060 without the SRAM margin)
   * - after the tree: setup, hold
     - +24.0 ps, +3.2 ps
     - +16.7 ps, +3.2 ps (SRAM inputs held to 18 ps of uncertainty)
   * - global route: wire, overflow
     - 983,919 um, 0
     - 1,049,536 um, 0 (1,011,316 um without the SRAM margin)
   * - end of global route: setup, hold
     - +10.1 ps, n/a
     - +10.1 ps, +5.1 ps; shift hold -45.1 to +10.0 ps (87 buffers)
   * - detailed route
     - 3 h 8 min 31 s, 0 markers after iteration 8, peak 45.3 GB
     - 3 h 9 min 9 s, 0 markers after iteration 8, peak 46.9 GB (GNU time)
   * - repair stage (threshold swaps), extracted
     - -16.7 to +0.2 ps setup, -4.9 to -1.0 ps hold at FF
     - -22.6 ps (TNS -73.9 ps) to +2.4 ps setup with 34 swaps; hold +1.1 ps at FF, no failing endpoint; 10 pins over the stage's 313.6 ps slew bound, 4 left after 4 driver swaps

Every stage of run crossing-3 repeated trial crossing-3c's figures up to
the end of global route (same placement repair, 6,208 hold buffers,
1,049,536 um, +10.1 / +5.1 ps), so the flow repeats with its pinned
thread counts.

Stage times of run crossing-3
=============================

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - set-up, synthesis, floorplan
     - 3 s, 196 s, 162 s
   * - global placement, placement
     - 681 s, 569 s
   * - clock tree
     - 989 s
   * - global route with the shift-mode hold session
     - 4,082 s
   * - detailed route and fill
     - 11,375 s
   * - repair stage (threshold swaps)
     - 426 s
   * - final report and GDS
     - 408 s
   * - hand-off views
     - 434 s

Sign-off of run crossing-3
==========================

``signoff run signoff/ulmac.toml -j 12 --record`` on the final layout
renewed ``runs/signoff.csv`` (30 min); its verdict was ``SIGNOFF FAIL``
only on the pending row for slack, under which nothing failed any more.
With that row removed (commit ed8f11e), ``make signoff JOBS=12`` kept
every stage by content and ended ``SIGNOFF OPEN``: 27 groups pass, the
record among them, and clocks and electrical are open.

.. list-table::
   :header-rows: 1

   * - Figure
     - crossing-2
     - crossing-3
   * - setup at SS, hold at FF (both modes)
     - +0.2 ps, -1.0 ps
     - +2.4 ps, +1.1 ps
   * - slew over 320 ps
     - 83 / 84 / 87 pins at SS / TT / FF, worst 460.6 ps
     - 3 / 0 / 0 pins, worst 357.5 ps at hold24705/A
   * - clock-pin slew at TT (sign-off)
     - 9 pins, worst 84.6 ps
     - 7 pins, worst 135.16 ps
   * - own clock check at SS: insertion, skew
     - 340.6 ps, 84.8 ps
     - 374.5 ps, 118.0 ps
   * - post-tree against routed setup
     - 40.75 ps apart
     - 39.25 ps apart
   * - wire, vias, power, IR
     - 808,050 um, 1,112,715, 67.22 mW, 0.88%
     - 863,607 um, 1,149,990, 67.59 mW, 0.84%

The slew miss lies on net ``_003938_``: the scan flop
``u_read_tracker.beat_data_q[123]`` (SDFHx1) drives the hold buffer
``hold24705`` (BUFx2), placed 36.6 um away towards the reorder buffer's
SRAMs, and the next flop's scan input. The clock misses lie on the
staging ring's bank 2 write-gate branch
(``u_staging_ring.g_bank[2].u_write_gate.u_icg_clone``, 166.3 ps of slew
at its clock pin at TT in the own check); after the tree the own check
read 341.5 ps of insertion and 73.4 ps of skew at SS, both within limits.
The hand-off views were written by ``make`` from this layout, one session
a corner (worst setup +2.5 ps in the slow session, hold +1.1 ps in the
fast one).
