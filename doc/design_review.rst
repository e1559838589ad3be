Ludwigite-QP design review
==========================

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. A second reading added
cases S1 to S6. Each finding below names the failing case, its severity, the
fix, and the test or run that covers it. The status column says whether that
test or run has been run on the design and what it gave.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - id
     - failing case
     - severity
     - fix
     - covered by, status
   * - R1
     - Three 1x1 quads end a stream and open a warp that never fills, so it
       never leaves; a lone 2x2 warp waits while 1x1 quads of another draw
       keep the other warp cycling.
     - blocking
     - A warp idle for ``TIMEOUT`` cycles (default 32) closes partial; the
       idle count is a register outside the P0 loop.
     - bench run ``test=timeout``; passes (it first failed: a full 1x1 warp
       always won the dispatch buffer, so a timed-out warp now closes first)
   * - R2
     - 2x1 in one texel and 2x2 in another under one triangle map to one
       entry with per-rate numbering, and one block's coverage is lost.
     - blocking
     - Entry = texel x 8 + coarse quad in the texel; each entry keeps draw
       and rate, and a mismatch emits it.
     - bench run ``test=alias``; passes
   * - R3
     - At 2x1 a fully covered tile opens all 128 entries, and a walk of every
       entry at the tile end stops input for 128 cycles.
     - serious
     - An entry leaves as soon as every lane is full; the walk visits valid
       entries only.
     - bench run ``test=coarse_rate``; passes with 0.995 fine quads a cycle
       at 2x1 and at 2x2
   * - R4
     - At ``OPEN_WARPS`` 1 a closed warp keeps its staging set for its eight
       beats, so a warp leaves every 16 cycles.
     - serious
     - The beats move to a one-warp dispatch buffer when the warp closes.
     - bench run ``test=workload`` built at ``OPEN_WARPS`` 1, 2 and 3
       (``tests/run_open_warps.sh``); a warp every 8 cycles at each
   * - R5
     - A map write ahead of a return read makes the return path 6 cycles.
     - minor
     - The return path is 4 cycles and waits at most one cycle for a write.
     - bench assertion on return to first select, every run; holds (worst
       5 cycles)
   * - R6
     - A merged quad can hold more primitives than the beat can name.
     - blocking (final revision)
     - The beat carries a primitive for each lane (see S5).
     - final revision's bench, three-triangle fan
   * - R7
     - After ``rst_n`` alone the ``clk`` copy of the configuration is lost and
       the rate ring is out of step with the rate source.
     - serious
     - The configuration loop resends everything after ``rst_n``; inputs stay
       not ready until it lands; quads before each slice's first tile start
       are dropped.
     - bench run ``test=reset``; passes
   * - R8
     - A ready output from a flop with a synchronous reset stays high for one
       edge after the reset asserts, and a word is lost.
     - serious
     - Every ready and valid output is gated by its domain's asynchronously
       asserted reset.
     - bench check on every handshake during reset, run ``test=reset``;
       passes
   * - R9
     - The slice row draws 4.1 W/mm2, and a stock grid would drop about 3.3%
       there against the top's share.
     - blocking
     - Pad feeds, M8 and M9 straps at twice the density over the slice row,
       and the split of 0.5% slice and 2.5% top.
     - power-grid analysis of the floorplanned top (``make power-top``)
       with M7 straps under the M9 pairs, M8 over the slices and M9 pairs
       centred on each slice: 1.54% (VDD) and 1.53% (VSS) with the final
       revision's power, and it fails on a grid without stacks over one
       slice (``make power-top-bad``); the slice drops 0.35% and 0.34% at
       sign-off; sign-off at the top reads 5.72% because it feeds each
       slice's current into the middle of its pin shapes (1.00% with the
       pins in pieces), open as a tool row (top-15)
   * - R10
     - Chains sized at flops/280 overflow 300 flops in the final revision.
     - serious
     - Chains = flops/250, rounded up.
     - chain check on the routed slice of each revision: 29 chains, longest
       247 flops, with 7,141 flops in the base and 7,150 in the final
       revision (release-4)
   * - R11
     - The port budgets across the slice boundary leave no room for OCV.
     - minor
     - The budget table per direction in the design plan.
     - flat timing at SS on ``u_slice3``'s ``ssel`` and ``u_slice0``'s
       ``disp`` pairs (top-17): ``ssel3_ready`` in +157.6 ps, ``ssel3_data``
       out +115.1 ps, ``disp0_credit`` in +235.4 ps, ``disp0_data`` out
       +129.9 ps; covered
   * - R12
     - Hold buffers on 1,632 SRAM inputs per slice are missing from the size
       and sit in the routing hot spot.
     - serious
     - SRAM clock pins 40 ps early; the outline sized after the clock tree
       and hold repair.
     - hold-buffer count and utilization of the slice trial: slice-9 ends
       with 5,534 hold buffers (2,938 of them on scan inputs) and 55.2%
       utilization after the tree, hold repair and ECO, from 49.7% placed;
       the outline of RTL freeze (166.32 x 109.08 um) gives 50.0% routed,
       and sign-off hold is met at every corner (+0.8 ps, slice-12); covered
   * - R13
     - The rasterizer and rate words in the south strip nearly double its
       worst crossing.
     - minor
     - Those words climb over ``u_slice0`` on M7 and run east in the north
       strip.
     - global route of the placed top (run top-7): no overflow in the
       south strip, 95,816 um of M2 guides there; the words stay out of the
       strip east of x = 206 um

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - id
     - failing case
     - severity
     - fix
     - covered by, status
   * - S1
     - A 2x2 quad waits in the buffer while a 1x1 quad of a later primitive
       over the same pixels is packed first, so the blend unit gets the
       primitives in the wrong order. The same happens between rates and
       between open warps.
     - serious
     - A quad first emits older overlapping entries of its texel; a quad
       joining a warp first closes any other open warp that overlaps it;
       cores return warps in order.
     - bench run ``test=overlap``, with a sweep over every fine-quad
       position, open-warp set and slice; passes
   * - S2
     - After ``rst_n`` alone a core still returns a warp dispatched before
       the reset, and the row is then shared by two warps.
     - serious
     - The cores are reset with ``rst_n`` and drop their partial and
       in-flight warps and credits (interface specification, section
       Resets).
     - bench run ``test=reset`` with core models that follow that rule;
       passes
   * - S3
     - With a read waiting on every return, a delayed map write is blocked
       again and holds the staging set.
     - serious
     - The write goes first; writes are at least 8 cycles apart, so a read
       waits at most one cycle.
     - bench assertion on return to first select in every run; holds
   * - S4
     - In the final revision a merge decided on a primitive's first fine
       quad splits that primitive when its later quad overlaps.
     - serious (final revision)
     - The other primitives' lanes leave alone and the arriving primitive
       keeps its lanes (design plan, section Final revision).
     - final revision's bench, ``merge_split`` and ``merge_held`` inside
       ``test=merge_all``; pass in release-4
   * - S5
     - Three primitives meet in one coarse quad, and the frozen beat can name
       only two.
     - blocking (final revision)
     - The beat carries a 10-bit primitive for each lane, and the draw, rate
       and tile travel once a warp in a 5-bit header field.
     - beat format checked in every bench run; passes
   * - S6
     - A draw-table entry is rewritten while an old quad of that draw waits,
       and an APB write completes before ``clk`` uses it.
     - serious
     - ``DRAW_BUSY`` and ``FLUSH`` let software drain a draw, counting quads
       in the top's queues and walking behind them; a write completes only
       once ``clk`` uses it.
     - bench runs ``test=flush`` and ``test=map_rows`` (``DRAW_BUSY``), and
       their parts ``flush_queue`` and ``draw_busy_queue`` (a slice stalled
       with quads in the top's queues); pass

Final revision review
---------------------

The cross-primitive merge was reviewed as the interface specification
(section Cross-primitive merge and the sections it changed) and the design
plan (section Final revision) describe it, against the requirement for the
merge. The cases below failed as the documents first stood. Each fix is now
in the documents, and the last column names the test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - id
     - failing case
     - severity
     - fix
     - covered by, status
   * - F1
     - A draw at 2x2 with one sample and ``MERGE_EN`` at 1. Primitive 5
       opens an entry with lane 0 and primitive 6 merges into lanes 1 and 3.
       With the rasterizer held, ``MERGE_EN`` is written to 0. The
       bottom-left fine quad of primitive 7 then emits the entry whole at
       step 2, as Cross-primitive merge requires, and a quad with lanes
       ``1011`` and ``prim`` fields 5, 6, 5 and 6 is dispatched. The
       Dispatch beat section states that with ``MERGE_EN`` at 0 all four
       ``prim`` fields of a present quad are equal, so a beat check written
       from it fails on correct output. ``presetn`` alone gives the same
       case.
     - minor
     - Restrict that statement to the base revision and to the final
       revision while ``MERGE_EN`` has been 0 since the last ``rst_n``, and
       say that an entry merged earlier still leaves with all its primitives.
     - final revision's bench, ``merge_toggle`` (``MERGE_EN`` cleared by a
       ``CTRL`` write) and ``merge_reset`` (``presetn`` alone while merged
       entries are open) inside ``test=merge_all``; pass in release-4
   * - F2
     - The second example of Cross-primitive merge. Primitive 5 holds lanes
       0 and 1, primitive 6 holds lane 2, and a fine quad of primitive 6
       covers samples of lane 0 that primitive 5 left empty. After the split,
       lane 0 must hold primitive 6 with that fine quad's samples alone. Of
       the three lane write words in the design plan, only the arriving
       primitive with the combined coverage gives primitive 6, and that
       coverage still holds primitive 5's samples. Those samples would leave
       twice, in the split's quad and again as primitive 6, which breaks the
       rule that every covered sample is in exactly one dispatched lane.
       Opening an entry and the displace need the same missing word.
     - minor
     - In the design plan, replace the arriving primitive with no coverage by
       the arriving primitive with the fine quad's own coverage of that lane
       (empty where it covers none), and keep the old coverage only in the
       combined word, which serves lanes of the arriving primitive and
       helper lanes on an add or a merge.
     - final revision's bench, ``merge_split`` and the model's check of the
       specification's examples, with the check that each covered sample is
       dispatched once; pass in release-4
   * - F3
     - The design plan sets each level's chain count to its flop count over
       250, rounded up, and freezes the slice's scan pins at 29 chains
       (7,070 flops). A final slice of more than 7,250 flops needs 30
       chains by that rule. R10's case, in which 26 chains of 300 overflow,
       puts the final slice above 7,800 flops, or 32 chains by the rule.
       The limit of 300 flops a chain still holds up to 8,700 flops, but the
       plan gives the final revision a chain rule that the frozen pins
       cannot meet and no flop bound to check.
     - minor
     - State that the chain counts come from the base revision (29 a slice,
       22 at the top) and stay frozen, that the final slice must keep its
       29 chains at 300 flops or fewer each (at most 8,700 flops), and give
       the final revision's expected flop count in Sizing.
     - chain check on the routed final slice: 29 chains, longest 247 flops,
       7,150 flops; passes in release-4
