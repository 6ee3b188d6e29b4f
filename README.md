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
tree and global routing (runs `cts-4` and `grt-4` of `runs/route-1.rst`),
and the tree stage again at the current flow (run `cts-7`). Detailed routing has started twice and not finished
within a session (iteration 0 alone takes 38 to 45 minutes and leaves about
60,000 violations), so there is no routed database, GDS or hand-off view
yet, and the whole `signoff run` has not run on a final layout. The block is
**not signed off**. `signoff/pending` lists every check that waits for the
final layout and every own check with its latest figure.

Closed:
- specification, interface and review table (`doc/`), with every review finding mapped to a run
- RTL of every unit at full size, all 13 macros, `TRACKER_DEPTH` 24; RTL frozen at commit a7105a7, outline and die-area goal recorded
- bench (12 runs, BENCH PASS), coverage in CI (lines and branches above 90%), mutants and the throughput goal
- constraints by mode, technology set-up, synthesis with clock gates and scan flops
- floorplan, macro, pin, tap and grid hooks; IR feed points on the M9 straps, 40 um apart along each strap on the strap nearest each 40 um column (`signoff/ulmac.power.toml`, 70 points)
- 16 scan chains stitched by placement and regrouped by clock leaf after the tree (hold buffers 15,849 down to 1,964); shift simulation passes through all 16 regrouped chains on the tree-stage database of run `cts-4`
- global routing with no overflow (run `grt-4`, 986 mm of wire, 18.7% of capacity)

Open:
- clock tree: insertion 400.4 ps at SS against 350, skew 84.6 ps against 80 (run `cts-4`, placement parasitics); typical clock-pin slew over 60 ps at 3 tree pins. With the delay-buffer trim and a root buffer at the `clk` pin, the tree stage at the current commit (run `cts-7`) reads 356.8 ps and 60.3 ps at SS with every tree pin under 60 ps at TT, and 1,222 hold buffers; insertion at SS stays 6.8 ps over, and its setup after repair is -30.8 ps (TNS -86.0)
- setup after global routing: WNS -36.7 ps, TNS -102.7 ps at SS (run `grt-4`), on the `encoder_ready` paths into the staging ring
- detailed routing, antenna repair, fill, GDS, hand-off views
- the whole `signoff run` in both modes and every corner, and the own checks on the final layout (clocks with extraction, correlation, scan shift on the final netlist)

## Targets and results

Figures come from the runs of `runs/route-1.rst` (flow at commit 438992a
for `cts-4` and `grt-4`, at b54c943 for `cts-7`, 12 threads), the `signoff` function
run at commit 3170c33 and run `place-3`, as each row says. SRAM timing rests
on typical-only views, so macro-path figures are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS | 909 ps | WNS -36.7 ps, TNS -102.7 ps after global route (missed); -15.1 ps after the tree | runs `grt-4`, `cts-4` |
| Hold | 0 ps | -5.2 ps after the tree's repair (1,964 buffers); -30.5 ps read on global-route parasitics | runs `cts-4`, `grt-4` |
| Setup / hold uncertainty | 27 / 8 ps | in both modes' constraints; `signoff --early` sdc check passes | CI |
| Insertion delay / skew | 350 / 80 ps | 356.8 / 60.3 ps at SS, 240.7 / 40.4 at FF, 279.7 / 46.3 at TT (placement parasitics; SS insertion missed); 400.4 / 84.6 at SS in `cts-4` | run `cts-7`, own clock check |
| Port registers about the mean | 45 ps | 23.7 ps at SS | run `cts-7`, own clock check |
| Port budgets | AXI 450, cipher 320, encoder 365, grant and descriptor 500, APB 4,000 ps | in the constraints; `signoff --early` passes | CI |
| SLVT share | at most 35% | 7.05% of 99,679 logic cells after global routing | run `grt-4`, own cell-list check |
| Instances | at most 100,000 (sign-off size) | 99,679 logic cells after global routing (plus 9,294 taps), 321 below the ceiling | run `grt-4`, own cell-list check |
| Outline | 1.4:1, 52% starting utilization | core 278.208 x 198.720 um (1.4000), 52.57%; die 57,364 um2 | own utilization check |
| Signal layers | M2 to M7, M8 and M9 power | global route on M2 to M7, no overflow | run `grt-4` |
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
- The clock tree misses its insertion limit at the slow corner (400.4 ps
  late against 350 at the tree stage, run `cts-4`) and its skew limit there
  (84.6 ps against 80). The builder pads the clock-gate tree with delay
  buffers beyond the deepest gated branch; two trials (a root buffer at the
  pin alone, a delay-buffer derate) did not help; the own delay-buffer trim
  with the root buffer, now in the flow but tried only without repair,
  gives 357.1 ps and 60.6 ps (trial `cts-6`). See `runs/route-1.rst`.
- The own clock check reads insertion as the late (derated) arrival, 7%
  above the nominal one; the limit is held to that stricter figure.
- Global routing keeps a 15% track reserve on M2 to M7 instead of the
  platform's 25%, to clear 36 overflowing edges beside the reorder-buffer
  macros; the stage also lets a route with overflow pass to the detailed
  router (`-allow_congestion`), which run `grt-4` did not need.
- Detailed routing stops at iteration 30 to bound the run time; violations
  left then stand in the router's report and in sign-off.
- Hold is repaired at the tree stage only (placement parasitics); the
  global-route stage repairs setup.
- The `encoder_ready` input reaches the staging ring's free-space count
  through 13 levels of logic within its 365 ps budget; it is the worst
  setup path after global routing (-36.7 ps, run `grt-4`).
