=====================================================================
Run release-1.1: release 1.1 from a clean checkout
=====================================================================

Run release-1.1 builds release 1.1, commit 8b4a8e0, from a fresh clone
with an empty ``build/`` (a link to an empty folder under /var/cache)
and one command::

    make signoff

Every stage ran with 4 threads and detailed routing with 12, as the flow
pins them; the repair stage ran in its default swap mode, and the own
checks ran beside the sign-off run (``build/checks/own-checks.log``). The
command started at 09:21:40 UTC on 2026-12-29 and ended at 15:08:33 UTC:
5 h 46 min 52 s of wall time, 45.07 GB at the peak (GNU time's maximum
resident set, in detailed routing). Beside it ran only the tree stage and
global route of trial clock-5 (4 threads, which ended before detailed
routing began) and the own clock check on four trial databases (1 or 2
threads, one of them in the first minutes of detailed routing).

Against release 1.0 (commit 59bcefa, run ``release-1.0``) the flow holds
the repair stage's slew and hold rounds (runs eco-6, eco-7), its
parasitics-first order and later launch for a hold path without a cell to
slow (run eco-8), the grid of run pdn-2, the global-route resistance
factor of run corr-1, the tree stage's far-leaf move (run clock-3) and the
detailed router's end at iteration 10.

Stage times
===========

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - set-up, synthesis, floorplan
     - 2 s, 136 s, 125 s
   * - global placement, placement
     - 495 s, 444 s
   * - clock tree
     - 860 s
   * - global route with the shift-mode hold session
     - 3,074 s
   * - detailed route and fill
     - 13,017 s (the router 3 h 31 min 52 s, iterations 0 to 8)
   * - repair stage (threshold swaps)
     - 298 s
   * - final report and GDS
     - 274 s
   * - sign-off and own checks, side by side
     - 2,068 s for the sign-off groups (final stage stamped at 14:54; verdict at 15:08)

Reproduction of closure-2 and eco-8
===================================

Every figure that the run prints up to the route equals run closure-2's,
and the repair stage's lines equal run eco-8's (which ran commit
b12be9e's repair stage on closure-2's routed database). The layout picture
made from this run's final database by ``make image-final`` is byte for
byte the one committed from closure-2.

.. list-table::
   :header-rows: 1

   * - Figure
     - closure-2 / eco-8
     - release-1.1
   * - after the tree: setup, hold, hold buffers
     - +24.5 ps, +6.8 ps, 4,354
     - +24.5 ps, +6.8 ps, 4,354
   * - global route: wire, setup, TNS, hold
     - 1,007,300 um, -15.1 ps, -90.1 ps, +10.0 ps
     - the same
   * - shift-mode hold session
     - -33.3 to +10.4 ps, 13 buffers
     - the same
   * - router markers after iterations 0 to 8
     - 42,624 / 6,455 / 4,997 / 312 / 58 / 29 / 29 / 3 / 0
     - the same
   * - wire and vias
     - 824,894 um, 1,129,836
     - the same
   * - repair stage
     - -44.5 to +6.0 ps, 88 swaps, launch buffer SL to L, hold -0.1 to +0.5 ps
     - the same
   * - sign-off setup / hold
     - +5.273 ps / +0.537 ps
     - +5.273 ps / +0.537 ps

The databases' hashes are not those recorded for eco-8 (``6_1_fill.odb``
de2c916f... against 6d8078f0..., ``6_final.odb`` e1c272cb... against
b83e7b7d...). Whether the checkout's path or another field inside the
database makes the difference was not traced; eco-8's databases were not
kept to compare.

The repair stage's lines::

    eco_swap: start    setup WNS -44.5 TNS -553.1, hold WNS -0.1 (ps)
    eco_swap: round 1  setup WNS 6.0 TNS 0.0, hold WNS -0.1 (ps)
    eco_swap: 88 cells swapped, 0 undone; SLVT 6254 of 101548 logic cells (6.16%, cap 35%)
    eco_swap: launch clock round 1, clkbuf_3_0__f_u_descriptor_rings.queue0_clock BUFx16f_ASAP7_75t_SL to BUFx16f_ASAP7_75t_L
    eco_swap: func  end      setup WNS 6.0 TNS 0.0 at SS, hold WNS 0.5 TNS 0.0 at FF, 0 endpoints (ps)
    eco_swap: shift end      setup WNS 5427.7 TNS 0.0 at SS, hold WNS 9.6 TNS 0.0 at FF, 0 endpoints (ps)

