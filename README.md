# Ludwigite-QP

Ludwigite-QP is the variable-rate shading quad packer of a mobile GPU's pixel front end. It takes four fine quads a cycle from the rasterizer, combines each quad's shading rate with the tile's rate image, builds coarse quads in a partial-quad buffer and packs them into 32-lane warps for four shader cores. When a warp returns, it expands each lane into per-sample lane selects for the blend unit. It is built in ASAP7 at 900 MHz as a top level, `lqp_top`, with four hardened copies of `lqp_slice` and 34 SRAMs.

![The routed top: four slices in a row along the south edge, the rate SRAMs and top logic in the north strip](doc/pictures/top_routed.png)

**Release 1.0.1: not signed off.** Release 1.0.1 is the tag `v1.0.1` on commit 60cd13d. One `make -j2 signoff SIGNOFF_FLAGS="--record -j 5"` from a clean checkout of that commit into an empty build folder (run release-4) built both revisions from synthesis to GDS, signed off all four levels and ran the own checks of both revisions in one go, with no step run again by hand. All four levels came out SIGNOFF OPEN, so nothing is signed off. Each open item is listed in `signoff/pending` with its figure and cause: the locked goal `width_um`, which names a figure that sign-off does not measure (all four levels, and the tops' levels check with it), sign-off's static IR drop at the tops (a tool row, with our own grid analysis in its place) and the IR split that reads it, and the tops' mutants, 25 of 30 against a bar of 26, after four attempts. Commits after 60cd13d change documents, run records and the open rows only. Release 1.0.1 has the layouts of release 1.0 (the tag `v1.0` on commit 3701955, run release-2) byte for byte and the same figures, with two differences: the testbench step of commit 5d441c2 catches the control mutant that survived release 1.0 at both tops, and the make target has the two tops' sign-offs take turns on a lock, because release 1.0's base top sign-off was stopped by the out-of-memory killer and had to be run again by hand. Release-1 (commit 5f0fbef) and release-3 (commit 6a07e5b) gave the same figures but did not finish the final top's sign-off before their records were written.

The final revision adds the cross-primitive quad merge (interface specification, section Cross-primitive merge) in the base revision's outline, pins, grid and SRAM placement, as an ECO on the base revision's databases.

## Targets

Figures are from release-4 on commit 60cd13d (release 1.0.1) unless the last column names another source. Timing is at SS (0.63 V, 100 C) with 5% OCV and 35 ps of setup uncertainty; hold is the worst of the three corners. Figures through an SRAM, the slice's timing models at SS and FF and the tops' IR drop rest on typical-only SRAM views or the slice abstract, and are estimates.

| target | specification | base revision | final revision | source |
|---|---|---|---|---|
| sign-off, slice | SIGNOFF PASS | OPEN, 27 checks passed, open only on the goal `width_um` | OPEN, 28 checks passed (frozen included), open only on `width_um` | release-4 |
| sign-off, top | SIGNOFF PASS | OPEN, 25 checks passed, DRC, LVS and routing clean; open: mutants, ir (tool row), levels, goals | OPEN, 26 checks passed (frozen with its logic kind, DRC, LVS, equivalence and routing among them); open: mutants, ir (tool row), levels, goals | release-4 |
| core clock, slice | 1.111 ns, setup and hold at SS, TT and FF | setup +3.4 ps, hold +0.8 ps | setup +2.7 ps, hold +2.0 ps | release-4, slice sign-off |
| core clock, top | 1.111 ns | setup +24.9 ps, hold +6.8 ps, both modes | setup +24.9 ps, hold +6.8 ps, both modes | release-4, top sign-off |
| core clock, flat | 1.111 ns at SS and FF, both modes | met: setup +7.9 ps (inside the slice), hold +6.7 ps at FF; design review R11 pairs +115.1 ps and more | met: setup +13.9 ps (inside the slice), hold +6.7 ps at FF; R11 pairs +133.1 ps and more | release-4, flat timing |
| port skew, clock slew | 55.6 ps at port registers, 60 ps | port skew 38.0 ps (worst corner), clock slew 33.5 ps | port skew 38.0 ps, clock slew 33.5 ps | release-4 |
| APB clock, shift mode | 10 ns | met | met | release-4 |
| outline and pins | frozen for the final revision | slice 166.32 x 109.08 um, top 725.28 x 181.44 um (4.00:1) | the same: outline, 394 slice and 1,513 top pins, grid, SRAMs and slices as in the base | release-4, sign-off frozen check and our frozen comparison |
| throughput | 1,000 coarse quads per slice per 1,000 cycles | 1,000, a warp every 8 cycles | 1,000 | bench `test=workload` |
| lane occupancy, mixed primitives | higher with the merge | 0.523 | 0.579 with the merge on (0.523 off) | bench `merge_all` |
| slice size | about 24,000 cells, final about 8% more | 23,921 cells, 7,141 flops | 24,298 cells (+1.6%), 7,150 flops | synthesis |
| top size | about 14,000 cells of its own | 18,586 logic cells, 5,470 flops | the base top's netlist with the ECO's buffers | synthesis |
| slice utilization | 50% at RTL freeze, about 54% final | 50.0% | 49.3% (the merge came out at 1.6% of the cells, not 8%) | own check |
| channels between slices | at most 12 um | 12.00 um | the same | own check |
| routing layers | slice M1 to M6, top M1 to M7 | as specified | as specified | own check, sign-off |
| SLVT share | at most 32% of cells | slice 3.9%, top 4.4% | slice 4.5%, top 4.4% | own check |
| scan chains | at most 300 flops, inside each slice | slice 29 (longest 247), top 22 of its own; all chains shift | the same chain counts; all 29 and 138 chains shift | own checks, release-4 |
| reset | no control output unknown after reset | none | none, netlists of both levels | four-state reset simulation, release-4 |
| static IR drop, slice | 0.5% | 0.35% VDD | 0.35% VDD | slice sign-off |
| static IR drop, top | 2.5% | sign-off 5.72% VDD, 5.62% VSS (tool row); our grid analysis 1.54% VDD, 1.53% VSS | sign-off 5.28% VDD, 5.19% VSS with each slice at its own 86.8 mW (tool row, same cause) | release-4, top-15 (`make power-top`) |
| power | (estimate) | slice 86.7 mW, top 394.5 mW with each slice at 94 mW | slice 86.8 mW, top 365.5 mW with each slice at that power | sign-off, at TT |
| coverage | 90% of lines and branches | 100% at both levels | 100% at both levels | release-4 |
| mutants | 85% caught | slice 90%; top 25 of 30 (83%), control 20 of 20 | slice 90%; top 25 of 30 (83%), the same survivors, control 20 of 20 | release-4; the proof attempt release-2-mutants; top-24 and top-25 (the same survivors with `test_mode` also held at 0) |

## What is closed and what is open

Closed:

- The specification, the design plan and its review, the whole RTL with its testbench, and the workload at 1,000 quads per 1,000 cycles.
- The base revision at both levels through GDS, with every sign-off check passed but the open rows below. The top's input-stage clock, its grid, the listing items, the test-control slew and the own checks are closed (`runs/top_closure.rst`).
- The final revision: the merge specified and reviewed (design review F1 to F3), the RTL and testbench patches in `eco/final`, the slice laid out in the base floorplan and the top as an ECO on the base top, both signed off on every check but the open rows below, with outline, pins, grid and SRAM placement equal to the base (`runs/final_revision.rst`).
- Control mutant 103 (a slice's timeout event register left out of reset, 104 in the final top) survived release-2. The reset run's timeout sweep spread its four lone quads over random words, so a slice could miss the reset in the cycle after its timeout. Commit 5d441c2 sends them in one word, and sign-off's mutant runs on that commit catch 103 and 104: the control draw is 20 of 20 at both tops (CI dry run and a function-only run of the final revision, `runs/final_revision.rst`), and release-4 caught both in the whole sign-offs of both tops (release-3 caught 103 in the base top's). The all draw is unchanged.
- The hand-off targets of both revisions (`make handoff`, `make handoff-final`), the integration notes (`doc/integration.rst`) and the revision notes from release-4 (`doc/revision_base.rst`, `doc/revision_final.rst`).

Open (each with its figure in `signoff/pending`):

- The locked goal `width_um` names a figure that sign-off does not measure (it reports `die_width_um`, which matches the outline), so no level can give SIGNOFF PASS, and each top's levels check is open with its slice. The lock needs the goal renamed. This is a limit that misstates the requirements, and the project cannot change it.
- Sign-off's static drop at the tops reads 5.72% VDD, 5.62% VSS against 2.5% (final top 5.28% and 5.19%). Sign-off feeds each slice's current into the middle of its full-width M6 pin shapes; with the pins described in pieces the same layout reads 1.00%. The row is a `tool:` row, tried again with sign-off 1.6d in release-2, release-3 and release-4, in ir-only runs of both tops (top-20 and top-21 on release-2's layouts, top-22, top-23, top-26 and top-27 on release-4's) and in whole runs on release-4's layouts (top-24, top-25), and our own grid analysis (`make power-top`, 1.54%) stands in. Our IR split checks of both revisions read sign-off's figure, so they fail too.
- The tops' mutants: 25 of 30 against a bar of 26 at both tops, which share RTL and bench. None of the five survivors has a port sequence for which the specification gives an outcome, and sign-off's own proof, run with the memory to itself, replaced none of them (release-2-mutants). A configuration that also held `test_mode` at 0 in sign-off's functional comparison, as the design plan's `func` mode does, so that sign-off's rule for a survivor that shows only as a clock gate's test pin rises could apply, left the same five at both tops (top-24 and top-25, whole runs on release-4's layouts), and was not kept. The row lists the four attempts.

## Documents

| document | contents |
|---|---|
| `doc/plan.rst` | the design plan: levels, data flow, sizes, budgets, floorplan, power |
| `doc/interface.rst` | the interface specification: ports, records, registers and the rules that order outputs |
| `doc/design_review.rst` | the review table of the plan's faults and the tests and runs that cover them |
| `doc/integration.rst` | integration notes: instantiation, clocks, resets, modes, pins, supply and the hand-off views |
| `doc/revision_base.rst`, `doc/revision_final.rst` | each revision's worst paths, congestion and Vt mix from its signed-off run (generated) |
| `runs/README.rst` | every layout run with its figures, and a record of each run that decided something |
| `tb/README.rst` | the testbench, its runs and how it reads the specification |
| `flow/README.rst` | the layout scripts and their stages |
| `tools/README.rst` | the tools of this installation, their versions and the step each one runs |

## Building and testing

The project needs the installed synthesis, place-and-route, simulation and equivalence tools (see `tools/README.rst`), OpenROAD and KLayout for pictures and the GDS merge, Verilator for the testbench, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, the sign-off command `signoff`, which judges every level, and `flock` from util-linux. Only a `signoff` verdict of SIGNOFF PASS counts as signed off.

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
| `make signoff` | both revisions: each level from synthesis to GDS (the final revision as an ECO on the base's databases), the whole sign-off of each slice, then each top, then the own checks (`-j2` runs the revisions side by side, with the two tops' sign-offs taking turns on a lock, and `SIGNOFF_FLAGS=--record` records the figures) |
| `make layout-final-slice`, `make layout-final-top`, `make signoff-final` | the final revision's layouts and sign-off alone |
| `make check-frozen-final`, `make check-frozen-final-top` | the final revision's outline, pins, grid and macros against the base's |
| `make flat-timing`, `make check-targets` | flat timing across the levels, and the own target checks |
| `make scan-shift`, `make reset-x` | the scan shift and four-state reset simulations, with their bad inputs |
| `make pin-tables` | the pin position tables of both routed levels |
| `make power-top`, `make power-top-bad` | our grid analysis of the floorplanned top, and its failure on a grid without stacks |
| `make handoff`, `make handoff-final`, `make handoff-vt-mix` | the hand-off views of the base and the final revision, and the Vt mix |
| `make notes-base`, `make notes-final` | the revision notes from the sign-off runs (`NOTE_RUN`, `NOTE_COMMIT`) |
| `make all` | every result from the committed files |

A stage reruns when the content of its inputs changes. `build/` may be a link to a scratch disk.
