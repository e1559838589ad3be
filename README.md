# Ludwigite-QP

Ludwigite-QP is the variable-rate shading quad packer of a mobile GPU's pixel front end. It takes four fine quads a cycle from the rasterizer, combines each quad's shading rate with the tile's rate image, builds coarse quads in a partial-quad buffer and packs them into 32-lane warps for four shader cores. When a warp returns, it expands each lane into per-sample lane selects for the blend unit. It is built in ASAP7 at 900 MHz as a top level, `lqp_top`, with four hardened copies of `lqp_slice` and 34 SRAMs.

![The routed slice: map SRAMs in mirrored stacks on the west and east edges, partial-quad SRAMs in the north centre](doc/pictures/slice_routed.png)

**Status: not signed off.** The slice is routed to GDS and gives SIGNOFF PASS. The top is placed within its timing target and routed in a first pass, but it has not been signed off, and every known miss stands in `signoff/pending`.

## Targets

Figures are from the runs named in the last column, each recorded in `runs/`. The slice's figures and the bench figures come from the whole sign-off of slice-9, made on the files of commit 3e60ea9 (`runs/signoff.csv`). The top's come from top-7 (commit 2f4f2aa), top-8 (commit e9265a4) and top-9 (commit 213edc7). Timing is at SS (0.63 V, 100 C) with 5% OCV and 35 ps of setup uncertainty.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slice | 1.111 ns at SS, setup and hold at SS, TT and FF | met: setup +3.3 ps, hold +0.5 ps (worst corner), extracted | slice-9, whole sign-off |
| core clock, top | 1.111 ns at SS | placed +42.0 ps (ideal clocks), +5.1 ps at global route; routed first pass -42.0 ps on `ssel3_ready` and `ssel2_ready` with an older slice's views; on the signed-off slice +39.5 ps after the tree, then stopped at global route by overflow | top-7, top-8 (quick sign-off), top-9 |
| APB clock | 10 ns | not yet timed at sign-off | |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed, 6 not applicable | slice-9 |
| top sign-off | SIGNOFF PASS | not run whole; mutants 25 of 30 caught (pending) | CI, top-8 |
| throughput | 1,000 coarse quads per slice per 1,000 cycles at 1x1 | 1,000 (`FIGURE quads_per_kcycle`), a warp every 8 cycles at `OPEN_WARPS` 1, 2 and 3 | bench `test=workload` |
| coarse rates | (design review R3) | 0.995 fine quads a cycle at 2x1 and at 2x2 | bench `test=coarse_rate` |
| slice size | about 24,000 cells (ceiling 48,000) | 23,929 cells, 7,141 flops, `OPEN_WARPS` 2 | synthesis |
| top size | about 14,000 cells of its own (ceiling 28,000) | 18,606 cells, 5,470 flops; the plan's estimate is corrected to 19,000 | synthesis |
| slice utilization | 50% at RTL freeze | 49.7% placed, 55.2% after the tree, hold repair and ECO | slice-9 |
| channels between slices | at most 12 um | 12 um | floorplan check, top-7 |
| routing layers | slice M1 to M6, top M1 to M7 | as specified | floorplan check; slice-9 sign-off |
| SLVT share | at most 32% of cells | slice 10.6% (3,463 of 32,633 cells other than fill); not yet counted by an own check, and not counted at the top | slice-9 netlist |
| scan chains | at most 300 flops, inside each slice | slice 29 chains, top 22 (21 clk, 1 pclk) | floorplan check, slice-9 and top-7 |
| static IR drop, slice | 0.5% | 0.37% VDD, 0.35% VSS | slice-9 sign-off |
| static IR drop, top | 2.5% | 5.9% VDD, 6.2% VSS at the rate SRAMs in the grid analysis (slice row 2.8% and 3.7%) | top power analysis |

## What is closed and what is open

Closed:

- The specification (`doc/interface.rst`), the design plan and the review table, with every finding of both readings covered by a test or a run.
- The whole RTL at full size, with the testbench passing all twelve runs in Verilator and in the simulator, and the workload at 1,000 quads per 1,000 cycles.
- Both levels placed at full size with every SRAM and within the placed-timing target (slice +33.1 ps, top +42.0 ps at SS).
- The slice through clock tree, routing, ECO and GDS, with views for each corner and SIGNOFF PASS.
- The landing checks (`make check`): lock, design, bench and mutants on both levels, the slice through global placement with its equivalence, supply and floorplan checks, and the early sign-off of both levels.

Open (each with its figure in `signoff/pending` where the sign-off command judges it):

- The top's mutants: 25 of 30 caught against a bar of 26. The five survivors change no output that a port sequence can reach, and each is listed with its reason.
- The top's first routed pass (top-8) misses setup by 42 ps on `ssel3_ready` and `ssel2_ready`, misses port skew at its input registers, and misses a shift-mode reset bound by 99 ps. It was routed with an older slice's views. On the signed-off slice (top-9) the top meets setup after the tree, but global route overflows on 60 edges at the east end of the input-stage region.
- The top's static drop is above its 2.5% share even with twice the stock mesh.
- No whole sign-off of the top yet, no flat timing across the levels, no coverage check, no scan shift simulation, no four-state reset simulation, and no own checks yet for the SLVT share and clock insertion at port registers.
- The slice's utilization after hold repair is 55.2%, so the outline for 50% is not yet fixed, and RTL freeze is not declared.
- The landing checks take about 20 minutes of wall time, most of it the top's mutant runs.

## Documents

| document | contents |
|---|---|
| `doc/plan.rst` | the design plan: levels, data flow, sizes, budgets, floorplan, power |
| `doc/interface.rst` | the interface specification: ports, records, registers and the rules that order outputs |
| `doc/design_review.rst` | the review table of the plan's faults and the tests and runs that cover them |
| `runs/README.rst` | every layout run with its figures, and a record of each run that decided something |
| `tb/README.rst` | the testbench, its runs and how it reads the specification |
| `flow/README.rst` | the layout scripts and their stages |
| `tools/README.rst` | the tools of this installation, their versions and the step each one runs |

## Building and testing

The project needs the installed synthesis, place-and-route, simulation and equivalence tools (see `tools/README.rst`), OpenROAD and KLayout for pictures and the GDS merge, Verilator for the testbench, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the sign-off command `signoff`, which judges every level. Only a `signoff` verdict of SIGNOFF PASS counts as signed off.

The test command is `make check`. It runs, side by side, the sign-off command's lock, design, bench and mutant checks on each level, and the slice from synthesis through global placement with the equivalence of its netlists, its supply connections, the floorplan and scan check, and the early sign-off of both levels' constraints. CI runs it through `.ci/run`, which first installs the Debian packages it needs.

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
| `make signoff` | the whole sign-off of the slice, then the top |
| `make all` | every result from the committed files |

A stage reruns when the content of its inputs changes. `build/` may be a link to a scratch disk.
