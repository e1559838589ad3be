Synthesis
=========

These runs size the slice for the choice of ``OPEN_WARPS`` and give the
first flop counts for the scan chains. Each level was synthesized at the SS
corner against its functional constraints, with registers kept under their
RTL names. Cells include the SRAM macros, and area is the sum of cell areas
in um2, macros included.

Open-warp count
---------------

The slice was built at each open-warp count (``make size-slice``), from the
RTL as committed up to the counter change in ``lqp_slice_stats``.

.. list-table::
   :header-rows: 1

   * - run
     - OPEN_WARPS
     - cells
     - flops
     - area
     - chains
   * - ``open_warps_1``
     - 1
     - 21,672
     - 5,742
     - 10,343
     - 23
   * - ``open_warps_2``
     - 2
     - 23,908
     - 7,070
     - 10,937
     - 29
   * - ``open_warps_3``
     - 3
     - 27,047
     - 8,399
     - 11,461
     - 34

Two open warps bring the slice nearest the planned 24,000 cells. Each open
warp costs about 1,330 flops and 2,700 cells, mostly its staging registers.
Chains are the flops over 250, rounded up, so the slice needs 29 chains at
two open warps.

Earlier builds of the same configuration, while the RTL was still moving,
gave 22,985 to 24,213 cells. The count moves by a few percent with the
netlist's timing, because synthesis relaxes the whole clock when one path
misses it by far.

Both levels
-----------

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - LVT
     - RVT
     - SLVT
     - estimated miss
   * - ``lqp_slice``
     - 23,908
     - 7,070
     - 43.3%
     - 53.1%
     - 3.6%
     - 125 ps
   * - ``lqp_top``
     - 24,269
     - 4,857
     - 27.6%
     - 71.8%
     - 0.6%
     - 97 ps

The top's count holds its own logic and the four slice instances, which are
taken from the placed slice's timing view, and its area includes them. Of
the top's flops, 4,689 are on ``clk`` and 164 on ``pclk``, besides two reset
synchronizer flops in each domain, which stay out of the chains. That gives
19 ``clk`` chains and one ``pclk`` chain at the top. SLVT stays far below
its limit of 32% of the cells, which synthesis checks on every run.

Timing at synthesis
-------------------

The first full slice build missed the clock by 562 ps, and synthesis then
relaxed every path to match. Two causes stood behind it. The reset's
feed-through to ``wret_ready`` was timed under the reset's 1000 ps
``set_max_delay`` with the 946 ps output budget taken off, which left 54 ps
for the gate and its wires. It arrived at 657 ps against a required time
of 96 ps.

The feed-through carries only the assertion of the reset, so the
constraints now declare it false, ahead of the bound. The other cause was
RTL: ``fq_valid`` and ``cfg_credits`` reached the 32-bit counters through
their carry chains, and the counter events are now registered first.

.. list-table::
   :header-rows: 1

   * - slice build
     - estimated miss
     - worst path
   * - first, reset bound only
     - 562 ps
     - ``rst_n`` to ``wret_ready``
   * - false path ahead of the bound
     - 541 ps
     - ``ssel_ready`` to ``u_expander.quads_left``
   * - counters registered, current RTL
     - 125 ps
     - ``u_expander.out_valid`` to ``ssel_valid`` (-39 ps in the estimate)

The reset bound was later cut to 600 ps, so that the top keeps 476 ps to
bring its synchronizer's output to the four slices. The remaining misses
sit on output registers that do not reach their pins within the slice's
130 ps (``ssel_valid``, ``disp_valid``) and are left to the RTL. Note that the layout estimate still lists the reset's feed-through
with a small miss although the timer finds no such path, so that line is
not a real path.

Not checked here: timing after placement, hold, and the shift mode, which
the layout runs and the early sign-off judge.
