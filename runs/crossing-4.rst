=======================================================================
Run crossing-4: the repair stage's slew step on run crossing-3's layout
=======================================================================

Run crossing-3 met setup and hold but left one net over the 320 ps slew
limit at SS: ``_003938_``, from the scan flop
``u_read_tracker.beat_data_q[123]`` (SDFHx1, RVT) to the hold buffer
``hold24705`` (BUFx2) and the next flop's scan input, 357.5 ps at
``hold24705/A`` in sign-off. Its repair stage had a slew step, which
moves the driver of each pin over the limit one threshold down on the
same footprint, but the stage logged the pin with "driver none" and left
it.

Causes
======

Two faults of the repair stage's slew step (``flow/scripts/eco_swap.tcl``),
and one of the global-route stage that made the net:

- The step looked up the driver in the database by the timer's instance
  name. The database keeps the brackets of a register's name escaped
  (``beat_data_q\[123\]``), so the look-up missed every bit of a bus and
  returned nothing. Commit ddd102c takes the driver from the timer's own
  instance map (``sta::sta_to_db_inst``).
- The step skipped every register. A scan flop has no stronger cell of
  its footprint, but its lower-threshold flavours have the same size and
  pins, and the set-up allows registers between them. Commit ddd102c lets
  a register that drives a net over the limit move one threshold down,
  under the step's rule that a round which costs setup or hold below zero
  is undone.
- An output port over the limit had no driver either: the look-up began
  from a pin. Commit 14507ed finds the port's net by its block terminal.
  The port buffer of ``scan_out[4]`` (BUFx3, RVT) read 344.9 ps at SS at
  the constraints' 10 fF load on run crossing-3's extraction; sign-off's
  electrical group does not count ports.
- The net itself comes from the global-route stage. After the tree,
  ``hold24705`` stood 8 um from its driver, beside the hold buffer
  ``hold20345`` that it drives. The global-route stage's legalisation
  rounds after its repairs moved cells up to 23.4 um a round, and put
  ``hold24705`` at 112.2 um and ``hold20345`` at 165.5 um (from 141.2
  and 141.5 um); the stage's last slew repair (``repair_design`` with a
  30% slew margin on global-route parasitics) ran before those rounds.
  That stage is not changed by this run: its mend would mean a new global
  and detailed route (about 4 h 30 min on this machine).

How it was run
==============

The folder of run crossing-3 (a clean checkout at commit 6e2bd41 whose
``make`` ran every stage from an empty ``build/``) was moved to commit
14507ed, and ``make views`` started at 21:36 UTC on 2026-12-31 with 4
threads a stage. Every stage up to detailed routing found its inputs
unchanged by content and was kept; the repair stage (429 s), the final
report and GDS (455 s) and the hand-off views (529 s) ran again. The
checkout was then moved to commit 09eb2ae, which removes the
``ulmac:electrical`` row from ``signoff/pending``, for
``signoff run signoff/ulmac.toml -j 12 --record``, and to commit
133781b, which adds this record and names the run in the pending rows,
for ``make signoff JOBS=12``; that kept every stage by content and ran
sign-off and the own checks. ``make signoff JOBS=12`` had ended the same
way at commit 09eb2ae.

Repair stage
============

From ``5_4_eco_swap.log`` of this run, against run crossing-3:

.. list-table::
   :header-rows: 1

   * - Figure
     - crossing-3
     - crossing-4
   * - setup at SS, extracted, before and after the setup swaps
     - -22.6 ps (TNS -73.9 ps), +2.4 ps, 34 swaps
     - the same
   * - hold at FF, functional and shift mode
     - +1.1 ps, no failing endpoint
     - the same
   * - pins over the step's 313.6 ps bound (320 ps less 2%)
     - 10 at start, 4 left after 4 driver swaps
     - 10 at start, 0 left after 7 driver swaps
   * - cells swapped in all, SLVT share
     - 34 (+4 for slew), 7,822 of 103,894 (7.53%)
     - 37 (+7 for slew), 7,823 of 103,894 (7.53%)

The scan flop moved to ``SDFHx1_ASAP7_75t_L`` and the port buffer of
``scan_out[4]`` to SLVT, in two rounds (RVT to LVT, then LVT to SLVT).
Before the stage ran, a session on run crossing-3's final database with
sign-off's SS parasitics read 357.5 ps at ``hold24705/A``, and no pin of
the net over 320 ps once the flop was SDFHx1 in SLVT, or SDFHx2 to
SDFHx4 in RVT.

The layout picture drawn by ``make image-final`` from this run's final
database is the same file, byte for byte, as run crossing-3's: a
threshold swap changes no shape that the picture draws.

Sign-off of run crossing-4
==========================

``signoff run signoff/ulmac.toml -j 12 --record`` on the final layout
(34 min) ended ``SIGNOFF OPEN``: 27 groups pass and clocks is open; the
17 figures it wrote equal run crossing-3's, so ``runs/signoff.csv`` is
unchanged. ``make signoff JOBS=12`` then kept every stage by content and
ended ``SIGNOFF OPEN``: 28 groups pass, the record among them, and
clocks is open.

.. list-table::
   :header-rows: 1

   * - Figure
     - crossing-3
     - crossing-4
   * - setup at SS, hold at FF (both modes)
     - +2.4 ps, +1.1 ps
     - the same
   * - slew over 320 ps at SS / TT / FF, worst
     - 3 / 0 / 0 pins, 357.5 ps at ``hold24705/A``
     - 0 / 0 / 0 pins; worst 307.4 ps at ``hold24661/A`` (SS),
       245.2 ps (TT), 248.6 ps (FF)
   * - clock-pin slew at TT (sign-off)
     - 7 pins, worst 135.16 ps
     - the same
   * - own clock check at SS: insertion, skew
     - 374.5 ps, 118.0 ps
     - the same
   * - post-tree against routed setup
     - 39.25 ps apart
     - the same
   * - SLVT share (own cell-list check)
     - 7,822 of 103,894 (7.53%)
     - 7,823 of 103,894 (7.53%)

The own checks that ran beside sign-off gave the same results as on run
crossing-3: the clock check after the tree fails clock-tree slew at TT
(16 tree pins over 60 ps, no register or macro clock pin among them),
the clock check on the final layout fails insertion at SS, skew at every
corner and clock-tree slew at TT, and the correlation check fails the
post-tree against routed setup; the reset simulation, cell lists,
utilization, port-register spread and the scan shift through all 16
chains pass. Each miss is a row of ``signoff/pending``. The hand-off
views were written by ``make`` from this layout, one session a corner.
