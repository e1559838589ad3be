Ludwigite-QP interface
======================

This document gives what is seen at every port and register of ``lqp_top`` and
``lqp_slice``, fully enough to build a testbench from it. Bit 0 is the least
significant bit of every field. A field marked *reserved* is driven as 0 and
ignored on input.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - level
     - description
   * - ``clk``
     - both
     - core clock, 900 MHz (1.111 ns); 100 MHz in scan shift
   * - ``rst_n``
     - both
     - core reset, active low; at the top asserted asynchronously and
       released through a two-stage synchronizer on ``clk``; the slice gets
       the synchronized reset on its own ``rst_n``
   * - ``pclk``
     - top
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - top
     - APB reset, active low, asserted asynchronously and released through a
       two-stage synchronizer on ``pclk``

Every port handshake is valid/ready unless noted: a transfer completes on a
rising edge of ``clk`` at which both valid and ready are 1. A sender keeps
valid and data stable until the transfer completes.

Resets
~~~~~~

Each reset is asserted asynchronously into the port handshakes. Every
``*_valid`` and ``*_ready`` output of a domain, and ``apb_pready``, is 0 from
the moment that its domain's reset input falls, so no transfer completes on
the first edge after a reset starts. Inside, the flops take a synchronous reset
from the synchronized reset, which is why the minimum lengths below count
edges of the domain's own clock.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it does
   * - ``rst_n`` alone
     - 4 ``clk`` cycles
     - Clears every ``clk`` register: the rasterizer and rate inputs, the rate
       ring, the distributor FIFOs, all four slices (partial-quad entries,
       open warps, map rows, credits in use, expander) and the ``clk`` copy of
       the configuration. The APB registers keep their values. After release
       the ``clk`` side waits for a fresh copy of the whole configuration from
       the handshake (at most 200 ns), and ``rast_ready`` and ``rtex_ready``
       stay 0 until it has landed. Quads for each slice are then dropped up
       to that slice's first ``tile_first`` quad. The slices leave reset on
       the second ``clk`` edge after ``rst_n`` rises, and each
       ``wretK_ready`` rises on the third.
   * - ``presetn`` alone
     - 4 ``pclk`` cycles
     - Returns every APB register to its reset value. An APB transfer in
       progress is lost. The new values reach ``clk`` through the handshake,
       and ``apb_pready`` stays 0 until the first handshake after release has
       completed.
   * - both
     - the longer of the two
     - As both rows above.

The shader cores, the rasterizer and the rate source share ``rst_n`` with the
block. A core reset together with the block discards its partial and
in-flight warps and its credit state, so no return or credit pulse for a warp
dispatched before the reset reaches the block after it. The rasterizer and the
rate source restart at a tile start, and the rate source restarts its stream
at the rate word of that tile.

Top-level ports
---------------

Every port is timed against ``clk`` except the APB group (``pclk``). Wide
interfaces sit on the south edge, and APB, clocks, resets and scan on the
north edge.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``rast_valid``, ``rast_ready``
     - in, out
     - 1
     - rasterizer word handshake
   * - ``rast_data``
     - in
     - 256
     - four fine-quad records, slot ``s`` in bits ``64*s+63:64*s``
   * - ``rtex_valid``, ``rtex_ready``
     - in, out
     - 1
     - rate word handshake
   * - ``rtex_data``
     - in
     - 64
     - one rate word, texel ``t`` in bits ``4*t+3:4*t``
   * - ``dispK_valid``
     - out
     - 1
     - dispatch beat valid for core ``K`` (0 to 3); no ready
   * - ``dispK_data``
     - out
     - 64
     - dispatch beat
   * - ``dispK_credit``
     - in
     - 1
     - one-cycle pulse: core ``K`` frees the room of one warp
   * - ``wretK_valid``, ``wretK_ready``
     - in, out
     - 1
     - warp return handshake
   * - ``wretK_data``
     - in
     - 40
     - warp return record
   * - ``sselK_valid``, ``sselK_ready``
     - out, in
     - 1
     - sample select handshake
   * - ``sselK_data``
     - out
     - 96
     - sample select beat
   * - ``apb_*``
     - 
     - 
     - APB3 slave on ``pclk``, 12-bit byte address, 32-bit data
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan shift enable, and test mode for clock gates and reset bypass;
       both 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - chains
     - scan chains: each slice's chains in slice order, then the top's own

