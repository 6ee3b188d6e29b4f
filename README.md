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

![Placed layout](doc/images/ulmac_placed.png)

The specification, interface and review table are in `doc/`
(`specification.rst`, `interface.rst`, `design_review.rst`,
`integration.rst`). Runs that decided something are recorded in `runs/`.

## Status

The RTL is frozen (specification, section RTL freeze) with its outline and
die-area goal. The flow from the frozen RTL has been run through the clock
tree and global routing at the current commit (runs `cts-8` and `grt-8` of
`runs/route-2.rst`). Detailed routing has not yet finished within a
session: on the previous tree the router took 2 h 45
min for five iterations and was left with 6,354 violations, 4,406 of them
Rect Only markers that the clock trunks' double-width rule caused and that
did not fall (run `route-2`); the trunk rule is now double spacing alone,
and the first iteration on the new global route (run `route-3`, stopped
with the session) left 45,059 violations and no Rect Only marker.
There is no routed database, GDS or hand-off view yet, and the whole
`signoff run` has not run on a final layout. The block is **not signed
off**. `signoff/pending` lists every check that waits for the final layout
and every own check with its latest figure.

Closed:
- specification, interface and review table (`doc/`), with every review finding mapped to a run
- RTL of every unit at full size, all 13 macros, `TRACKER_DEPTH` 24; RTL frozen at commit a7105a7, outline and die-area goal recorded
- bench (12 runs, BENCH PASS), coverage in CI (lines and branches above 90%), mutants and the throughput goal
- constraints by mode, technology set-up, synthesis with clock gates and scan flops
- floorplan, macro, pin, tap and grid hooks; IR feed points on the M9 straps, 40 um apart along each strap on the strap nearest each 40 um column (`signoff/ulmac.power.toml`, 70 points)
- 16 scan chains stitched by placement and regrouped by clock leaf after the tree (hold buffers 15,849 down to 1,964); shift simulation passes through all 16 regrouped chains on the tree-stage database of run `cts-4`
- global routing with no overflow (run `grt-4`, 986 mm of wire, 18.7% of capacity)

Open:
- detailed routing (about three hours at this size), antenna repair, fill, GDS, hand-off views
- the whole `signoff run` in both modes and every corner, and the own checks on the final layout (clocks with extraction, correlation, scan shift on the final netlist)
- clock tree: with trunks of double spacing alone, the tree stage reads insertion 384.7 ps at SS against 350 (skew 66.1 ps passes) and 52 tree pins over the 60 ps typical slew (worst 82.9 ps) on placement parasitics (run `cts-8`); with the double-width trunks of run `cts-7` it read 356.8 ps, 60.3 ps and no slew over, but did not route; on global-route parasitics the `cts-8` tree reads 463.1 ps and 127.6 ps (run `grt-8`); extraction has not yet shown which stands
- setup after global routing: WNS -60.7 ps, TNS -238.6 ps at SS (run `grt-8`), on the `encoder_ready` paths into the staging ring's free-space count, whose register is clocked 70 ps before the mean
- a timing ECO after routing: tried as a finishing hook, it rerouted every net of the design (`runs/route-2.rst`), so hold is closed at global route instead

## Targets and results

