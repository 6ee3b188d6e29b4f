# Flatonia-ULMAC

Flatonia-ULMAC assembles NR uplink transport blocks for the LDPC encoder. A
grant from the uplink scheduler starts logical-channel prioritization over 32
channels (TS 38.321 clause 5.4.3.1) with token buckets in a 32x46 SRAM. The
scheduler picks whole RLC PDUs from per-channel descriptor rings, the block
fetches their payload over a 256-bit AXI4 read master through a tracker of 24
outstanding reads and a reorder buffer, sends it through the PDCP cipher engine
and back, and packs it with MAC subheaders, a short BSR and padding into a
32 KB staging ring that the encoder drains. It is a hard macro on ASAP7 at
1.1 GHz, built flat with OpenROAD-flow-scripts, with 13 SRAM macros.

![Routed layout, run route-4](doc/images/ulmac_final.png)

The specification, interface and review table are in `doc/`
(`specification.rst`, `interface.rst`, `design_review.rst`,
`integration.rst`). Runs that decided something are recorded in `runs/`.

## Status

The RTL is frozen (specification, section RTL freeze) with its outline and
die-area goal. The block has been taken through the whole flow to GDS once
(run `route-4` of `runs/route-3.rst`, flow at commit 2b92628, 12 threads):
the detailed route ended with no violation after 17 iterations in 4 h 28
min, with no antenna violation, and the finishing stage wrote the GDS, the
extracted SPEF and the hand-off views. The whole `signoff run` has run on
that layout in both modes and all three corners (run `signoff-1`). The block
is **not signed off**: every miss stands in `signoff/pending` with its
figure and cause, and the list below names the open ones.

Since route-4 the flow has gained the fixes that its sign-off called for,
each tried on route-4's databases (`runs/eco-1.rst`) but not yet carried
through a whole run: each `scan_out` is gated with `test_mode`, so the
final netlist keeps the RTL's 0 in functional operation (gate-level
simulation then passes on every run, run `signoff-2`); every scan input is
buffered at stitching; the shift constraints hold both resets inactive; the
tree is that of trial `cts-18`, with the test clock mux input balanced
against the core tree; hold is repaired a second time with `test_mode` at 1
at the tree and at global route; slew is repaired 10% inside its limit; the
global route keeps half of M2 and a third of M3 for pin access; and a
post-route repair stage (`eco`) mends what is left on the routed layout.
The flow has run on these files from the set-up to global route (run
`grt-10` of `runs/eco-1.rst`, commit df4a849, 12 threads): no overflow,
setup WNS -50.2 ps and hold met on the global-route estimate. Its detailed
route, about four and a half hours on route-4, is the next run.

Closed:
- specification, interface and review table (`doc/`), with every review finding mapped to a run
- RTL of every unit at full size, all 13 macros, `TRACKER_DEPTH` 24; RTL frozen at commit a7105a7, outline and die-area goal recorded
- bench (12 runs, BENCH PASS), coverage in CI (lines and branches above 90%), mutants and the throughput goal
- constraints by mode, technology set-up, synthesis with clock gates and scan flops
- floorplan, macro, pin, tap and grid hooks; IR feed points on the M9 straps, 40 um apart along each strap on the strap nearest each 40 um column (`signoff/ulmac.power.toml`, 70 points)
- 16 scan chains stitched by placement and regrouped by clock leaf after the tree; the shift simulation passes through all 16 chains of the final netlist
- global and detailed routing on M2 to M7 with no violation and no antenna violation, fill cells, GDS, LEF abstract, netlist, SDC, and a Liberty model and SPEF for each corner (run `route-4`)
- correlation: global-route wire capacitance within 0.3% of extraction, post-tree setup slack within 7.3 ps of the extracted slack (own check on run `route-4`)
- sign-off groups whose every item passes on the final layout (run `signoff-1`, which failed them only on pending rows written before the layout existed, now removed): placement, macros, grid, routing, antenna, drc (122 of 609 windows), lvs (metal trace, no device deck in the kit), equiv, rtl, structure, crossings, parasitics, corners, sdc, constrained, exceptions, bench, coverage, mutants, goals, design, size, lock