Sign-off
========

``make signoff`` ran the whole ``signoff run signoff/ulmac.toml`` (signoff
1.6d) with 8 jobs. Its group lines, with the open items (the pending
rows' texts cut)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 34 s
    PASS  structure    7 of 7 items passed, 38 s
    PASS  placement    4 of 4 items passed, 38 s
    PASS  design       14 of 14 items passed, 55 s
    PASS  grid         7 of 7 items passed, 72 s
    PASS  crossings    7 of 7 items passed, 122 s
    PASS  equiv        6 of 6 items passed, 191 s
    PASS  lvs          7 of 7 items passed, 308 s
    PASS  parasitics   3 of 3 items passed, 343 s
    PASS  electrical   13 of 13 items passed, 343 s
    PASS  corners      11 of 11 items passed, 346 s
    PASS  slack        39 of 39 items passed, 346 s
    PASS  coverage     3 of 3 items passed, 557 s
    PASS  bench        16 of 16 items passed, 713 s
    PASS  macros       15 of 15 items passed, 794 s
    OPEN  power        0 of 1 items passed, 1000 s
            error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero
    OPEN  ir           0 of 1 items passed, 1000 s
            error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero
    PASS  exceptions   3 of 3 items passed, 1416 s
    OPEN  clocks       11 of 13 items passed, 1416 s
            fail slew/func/TT: 131.81 ps (at most 60), u_staging_ring.g_bank[3].write_data_q[89]$_SDFF_PN0_/CLK; 8 of 17601 pins over
            fail slew/shift/TT: the same
    PASS  constrained  19 of 19 items passed, 1416 s
    PASS  sdc          23 of 23 items passed, 1418 s
    PASS  gatesim      24 of 24 items passed, 1467 s
    PASS  routing      6 of 6 items passed, 1846 s
    PASS  drc          3 of 3 items passed, 1940 s
    PASS  rtl          6 of 6 items passed, 1988 s
    PASS  mutants      2 of 2 items passed, 2068 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN ulmac (not signed off): 26 passed; open: power, ir, clocks; not applicable: frozen, antenna, rebuilt, levels, faults

Every item that fails is on the pending list of the release commit: the
clock-pin slew at TT (``ulmac:clocks``) and the ir and power groups, which
stop on the limits' 0 mW macro powers before any analysis (tool items).
The block is not signed off. As items are open, ``signoff run --release``
was not run. ``make signoff`` exited with status 0.

Own checks
==========

The own checks' verdict lines (``build/checks/own-checks.log``)::

    reset_sim: PASS (13 items)
    cells: PASS at every stage (SLVT 6.15% of 101,548 logic cells on the final layout)
    PASS utilization: 52.51%, target 52 +/- 1 points
    own-checks: check-clocks-cts FAIL      (14 clock-tree pins over 60 ps at TT on the placement estimate, 1 a register pin)
    own-checks: check-clocks-final FAIL    (see below)
    wire_cap: PASS, median ratio 0.996 over 8,390 nets
    setup_slack_correlation: PASS, post-tree 24.50 ps, extracted 5.27 ps, 19.23 ps apart (limit 25)
    drop/VDD: PASS 1.71% against 2.0%;  drop/VSS: PASS 1.76% against 2.0%
    SCAN SHIFT PASS: 16 chains
    own-checks: FAIL

The cell lines are condensed above; the clock check on the
extracted final layout reads:

=========  ==============  ==============  ==================
Corner     insertion (ps)  skew (ps)       port registers (ps)
=========  ==============  ==============  ==================
SS         360.1 (FAIL)    107.6 (FAIL)    36.0
TT         302.3           98.5 (FAIL)     30.3
FF         274.0           95.9 (FAIL)     27.8
=========  ==============  ==============  ==================

with 62 clock-tree pins over 60 ps at TT, 8 of them register pins, and
the worst, 137.5 ps, at ``u_staging_ring.g_bank[2].u_write_gate.u_icg_clone/CLK``.

Views
=====

Run views-6 (``make views-only`` and ``make views-compare`` in the same
checkout, beside the sign-off run) wrote every view from this layout;
the Liberty models stay within 2.3 ps of the block at the six ports, with
the same figures as run views-5 to 0.1 ps (worst: ``axi_arvalid``
clock-to-output at SS, 532.9 ps in the model against 535.2 ps in the
block).

Not done
========

- ``signoff run --release``, since items are open.
- The reason for the databases' different hashes against eco-8's was not traced.