Fine-quad record
~~~~~~~~~~~~~~~~

A fine quad is a 2x2 block of pixels with up to 4 samples a pixel. A tile is
32x32 pixels, or 16x16 fine quads. Pixel ``p`` of a fine quad is
``py*2 + px``, and coverage bit ``p*4 + s`` is sample ``s`` of pixel ``p``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 0
     - ``valid``
     - the slot carries a quad
   * - 1
     - ``tile_first``
     - first quad of a tile
   * - 2
     - ``tile_last``
     - last quad of a tile (may be the same quad as ``tile_first``)
   * - 5:3
     - ``draw``
     - draw-table entry
   * - 9:6
     - ``rate``
     - primitive shading rate (see below)
   * - 19:10
     - ``prim``
     - primitive number; unique among the primitives of one tile
   * - 26:20
     - ``tile_x``
     - tile column
   * - 33:27
     - ``tile_y``
     - tile row
   * - 37:34
     - ``qx``
     - fine-quad column within the tile
   * - 41:38
     - ``qy``
     - fine-quad row within the tile
   * - 57:42
     - ``cover``
     - sample coverage; bits of samples beyond the draw's sample count are
       ignored
   * - 63:58
     - reserved
     - 

The rasterizer sends each tile's quads primitive by primitive. Every quad of
one tile goes to one slice, ``slice = {tile_y[0], tile_x[0]}``, and the quads
of a tile lie between its ``tile_first`` and ``tile_last`` quads in the order
of slots (0 first) and words. Tiles of one slice do not overlap in time; tiles
of different slices may. A quad with no coverage of an enabled sample is
accepted and dropped. The slots of one word are independent: a word may carry
any mix of valid and empty slots.

Shading rate and combiner
~~~~~~~~~~~~~~~~~~~~~~~~~

A rate is four bits, ``{y_log2[1:0], x_log2[1:0]}``; each axis is 1, 2 or 4
pixels, and a field of 3 acts as 2. The rate of a fine quad is found in this
order:

1. ``r0 = op0(pipeline rate of the draw, primitive rate)``
2. ``r1 = op1(r0, texel rate)``, where the texel is the rate word's texel
   ``{qy[3:2], qx[3:2]}`` of the quad's tile (a texel covers 8x8 pixels)
3. clamp: an axis of 4 opposite an axis of 1 becomes 2; then, while the coarse
   pixel holds more than 16 samples (``x_log2 + y_log2 + samples_log2 > 4``),
   the larger axis is halved, x on a tie.

.. list-table::
   :header-rows: 1

   * - op code
     - name
     - result ``op(a, b)``, per axis
   * - 0
     - keep
     - ``a``
   * - 1
     - replace
     - ``b``
   * - 2
     - min
     - ``min(a, b)``
   * - 3
     - max
     - ``max(a, b)``
   * - 4
     - mul
     - ``min(a + b, 2)`` in log2 units
   * - 5 to 7
     - keep
     - as 0

For example a pipeline rate of 2x2 with op0 mul, a primitive rate of 1x2 and
op1 min with a texel of 4x4 gives ``r0 = 2x4``, ``r1 = 2x4``; at 4 samples the
clamp halves y (16 samples allowed, 32 held) to 2x2.

Rate words
~~~~~~~~~~

The rate source sends one 64-bit word for each tile, in the order in which the
rasterizer starts tiles: the order of ``tile_first`` quads by word and then by
slot. Texel ``t = ty*4 + tx`` (``tx = qx[3:2]``, ``ty = qy[3:2]``) sits in bits
``4*t+3:4*t``. The block takes at least 512 words ahead of the rasterizer, so
the rate source may run that far ahead. A tile start takes its word from the
queue; ``rast_ready`` stays 0 while the word in the input stage starts more
tiles than the rate words held.

