# Ludwigite-QP

Ludwigite-QP is the variable-rate shading quad packer of a mobile GPU's pixel front end. It takes four fine quads a cycle from the rasterizer, combines each quad's shading rate with the tile's rate image, builds coarse quads in a partial-quad buffer and packs them into 32-lane warps for four shader cores. When a warp returns, it expands each lane into per-sample lane selects for the blend unit. It is built in ASAP7 at 900 MHz as a top level, `lqp_top`, with four hardened copies of `lqp_slice` and 34 SRAMs.

![The routed top: four slices in a row along the south edge, the rate SRAMs and top logic in the north strip](doc/pictures/top_routed.png)

**Status: not signed off.** One `make signoff` from a clean checkout (run top-17, on the files of commit 593fbcb) gave SIGNOFF OPEN at `lqp_slice` and SIGNOFF FAIL at `lqp_top`. The slice is open only on the locked goal `width_um`, which names a figure that sign-off does not measure. The top failed on one slew (`u_slice1/scan_en`, 289 ps against 277 ps); the ECO that sizes that buffer up came after the run (commit bae303f) and passed sign-off's electrical, slack and routing checks on the same routed database. A second `make signoff` in the same checkout with that ECO (top-18, commit 9f631f1, rebuilding the top from its ECO on) had passed electrical, slack, clocks, LVS, routing and the gate-level bench of the top when this revision landed, and was still running, so its verdict is not recorded here. Its other open items are sign-off's static IR drop (a tool row), four mutants short of the bar, and the slice's open verdict. The RTL is frozen. The final revision's RTL is written as a patch; its testbench, layout and sign-off are not done.

## Targets

Figures are from top-17, the clean `make signoff` on the files of commit 593fbcb, unless the last column names another run; each run is recorded in `runs/`. The slice in top-17 gave the same figures as slice-12 (commit 7163578). Timing is at SS (0.63 V, 100 C) with 5% OCV and 35 ps of setup uncertainty.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slice | 1.111 ns at SS, setup and hold at SS, TT and FF | met: setup +3.4 ps, hold +0.8 ps (worst corner), extracted | top-17, slice sign-off |
| core clock, top | 1.111 ns at SS | met: setup +24.9 ps, hold +6.8 ps (worst corner), both modes | top-17, top sign-off |
| core clock, flat | 1.111 ns at SS | met: setup +7.9 ps (inside the slice), hold +6.7 ps at FF; design review R11 pairs +115.1 ps and more | top-17, flat timing |
| shift mode | 10 ns, reset bound 1 ns | met: +37.6 ps on the reset bound at the top, +42.5 ps flat | top-17 |
| APB clock | 10 ns | met | top-17 |
| port skew, clock slew | 5% of the period at port registers, 60 ps | 35.8 ps at SS, 38.0 ps at FF; 33.5 ps slew at TT | top-17 |
| slice sign-off | SIGNOFF PASS | SIGNOFF OPEN: 27 checks passed, open only on the locked goal `width_um` (sign-off reports `die_width_um`, 166.32 um) | top-17 |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 24 checks passed, DRC, LVS and routing clean; failed electrical (one slew, mended after the run); open: ir (tool row), mutants, levels, goals | top-17 |
| throughput | 1,000 coarse quads per slice per 1,000 cycles at 1x1 | 1,000 (`FIGURE quads_per_kcycle`), a warp every 8 cycles at `OPEN_WARPS` 1, 2 and 3 | bench `test=workload` |
| coarse rates | (design review R3) | 0.995 fine quads a cycle at 2x1 and at 2x2 | bench `test=coarse_rate` |
| slice size | about 24,000 cells | 23,921 cells, 7,141 flops, `OPEN_WARPS` 2 | synthesis |
| top size | about 14,000 cells of its own | 18,586 logic cells, 5,470 flops; the plan's estimate is corrected to 19,000 | synthesis |
| slice utilization | 50% at RTL freeze | 50.0% routed, with the tree and hold repair, in 166.32 x 109.08 um | top-17, own check |
| top outline | about 4:1 | 725.28 x 181.44 um, 4.00:1 | top-17 |
| channels between slices | at most 12 um | 12.00 um | top-17, own check |
| routing layers | slice M1 to M6, top M1 to M7 | as specified; M7 also holds the grid's straps under M9 | own check; sign-off |
| SLVT share | at most 32% of cells | slice 3.9%, top 4.4% | top-17, own check |
| scan chains | at most 300 flops, inside each slice | slice 29 chains (longest 247), top 22 of its own (longest 253); all 138 top chains shift at their lengths | top-17, scan shift simulation |
| reset | no control output unknown after reset | none, RTL and both netlists of both levels | top-17, four-state reset simulation |
| static IR drop, slice | 0.5% | 0.35% VDD, 0.34% VSS | top-17, slice sign-off |
| static IR drop, top | 2.5% | sign-off 5.72% VDD, 5.62% VSS (a tool row, below); with the slice pins in pieces 1.00%; our grid analysis 1.54% VDD, 1.53% VSS | top-17, top-15, `make power-top` |
| coverage | 90% of lines and branches | 100% at both levels, with three exclusions of code that no input reaches | top-17 |
| mutants | 85% caught | slice passes; top 25 of 30 (83%) | top-17 |

