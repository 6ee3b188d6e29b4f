======================================================================
Run clock-5: tree-stage split of leaf nets that straddle a gap (trial)
======================================================================

Run clock-5 is a fourth attempt at the clock tree's misses, judged at
global route. On the routed layout of run closure-2 the worst clock pins
sat on leaf nets whose sinks lie on both sides of an SRAM or a channel:
a register leaf of the staging ring's third bank spanning 142 to 224 um
(131.8 ps of slew at TT), and the root leaf ``clknet_leaf_34_clock_root``,
which fed the third bank's write-gate clone 30 um beyond its eight other
gates (the late end of the tree). The placement estimate does not see the
detour that such a wire takes round the obstruction, so the tree stage's
slew-driven split (52 ps at SS on the estimate) leaves them.

The trial splits them by geometry instead: at the tree stage, a leaf net
(every sink a flip-flop or a clock gate) whose sinks leave an empty band
of more than 25 um between two neighbouring coordinates, in x or in y,
gets a copy of its driver on the same input net, which drives the group
on the far side of the band. Each driver then stands 10 um from its
group's centroid on the line toward where it was, as the far-leaf move
places leaf drivers. The step runs ahead of the far-leaf move. The
procedure is kept as ``flow/scripts/diagnostics/clock_gap_split.tcl``;
the flow does not source it.

Set-up
======

The trial copied the placement of the clean-checkout run that started at
09:27 UTC on 2026-12-29 from commit 8b4a8e0 (the stage stamps kept every
stage up to placement) and ran the tree stage and global route with 4
threads, beside that run's own tree and global route. The comparison is
with that run's databases, which repeat run closure-2's at both stages
(4,354 hold buffers at the tree, -15.1 ps of setup at global route, the
shift-mode session from -33.3 to +10.4 ps with 13 buffers). The own
clock check ran on each tree database with the placement estimate and
on each global-route database with the global-route estimate, one
thread a session.

Results
=======

The step split 44 leaf nets, among them ``clknet_leaf_34_clock_root``
(8 and 1 sinks, gap 30.1 um), four leaves below the third bank's write
gate (gaps of 73.8 to 84.1 um), 24 leaves of descriptor-ring channel
clocks (25.5 to 48.3 um) and three root register leaves (27.2 to 34.4
um).

.. list-table::
   :header-rows: 1

   * - Figure
     - without the step
     - with the step
   * - tree, placement estimate: insertion / skew at SS
     - 320.7 / 59.9 ps
     - 322.6 / 61.5 ps
   * - tree, placement estimate: pins over 60 ps at TT (register pins)
     - 14 (1)
     - 14 (0)
   * - tree: setup / hold, hold buffers
     - +24.5 / +6.8 ps, 4,354
     - +21.5 / +6.7 ps, 4,486
   * - global route: setup, TNS
     - -15.1 ps, -90.1 ps
     - +8.5 ps, 0
   * - global route: hold buffers (functional, then test mode)
     - 247 + 4
     - 794 + 8
   * - global route: wire
     - 1,007,300 um
     - 1,000,803 um
   * - global-route estimate: insertion / skew at SS
     - 390.3 / 107.6 ps
     - 383.4 / 97.6 ps
   * - global-route estimate: skew at TT / FF
     - 103.4 / 102.2 ps
     - 99.2 / 102.0 ps
   * - global-route estimate: tree pins over 60 ps at TT (register pins)
     - 169 (10)
     - 152 (8)
   * - global-route estimate: worst clock-tree pin at TT
     - 140.2 ps, ``g_bank[3].write_data_q[91]/CLK``
     - 212.0 ps, the input of ``clkbuf_4_0__f_u_staging_ring.g_bank[3].u_write_gate.gclk``

On the global-route estimate, which read closure-2's skew at 107.6 ps
against 107.6 ps extracted, the step takes 10 ps off the skew at SS and
7 ps off the insertion, and moves the late end from the second bank's
write-gate clone to ``g_bank[3].write_data_q[4]``. Both still miss (80 and
350 ps). It also makes a new worst pin: the four split leaves below the
third bank's write gate each put a copy of their driver on the gate's
output net, 10 um from their far groups, so that net now runs to drivers
on both sides of gaps of 74 to 84 um, and its loads slew 206 ps at SS. The tree stage's own
split places copies below a clock gate halfway between the old buffer and
their loads for this reason (clock_split.tcl); the trial did not.

The better setup at global route comes with three times the hold buffers
of that stage (794 against 247).

Verdict
=======

Not taken. The step narrows the skew on the estimate but does not meet
the limits, and it breaks the slew of a clock gate's output net. A next
trial would place the copies below a clock gate halfway toward their
loads, as the tree stage's split does, or leave those nets to the split
on slew. No detailed route was run, so the extracted figures of the step
are not known.