Dispatch beat
~~~~~~~~~~~~~

A warp is 32 lanes: eight coarse quads of four lanes each. It leaves as exactly
eight beats on consecutive cycles, beat ``k`` carrying quad slot ``k``, when
the core has room for it. A slot that holds no quad is sent with a lane mask of
0. Lane ``l`` of slot ``k`` is warp lane ``4*k + l``; within a coarse quad,
lane ``l`` is the coarse pixel ``(l[0], l[1])`` (x, y). Every quad of a warp
belongs to one draw, one rate and one tile.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 0
     - ``first``
     - beat 0 of a warp
   * - 6:1
     - ``warp``
     - warp number (the map row), the same on all eight beats
   * - 10:7
     - ``lanes``
     - lanes that hold coverage; the other lanes of a present quad are helper
       lanes
   * - 14:11
     - ``qx``
     - fine-quad column of the coarse quad's top-left fine quad
   * - 18:15
     - ``qy``
     - fine-quad row of the same
   * - 58:19
     - ``prim``
     - four 10-bit primitive numbers, lane ``l`` in bits ``19+10*l+9:19+10*l``;
       a helper lane carries the primitive of the lowest covered lane
   * - 63:59
     - ``header``
     - five bits of the warp header on each of beats 0 to 4, beat 0 first and
       least significant: ``draw[2:0]``, ``rate[3:0]``, ``tile_x[6:0]``,
       ``tile_y[6:0]``, then 4 reserved bits; 0 on beats 5 to 7

Every covered sample of an accepted fine quad appears in exactly one
dispatched lane. Each core starts with no warp outstanding. The block sends a
warp only while fewer than ``CREDITS`` warps sent to that core are still
without a ``dispK_credit`` pulse. In the base revision, and in the final
revision while ``MERGE_EN`` has been 0 since the last ``rst_n``, a coarse
quad holds one primitive, so all four ``prim`` fields of a present quad are
equal. After a merge (see Cross-primitive merge) a quad can hold up to four
primitives, one for each lane, and each covered lane carries its own. An
entry merged before ``MERGE_EN`` returns to 0 still leaves with all its
primitives.

Warp return
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 5:0
     - ``warp``
     - warp number, as dispatched
   * - 37:6
     - ``lanes``
     - lanes whose results are written; a lane outside it writes no sample
   * - 38
     - ``discard``
     - the whole warp writes nothing; its row is freed with no select beat
   * - 39
     - reserved
     - 

A core returns each dispatched warp once, and returns warps in the order in
which it received them. That order is what keeps overlapping primitives in
order at the blend unit (see Ordering).

Sample select beat
~~~~~~~~~~~~~~~~~~

On a return the slice sends one beat for each fine quad that the warp covers
and that keeps at least one written sample. Beats of one warp leave in slot
order, and within a slot in row-major order of the coarse quad's fine quads.
Warps leave in return order.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 0
     - ``last``
     - last beat of the warp
   * - 6:1
     - ``warp``
     - warp number
   * - 9:7
     - ``draw``
     - draw
   * - 16:10
     - ``tile_x``
     - tile column
   * - 23:17
     - ``tile_y``
     - tile row
   * - 27:24
     - ``qx``
     - fine-quad column
   * - 31:28
     - ``qy``
     - fine-quad row
   * - 47:32
     - ``samples``
     - samples written, bit ``p*4 + s`` as in the coverage field
   * - 67:48
     - ``lane``
     - for each pixel ``p``, the 5-bit warp lane whose result it takes, in bits
       ``48+5*p+4:48+5*p``; 0 for a pixel with no written sample
   * - 95:68
     - reserved
     - 

A warp that keeps no written sample (``discard``, an empty lane mask, or lanes
that cover nothing) sends no beat. The first beat of a return leaves at most 5
cycles after the return is accepted, when ``sselK_ready`` is 1 and no other
warp of that slice is being expanded. A return that sends no beat is not a
warp being expanded.

