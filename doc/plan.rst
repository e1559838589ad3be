Ludwigite-QP design plan
========================

Ludwigite-QP sits in a pixel front end between the rasterizer and four shader
cores. It takes four fine quads a cycle, looks up each tile's variable shading
rate, builds coarse quads and packs them into 32-lane warps. When a warp comes
back from its core, the block expands each lane into per-sample lane selects
for the blend unit. It is built in ASAP7 at 900 MHz as a top level with four
identical hardened slices, one per core.

This document is the specification of the block's structure, clocking and
floorplan. What is seen at the ports and registers, and the rules that order
outputs, are in the interface specification.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - copies
     - SRAMs
   * - slice
     - ``lqp_slice``
     - 4 (``u_slice0`` to ``u_slice3``)
     - 4 x ``fakeregfile_128x64`` (partial quads), 4 x ``fakeram7_64x256``
       (write-back map)
   * - top
     - ``lqp_top``
     - 1
     - 2 x ``fakeram_256x64`` (rate ring)

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - domain
   * - ``clk``
     - 1.111 ns
     - 10 ns
     - everything but the APB registers
   * - ``pclk``
     - 10 ns
     - 10 ns
     - APB slave and configuration registers

``pclk`` is asynchronous to ``clk``. The slice sees ``clk`` alone. In ``shift``
the case analysis holds ``scan_en`` and ``test_mode`` at 1, and in ``func`` at
0. Each reset is asserted asynchronously and released through a two-stage
synchronizer in the top, which ``test_mode`` bypasses. ASAP7's scan flops have
no asynchronous reset, so every other flop takes a synchronous reset from its
domain's synchronizer, and each handshake output is gated by the synchronized
reset, which falls with the reset pin.

Data flow
---------

Top
~~~

``lqp_rast_in`` registers the 256-bit rasterizer word next to its pins and
holds it while the rate unit lacks a rate word for one of its tile starts or a
slice FIFO lacks room. ``lqp_rate_unit`` keeps a ring of 512 rate words across
its two ``fakeram_256x64`` banks (even and odd ring addresses) and a prefetch
queue of four words filled from both banks, so up to four tile starts can be
served in one cycle. Each slice has a current rate word, taken at its tile
start. For each of the four quads of a word the unit picks the texel, applies
the draw's two combiner ops and the clamp, and writes the combined rate and
the draw's sample count into the record. ``lqp_distributor`` steers the quads
to one 8-entry FIFO per slice, which takes up to four writes a cycle in slot
order, and a register stage above each slice drives its ``fq_*`` port.

``lqp_apb_regs`` holds the draw table and the control registers on ``pclk``.
``lqp_cfg_cdc`` copies the whole configuration to ``clk`` in a four-phase
request and acknowledge loop that runs all the time, and carries the selected
counter, ``DRAW_BUSY`` and ``CFG_LIVE`` back on the acknowledge. Because the
loop never stops, a reset of either side alone heals itself within one round,
and the ``clk`` side gets its configuration back after ``rst_n`` with no APB
write. An APB write completes after a round that started after the write, so
software sees completion only once ``clk`` uses the value.

Slice
~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - unit
     - work
   * - F0
     - ``lqp_slice_in``
     - input register and 2-entry skid buffer
   * - F1
     - ``lqp_coarsen``
     - coarse origin, entry number, lane map and lane coverage; partial-quad
       read
   * - F2
     - ``lqp_pq_buffer``
     - SRAM data, forwarding from F2 and F3, overlap, conflict and completion
       decisions
   * - F3
     - ``lqp_pq_buffer``
     - write back; finished coarse quads enter the 4-entry packer queue
   * - P0
     - ``lqp_packer``
     - slot choice, draw, rate and tile match, overlap closes, close decision,
       map-row pointer update
   * - P1
     - ``lqp_packer``
     - lane footprint and dispatch record into the open warp's staging set
   * - D
     - ``lqp_dispatch``
     - one-warp buffer, eight beats against credits
   * - R0 to R3
     - ``lqp_expander``
     - return register and map read, map data, expansion, ``ssel`` register

A 1x1 quad is a whole coarse quad, so it never touches the partial-quad
buffer. It still passes F1 to F3 as plain pipeline registers, which keeps it
behind any older coarse quad that the buffer emits and keeps the ordering rule
simple. The partial-quad buffer has one entry per coarse quad of the current
tile, numbered as the rate texel times 8 plus the coarse quad's place in the
texel. A texel of 8x8 pixels holds at most eight coarse quads (at 2x1 and
1x2), and a primitive has one rate inside a texel, so one primitive's entries
never alias. Each of the four ``fakeregfile_128x64`` macros holds one lane:
16 bits of coverage and the lane's 10-bit primitive. Valid bits and each
entry's draw and rate are flops. The read is one cycle ahead of the write, so
F2 forwards from the writes in F2 and F3 when consecutive quads hit one entry.

