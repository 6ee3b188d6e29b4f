=====================================================================
Run eco-8: the repair stage's view of the port budgets, and clock splits
=====================================================================

Run eco-8 reruns the repair stage on the routed database of run
closure-2 (``5_route.odb``, commit 36cdd3a) with the flow of this
commit. Every stage up to detailed routing reads the same inputs as
closure-2's (the stage stamps report "inputs unchanged" for setup,
synth, floorplan, global_place, place, cts, grt and route), so only the
repair stage and what follows it ran again. Four threads a step, 12 for
the repair stage's detailed route.

1. Why the repair stage read setup differently from sign-off
=============================================================

Closure-2's repair stage read +4.5 ps of setup at SS after 62 threshold
swaps; sign-off read -3.7 ps on the same layout, on 8 paths from the
input ``axi_arready``. Both timed the layout with the same parasitics:
the stage's own extraction and sign-off's ``parasitics/SS.spef``, read
into one session with the stage's libraries and constraints, give the
same path to within 0.01 ps (+4.49 ps). The difference is in the input
delay's reference:

- The port budgets count from the mean clock arrival at the registers
  (``signoff help timing``, port budgets): the constraints compute that
  mean when they are read and name the register whose arrival is
  nearest to it as ``-reference_pin``.
- Sign-off reads the parasitics first and the constraints after them.
  Its reference is ``u_reorder_buffer.u_output_fifo.entry[3].data[202]``,
  clocked at 283.6 ps at SS.
- The repair stage (``flow/scripts/eco_swap.tcl``) read the constraints
  first and the parasitics after them, so the mean came from unannotated
  nets and named ``u_encoder_port.g_tb_entry[0].word_q[10]``, clocked at
  275.4 ps once the parasitics are in. Every input budget started 8.2 ps
  earlier than in sign-off, and every output budget ended 8.2 ps earlier.

Fix: the repair stage reads the parasitics, then the constraints, then
the parasitics again for the loads that the constraints set. The same
order now holds in the own correlation check (setup slack on the
extracted layout), the own clock check and the views' timing comparison,
which read their constraints ahead of the parasitics too. The views
themselves were already built in that order (``flow/scripts/views.tcl``
extracts before it reads the constraints).

On closure-2's routed database the swap stage now reads -44.5 ps at the
start (TNS -553.1 ps, against -547.7 before) and +6.0 ps after 88 swaps
(62 before); SLVT stays at 6.16% of 101,548 logic cells. Sign-off's slack
and clocks groups on that layout (``signoff run ... --only slack,clocks``)::

    OPEN  slack        37 of 39 items passed, 328 s
            fail hold/func/FF: -5.5e-05 ns (at least 0),
                 u_descriptor_rings.queue0_q[56]$_SDFF_PN0_/QN to
                 u_descriptor_rings.ring[0].u_macro.u_macro/addr_in[0];
                 1 of 37036 endpoints miss
            fail hold/shift/FF: the same endpoint
    OPEN  clocks       11 of 13 items passed, 1035 s
            fail slew/func/TT: 131.81 ps (at most 60),
                 u_staging_ring.g_bank[3].write_data_q[89]$_SDFF_PN0_/CLK;
                 8 of 17601 pins over
    figures: period_ns=0.909 setup_slack_ns=0.00528 hold_slack_ns=-5.5e-05

Setup passes at every corner and mode (+5.3 ps at SS), 0.7 ps from the
stage's own +6.0 ps. The hold endpoint and the clock pins are as in
closure-2, since swaps cannot reach them.

2. A later launch for the last hold path
========================================

