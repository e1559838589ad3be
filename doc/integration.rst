Ludwigite-QP integration
========================

``lqp_top`` is a hard macro of 725.28 x 181.44 um in ASAP7. It holds four
hardened copies of ``lqp_slice`` in a row along its south edge, the top's own
logic and two rate SRAMs in a north strip, and a supply mesh on M8 and M9. It
runs at 900 MHz on ``clk`` and carries an APB slave on ``pclk``. The chip
integration gets it as a hand-off folder for each revision. The base revision
comes first and the final revision follows with the same outline, pins, supply
grid and SRAM placement (design plan, section RTL freeze), so a chip that is
built around the base revision takes the final one without a change of its
floorplan. The behaviour at the ports is in the interface specification, and
the figures of each signed-off run are in the revision notes.

Instantiating lqp_top
---------------------

``lqp_top`` has no parameters. The tables give every port with the clock it is
timed against, its edge and its budget, which is the maximum input or output
delay of the constraints (see Clocks). A ``K`` in a name stands for the core
number, 0 to 3, and each core has a copy of those ports.

.. list-table:: Clocks, resets and test controls
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - description
   * - ``clk``
     - in
     - 1
     -
     - north
     - core clock
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - north
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - north
     - APB clock
   * - ``presetn``
     - in
     - 1
     - ``pclk``
     - north
     - APB reset, active low
   * - ``scan_en``
     - in
     - 1
     -
     - north
     - scan shift enable, 0 in functional operation
   * - ``test_mode``
     - in
     - 1
     -
     - north
     - clock gate enable and reset synchronizer bypass, 0 in functional
       operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 138
     - ``clk``, ``pclk``
     - north
     - scan chains (see Modes and test)

.. list-table:: Data ports
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - budget (ps)
     - description
   * - ``rast_valid``, ``rast_ready``
     - in, out
     - 1
     - ``clk``
     - south
     - 500
     - rasterizer word handshake
   * - ``rast_data``
     - in
     - 256
     - ``clk``
     - south
     - 500
     - four fine-quad records
   * - ``rtex_valid``, ``rtex_ready``
     - in, out
     - 1
     - ``clk``
     - south
     - 500
     - rate word handshake
   * - ``rtex_data``
     - in
     - 64
     - ``clk``
     - south
     - 500
     - one rate word
   * - ``dispK_valid``, ``dispK_data``
     - out
     - 1, 64
     - ``clk``
     - south
     - 445
     - dispatch beat to core ``K``
   * - ``dispK_credit``
     - in
     - 1
     - ``clk``
     - south
     - 445
     - credit pulse from core ``K``
   * - ``wretK_valid``, ``wretK_data``
     - in
     - 1, 40
     - ``clk``
     - south
     - 390
     - warp return from core ``K``
   * - ``wretK_ready``
     - out
     - 1
     - ``clk``
     - south
     - 390
     - warp return ready
   * - ``sselK_valid``, ``sselK_data``
     - out
     - 1, 96
     - ``clk``
     - south
     - 555
     - sample select beat for core ``K``
   * - ``sselK_ready``
     - in
     - 1
     - ``clk``
     - south
     - 555
     - sample select ready
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - north
     - 4000
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - north
     - 4000
     - byte address
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32
     - ``pclk``
     - north
     - 4000
     - write and read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - north
     - 4000
     - APB3 response

For RTL simulation the block is ``rtl/lqp_pkg.sv``, ``rtl/common/``,
``rtl/slice/`` and ``rtl/top/``, with the SRAM models in ``rtl/models/``.
The RTL has no scan path and drives ``scan_out`` to 0, because the scan flops
are put in during layout. A gate-level simulation therefore takes
``lqp_top.v`` and ``lqp_slice.v`` from the hand-off folder, the kit's cell
models and the same SRAM models.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - domain
   * - ``clk``
     - 1.111 ns (900 MHz)
     - 10 ns
     - everything but the APB registers, the four slices included
   * - ``pclk``
     - 10 ns
     - 10 ns
     - APB slave and configuration registers

``clk`` and ``pclk`` are asynchronous. Both carry 35 ps of setup and 8 ps of
hold uncertainty, and cells and nets carry 5% of OCV. Timing is signed off at
SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C), setup and hold at
each.

The configuration crosses between the two clocks inside the block, in a
four-phase handshake whose bundle is held stable while it crosses. The
constraints bound each path between the clocks to 1 ns and drop its hold
check. Note that a chip SDC that declares ``clk`` and ``pclk`` as asynchronous
clock groups removes that bound, so the chip keeps the block's exceptions
instead.

