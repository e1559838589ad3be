# Ludwigite-QP

Ludwigite-QP is the variable-rate shading quad packer of a mobile GPU's pixel front end. It takes four fine quads a cycle from the rasterizer, combines each quad's shading rate with the tile's rate image, builds coarse quads in a partial-quad buffer and packs them into 32-lane warps for four shader cores. When a warp returns, it expands each lane into per-sample lane selects for the blend unit. It is built in ASAP7 at 900 MHz as a top level, `lqp_top`, with four hardened copies of `lqp_slice` and 34 SRAMs.

![The routed top: four slices in a row along the south edge, the rate SRAMs and top logic in the north strip](doc/pictures/top_routed.png)

**Current state: slices signed off, tops open on sign-off's IR drop alone.** The RTL carries four repairs in both revisions: `DRAW_BUSY` counts the quads in the top's queues, `FLUSH` walks behind the quads sent before it, a credit pulse counts only for a warp whose beat 0 was sampled at an earlier edge, and the ready outputs rise from flops that reset to 0. Run repair-3 rebuilt both revisions from the committed files of commit 7d0c599 into an empty build folder, from synthesis to GDS in the same outlines, pins, grid and SRAM placement, and ran every level's sign-off and own checks with `make -j2 signoff SIGNOFF_FLAGS="--record -j 5"`. Its layouts equal repair-1's, and the figures it recorded for the slices and the base top equal repair-2's. Both slices gave **SIGNOFF PASS**. Both tops came out SIGNOFF OPEN on one item alone, sign-off's static IR drop, which stays a `tool:` row while our own grid analysis stands in. Release 1.1 is commit 7d0c599 with repair-3's results and hand-off (`make handoff-both`); it is not signed off at the tops. The previous release, 1.0.1 (commit 60cd13d, run release-4), predates the repairs. The commits after 7d0c599 change no RTL, constraint or layout script. They add testbench parts for the slices' surviving mutants (checked by sign-off's function checks in runs fn-2 and ci-16), a check that the repair parts' set-up checks fail on a bad stimulus, and the run records, which are in `runs/repairs.rst`.

The final revision adds the cross-primitive quad merge (interface specification, section Cross-primitive merge) in the base revision's outline, pins, grid and SRAM placement, as an ECO on the base revision's databases.

## Targets

Figures are from repair-3 (the clean rebuild and sign-off of commit 7d0c599, whose layouts equal repair-1's) unless the last column names another source. Timing is at SS (0.63 V, 100 C) with 5% OCV and 35 ps of setup uncertainty; hold is the worst of the three corners. Figures through an SRAM, the slice's timing models at SS and FF and the tops' IR drop rest on typical-only SRAM views or the slice abstract, and are estimates.

| target | specification | base revision | final revision | source |
|---|---|---|---|---|
| sign-off, slice | SIGNOFF PASS | **PASS**, 28 checks passed | **PASS**, 29 checks passed (frozen included) | repair-3 |
| sign-off, top | SIGNOFF PASS | OPEN, 28 checks passed (levels, mutants, DRC, LVS and routing among them); open: ir (tool row) | OPEN, 29 checks passed (levels, frozen, mutants, DRC, LVS and routing among them); open: ir (tool row) | repair-3 |
| core clock, slice | 1.111 ns, setup and hold at SS, TT and FF | setup +4.2 ps, hold +3.3 ps | setup +4.8 ps, hold +3.6 ps | repair-3, slice sign-off |
| core clock, top | 1.111 ns | setup +91.9 ps, hold +9.2 ps, both modes | setup +56.4 ps, hold +9.2 ps, both modes | repair-3, top sign-off |
| core clock, flat | 1.111 ns at SS and FF, both modes | met: setup +42.9 ps (inside the slice), hold +8.7 ps at FF | met: setup +58.0 ps, hold +7.2 ps at FF | repair-3, flat timing |
| port skew, clock slew | 55.6 ps at port registers, 60 ps | port skew 27.7 ps (top, FF), clock slew 32.6 ps | slice port skew 10.2 ps, clock slew 32.0 ps | repair-2 |
| APB clock, shift mode | 10 ns | met | met | repair-3 |
| outline and pins | frozen for the final revision | slice 166.32 x 109.08 um, top 725.28 x 181.44 um (4.00:1) | the same; both final levels pass sign-off's frozen check | repair-3 |
| throughput | 1,000 coarse quads per slice per 1,000 cycles | 1,000, a warp every 8 cycles | 1,000 | bench `test=workload`, repair-3 |
| lane occupancy, mixed primitives | higher with the merge | 0.523 | 0.579 with the merge on (0.523 off) | bench `merge_all` |
| slice size | about 24,000 cells, final about 8% more | 23,770 cells, 7,145 flops | 24,042 cells (+1.1%), 7,154 flops | synthesis, repair-1 |
| top size | about 14,000 cells of its own | 19,537 logic cells, 5,598 flops | the base top's netlist | synthesis, repair-1 |
| placed size | about 110,000 placed cells | **miss**: slice 32,874, top 37,186 of its own, 168,682 in all; mostly hold buffers (5,893 a slice, 8,955 in the top, over half of them on scan SI pins) | **miss**: slice 33,950, top 37,188, 172,988 in all | own check `placed-size`, repair-3 |
| slice utilization | 50% at RTL freeze, about 54% final | 49.5% | 50.6% | own check, repair-1 |
| channels between slices | at most 12 um | 12.00 um | the same | own check |
| routing layers | slice M1 to M6, top M1 to M7 | as specified | as specified | own check, sign-off |
| SLVT share | at most 32% of cells | slice 4.0%, top 3.2% | slice 4.3%, top 3.2% | own check |
| scan chains | at most 300 flops, inside each slice | slice 29 (longest 247), top 22 of its own (longest 259); all 29 and 138 chains shift | the same chain counts; all 29 and 138 chains shift | own checks, repair-3 |
| reset | no control output unknown after reset | none, RTL and netlists of both levels | none, RTL and netlists of both levels | four-state reset simulation, repair-3 |
| static IR drop, slice | 0.5% | 0.35% VDD | 0.38% VDD | repair-3, slice sign-off |
| static IR drop, top | 2.5% | sign-off 5.72% VDD, 5.62% VSS (tool row); our grid analysis 1.54% VDD, 1.53% VSS | sign-off 5.28% VDD, 5.19% VSS (tool row); the base top's grid, which our grid analysis covers | repair-3, top-15 (`make power-top`) |
| power | (estimate) | slice 86.7 mW, top 394.6 mW with each slice at 94 mW | slice 86.7 mW, top 365.5 mW | repair-3, sign-off at TT |
| coverage | 90% of lines and branches | 100% at both levels | 99.7% of lines at the slice, 99.8% at the top | repair-3 |
| mutants | 85% caught | slice 86.7% (26 of 30), control 90% (18 of 20) with the head commit's testbench (75% in repair-3); top 86.7% (26 of 30), control 100% in repair-3 and ci-16 | slice 90% (27 of 30), control 80%; top 86.7% (26 of 30), control 100% (testbench of commit 7d0c599; the head commit's was not run to its end at these levels) | repair-3, fn-2, ci-16 |

## What is closed and what is open

Closed:

- The specification, the design plan and its review, the whole RTL with its testbench, and the workload at 1,000 quads per 1,000 cycles.
- The repairs of `DRAW_BUSY`, `FLUSH`, credit pulses and the ready release, each with a testbench part that failed on the RTL before it and passes after it in both revisions, and whose set-up checks fail on a bad stimulus (`make bench-setup-bad`; `tb/README.rst`, `runs/repairs.rst`).
- Both revisions rebuilt from the committed files into an empty build folder and signed off in one run (repair-3), with layouts equal to repair-1's.
- Both slices: SIGNOFF PASS.
- Both tops: every sign-off check passed but the IR rows below, with flat timing, scan shift, the four-state reset simulations and the other own checks passed at each revision.
- The final revision: the merge specified and reviewed (design review F1 to F3), the RTL and testbench patches in `eco/final`, the slice laid out in the base floorplan and the top as an ECO on the base top.
- The hand-off of both revisions (`make handoff-both`, built from repair-3's layouts) and the integration notes (`doc/integration.rst`).

Open (each with its figure in `signoff/pending`):

- Sign-off's static drop at the tops reads 5.72% VDD, 5.62% VSS against 2.5% (final top 5.28% and 5.19%). Sign-off feeds each slice's current into the middle of its full-width M6 pin shapes; with the pins described in pieces the same layout reads 1.00%. The rows are `tool:` rows, read again in repair-3, and our own grid analysis (`make power-top`, 1.54%) stands in. Our IR split checks of both revisions read sign-off's figure, so they fail too.
- The placed size: 168,682 cells against about 110,000, a miss, listed with its cause (design plan, section Sizing).
- Surviving mutants (the draws pass their bars): at the tops 5, 9, 20 and 30 of the all draw, and in the base slice 17, 23, 27 and 30 of the all draw and 94 and 108 of the control draw with the head commit's testbench (fn-2). Each has a stated reason why no port sequence reveals it, or why it shows only in test mode or from a power-up state (`runs/repairs.rst`); none is proved.
- The final levels' function checks with the head commit's testbench (fn-2) had not ended at landing. The final top's coverage build ran past sign-off's 60-minute compile limit on the loaded machine, which counts as an error, and the final slice's draw was still running. In repair-3, with the testbench of commit 7d0c599, the final slice left 20, 26 and 30 of the all draw and 92, 94, 100 and 108 of the control draw, the mutants that the new parts catch or explain in the base slice.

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
| `make bench-setup-bad` | the set-up checks of the testbench parts `stray_credit`, `draw_busy_queue`, `flush_queue` and `draw_busy_idle`, each failing on a copy of the testbench with a bad stimulus |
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