The one hold miss, ``u_descriptor_rings.queue0_q[56]`` to the address
pin ``addr_in[0]`` of the ring-0 SRAM (-0.1 ps on the stage's view,
-0.055 ps in sign-off), runs through a flop, a NAND2 and an OA21, all
RVT already, so no threshold swap on the data path can slow it. Its
capture clock comes through the SRAM's clock repeaters, SLVT already. The
repair stage now gives such a path a later launch: the tree buffer that
clocks the launching register (``clkbuf_3_0__f_u_descriptor_rings.queue0_clock``,
``BUFx16f_ASAP7_75t_SL``) moves one threshold up to ``BUFx16f_ASAP7_75t_L``,
a member of the set-up's clock-tree buffer list with the same size, pins
and obstructions, so the routing stays. The swap is kept only where
setup at SS keeps its start or the margin and no hold endpoint at FF gets
worse; otherwise it is undone. On closure-2's routed database::

    eco_swap: func round 1, no cell on the failing hold paths can move up
              (4 cells, 3 at the highest threshold, 1 clock gates or macros, 0 held by setup)
    eco_swap: launch clock round 1, clkbuf_3_0__f_u_descriptor_rings.queue0_clock
              BUFx16f_ASAP7_75t_SL to BUFx16f_ASAP7_75t_L
    eco_swap: 1 launch clock buffers moved up
    eco_swap: func  end      setup WNS 6.0 TNS 0.0 at SS, hold WNS 0.5 TNS 0.0 at FF, 0 endpoints (ps)
    eco_swap: shift end      setup WNS 5427.7 TNS 0.0 at SS, hold WNS 9.6 TNS 0.0 at FF, 0 endpoints (ps)

The leaf's registers are the descriptor rings' queue-0 registers; the
swap moves their clock by a few picoseconds and is no exception, so no
proof or assertion is owed. The hold margin left on the stage's view is
0.5 ps.

3. Targeted repairs with a route (not taken)
============================================

The clock-pin slew at TT (8 register pins over 60 ps) and the late end of
the tree need new clock wiring, which no swap gives. A new repair mode,
``FLOW_ECO=targeted`` (``eco.tcl`` with ``ECO_REPAIRS=targeted``), was
tried on the same routed database:

- A split step finds the clock leaf nets (every sink a flip-flop or a
  clock gate) with a sink over 60 ps of slew at SS on the extracted
  parasitics, and splits those whose sinks lie in two groups more than
  25 um apart: the buffer moves to the centre of its own group and a copy
  of it, fed from the same net, drives the other group. Five nets
  qualified, all with a gap of 30 to 84 um::

      split clknet_4_15__leaf_u_staging_ring.g_bank[3].u_write_gate.gclk (5 and 1 sinks, gap 84.1 um, 85.0 ps)
      split clknet_leaf_34_clock_root (8 and 1 sinks, gap 30.1 um, 142.0 ps)
      split clknet_4_6__leaf_u_staging_ring.g_bank[3].u_write_gate.gclk (1 and 3 sinks, gap 73.8 um, 106.1 ps)
      split clknet_4_8__leaf_u_staging_ring.g_bank[3].u_write_gate.gclk (3 and 2 sinks, gap 75.8 um, 71.3 ps)
      split clknet_4_9__leaf_u_staging_ring.g_bank[3].u_write_gate.gclk (3 and 3 sinks, gap 79.5 um, 135.6 ps)

  The second is the root leaf that feeds the third bank's write-gate
  clone, the late end of the tree. A first version that split every
  clock net with such a gap, trunk nets included, split 141 nets and was
  dropped.
- A hold step under each mode's constraints, with a 3 ps margin: 8 hold
  buffers at 8 functional endpoints (-2.3 ps after the splits, +3.4 ps
  after), none in the shift mode.
- The route step legalized the 13 new cells with every other cell locked
  and unrouted 29 nets. The detailed router (12 threads) stopped at 20%
  of iteration 0 on a pin without an access point
  (``u_descriptor_engine.u_info_fifo.entry[45].data[10]/SE``, a net that
  no repair touched); the stage unrouted that net and started again.
  The second attempt ended iteration 0 with 3,076 markers (36 min) and
  iteration 1 with 2,503 (37 min, peak 44.4 GB), and then stopped on a
  second such pin (``u_token_store.sched_read_returned/SI``). The run
  was stopped there, 1 h 32 min after the route began::

      Viol/Layer          M1     M2     M3     V3     M4     M5     V5     M6
      CutSpcTbl            0      0      0      4      0      0     15      0
      EOL                  0      0      1      0      0      0      0      3
      Metal Spacing      755   1623     12      0      5     20      0     29
      Short                0      2      1      0     11      5      0      5
      eolKeepOut           0      0      3      0      0      0      0      9