A budget counts from the mean clock arrival at the block's registers, not from
the ``clk`` pin. The hand-off constraints state this as ``-reference_pin`` on
each input and output delay, naming the register nearest that mean. The chip's
registers that talk to the block must be clocked in step with the block's
registers, so the chip's tree sees the block's insertion delay on its ``clk``
and ``pclk`` pins. That delay changes from run to run and is taken from the
hand-off netlist and parasitics. The minimum delay of each port is 0, so hold
at the pins is met as long as outside data changes no earlier than the clock
edge at the reference register. Inputs are timed as driven by
``BUFx2_ASAP7_75t_L`` and outputs with a load of 10 fF. A weaker driver or a
larger load takes time from the budget. The data ports keep these budgets in
``shift``.

For example, ``rast_data`` has a budget of 500 ps. The rasterizer's launching
register and its wires to the pins may take 500 ps of the 1,111 ps period,
counted from the block's mean register clock, and the block uses the rest less
the uncertainty.

Resets
------

Both resets are asserted asynchronously and released through a two-stage
synchronizer in the block, ``rst_n`` on ``clk`` and ``presetn`` on ``pclk``.
The valid and ready outputs of a domain, and ``apb_pready``, are 0 from the
moment its reset falls (interface specification, section Resets).

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
   * - ``rst_n``
     - 4 ``clk`` cycles
     - the ``clk`` registers, the four slices included, while the APB
       registers keep their values
   * - ``presetn``
     - 4 ``pclk`` cycles
     - the APB registers

In functional operation the chip needs no timing relation between a reset and
its clock, because the release is synchronized in the block. The
constraints bound each reset from its pin to its synchronizer to 1 ns, with no
hold check. After ``rst_n`` the block takes a fresh copy of the configuration
from the APB side, so ``rast_ready`` and ``rtex_ready`` stay 0 for up to
200 ns after release. Each ``wretK_ready`` rises on the third ``clk`` edge
after the release.

Modes and test
--------------

The constraints have two modes, and case analysis holds the test controls in
each.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - ``clk``
     - ``pclk``
   * - ``func``
     - 0
     - 0
     - 1.111 ns
     - 10 ns
   * - ``shift``
     - 1
     - 1
     - 10 ns
     - 10 ns

``test_mode`` enables the clock gates (``ICGx1_ASAP7_75t_R``) and bypasses
both reset synchronizers, so in test the tester drives the resets directly.
The reset then reaches the registers through the reset tree, bounded at 1 ns
in ``shift`` as well.

The 138 chains hold at most 300 flops each and never leave a slice. Their
order on ``scan_in`` and ``scan_out`` is fixed by the RTL.

.. list-table::
   :header-rows: 1

   * - bits
     - chains
     - clock
   * - 0 to 28
     - ``u_slice0``
     - ``clk``
   * - 29 to 57
     - ``u_slice1``
     - ``clk``
   * - 58 to 86
     - ``u_slice2``
     - ``clk``
   * - 87 to 115
     - ``u_slice3``
     - ``clk``
   * - 116 to 136
     - top, 21 chains
     - ``clk``
   * - 137
     - top, one chain
     - ``pclk``

The scan ports get a fifth of their clock's period outside the block in both
modes, 222 ps for the ``clk`` chains in ``func`` and 2 ns in ``shift`` and for
the ``pclk`` chain. In ``func`` their setup is false, because ``scan_en`` at 0
leaves the scan inputs unselected, and their hold is kept. A scan flop
stores through an inverting output, so a chain of an odd number of flops
delivers the complement of what was shifted in. Chain lengths follow from the
final netlist, which is the reference for test pattern generation.

Pin positions
-------------

The signal pins are on M5. The positions are those of the base revision's
routed layout, in ``doc/pins/lqp_top.csv`` (1,511 pins) and
``doc/pins/lqp_slice.csv`` (392 pins), which ``make pin-tables`` writes from
the routed DEFs. Each row gives a pin's place in the DEF, in um from the die's
lower left corner.

The south edge holds 1,148 pins at y = 0.144 um, 0.624 or 0.672 um apart. The
four cores' buses are interleaved a byte at a time, with each bus's control
bits beside its byte 0 (design plan, section Floorplan).

.. list-table::
   :header-rows: 1

   * - group, west to east
     - pins
     - x (um)
   * - ``rast_valid``, ``rast_ready``, ``rast_data``
     - 258
     - 1.980 to 163.596
   * - ``rtex_valid``, ``rtex_ready``, ``rtex_data``
     - 66
     - 164.220 to 205.116
   * - ``ssel0`` to ``ssel3``
     - 392
     - 205.740 to 451.644
   * - ``wret0`` to ``wret3``
     - 168
     - 452.268 to 557.244
   * - ``disp0`` to ``disp3``
     - 264
     - 557.916 to 723.276

The north edge holds 363 pins at y = 181.296 um, from x = 99.996 to
625.260 um. West to east they are ``scan_in``, ``scan_en``, ``test_mode``,
``pclk``, ``presetn``, the APB ports, ``clk``, ``rst_n`` and ``scan_out``.
The west and east edges have no pins.