The packer keeps ``OPEN_WARPS`` open warps. Its P0 loop must take a quad every
cycle, so everything that depends only on the incoming quad is computed a
stage earlier from the packer queue head, and the loop's state is one-hot set
matches, slot counts and a registered next free row. A closing warp writes
its 1024-bit map row and hands its eight beats to the dispatch buffer in the
same cycle, so its staging set is free at once and, at 1x1, a warp leaves
every 8 cycles at every ``OPEN_WARPS`` value.

The map is single-ported. A write happens only when a warp closes, which
needs the one-warp dispatch buffer free, so writes are at least 8 cycles
apart. The write goes first and a return's read waits at most one cycle, so
the 4-cycle return path keeps within the 5-cycle bound.

Main sizes
----------

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - partial-quad entries
     - 128
     - 16 texels of 8x8 pixels in a 32x32 tile, times at most 8 coarse
       quads a texel
   * - lane word
     - 26 of 64 bits
     - 16 coverage bits (at most 16 samples a coarse pixel after the clamp)
       and a 10-bit primitive
   * - map rows
     - 64
     - the 6-bit warp number; warps in flight per core
   * - map row
     - 1024 bits
     - 8 slots of 128 bits: four 16-bit lane coverages, position, draw, rate
       and sample count
   * - rate ring
     - 512 words
     - two 256-word banks, so the rate source can run 512 tiles ahead
   * - slice FIFO
     - 8 fine quads
     - covers the two-cycle stop of the input stage and the slice's skid
       buffer
   * - dispatch beats
     - 8 a warp
     - one coarse quad a beat; a warp leaves every 8 cycles at 1x1, so
       dispatch bandwidth matches the packer exactly
   * - select beats
     - one a fine quad
     - one fine quad a cycle comes in, one select beat a cycle goes out

Sizing
------

``OPEN_WARPS`` was set after the first synthesis of the slice, at the SS
corner with registers kept (see the synthesis run record).

.. list-table::
   :header-rows: 1

   * - ``OPEN_WARPS``
     - cells
     - flops
   * - 1
     - 21,672
     - 5,742
   * - 2
     - 23,908
     - 7,070
   * - 3
     - 27,047
     - 8,399

Two open warps bring the slice nearest the planned 24,000 cells, so
``OPEN_WARPS`` is 2. The slice then has 29 scan chains (7,070 flops over 250,
rounded up).

The top's own logic came out at about 18,600 cells and 5,470 flops, against
the planned 14,000. Most of the difference is storage that the function needs:
the four 8-entry slice FIFOs (2,048 flops), the rasterizer word's input stage
and the register stage after its climb to the north strip (about 1,000 flops),
and a two-entry output stage above each slice. The planned size of the top is
therefore corrected to about 19,000 cells, which stays inside the
specification's ceiling of 28,000. With 5,470 flops the top has 22 chains of
its own, 21 on ``clk`` and one on ``pclk``.

Layout adds the clock trees, repair buffers and above all hold buffers. The
routed slice holds 32,874 standard cells (fill, decap and taps left out) and
the routed top 37,186 of its own, 168,682 in all against the specification's
about 110,000, and the final revision's slice holds 33,950 (172,988 in all).
A slice has 5,893 hold buffers, of which 3,366 end at scan ``SI`` pins and
1,333 at SRAM inputs, and the top has 8,955, of which 4,990 end at scan ``SI``
pins. The scan connections run from flop to flop with no logic between, so at
FF they need buffers wherever the capturing flop's clock comes late. The
placed size is a miss.

Timing budgets
--------------

The period is 1,111 ps with 35 ps of setup uncertainty and 5% OCV on cells
and nets. The SRAMs have typical views only, so their instances carry a 10%
derate, and their 218 ps clock-to-output reads about 240 ps. That leaves F2
about 700 ps after the SRAM data for forwarding and the decisions.

A slice output register reaches its pin within 180 ps, and a slice input
reaches its first register within 180 ps. The output share is that large
because the scan flop's inverted output, the polarity inverter, the reset gate
and the port buffer alone took 174 ps at the first placement. The top gets the
rest of each port path, less 5% for OCV.

