# Ludwigite-QP

Ludwigite-QP is the variable-rate shading quad packer of a mobile GPU's pixel front end. It takes four fine quads a cycle from the rasterizer, combines each quad's shading rate with the tile's rate image, packs coarse quads into 32-lane warps for four shader cores, and expands returned warps into per-sample lane selects for the blend unit. It is built in ASAP7 at 900 MHz as a top level, `lqp_top`, that holds four hardened copies of `lqp_slice`.

The interface specification is `doc/interface.rst`. The tools that run each step, and their versions, are listed in `tools/README.rst`.

## Targets

| target | limit | measured |
|---|---|---|
| core clock (SS, 0.63 V, 100 C) | 1.111 ns | not yet timed after layout |
| APB clock | 10 ns | not yet timed after layout |
| slice size | about 24,000 cells | 23,908 after synthesis (OPEN_WARPS 2) |
| top logic size | about 14,000 cells | 24,263 after synthesis |
| sign-off | SIGNOFF PASS at both levels | not yet run |

## Building

Every result is rebuilt from the committed files with `make all`. The main targets are:

| target | result |
|---|---|
| `make synth-slice`, `make synth-top` | netlists in `build/synth/` |
| `make size-slice` | slice size at OPEN_WARPS 1, 2 and 3 |
| `make eq-slice` | equivalence of the slice netlist with the RTL |
| `make bench` | the testbench runs, as sign-off runs them |
| `make early` | sign-off of constraints before routing, at both levels |
| `make place-slice`, `make place-top` | layout stages from `flow/` |
| `make signoff` | the whole sign-off of the slice, then the top |
| `make ci` | the landing checks of `.ci/run` |

A stage reruns when the content of its inputs changes, not their dates. `build/` may be a link to a scratch disk.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | RTL of the slice, the top and the shared wrappers, and the SRAM models for simulation |
| `tb/` | the self-checking testbench and its reference model |
| `flow/` | constraints by level and mode, and the layout scripts |
| `signoff/` | sign-off configurations and the locked limits |
| `tools/` | the installed tools, their versions and the step each one runs |
| `runs/` | records of the runs that decided something |