## What is closed and what is open

Closed:

- The specification, the design plan and the review table, the whole RTL with its testbench, and the workload at 1,000 quads per 1,000 cycles.
- RTL freeze, with the outlines in the locked limits and the base revision's pin positions in `doc/pins/`.
- The slice through GDS and a timing view for each corner, signed off on every check but the goal that the lock misnames.
- The top's input stage clock. Repair on the global routes had buffered some 13,000 nets over the slices and pushed the stage's clock nets onto detours; the route stage now repairs timing alone, and port skew and clock slew pass at every corner (`runs/top_closure.rst`).
- The top's grid: M7 straps under the M9 straps with a cut pitch for each via layer, and a halo that keeps the M5 straps off the slices' pins. DRC, LVS and the router's check are clean.
- Listing items: unread reserved and ignored inputs, the scan crossings, the port buffer on `rast_valid`, the constant reserved outputs.
- Own checks, each seen to fail on a bad input: flat timing, scan shift of every chain, the four-state reset simulation, the target checks (the chain walk now follows every repeater, and the boundary spread is held to the port-skew bar), and the grid analysis (`make power-top-bad`).
- The hand-off targets (`make handoff`, `make handoff-vt-mix`) and the integration notes (`doc/integration.rst`).
- The final revision's specification, its review (design review F1 to F3) and its RTL patch (`eco/final/rtl.patch`).

Open (each with its figure in `signoff/pending`):

- `u_slice1/scan_en` slew in top-17. The ECO now sizes the test control buffers; a whole run of the top with it has not been made.
- Sign-off's static drop at the top reads 5.72% against 2.5%. Sign-off feeds each slice's current into the middle of its full-width M6 pin shapes; with the pins described in pieces the same layout reads 1.00%. It stands as a tool row, with our own grid analysis (1.54%) in its place, and our IR split check reads the sign-off figure, so it fails too.
- The locked goal `width_um` names a figure that sign-off does not measure, so the slice can reach only SIGNOFF OPEN, and the top's levels check is open with it.
- The top's mutants: 25 of 30 caught against a bar of 26; none of the five survivors has a port sequence that the specification gives an outcome for.
- The final revision: the testbench patch, the layout on the base databases, its sign-off configurations and release 1.0.

## Documents

| document | contents |
|---|---|
| `doc/plan.rst` | the design plan: levels, data flow, sizes, budgets, floorplan, power |
| `doc/interface.rst` | the interface specification: ports, records, registers and the rules that order outputs |
| `doc/design_review.rst` | the review table of the plan's faults and the tests and runs that cover them |
| `doc/integration.rst` | integration notes: instantiation, clocks, resets, modes, pins, supply and the hand-off views |
| `runs/README.rst` | every layout run with its figures, and a record of each run that decided something |
| `tb/README.rst` | the testbench, its runs and how it reads the specification |
| `flow/README.rst` | the layout scripts and their stages |
| `tools/README.rst` | the tools of this installation, their versions and the step each one runs |

## Building and testing

The project needs the installed synthesis, place-and-route, simulation and equivalence tools (see `tools/README.rst`), OpenROAD and KLayout for pictures and the GDS merge, Verilator for the testbench, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the sign-off command `signoff`, which judges every level. Only a `signoff` verdict of SIGNOFF PASS counts as signed off.

The test command is `make check`. It runs, side by side, the sign-off command's lock, design, bench, coverage and mutant checks on each level, and the slice from synthesis through global placement with the equivalence of its netlists, its supply connections, the floorplan and scan check, and the early sign-off of both levels' constraints. The top's synthesis reads the routed slice's slow view, so the chain also takes the slice through routing to its views. CI runs it through `.ci/run`, which first installs the Debian packages it needs.

| target | result |
|---|---|
| `make synth-slice`, `make synth-top` | netlists in `build/synth/` |
| `make size-slice` | the slice at each open-warp count |
| `make sim-bench` | every testbench run in the simulator |
| `make eq-slice`, `make eq-place-slice` | equivalence of the slice netlists with the RTL |
| `make place-slice`, `make place-top` | floorplan, scan and placement of each level |
| `make views-slice` | the slice through clock tree, routing, ECO, GDS and a timing view for each corner |
| `make check-floorplan` | the floorplan and scan check of both levels |
| `make early` | sign-off of the constraints before routing |
| `make signoff` | both levels from synthesis to GDS, the whole sign-off of the slice, then the top, then the own checks (`SIGNOFF_FLAGS=--record` records the figures) |
| `make flat-timing`, `make check-targets` | flat timing across the levels, and the own target checks |
| `make scan-shift`, `make reset-x` | the scan shift and four-state reset simulations, with their bad inputs |
| `make pin-tables` | the pin position tables of both routed levels |
| `make power-top`, `make power-top-bad` | our grid analysis of the floorplanned top, and its failure on a grid without stacks |
| `make handoff`, `make handoff-vt-mix` | the hand-off views of a revision, and its Vt mix |
| `make all` | every result from the committed files |

A stage reruns when the content of its inputs changes. `build/` may be a link to a scratch disk.