APB registers
-------------

APB3 on ``pclk``: ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
``apb_paddr[11:0]``, ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``,
``apb_pready``, ``apb_pslverr``. Addresses are byte addresses of 32-bit
registers; bits 1:0 are ignored. A write completes (``apb_pready`` 1) only
when the ``clk`` side is using the new value, so a quad that the rasterizer
sends after the completion sees it. A read of ``STAT_VALUE`` completes once a
fresh snapshot has crossed. Other reads complete in the access phase's first
cycle. An address that is not in the table completes with ``apb_pslverr`` 1,
reads 0 and writes nothing; so does a write to a read-only register.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4C515001
     - block identity and revision
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``FLUSH`` (write 1: every slice emits its buffered entries,
       those of the quads sent before the write included, and closes its open
       warps once; reads 0); bit 1 ``MERGE_EN`` (final
       revision: 1 enables the cross-primitive merge; no effect in the base
       revision)
   * - 0x008
     - ``CREDITS``
     - RW
     - 4
     - bits 3:0, warps that a core can hold; 0 holds every dispatch
   * - 0x00C
     - ``TIMEOUT``
     - RW
     - 32
     - bits 7:0, idle cycles after which an open warp closes; 0 acts as 1 and
       reads back as 0
   * - 0x010
     - ``STAT_SEL``
     - RW
     - 0
     - bits 3:0 counter code, bits 5:4 slice
   * - 0x014
     - ``STAT_VALUE``
     - RO
     - 0
     - the selected counter; a read in progress when ``rst_n`` falls returns
       an undefined value
   * - 0x018
     - ``STATUS``
     - RO
     - 0
     - bits 7:0 ``DRAW_BUSY``: draw ``d`` has quads in the block or warps in
       a core; bit 8 ``CFG_LIVE``: the ``clk`` side holds a configuration.
       A snapshot from the last completed round of the configuration
       handshake. Rounds stop while ``rst_n`` is low, but a round that is
       ending when ``rst_n`` falls can still complete with both fields at 0,
       so STATUS follows a core reset from the first round after its release
   * - 0x100 + 4*d
     - ``DRAW[d]``
     - RW
     - 0
     - bits 3:0 pipeline rate, bits 6:4 op0, bits 10:8 op1, bits 13:12
       ``samples_log2``; in the pipeline rate and ``samples_log2`` a field of 3
       acts as 2 and reads back as written

Counters
~~~~~~~~

Each slice has 32-bit wrapping counters, cleared by ``rst_n``.

.. list-table::
   :header-rows: 1

   * - code
     - counter
   * - 0
     - fine quads that reach the slice, those without coverage included; the
       quads dropped after ``rst_n`` up to the slice's first ``tile_first`` are
       not counted
   * - 1
     - coarse quads packed
   * - 2
     - warps dispatched
   * - 3
     - warps dispatched partial (fewer than eight quads)
   * - 4
     - warps closed by timeout, when no other rule (full, overlap, eviction,
       tile end or ``FLUSH``) closes the warp in that cycle
   * - 5
     - covered lanes dispatched
   * - 6
     - warps returned
   * - 7
     - sample select beats
   * - 8
     - cycles with a fine quad offered and not accepted
   * - 9
     - fine quads merged (final revision): one count for each fine quad whose
       coverage is written into an entry that holds a covered lane of another
       primitive; 0 in the base revision, and it does not move while
       ``MERGE_EN`` is 0
   * - 10 to 15
     - read 0

Configuration timing
~~~~~~~~~~~~~~~~~~~~

Software reprograms ``DRAW[d]`` only while ``DRAW_BUSY[d]`` reads 0.
``DRAW_BUSY[d]`` is 1 from the edge at which the block accepts a quad of draw
``d`` until no quad of the draw is left in the block, in the top's queues, a
slice's input stages, a partial-quad entry or an open warp, and every warp of
the draw has returned and sent its last select beat. ``STATUS`` holds the
snapshot of the last completed handshake round, so once the rasterizer has sent
the draw's last quad the driver reads ``STAT_VALUE``, which completes with a
snapshot taken after the read began, and then reads ``STATUS``.