Open (figures from route-4 and signoff-1 unless named):
- clock tree: on the extracted layout the own check reads 430.8 ps of insertion and 119.8 ps of skew at SS (limits 350 and 80 ps), skew 114.8 and 115.7 ps at FF and TT, and 117 clock pins over 60 ps of slew at TT (worst 143.9 ps). The flow's new tree (trial `cts-18`), built in run `grt-10` on a fresh placement, meets insertion and skew on the placement estimate (334.8 and 65.3 ps at SS) but reads 403.9 and 119.6 ps on the global-route estimate, which read route-4's tree 32 ps later than extraction, and has 117 tree pins over 60 ps at TT
- setup: WNS -37.1 ps at SS (22 endpoints, TNS -225.6 ps), on `encoder_ready` into the staging ring's free-space count; the repair stage reached -18.4 ps on its estimates (run `eco-1`)
- hold: up to -11.9 ps in the functional mode on the chain head fed by `scan_in[0]`, and -486 ps in the shift mode on scan links into the APB registers (83 endpoints at SS), which the tree clocked 480 ps late through the test clock mux in shift; both are repaired in the new flow and by the repair stage on its estimates, not yet on a routed layout
- removal in the shift mode from `presetn` (-458 ps at SS): the shift constraints now hold the resets at 1, not yet judged by a sign-off run
- slew: 108 pins over the 320 ps limit at SS (worst 407.9 ps), 24 at TT, 32 at FF; five `scan_in` ports without a buffer
- gate-level simulation on a routed layout, and with it power and static IR drop: on route-4 the bench fails at cycle 0 (`scan_out` not held at 0); on the repaired database of eco-1, not rerouted, every run passes but power and IR cannot read the extraction of its unrouted nets (run `signoff-2`)
- the repair stage's detailed route sweeps the whole die (39 min and 39 GB for its first iteration with 12 threads), so it is no quick patch on this block; it did not finish on route-4

## Targets and results

Figures come from run `route-4` (flow at commit 2b92628, 12 threads; its
tree and global route are runs `cts-8` and `grt-8` of `runs/route-2.rst`,
kept by content hash), the whole `signoff run` on its layout (run
`signoff-1`, `runs/route-3.rst`) and the own checks on the same layout, as
each row says. SRAM timing rests on typical-only views, so macro-path
figures are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS | 909 ps | WNS -37.1 ps, TNS -225.6 ps, 22 endpoints (missed) | run `signoff-1` |
| Hold | 0 ps | functional mode -0.5 / -7.9 / -11.9 ps at SS / TT / FF (missed); shift mode -486 ps at SS (missed) | run `signoff-1` |
| Setup / hold uncertainty | 27 / 8 ps | in both modes' constraints; the sdc check passes | run `signoff-1` |
| Insertion delay / skew | 350 / 80 ps | 430.8 / 119.8 ps at SS, 332.2 / 114.8 at FF, 364.1 / 115.7 at TT on the extracted layout (missed) | own clock check on run `route-4` |
| Clock-pin slew | 60 ps at TT | 143.9 ps worst, 15 register clock pins over (117 tree pins in all) | run `signoff-1` clocks; own clock check |
| Port registers about the mean | 45 ps | 36.7 ps at SS, 39.3 at FF, 38.0 at TT | own clock check on run `route-4` |
| Port budgets | AXI 450, cipher 320, encoder 365, grant and descriptor 500, APB 4,000 ps | in the constraints; the sdc check passes | run `signoff-1` |
| SLVT share | at most 35% | 6.27% of 98,834 logic cells | own cell-list check on run `route-4` |
| Instances | at most 100,000 (sign-off size) | 98,834 logic cells (plus 155,430 taps and fillers), 1,166 below the ceiling; the size check passes | own cell-list check; run `signoff-1` |
| Outline | 1.4:1, 52% starting utilization | core 278.208 x 198.720 um (1.4000), 52.41%; die 282.528 x 203.040 um, 57,364 um2 | own utilization check |
| Signal layers | M2 to M7, M8 and M9 power | routed on M2 to M7, 786,398 um, 1,097,476 vias, no router violation; the routing check passes | run `route-4`, run `signoff-1` |
| Static IR drop | at most 2% per rail | not measured: the power and IR checks need the workload run on the final netlist, which fails (see gate-level simulation below) | run `signoff-1` |
| Scan | 16 balanced chains | 16 chains of 1,097 or 1,098 flops; shift simulation passes through all 16 on the final netlist | own scan check on run `route-4` |
| Wire capacitance, GR against extraction | within 10% | median ratio 0.997 over 7,292 nets over 20 um | own correlation check on run `route-4` |
| Post-CTS WNS against routed WNS | within 25 ps | -33.6 ps after the tree, -40.8 ps extracted, 7.3 ps apart | own correlation check on run `route-4` |
| Cell lists | no instance outside | 0 outside at floorplan, placement, tree, global route and the final layout | own cell-list check |
| Payload rate | 12 x 24 / 32 = 9.0 bytes per cycle | 9.85, 24 reads outstanding | bench run `workload` |
| Coverage | 90% lines and branches | 99.7% lines (1,669 of 1,674), 98.8% branches (632 of 640) | run `signoff-1` |
| Mutants | 26 of 30, 14 of 20 in control logic | 96.7% of all (29 of 30), 85% in control logic (17 of 20) | run `signoff-1` |

## Tools

The project needs the installed tools below. Nothing else is downloaded.