Supply
------

The supply pins are the vertical M9 straps of the mesh, which run across the
core from its south to its north edge. They are 1.6 um wide, with one strap of
each net every 8.916 um, a twentieth of the slice pitch of 178.32 um, so that
each slice sees the mesh alike. Their exact places are in the hand-off GDS.
The chip feeds them from bumps above the block.

The block's static IR drop is analysed with a bump model, which
``flow/pdn/bumps.py`` turns into the feed points under ``[power]`` in
``signoff/lqp_top.common.toml``. Each rail has a bump every 50 um in x and y,
``VDD`` from (25, 25) um and ``VSS`` from (50, 50) um. A bump is a 16 um pad
that feeds the M9 straps of its net under it every 2 um along them. The drop
then counts from the bumps down, and a chip with sparser bumps over the block
needs the analysis again.

Each rail may drop 3% from the bumps to the cells at TT in ``func``. The
design plan splits that as 0.5% inside the slice, which is fed over the whole
length of its M6 straps, and 2.5% in the top's mesh down to the slice pins.
Sign-off holds each level to its share, and we add both levels' drops on each
rail in a check against 3%. The base top's analysis counts each slice as a block of
94 mW, which is the slice's sign-off power with 8% more for the final
revision's logic, and each rate SRAM at 5 mW. The final top's analysis counts
each slice at the power of the final slice's own sign-off run.

Hand-off views
--------------

``make handoff`` writes the hand-off of the base revision's layouts in
``build/layout`` into ``build/handoff/base``, and ``make handoff-final`` writes
the final revision's, from ``build/layout_final``, into
``build/handoff/final`` (``make handoff-both`` writes both). Each target reads
the final databases as they stand and fails on a missing one. It never starts
a layout run.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - for
   * - ``lqp_top.gds``
     - the top with the four slices merged
     - layout
   * - ``lqp_slice.gds``
     - the slice alone
     - layout
   * - ``lqp_slice.lef``
     - the slice's abstract
     - placement and routing at the top
   * - ``lqp_slice_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - the slice's timing model
     - SS, TT and FF
   * - ``lqp_top.v``, ``lqp_slice.v``
     - the final netlists, scan chains included
     - simulation, equivalence, timing
   * - ``lqp_top_slow.spef`` and so on, ``lqp_slice_slow.spef`` and so on
     - parasitics of each level's own nets
     - SS, TT and FF
   * - ``lqp_top_func.sdc``, ``lqp_top_shift.sdc``
     - the top's constraints
     - each mode, all three corners
   * - ``lqp_slice_func.sdc``, ``lqp_slice_shift.sdc``
     - the slice's constraints
     - each mode, all three corners
   * - ``manifest.txt``
     - each file with its size and sha256, and notes
     -

The ASAP7 kit has one set of extraction rules and none for a corner. Each
level is therefore extracted once, and the slow, typical and fast SPEF of a
level are the same file, as their sums in the manifest show.

Each SDC is written from the project's constraints on the final layout, so it
stands alone and reads no other file. The make target checks that it names no
path under ``/opt``, that it sources nothing, and that it reads back on the
final netlist with no warning at each corner alone. Its times are in ps and
its loads in fF, the units of the kit's cell libraries, and it sets no units,
so a session reads a cell library first. The SRAM views are in ns and must not
come first. The top's constraints also hold the block's internal exceptions,
such as the case analysis on the reserved bits 95:68 of each slice's
``ssel_data`` and the bounds between the clocks, which the chip's constraints
must keep.

To time the block flat, we link ``lqp_top.v`` and ``lqp_slice.v``, read
``lqp_top_CORNER.spef`` for the top and ``lqp_slice_CORNER.spef`` into each of
``u_slice0`` to ``u_slice3`` (``read_spef -path``), and read only the top's
SDC, because the slice pins are no longer ports. The top's SDC gives the 10%
derate to the rate SRAMs alone, so the slices' SRAMs take the same derate by
hand in that session.

The three SRAM types (``fakeram7_64x256``, ``fakeregfile_128x64`` and
``fakeram_256x64``) come with no layout. Their cells in both GDS files are
empty, and the chip replaces them with the SRAM layouts, which must match
their LEF views.

Estimates
---------

The SRAMs have typical Liberty views only. Their instances carry a 10%
derate in place of 5% at each corner, and any figure that rests on them is
an estimate: timing through an SRAM at SS and FF, the slice's timing models
at those corners, and the SRAM power of 218 mW (design plan, section Power).

A figure of the top that rests on the slice's abstract or timing model rather
than on its layout is an estimate too. That holds for the top's timing against
the slice's Liberty views, and for its IR drop with each slice as a 94 mW block
fed at its pins, so also for the sum of both levels' drops. Flat timing with
both netlists and both levels' parasitics replaces the first of these.