A quad can wait in a partial-quad buffer until its tile ends, so a driver that
reuses an entry mid-tile first writes ``FLUSH``. Each slice walks its buffer
once every quad that the rasterizer sent before the write began has entered
it, however long dispatch is held, so those quads leave with the walk and
``DRAW_BUSY[d]`` falls once their warps have returned. Quads sent later may
leave with the walk or after it. ``CREDITS``, ``TIMEOUT`` and ``MERGE_EN`` may
be written at any time and act from the cycle in which the ``clk`` side takes
them.

Processing rules
----------------

These rules fix the order of outputs where requests meet.

Partial quads
~~~~~~~~~~~~~

A coarse quad is 2x2 coarse pixels. At a rate of ``X x Y`` it covers
``X x Y`` fine quads, and its top-left fine quad lies at ``qx`` and ``qy``
rounded down to multiples of ``X`` and ``Y``. A 1x1 quad is a whole coarse
quad at once. At a coarser rate a fine quad adds its samples to the quad's
entry in the partial-quad buffer, numbered as the texel (0 to 15) times 8 plus
the coarse quad's place in the texel, counted row-major over the coarse quads
that fit in the texel. Each entry keeps its draw and rate, and for each lane
its coverage and primitive, where lane bit ``i`` is the ``i``-th sample of the
coarse pixel in the order pixel row, pixel column, sample. A lane is covered
when it holds at least one sample, and an entry holds another primitive when
one of its covered lanes has another primitive.

In order of arrival, a fine quad at a coarse rate:

1. emits every other valid entry of its texel whose fine quads overlap those
   of its coarse quad and that holds another primitive, draw or rate, lowest
   entry number first;
2. emits its own entry first if that entry holds another primitive, draw or
   rate;
3. adds its coverage to its entry (opening it if needed);
4. emits the entry when every lane holds every sample of its coarse pixel at
   the entry's sample count.

A 1x1 quad does the first step, then goes to the packer. At ``tile_last`` the
quad is handled, then every valid entry leaves in entry order. ``FLUSH`` does
the same walk between two quads, or during a quad's step 1, after any entry
that step 1 has emitted and before the rest of that quad. An emitted entry
goes to the packer with its lanes' coverage; a lane with no coverage is a
helper lane.

Cross-primitive merge
~~~~~~~~~~~~~~~~~~~~~

This subsection holds for the final revision with ``MERGE_EN`` at 1. Two
triangles of one draw that share an edge often share a coarse quad, each
covering some of its coarse pixels. Without the merge they leave as two quads
that are each part helper lanes. With it, the second primitive's coverage goes
into the helper lanes of the entry that the first one opened, and the quad
leaves once, carrying both.

A fine quad covers a lane when its coverage, after the samples beyond the
draw's sample count are dropped, sets at least one bit of that lane. For a
fine quad of primitive ``P``, the other lanes of its entry are the entry's
covered lanes whose primitive is not ``P``, and the fine quad overlaps the
entry when it covers one of the other lanes. Overlap is decided on lanes and
not on samples. A fine quad that covers only samples that another primitive
left empty in a lane still overlaps, because a lane is shaded for one
primitive.

The merge changes steps 2 and 4 of Partial quads for a fine quad at a coarse
rate whose own entry is valid with the same draw and rate. Because the entry
number fixes the texel and the place in it, such an entry is the coarse quad
at the same position in the tile. The fine quad then has one of three
outcomes.

.. list-table::
   :header-rows: 1

   * - entry
     - fine quad of ``P``
     - outcome
   * - holds no other lane
     - any
     - add: the coverage is added, as in step 3
   * - holds other lanes
     - does not overlap
     - merge: ``P``'s coverage is written into its lanes, which were helper
       lanes or lanes of ``P``; the other lanes keep their samples and
       primitives (counter 9 counts the fine quad)
   * - holds other lanes
     - overlaps
     - split: the other lanes leave at once as one coarse quad, in which the
       lanes of ``P`` are helper lanes; the entry keeps the lanes of ``P``
       and adds the fine quad's coverage