.. list-table::
   :header-rows: 1

   * - top port
     - direction
     - available
     - slice share
     - top share
   * - ``ssel*_data``, ``ssel*_valid``
     - out
     - 1111 - 35 - 555 = 521 ps
     - 180
     - 310
   * - ``ssel*_ready``
     - in
     - 521 ps
     - 180
     - 290
   * - ``disp*_data``, ``disp*_valid``
     - out
     - 631 ps
     - 180
     - 420
   * - ``disp*_credit``
     - in
     - 631 ps
     - 180
     - 390
   * - ``wret*_data``, ``wret*_valid``
     - in
     - 686 ps
     - 180
     - 460
   * - ``wret*_ready``
     - out
     - 686 ps
     - 180
     - 470

The worst ``ssel`` wire, from ``u_slice3`` to the west end of the select pins,
is about 450 um, or about 210 ps repeated on M4 or M6 at SS, within the 310 ps
share. The top's clock tree brings each slice's ``clk`` pin in early by the
slice's own insertion delay, so that registers on both sides of the boundary
see the same mean arrival. Flat timing across the levels is the closing check.

SRAM inputs need about 50 ps of hold at every corner. To keep most of the hold
buffers away from the 1,632 SRAM inputs of a slice, whose pins fill every M4
track, the SRAM clock pins are clocked ahead of the registers around them. In
the routed slice the lead is 19 to 40 ps at SS and 12 to 30 ps at FF. Their
address and write data have hundreds of picoseconds of setup slack, and F2
gains the same lead. The lead covers only part of the hold at FF, so hold
repair still places 1,333 buffers whose chains end at SRAM inputs (1,965 in
the final revision's slice).

Scan and test
-------------

The design has full scan and clock gating. Clock gates are
``ICGx1_ASAP7_75t_R`` behind ``lqp_clock_gate``, with the test enable on
``test_mode``. Chains hold at most 300 flops and never leave a slice. The
chain count of each level is its flop count over 250, rounded up, which leaves
room for the final revision's extra flops behind the same frozen scan pins.
The counts are set by the base revision (29 chains in each slice, 22 of the
top's own) and freeze with its pins, so the final revision keeps them and may
hold up to 8,700 flops in a slice before a chain passes 300.
The top's ``scan_in`` and ``scan_out`` carry the four slices' chains, then the
top's own ``clk`` chains and its ``pclk`` chain, so shift needs no lockup
latch. The reset synchronizers' flops keep their asynchronous clear and stay
out of the chains.

In ``func`` the slice's ``scan_in`` and ``scan_out`` ports are false for setup.
This follows from the scan flop's function, which stores ``SE ? SI : D``.
The case analysis holds ``scan_en``, which drives every ``SE`` pin, at 0, so
no value on an ``SI`` pin can reach a flop, and ``scan_out`` feeds only the
top's ``scan_out`` port, which is sampled while the chains shift. The
``shift`` mode times both at 10 ns, and hold stays timed in both modes.

Floorplan
---------

The top is 725.28 x 181.44 um (4.00:1). The four slices sit in a row along the
south edge, ``u_slice0`` to ``u_slice3`` west to east, with channels of at most
12 um. A routing strip about 22 um high runs between the slice row and the
south edge. Over the slices the top routes on M7 alone, which is vertical, so
every east-west crossing of the slice buses happens in that strip on M4 and M6,
with repeaters in its rows. A north strip about 50 um high holds the top logic
and the two rate SRAMs, with their pins facing the logic. The distributor sits
at its centre, and each slice's ``fq_*`` register stage above its slice. The
rasterizer word and the rate texels are registered in the south strip next to
their pins at the west end, then climb straight up over ``u_slice0`` on M7 and
run east in the north strip, so the south strip carries only the slice buses.

South pins, west to east, follow the pixel hub's order: ``rast_*`` and
``rtex_*``, then ``ssel*``, ``wret*`` and ``disp*``. Within each of the last
three groups the four cores' buses are interleaved a byte at a time (core 0
byte 0, core 1 byte 0, core 2 byte 0, core 3 byte 0, core 0 byte 1 and so on),
with each bus's control bits beside its byte 0. Pins sit on M5 at a uniform
pitch. APB, clocks, resets and scan sit on the north edge.

The slice is 166.32 x 109.08 um. The four map SRAMs stand in two stacks of two
against the west and east edges, mirrored so that their pins face the centre.
The four partial-quad SRAMs stand in the centre of the north half, two facing
two. The packer and the staging registers sit between the map stacks, and the
expander at the south centre next to the ``wret_*`` and ``ssel_*`` pins.
Inputs enter on the north edge and ``disp_*``, ``wret_*`` and ``ssel_*`` leave
on the south edge. Slices route M1 to M6 and the top M1 to M7.

Power
-----

The slice has M1 and M2 rails and M5 and M6 straps, with its supply pins on
M6. The top has a mesh on M8 and M9 that reaches the slices' M6 pins and its
own M5 and M6 straps through via stacks. For IR drop, supply bumps sit 50 um
apart for each rail, each a 16 um pad fed as points along the M9 straps under
it. The SRAMs draw 218 mW (9 mW for each ``fakeram7_64x256``, 4 mW for each
``fakeregfile_128x64`` and 5 mW for each ``fakeram_256x64``). With about
80 mW of logic the die averages about 2.5 W/mm2, but the slice row carries
about 280 mW on 676 x 100 um, or 4.1 W/mm2. The 3% static drop is split as
0.5% in the slice, which is fed over its whole M6 straps, and 2.5% at the top,
so the M8 and M9 straps over the slice row are twice the stock density. The
grid freezes with the base revision, so it is sized for the final revision's
power.

RTL freeze
----------

The RTL of the base revision is frozen. The layout runs of the first full
pass called for no RTL change: the one we tried, a clock gate for every 32
bits of the rasterizer's pin registers, made the input stage's clock worse
and was not kept (see the run record of the outline and the routed top).
From here an RTL change needs a reason from a report, a review or a failing
test.

The outline follows from the routed slice. In the trial outline of
166.32 x 102.6 um the slice stood at 55.2% after the clock tree, hold repair
and the ECO, and 5,534 hold buffers account for most of the rise from 49.7%
at placement. Six more rows (6.48 um) give 50.0% on the routed slice, which
leaves room for the final revision's 8% more logic at about 54%.

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - core (um)
     - utilization
   * - ``lqp_slice``
     - 166.32 x 109.08
     - 1.08 inside each edge
     - 50.0% routed, with the tree and repairs, fill left out
   * - ``lqp_top``
     - 725.28 x 181.44 (4.00:1)
     - 1.08 inside each edge
     - slices 12 um apart, south strip 22.14 um, north strip 50.22 um

The top's width is four slices, three 12 um channels and a 12 um margin at
each end. Its height is the south strip, a slice and the north strip. The
base revision's pin positions are recorded in ``doc/pins/lqp_slice.csv``
(392 signal pins on M5) and ``doc/pins/lqp_top.csv`` (1,511 signal pins),
which ``make pin-tables`` writes from the routed DEFs. The final revision
keeps both tables, the outlines, the slice placement, the power grid and the
SRAM placement.

Final revision
--------------

The final revision adds the cross-primitive merge. A coarse quad from another
primitive of the same draw, at the same rate and position, merges into an
open partial quad whose lanes it does not overlap, and replaces that quad's
helper lanes. The dispatch beat already carries a primitive for each lane, so
up to four primitives can share a quad. A primitive's fine quads can reach an
entry over several cycles, so a merge can meet an overlap after it has taken
some lanes. In that case the lanes of the other primitives leave as a quad of
their own, and the arriving primitive keeps all its lanes together in the
entry. A full entry that holds several primitives waits until another
primitive hits it or the tile ends, so that a later part of its last
primitive still finds it. It adds a compare and merge to F2, a merge
counter (code 9) and the enable bit ``MERGE_EN``. The outlines, slice
placement, pins, power grid and SRAM placement stay as the base revision
leaves them.

The compare and merge sit in F2, on the word that the forwarding mux already
selects. For each lane, an OR of its 16 coverage bits and a compare of its
10-bit primitive with the arriving one give the other lanes. Against the
arriving quad's lane mask, which F1 registers, they give the overlap. With
``MERGE_EN`` and the draw and rate match, these bits choose between the base
revision's add and displace and the new merge and split, and they pick each
lane's write word: the arriving primitive with the combined coverage (its
own lanes and the helper lanes on an add or a merge), the old lane unchanged,
or the arriving primitive with the fine quad's own coverage of that lane,
empty where it covers none (on opening, a displace and a split). The SRAM path is
the late one, so the lane compares are made on the SRAM data and on both
forwarded words side by side, and the forwarding select picks the four result
bits. That keeps the 10-bit compares off the path behind the forwarding mux.
The read-modify-write path gains a primitive for each lane. In the base
revision every lane was written with the arriving primitive, so only lane 0's
was compared. Now the F3 data register is built lane by lane, and the writes
forwarded from F3 and from the write before it carry each lane's own
primitive, which the next quad's compare needs when it hits the same entry a
cycle later. A split pushes one quad and writes the entry in the same cycle,
as a displace does, so the stall of F2 still comes from flops. An entry that a
split leaves full is held instead of taking a second push. The packer queue
already carries four lane primitives, and helper lanes take the primitive of
the lowest covered lane at the queue's output, outside F2. ``cfg_merge_en`` is
registered at the slice input and read by F2, and the merge pulse reaches
counter 9 through the same event register as the other counters.