Figures come from the runs of `runs/route-2.rst` (flow at commit 2b92628
for `cts-8` and `grt-8`, 12 threads) and `runs/route-1.rst` (at b54c943 for
`cts-7`), the `signoff` function run at commit 3170c33 and run `place-3`,
as each row says. SRAM timing rests
on typical-only views, so macro-path figures are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS | 909 ps | WNS -60.7 ps, TNS -238.6 ps after global route (missed); -36.7 ps, TNS -115.3 ps after the tree | runs `grt-8`, `cts-8` |
| Hold | 0 ps | +6.4 ps after the tree's repair (1,222 buffers); -0.2 ps after the global-route stage's repair (261 more buffers) | runs `cts-8`, `grt-8` |
| Setup / hold uncertainty | 27 / 8 ps | in both modes' constraints; `signoff --early` sdc check passes | CI |
| Insertion delay / skew | 350 / 80 ps | 384.7 / 66.1 ps at SS, 272.5 / 53.9 at FF, 310.0 / 57.9 at TT (placement parasitics; SS insertion missed); 463.1 / 127.6 at SS on global-route parasitics (missed) | run `cts-8` own clock check; run `grt-8` with a copy of it on the global-route estimate |
| Port registers about the mean | 45 ps | 23.2 ps at SS | run `cts-8`, own clock check |
| Port budgets | AXI 450, cipher 320, encoder 365, grant and descriptor 500, APB 4,000 ps | in the constraints; `signoff --early` passes | CI |
| SLVT share | at most 35% | 6.27% of 98,834 logic cells after global routing | run `grt-8`, own cell-list check |
| Instances | at most 100,000 (sign-off size) | 98,834 logic cells after global routing (plus 9,294 taps), 1,166 below the ceiling | run `grt-8`, own cell-list check |
| Outline | 1.4:1, 52% starting utilization | core 278.208 x 198.720 um (1.4000), 52.57%; die 57,364 um2 | own utilization check |
| Signal layers | M2 to M7, M8 and M9 power | global route on M2 to M7 (clock nets on M4 to M7), no overflow | run `grt-8` |
| Static IR drop | at most 2% per rail | feed points written; not measured (no final layout) | open |
| Scan | 16 balanced chains | 16 chains of 1,097 or 1,098 flops; shift simulation passes through all 16 | runs `place-3` and `cts-4` (regrouped chains, with hold buffers) |
| Wire capacitance, GR against extraction | within 10% | not measured (no extraction yet) | open |
| Post-CTS WNS against routed WNS | within 25 ps | not measured (no routed database) | open |
| Cell lists | no instance outside | 0 outside at floorplan, placement, tree and global route | own cell-list check |
| Payload rate | 12 x 24 / 32 = 9.0 bytes per cycle | 9.85, 24 reads outstanding | bench run `workload` |
| Coverage | 90% lines and branches | 99.7% lines, 98.8% branches | `signoff` coverage |
| Mutants | 26 of 30, 14 of 20 in control logic | 96.7% of all, 85% in control logic | `signoff` mutants |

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
| `make final` | clock tree, routing, fill and GDS |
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
- The clock tree misses its insertion limit at the slow corner: 384.7 ps
  against 350 on the placement parasitics it is built on (run `cts-8`;
  356.8 ps with the double-width trunks of `cts-7`, which did not route),
  and 463.1 ps with 127.6 ps of skew on global-route parasitics (run
  `grt-8`); 52 tree pins exceed 60 ps of slew at TT. The tree is built and repaired on the placement estimate, on
  which one read-tracker leaf has 8.3 fF of wire against 24.2 fF on the
  global route; which figure the extracted layout keeps is not yet known.
- The own clock check reads insertion as the late (derated) arrival, 7%
  above the nominal one; the limit is held to that stricter figure.
- Global routing keeps a 15% track reserve on M2 to M7 instead of the
  platform's 25%, to clear 36 overflowing edges beside the reorder-buffer
  macros; the stage also lets a route with overflow pass to the detailed
  router (`-allow_congestion`), which run `grt-4` did not need.
- Detailed routing stops at iteration 30 to bound the run time; violations
  left then stand in the router's report and in sign-off.
- Hold is repaired at the tree stage (placement parasitics) and again at
  global route, where 261 more buffers were needed (run `grt-8`); no
  repair follows detailed routing, so hold changes from global route to
  extraction stand unrepaired.
- The `encoder_ready` input reaches the staging ring's free-space count
  through 13 levels of logic within its 365 ps budget; it is the worst
  setup path after global routing (-60.7 ps, run `grt-8`), where the
  capturing register is clocked 70 ps before the mean arrival that the
  budget counts from.