When the entry holds no lane of ``P``, a split sends the whole entry, and the
fine quad opens the entry alone, exactly as step 2 does in the base revision.
An entry of another draw or rate is emitted whole by step 2 whatever
primitives it holds. Step 1 is unchanged, since an entry of the texel other
than the fine quad's own that overlaps its position always has another rate.
A 1x1 quad never merges.

Step 4 sends a full entry (every lane holding every sample of its coarse
pixel) at once only when all its lanes have one primitive and the fine quad
that made it full did not split it. Any other full entry is held in the buffer.
Because every lane of a held entry is covered, a fine quad of a primitive that
holds none of its lanes always overlaps it, so that fine quad splits it. The
whole entry then leaves as one quad, and the fine quad opens the entry with its
own coverage alone. A fine quad of one of the entry's own primitives follows
the table like any other. A held entry also leaves by step 1, at the tile end
and on ``FLUSH``. With this rule each fine quad sends at most one quad from
its own entry, as in the base revision.

An entry has four lanes, so a quad holds at most four primitives. On the
dispatch beat each covered lane carries its own primitive in its ``prim``
field and a helper lane carries that of the lowest covered lane, as the
Dispatch beat section gives. Every lane of a quad still has the draw, rate and
tile of the warp header.

For example, take a draw at 2x2 with one sample, where each lane of a coarse
quad is one fine quad. Primitive 5 covers the top-left fine quad, and the
entry opens with lane 0. Primitive 6 then covers the two right-hand fine
quads, which merge into lanes 1 and 3, and counter 9 counts 2. Primitive 7
covers the bottom-left fine quad and merges into lane 2. All four lanes are
now full, so the entry is held. When primitive 8, drawn over primitive 5,
covers part of lane 0, it splits the entry. A quad with lanes ``1111`` and
``prim`` fields 5, 6, 7 and 6 (lanes 0 to 3) leaves, and primitive 8 opens the
entry alone.

A split keeps a primitive's lanes together. Say primitive 5 covers lanes 0
and 1 and primitive 6 merges into lane 2. When a later fine quad of
primitive 6 covers samples of lane 0 that primitive 5 left empty, it overlaps.
A quad with lanes ``0011`` (lanes 0 and 1) of primitive 5 leaves, and the
entry keeps lane 2 and the new coverage of lane 0, both of primitive 6.

A split's quad leaves where step 2's would, after the entries that step 1
emits and before the fine quad's coverage is written. Merged lanes are
separate coarse pixels, so the rules in Ordering hold for merged quads as they
stand. The packer treats a merged quad by its position
like any other coarse quad.

Each fine quad's decision uses ``MERGE_EN`` as the slice has it when the
fine quad reaches its entry, and a change acts from the next decision. The
entries stay as they are. While ``MERGE_EN`` is 0 the base revision's four
steps apply to every entry. A fine quad whose own entry holds another
primitive, a merged entry included, emits that entry whole at step 2 as one
quad with all its primitives, and opens it alone. A held entry is never
written while ``MERGE_EN`` is 0 and waits to leave as above. Quads that the
rasterizer sends after the ``CTRL`` write completes see the new value, and a
quad sent earlier that is still in the block may see either value. A test
that predicts the output exactly therefore changes ``MERGE_EN`` only while the
rasterizer is held and every quad sent before has reached its entry.

Where merged and held entries meet the other mechanisms of the block:

.. list-table::
   :header-rows: 1

   * - event
     - effect
   * - ``tile_last`` walk and ``FLUSH``
     - every valid entry leaves whole in entry order, merged and held
       entries included, each as one quad with its lanes' primitives
   * - ``DRAW_BUSY[d]``
     - an entry of draw ``d`` counts whatever primitives it holds, so a held
       entry keeps the bit at 1 until it leaves
   * - ``TIMEOUT``
     - counts the idle cycles of open warps only; an entry, held or not,
       never times out
   * - ``rst_n``
     - clears every entry, merged or held, and counter 9; a fine quad whose
       decision is in progress is lost, and ``MERGE_EN`` returns with the
       configuration
   * - ``presetn`` alone
     - ``MERGE_EN`` returns to 0, and fine quads are decided with 0 from the
       cycle in which the handshake lands; the entries stay as they are

