Final revision: the slice on the base floorplan
===============================================

The final revision's slice is built from a copy of the tree with the patches
of ``eco/final`` applied (``make final-src``), synthesized by the same rule
(``make synth-final-slice``), and laid out by ``make layout-final-slice``. Its
floorplan stage reads the base slice's floorplan database, which holds the
outline, rows, tracks, pins, SRAMs, taps and grid, has it take on the final
netlist, and swaps the flops to scan flops again. The base revision's stage
scripts then place, stitch, build the tree, route, repair and write the GDS
and views unchanged. This run, final-1, was made on the RTL patch alone (no
bench patch yet), from the base floorplan of the current build, with the
files of commit 12a1d79.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - 
     - base
     - final
   * - cells
     - 23,929
     - 24,306 (+1.6%)
   * - flops
     - 7,141
     - 7,150
   * - cell area (um2)
     - 10,926.2
     - 10,990.5

The merge came out far smaller than the customer's estimate of 8% more
logic: nine flops (the registered enable and the lane masks of F1 and F2) and
377 cells of compare and select. Both the placed and the routed netlist are
equivalent to the final RTL, and the 7,150 flops fill the frozen 29 chains
at 246 or 247 flops each.

Layout
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup / hold (ps), final
     - setup / hold (ps), base
   * - placed
     - +34.9 / -12.9 (before hold repair)
     - +33.1 / -13.0
   * - clock tree and hold repair
     - +0.1 / -7.3
     - +0.2 / -13.4
   * - global routes, repaired
     - +0.3 / -8.7
     - -12.3 / -13.0
   * - ECO, extracted
     - +1.4 / +2.3
     - +0.5 / -2.1

The read-modify-write path of F2 (``report_checks`` to ``u_pq_buffer.f3*/D``
at SS) had +155.7 ps at placement, from ``f3_addr[6]`` to ``f3_data[16]`` on
ideal clocks (base +197.2 ps), and +226.9 ps routed, from lane 3's SRAM
``rdata_out[16]`` to ``f3_data[16]`` (base +240.9 ps). The router left no
DRC marker. The own layout check reads 49.3% utilization (base 50.0%) and
4.5% SLVT, and passes all 26 items.

Frozen floorplan
----------------

Sign-off's frozen check (``signoff/lqp_slice-final.toml``, against the base
slice's final DEF) passed on ports, pins, pin order and outline, and its
slack check passed with +2.4 ps of setup at SS and +1.9 ps of hold at FF
(``--only placement,frozen,slack``). What that check cannot compare, our
comparison does (``make check-frozen-final``): rows, tracks, all 394 pins,
every shape and via of the grid, the eight SRAMs and the 2,069 taps are the
base's. On a copy with one map SRAM moved 1.08 um and ``cfg_flush`` moved
0.96 um it fails on both (``make check-frozen-final-bad``). The final
slice's abstract is byte for byte the base's.

Not yet run: the final revision's bench, its whole sign-off, the top's ECO
with the final slice's views (``flow/final/top_eco.tcl`` is written and not
run), and the hand-off of this revision. Every cell is placed again, so
sign-off's frozen placement would count 23,525 cells moved; only the
floorplan carries over.
