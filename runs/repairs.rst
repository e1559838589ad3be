Repairs: queued draws, FLUSH, credit pulses and the ready release
==================================================================

Four faults were mended in the RTL of both revisions, and both revisions were
laid out again from synthesis in the frozen outlines and pins:

* ``DRAW_BUSY`` counted no quad in the top's input stage, rate unit or
  distributor, so a stalled slice could leave quads of a draw there while the
  draw read idle. The top now counts each draw's quads from the input stage's
  fire to the slices' take and adds the draws of the words still held.
* A ``FLUSH`` walked only the entries that existed when its pulse landed. The
  pulse now travels behind the quads: the input stage counts down its held
  words, the distributor the quads it held for each slice, and the
  partial-quad buffer the quads in its own input stages, before the walk.
* A credit pulse sampled at the edge that started a warp, or at the edge that
  sampled its beat 0, counted for that warp. A pulse now counts only for a
  warp whose beat 0 was sampled at an earlier edge.
* ``wret_ready`` and the slice's ``fq_ready`` were gated by ``rst_n`` behind
  flops that let the release reach the pins in its own cycle, which the reset
  exceptions declared false. Both copies of each ready now reset to 0.

Testbench before and after
--------------------------

The testbench gained four parts, each run at the end of a run of the list
(``tb/README.rst``). On the RTL before the repairs (commit c65f91c) each part
failed, in the base and the final revision alike:

.. code-block:: text

   [draw busy] DRAW_BUSY 01 664 cycles after draw 1's last quad, which still waits for slice 1
   [flush] DRAW_BUSY[1] still set 6085 cycles after FLUSH, with the tile open
   [credits] slice 3 warp sent with 1 outstanding and CREDITS 1
   [reset release] wret0_ready 1 at clk edge 3 after rst_n rose at 0.1 of the cycle

With the repairs (commit dcbe9c0) sign-off's bench check passed all twelve
runs at both tops, with the four parts inside them, and every earlier run
passed on the repaired RTL before the parts were added.

Repair-1: layouts of both revisions
-----------------------------------

Repair-1 is ``make -j2 final-top layout-final-top`` on a clean checkout of
commit 3b1a2fb into an empty build folder. It took 8 minutes for all four
layouts. The router left no DRC marker at any level.

.. list-table::
   :header-rows: 1

   * - level
     - cells placed (fill, decap, taps left out)
     - hold buffers
     - ECO estimate, setup / hold (ps)
     - overflow
   * - base slice
     - 32,874
     - 5,893
     - +3.1 / -3.1
     - 1 edge, 0 tracks
   * - final slice
     - 33,950
     - 6,266
     - +4.8 / +1.2
     - 0
   * - base top
     - 37,186
     - 8,955
     - +83.7 / +8.9
     - 0
   * - final top
     - 37,188
     - 8,957
     - +63.7 / +8.9
     - 0

The ECO's own estimate left one hold miss in the base slice, -3.1 ps at FF
from ``wret_valid`` to ``u_expander.return_valid``, whose flop hangs on a late
leaf of the tree. The path has 3.2 ps of setup slack at SS, and a hold buffer
costs about three times its hold gain in setup there, so the ECO could not
mend it. Sign-off times the same layout with its own extraction and read hold
met at every corner (worst +3.3 ps, below), as the ECO's notes lead us to
expect (its estimate reads hold at FF 0.6 to 2.5 ps worse than sign-off on
earlier slices). The layout was kept.

A first whole sign-off of the base slice on this commit, with the testbench
of the time, failed only on the open row of the goal that the limits had
renamed and on the record of figures, which the changed layout had moved. The
final slice's first sign-off was stopped before its end, when repair-2 took
over.

Top-28 and top-29: the tops' mutants with the new testbench
-----------------------------------------------------------

Top-28 is ``signoff run signoff/lqp_top.toml --only
lock,design,bench,coverage,mutants`` on commit dcbe9c0, the function checks
that CI runs. The repaired RTL changed the draw, and the all draw caught 25
of 30 again, with survivors 5, 9, 14, 20 and 30. Survivor 14 was new: in
``lqp_queue_busy`` it marks busy the draw of slot ``s`` XOR 2 for a quad in
slot ``s``, which no run could see, because no run named a draw only in the
empty slots of a word. The testbench part ``draw_busy_idle`` (commit 56bef53)
sends such words and requires ``DRAW_BUSY`` of the unnamed draw to stay 0. On
a mutated copy of the RTL it failed with