While ``MERGE_EN`` has been 0 since the last ``rst_n``, the final revision
gives the base revision's output for the same inputs: the same transfers on
every port in the same cycles, and the same value on every register read.

Packer
~~~~~~

The packer keeps up to ``OPEN_WARPS`` open warps. A coarse quad joins the open
warp of its draw, rate and tile, in the next free slot. If there is none, it
opens a warp in the lowest free set, taking the lowest free map row. If no set
is free, the open warp with the most quads (the lowest set on a tie) is ready
to close. A warp is also ready to close when its eighth slot fills, when it has
taken no quad for ``TIMEOUT`` cycles, on ``FLUSH``, and after the tile's last
quad, so a warp never spans two tiles. Before a quad joins a warp, any other
open warp that holds a quad overlapping the new quad's fine quads is ready to
close, so open warps never overlap. A warp that is ready to close closes when
the dispatch buffer takes it. The buffer holds one warp, and at most one warp
closes in a cycle; a quad that needs a warp closed waits until the buffer takes
it. When several warps are ready to close, a timed-out one closes first, and
otherwise the one in the lowest set. Warps leave for dispatch in the order in
which they close.

The map row of a warp holds, for each slot, its position, draw and each lane's
coverage. A closing warp writes its row in the cycle it closes; a return that
wants to read the map in the same cycle waits one cycle.

Ordering
~~~~~~~~

Two fine quads that cover the same pixel leave the block as select beats in
the order in which they arrived. The partial-quad rules above keep this order
up to the packer, the overlap rule keeps it into dispatch order, and the cores'
in-order return keeps it to the blend unit. Quads that do not overlap may
leave in any order.

Map rows and credits
~~~~~~~~~~~~~~~~~~~~

A row is taken when its warp opens. A row is freed when the last select beat of
its return has left. A return that sends no beat (discard, an empty lane mask,
or lanes that cover nothing) frees its row when the expander reaches it, once
the rows of the returns accepted before it have been read, which can be before
their last beats have left. If no row is free a quad that needs a new warp
waits. A ``dispK_credit`` pulse while no warp is outstanding is ignored and
counted nowhere. A pulse counts only for a warp whose first beat was sampled
at an earlier edge.

Slice ports
-----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock and synchronized core reset
   * - ``fq_valid``, ``fq_ready``
     - in, out
     - 1
     - fine-quad handshake from the top's register stage
   * - ``fq_data``
     - in
     - 64
     - fine-quad record with ``rate`` replaced by the combined and clamped
       rate, and bits 59:58 holding the draw's ``samples_log2``
   * - ``cfg_credits``
     - in
     - 4
     - ``CREDITS``
   * - ``cfg_timeout``
     - in
     - 8
     - ``TIMEOUT``
   * - ``cfg_merge_en``
     - in
     - 1
     - ``MERGE_EN``
   * - ``cfg_flush``
     - in
     - 1
     - one-cycle pulse for a ``FLUSH`` write, sent once the slice has taken
       every quad that the top held for it when the write took effect
   * - ``stat_sel``
     - in
     - 4
     - counter code
   * - ``stat_value``
     - out
     - 32
     - selected counter, registered
   * - ``draw_busy``
     - out
     - 8
     - per-draw busy, registered
   * - ``disp_valid``, ``disp_data``, ``disp_credit``
     - out, out, in
     - 1, 64, 1
     - dispatch
   * - ``wret_valid``, ``wret_ready``, ``wret_data``
     - in, out, in
     - 1, 1, 40
     - warp return
   * - ``ssel_valid``, ``ssel_ready``, ``ssel_data``
     - out, in, out
     - 1, 1, 96
     - sample select
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, chains, chains
     - scan