| Tool | Use |
|---|---|
| `signoff` | sign-off of the block: function, logic, timing, layout and decks |
| Yosys, OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`) with the asap7 platform | synthesis, floorplan, placement, clock tree, routing |
| Verilator | testbench, scan shift simulation |
| Icarus Verilog | four-state reset simulation |
| rumur (Debian package) | Murphi models, `make model` only |

## Commands

The test command, which CI runs, is:

    make test

It runs the function checks of `signoff` (lock, design, bench, coverage,
mutants, goals), the flow through global placement with its own checks and
`signoff run --early`, the floorplan and scan-rule check, the four-state reset
simulation, the cell-list and utilization checks, and every own check on its
bad inputs.

Other targets:

| Target | What it does |
|---|---|
| `make` | every result from the committed files, up to the hand-off views in `build/views/` |
| `make place` | synthesis, floorplan and placement, each stage rerun only when its inputs' content changes |
| `make final` | clock tree, global and detailed routing, the post-route repair stage (`make eco`), fill and GDS |
| `make signoff` | the own checks and the full `signoff run signoff/ulmac.toml` |
| `make own-checks` | the own checks alone: reset simulation, cell lists and SLVT share, utilization, clocks at the tree and on the final layout, correlation, scan shift on the final netlist |
| `make views` | hand-off views in `build/views/`: GDS, LEF abstract, netlist, SDC, and a Liberty model and SPEF for each corner, one session a corner |
| `make power-sources` | regenerates `signoff/ulmac.power.toml`, the IR feed points on the M9 straps (committed) |
| `make model` | the Murphi models of the AXI return ordering (outside CI) |

`make function`, which CI runs, names `signoff/ulmac.nolayout.toml` in place
of the die-area goal (`signoff/ulmac.die.toml`), since it has no layout to
measure; the whole run judges that goal.

`build/` is a working folder and is never committed.

## Known weaknesses

- Mutant 97 (channel 29's pop against a head read of the same channel in one
  cycle, in the descriptor rings) survives every run. The case needs a head
  read issued three cycles before the pop of the same head, which no directed
  sweep has reached. It stays listed until a test reaches it.
- Mutant 99 (the scheduler's slot record taken while the token store is
  locked) survives. By reasoning it changes no output: the slot register loads
  only in the idle state, where the lock is held for one cycle with the old
  slot. No proof of this was completed.
- Mutants 25 and 96 force clock-gate enables of the descriptor rings' channel
  state high. They add clock pulses to registers that reload their own values,
  which no port can see.
- The scheduler grew to about 16,000 cells with its parallel channel search,
  and the design is 92,927 synthesized cells against the planned 50,000. The
  specification records the corrected size.
- SRAM timing rests on typical-only Liberty views with a 10% derate; every
  macro-path figure is an estimate.
- The clock tree is built and repaired on a placement estimate that reads
  it early: 384.7 ps of insertion and 66.1 ps of skew at SS at the tree
  stage (run `cts-8`) against 430.8 and 119.8 ps on the extracted layout
  (run `route-4`). Signal wires correlate within 0.3% at global route, so
  the clock estimate (the mean RC of M5 and M6, Steiner lengths) is what
  misleads the tree builder.
- The own clock check reads insertion as the late (derated) arrival, 7%
  above the nominal one; the limit is held to that stricter figure.
- Global routing keeps half of M2 and a third of M3 for pin access and 15%
  of M4 to M7 (trial `grt-9`: no overflow, 24% fewer markers part-way
  through the first router iteration); whether this shortens the later
  router iterations is not known until the next full route. The stage
  also lets a route with overflow pass to the detailed router
  (`-allow_congestion`), which run `grt-4` did not need.
- Detailed routing stops at iteration 30 to bound the run time. Run
  `route-4` needed 17 iterations (4 h 28 min); its last 465 markers took
  2 h 13 min in two spots, the densest pin area of the scheduler's channel
  search and a cluster of the command queue's clock gates and delay
  buffers.
- Before detailed routing, hold is repaired under the functional
  constraints and once more with `test_mode` at 1, which clocks the APB
  registers from `clk` as in the shift mode; the shift constraints
  themselves are read only by the repair stage after routing, in a child
  session, since OpenROAD holds one set of constraints at a time.
- The repair stage after routing (`eco`) reroutes only the nets it
  changes, but OpenROAD's detailed router still sweeps the whole die in its
  first iterations: on route-4 (run `eco-1`) iteration 0 took 39 min and
  39 GB with 12 threads and left 10,343 markers, and the run was stopped in
  iteration 1. The stage skips the route when nothing needs repair, so the
  flow aims to leave it nothing. Its repairs run on extracted parasitics
  for unchanged nets and on placement estimates for changed ones.
- The tree trials judge trees on the global-route estimate, which read
  route-4's tree 32 ps later than extraction; no trial tree has been
  extracted.
- The `encoder_ready` input reaches the staging ring's free-space count
  through 13 levels of logic within its 365 ps budget; it is the worst
  setup path on the extracted layout (-37.1 ps, run `signoff-1`), where
  the capturing register is clocked early against the mean arrival that
  the budget counts from.