.. code-block:: text

   ERROR cycle 10317 [draw busy idle] DRAW_BUSY 10000011 at read 3 with slots 0011 valid, draw 7 only in the empty slots

and top-29, the same function checks on commit 56bef53, caught it:

.. code-block:: text

   all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
   control: 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)

So the tops' open mutants rows are removed. The four survivors of the all
draw are the ones of release-4 under new numbers, with the causes given
there: 5 (a queue slot's clock gate on the inverted clock, seen only with
``test_mode`` at 1), 9 (``cfg_live`` held at 1 in the flush capture, which
adds a flush into empty buffers after ``rst_n`` alone), 20 (the APB reset
bypass's inverted ``test_mode`` held at 1, seen only from a power-up state)
and 30 (bit 28 of a product that is at most 60). Control survivor 102 stops
the distributor's flush countdown for slice 0 alone, and only slice 2 is
stalled with queued quads when the part ``flush_queue`` writes ``FLUSH``.

The part ``flush_queue`` (commit 9942183) now also holds all four slices at
once with quads queued in the top when ``FLUSH`` is written. On a mutated copy
of the RTL whose distributor never counts down slice 0's queued quads it
failed with

.. code-block:: text

   ERROR cycle 18778 [flush] 3 coarse quads of slice 0 not dispatched 6085 cycles after FLUSH, with slices 1111 held

The testbench cannot see into the design, so that quads still wait in the
top at the ``FLUSH`` was checked only once, in a copy that printed the
queue counts (11 a slice in the new round). A CI dry run of commit 9942183
caught control mutant 102 with it: the tops' draws came out at 26 of 30 and
20 of 20.

Survivor 100 of the slices' control draw holds the partial-quad buffer's wait
flag at 0, so a flush pulse that finds quads in the slice's input stages is
lost. The part does not catch it, because the top sends a slice its pulse
only after the slice has taken the last queued quad, and by the time the
pulse reaches the buffer that quad has usually entered it. The wait matters
only when the buffer itself stalls at that moment, which no run arranges.

In repair-2 the slices' draws passed their bars with these survivors, which
no run catches yet: in the base slice 17, 23, 27 and 30 of the all draw (the
overlap footprint at a rate field of 3, and the entry count), and 92, 94, 98,
100 (the partial-quad buffer's wait for its input stages on a flush) and 108
(the reset of the registered credit pulse) of the control draw; in the final
slice 20, 26 and 30 of the all draw and 92, 94, 100 and 108 of the control
draw.

Repair-2: sign-off of both revisions
------------------------------------

Repair-2 is ``make -j2 signoff SIGNOFF_FLAGS="--record -j 5"`` on commit
5a2c969 in the checkout and build folder of repair-1, whose layout inputs
equal 5a2c969's, so no layout step ran again. It started at 00:43 UTC.

.. code-block:: text

   SIGNOFF PASS lqp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lqp_slice-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN lqp_top (not signed off): 27 passed; open: mutants, ir; not applicable: frozen, antenna, rebuilt, faults, record

These are the first SIGNOFF PASS verdicts of the project. The limits now name
the goal ``die_width_um``, which sign-off measures, and with it the tops'
levels check passes. The base top read setup +91.9 ps and hold +9.2 ps, and
its IR rows read 5.7183% VDD and 5.6224% VSS, release-4's drops within
0.0003%, so they stay tool rows. Its mutants were 25 of 30 with the
testbench of commit 5a2c969, as in top-28. Sign-off's proof of the
survivors was stopped by the out-of-memory killer (yosys at 15.5 GB), while
the final slice's sign-off and testbench builds shared the machine, so it
replaced none of them.

The base revision's own checks ran after the top's sign-off. Flat timing met
with setup +42.9 ps at SS (inside the slices) and hold +8.7 ps at FF, all 29
slice and 138 top chains shifted, the four-state reset simulations passed on
the RTL and the synthesized and routed netlists of both levels, and each bad
input failed as it should. Only the target checks failed, on the IR split
(6.07% VDD against 3%, from sign-off's tool row) and on the placed size.

For a few minutes at 02:32 UTC, during repair-2, ``/dev/null`` on the
machine was replaced by a link to a project script, through a mistaken
command in a testbench session, and then made again as the device. The base
top's DRC and nine checks of the final slice (bench, coverage, mutants,
gatesim, rtl, macros, power, ir and drc) finished in or after that window,
so their results are unconfirmed. Both runs were started again at 03:20 UTC
into folders of their own (``--only drc`` for the base top, a whole run for
the final slice), and neither had finished when this record was written.

The final top's sign-off started at 02:43 UTC after the base top's, on the
lock. When this record was written it had passed 20 checks (lock, size,
structure, placement, equivalence, design, frozen with 5 of 5 items,
crossings, grid, LVS, bench, power, coverage, parasitics, electrical, slack
with 42 of 42 items, corners, macros, routing and rtl), and its mutants, DRC,
IR, gate simulation and the rest were still running. It was stopped at
landing.

Repair-3: a clean sign-off of both revisions
--------------------------------------------

Repair-3 is ``make -j2 signoff SIGNOFF_FLAGS="--record -j 5"`` from a clean
checkout of commit 7d0c599 into an empty build folder, started at 05:01 UTC.
It rebuilt both revisions from synthesis to GDS and ran every level's
sign-off and both revisions' own checks. Beside it ran the testbench builds,
function-only runs and CI dry run below, the hand-off, and an early run of
the final revision's own checks. The testbench builds and function-only runs
were set to be the first victims of the out-of-memory killer, which stopped
two of them, and no process of repair-3 was stopped.

Every netlist and DEF came out byte for byte as in repair-1, KLayout's stream
compare (``strmcmp``) found each level's GDS equal to repair-1's, and
``runs/signoff.csv`` came out unchanged, so every recorded figure equals
repair-2's. The checks that had overlapped the ``/dev/null`` incident in
repair-2 ran again here and passed.

.. code-block:: text

   SIGNOFF PASS lqp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lqp_slice-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN lqp_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN lqp_top-final (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

Each top's mutants came out at 26 of 30 and its control draw at 20 of 20,
with the testbench of commit 7d0c599, so both tops are now open on the IR
rows alone. Those read 5.7183% VDD and 5.6224% VSS at the base top, as in
every run since top-15, and 5.2776% VDD and 5.1863% VSS at the final top, as
in release-4, so they stay tool rows. This was the final top's first whole
sign-off of the repaired RTL. It read setup +56.4 ps and hold +9.2 ps, and
its frozen check passed with 5 of 5 items.

The base revision's own checks gave repair-2's results: flat timing met with
setup +42.9 ps at SS and hold +8.7 ps at FF, all 29 slice and 138 top chains
shifted, the four-state reset simulations passed on every netlist, and each
bad input failed as it should. Only the target checks failed, on the IR split
(6.07% VDD against 3%, from sign-off's tool row) and on the placed size.
The final revision's own checks gave the same picture: the frozen
comparisons of both levels passed, flat timing met with setup +58.0 ps at SS
and hold +7.2 ps at FF, all 29 slice and 138 top chains shifted, and the
reset simulations passed on every netlist, with each bad input failing as it
should. The final slice's layout check and the target checks failed on the
placed size (33,950 cells a slice), and the target checks on the IR split
(5.66% VDD and 5.55% VSS against 3%, from sign-off's tool row). So make ended
after 5 h 56 min with exit 2, from those own checks alone.

The hand-off of both revisions (``make handoff-both``) was built from
repair-3's layouts in the same checkout and ended without error.

Slice survivors
---------------

Four parts and a longer ``map_rows`` step were added to the testbench for
the survivors of the slices' draws (``tb/README.rst``, commits 6b3d828 to
d9e3fc0). Each failed on a mutated copy of the RTL and passes on the RTL as
it is, in both revisions. Sign-off's function checks of the base slice on
commit e7e346a (run fn-1, ``signoff run signoff/lqp_slice.toml --only
lock,design,bench,coverage,mutants``) showed that two of the copies did not
match sign-off's mutants, and the part ``entry_rate`` was added for one of
them. The same checks on commit 1296a89 (run fn-2) gave the results below
at the base slice. The numbers in parentheses are the same mutants in the
final slice's draw, whose run with that testbench had not ended at landing
(below), so the results hold for the base slice alone.

.. list-table::
   :header-rows: 1

   * - base survivor (final)
     - change
     - result in fn-2
   * - 98 (caught already)
     - draw 0's count of warps in flight never rises
     - caught by ``map_rows``, now with all eight draws
   * - 100 (100)
     - the partial-quad buffer's flush wait held at 0
     - caught by ``flush +seed=7`` (part ``flush_stall``)
   * - 27 (30)
     - a loop constant of the packer's lane footprint
     - survives, and no port sequence can reveal it (below)
   * - 92 (92)
     - the rate flop of entry 62
     - caught by ``alias +seed=4`` (part ``entry_rate``)
   * - 17, 23 and 30 (20 and 26)
     - the overlap footprint of an entry at a rate axis of 4
     - survive, not revealable (below)
   * - 94 (94)
     - lane 3 of ``full_alone``
     - survives, not revealable (below)
   * - 108 (108)
     - the reset of the registered credit pulse
     - survives, not revealable (below)

``lone_sample`` was written against a copy in which the unrolled compare
``ry < height`` for row 0 reads row 1, which drops a lane whose only
covered sample sits in the second row. In the sign-off's mutated netlist the
row constant is a one-bit signed value, so the inverted bit makes it -1, and
``-1 < height`` holds for every height, as ``0 < height`` does. Mutant 27 of
the base (30 of the final) is therefore equivalent to the design.
``draw_busy_entry`` was written against a copy in which both the draw and
the rate flop of entry 62 (texel 7, place 6) take the writes of the other
places of the texel. Sign-off's mutant 92 inverts that condition for the
rate flop alone, and the draw flop that ``DRAW_BUSY`` reads is intact. That
flop feeds only ``near_overlap``, since a dispatched quad takes its rate from
the buffer's SRAM word, so ``entry_rate`` opens entry 62 as 2x1 after a 1x2
entry of texel 7 and then sends a 1x1 quad off the entry and onto it. With
the mutant the entry keeps a 1x2 footprint, is sent out early in the first
case and overtaken in the second:

.. code-block:: text

   ERROR cycle 23660 [packing] slice 0 warp 2 slot 0: no such coarse quad expected (tile (72,0) draw 2 rate 1 prim 2 at (12,7) lanes 0101); 8 pending, first: tile (72,0) draw 2 rate 1 prim 2 at (12,7) lanes 1111 cov 0003_0003_0003_0003

The other survivors were traced from the RTL and the mutated netlist, and no
port sequence reaches a difference. These are arguments, not proofs, and
sign-off's own proof did not set any of them aside.

* 17 and 23 (20 and 26) change the footprint compare of place 2 in
  ``near_overlap`` only when the entry's rate axis is 4 wide and the row
  lies within the entry, and the coarsen stage gives a 4-wide rate with more
  than one row only to places 0 and 1. At an axis of 2 the changed sum is
  still past the last column.
* 30 of the base changes ``axis_log2`` of the place-2 rate only when the
  stored field is 3, and the coarsen stage never stores 3. Entries not yet
  written are masked by ``entry_valid``.
* 94 forces lane 3 of ``full_alone``, which is used only when a fine quad
  opens its entry. The other three lanes would then have to be full from one
  fine quad, which needs at least six pixels, and a fine quad holds four.
* 108 leaves ``credit_returned`` without reset. The slice's ``rst_n`` comes
  from the top's reset synchronizer and is low for at least two ``clk``
  edges. The first resets ``outstanding``, so at the second no credit is
  owed and ``credit_returned`` loads 0 as in the design. In between it feeds
  only ``outstanding``, which the reset holds.

Ci-16 is a CI dry run of commit 1296a89 (``.ci/run`` from a clean checkout,
with an empty ``HOME`` and a bare environment), which passed 11 of 11 steps.
Its function checks gave 26 of 30 and 18 of 20 at the base slice, as fn-2
did, and 26 of 30 and 20 of 20 at the base top. Two function-only runs of
the final levels on commit 1296a89 were stopped by the kernel's
out-of-memory killer while ci-16's proof ran beside the final top's
sign-off, as they were set to be. They ran again after ci-16 had ended, as
the final levels' part of fn-2, and had not ended at landing. The final top's
coverage build ran past sign-off's 60-minute compile limit, which sign-off
reports as an error, and the final slice's draw was still running, so fn-2
gives no figure for the final revision.