The 755 M1 and about 1,600 M2 spacing markers of iteration 0 did not fall
in iteration 1, where the markers on the routing layers did; their cause
was not traced, since the router writes its marker report only at the
end. Runs eco-3 and eco-4 saw the same pattern (9,115 markers after
iteration 0, 4,518 after iteration 1). The mode stays in the flow for
further work and is not the default; the clock-pin slew and the tree
remain open.

4. Sign-off of the repaired layout
==================================

``make signoff`` in the checkout of this run (swap mode, the default)
kept every stage up to the repair stage, ran the repair stage and the
final stage again, and then sign-off with the own checks beside it
(04:16 to 05:07 UTC, 8 jobs). It ends::

    SIGNOFF FAIL ulmac (not signed off): 25 passed; failed: slack; open: power,
    ir, clocks; not applicable: frozen, antenna, rebuilt, levels, faults

    FAIL  slack        39 of 40 items passed, 696 s
            fail pending/*: nothing fails under the pending row ulmac:slack: remove the row
    OPEN  clocks       11 of 13 items passed, 1851 s
            fail slew/func/TT: 131.81 ps (at most 60),
                 u_staging_ring.g_bank[3].write_data_q[89]$_SDFF_PN0_/CLK; 8 of 17601 pins over
    OPEN  power, ir    error run: power.macro_mw: fakeram_256x64 must be a
                       macro of the layout, with a power above zero
    PASS  record       18 of 18 items passed
    figures: ... wire_length_um=8.2489e+05 period_ns=0.909 setup_slack_ns=0.005273
             hold_slack_ns=0.000537 ...

Setup and hold pass at every corner in both modes, so the slack group
fails only on its pending row, which this commit removes. The table
compares the slack figures with closure-2's:

===========================  =============  ==========
Figure                       closure-2      eco-8
===========================  =============  ==========
Setup WNS at SS (sign-off)   -3.68 ps       +5.27 ps
Setup endpoints missed       8              0
Hold WNS at FF (sign-off)    -0.055 ps      +0.537 ps
Threshold swaps              62             88 and 1 clock buffer
SLVT share                   6.16%          6.16%
Register pins over 60 ps TT  8              8
===========================  =============  ==========

The worst hold path is now a scan link, ``g_bank[2].read_data_q[251]``
to ``write_data_q[128]/SI`` at +0.5 ps. Of the own checks, reset, cell
lists, utilization, correlation (post-tree +24.50 ps against +5.27 ps
extracted, 19.23 ps apart) and the IR check (1.71% on VDD, 1.76% on VSS)
pass, and the clock checks read closure-2's figures to 0.1 ps (insertion
360.1 ps and skew 107.6 ps at SS, both missed). The scan shift of the
final netlist was stopped inside that run, because its make target found
the repair script's comment header changed after the build and started
to rebuild the stage beside the running sign-off; the stage was then
rebuilt with the committed script, which gave the same final database
(``6_1_fill.odb`` sha256 6d8078f0... and ``6_final.odb`` b83e7b7d... before and after; the final stage reported its inputs unchanged), and the scan shift ran on it (``SCAN SHIFT PASS: 16 chains``, 13 of 1,100 flops and 3 of 1,099).

5. Not done
===========

- The clock-pin slew at TT and the tree's skew and insertion remain as
  in closure-2; the targeted route that would carry the leaf splits did
  not converge.
- The cause of the M1 and M2 spacing markers in the targeted route was
  not traced.
- This run starts from closure-2's routed database. A clean checkout of
  this commit rebuilds the same route (the stages' inputs are unchanged),
  but no such run was made.
