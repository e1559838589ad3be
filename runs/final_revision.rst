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

final-1 did not run the final revision's bench, its whole sign-off, the
top's ECO with the final slice's views, or the hand-off of this revision.
Every cell is placed again, so sign-off's frozen placement would count
23,525 cells moved. Only the floorplan carries over.

final-2: scan enables of the new counter flops
----------------------------------------------

final-2 is the same flow on a new machine, with the files of commit
9731524 and then of commit e8099a1. Sign-off of the final slice without its
function group (run final_slice_a) failed one check:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 14 pins over; worst u_stats.increment_held[7][0]$_SDFF_PP0_/SE 0.3644 ns (at most 0.32)

The scan enable of the merge counter's flops hangs on one inverter
(``rebuffer7969``, INVx2) with 13 loads. Both modes hold ``scan_en`` constant,
so repair never sees a slew on that tree, but sign-off judges it. This is the
fault that the base top met at ``u_slice1/scan_en``. The sizing that the top's
ECO did for it is now a proc that both ECOs call. It lifts the case analysis,
makes each buffer or inverter that drives a pin over its limit larger
(INVx2 became INVx6 here) and has the router wire its nets again. The base
slice and top had no such pin, and their final DEFs came out byte for byte
the same.

.. list-table::
   :header-rows: 1

   * - final slice
     - final_slice_a (9731524)
     - final_slice_b (e8099a1)
   * - electrical
     - 14 pins over, worst 364.4 ps
     - pass
   * - setup / hold, ECO estimate (ps)
     - +1.4 / +2.3
     - +1.4 / +2.4
   * - sign-off slack, frozen, DRC, LVS, routing
     - pass
     - pass

final_slice_b could not run power and ir, because the bench did not build
from the patched copy (the merge runs' include file was not on the include
path of its design file). The function group was left out of both runs.

The final top is the base top's ECO database with the final slice's timing
views (``make layout-final-top``). The slice's abstract is byte for byte the
base's, so the database keeps its slice masters. Repair found no net over a
limit and added one hold buffer, four nets were routed again, and the router
left no marker. Setup stayed at +24.6 ps and hold at +6.5 ps in the ECO's own
estimate, as in the base top. The slice clock pins arrive within 0.2 ps of the
base's. Our frozen comparison of the final top against the base top passes on
outline, rows, tracks, all 1,513 pins, every shape of the grid, the four
slices and two rate SRAMs, and the 8,666 taps.

Release-1: both revisions from a clean checkout
-----------------------------------------------

``make -j2 signoff SIGNOFF_FLAGS="--record -j 5"`` ran from a clean checkout
of commit 5f0fbef into an empty build folder. It built the base slice and
top, then the final slice on the base floorplan and the final top as an ECO
on the base top, and signed off all four levels with the own checks after
each top. The two slices' sign-offs ran side by side, and so did the two
tops'. The final revision's layouts came out byte for byte as in final-2.

.. code-block:: text

   SIGNOFF OPEN lqp_slice (not signed off): 27 passed; open: goals
   SIGNOFF OPEN lqp_slice-final (not signed off): 28 passed; open: goals
   SIGNOFF OPEN lqp_top (not signed off): 25 passed; open: mutants, ir, levels, goals

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - final
   * - slice setup / hold (ps)
     - +3.4 / +0.8
     - +2.7 / +2.0
   * - slice power, IR drop
     - 86.7 mW, 0.35%
     - 86.8 mW, 0.35%
   * - slice mutants, all / control
     - 90% / 90%
     - 90% / 95%
   * - lane occupancy, mixed primitives
     - 0.523
     - 0.579 with the merge on
   * - top setup / hold (ps)
     - +24.9 / +6.8
     - +24.9 / +6.8
   * - top IR drop VDD / VSS (tool row)
     - 5.72% / 5.62%
     - 5.28% / 5.19%

The final slice's frozen check passed on ports, pins, pin order and outline,
and the final top's on the same and on its logic, which differs from the
base top's by one hold buffer (1 cell added, none removed, resized or moved,
2 nets routed again). The final top counts each slice at the final slice's
own 86.8 mW, where the base top takes 94 mW, so its drop is lower. Of the
final slice's survivors, 21, 26 and 30 sit in base logic that the base slice
also leaves, and 94 is a term of the merge's completion test that no input
sets, because a fine quad at a coarse rate covers at most two lanes of its
coarse quad.
Both hand-offs were written from these layouts (``make handoff``, ``make
handoff-final``), every SDC reading back on its netlist at each corner.

Release-2: the whole sign-off of both revisions
-----------------------------------------------

Release-1's final top was still in its LVS, DRC and mutants when that
revision landed, so it had no verdict. ``make -j2 signoff
SIGNOFF_FLAGS="--record -j 5"`` ran again from a clean checkout of commit
3701955 into an empty build folder. That commit changes no sign-off input of
5f0fbef apart from the final top's layout rule, which now also copies the
base top's scan chain list. All four final DEFs came out byte for byte as in
release-1.

The kernel's out-of-memory killer stopped the base top's sign-off after an
hour (11 GB), while two testbench builds and release-1's final top ran beside
it. We stopped those and ran ``signoff run signoff/lqp_top.toml --record -j 5``
and ``make own-checks`` again in the same checkout and build folder. In the
second run the base top's mutant proof was stopped the same way (yosys at
15.4 GB). A mutants-only run of the base top with the memory to itself
(release-2-mutants, ``--only mutants``) finished its proof synthesis at a
17.4 GB peak. It replaced no survivor: 5 and 19 differ at the proof's cut
points, and 9, 28 and 29 were undecided within its 20 s limit a mutant. That
was the third attempt on these survivors, and they stay in
``signoff/pending``.

.. code-block:: text

   SIGNOFF OPEN lqp_slice (not signed off): 27 passed; open: goals
   SIGNOFF OPEN lqp_slice-final (not signed off): 28 passed; open: goals
   SIGNOFF OPEN lqp_top (not signed off): 25 passed; open: mutants, ir, levels, goals
   SIGNOFF OPEN lqp_top-final (not signed off): 26 passed; open: mutants, ir, levels, goals

The final top passed frozen (ports, pins, pin order, outline and logic: 1
cell added, 2 nets routed again), LVS, DRC, equivalence, slack, clocks and
the function group. Its open items are the base top's: the same five
mutants, the drop on its tool row and the slice's `width_um` goal.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - final
   * - slice setup / hold (ps)
     - +3.4 / +0.8
     - +2.7 / +2.0
   * - top setup / hold (ps)
     - +24.9 / +6.8
     - +24.9 / +6.8
   * - port skew, clock slew (ps)
     - 38.0, 33.5
     - 38.0, 33.5
   * - flat setup at SS / hold at FF (ps)
     - +7.9 / +6.7
     - +13.9 / +6.7
   * - design review R11 pairs, flat setup at SS (ps)
     - +115.1 and more
     - +133.1 and more
   * - top mutants, all / control
     - 25 of 30 / 95%
     - 25 of 30 / 95%
   * - top power, IR drop VDD / VSS (tool row)
     - 394.5 mW, 5.72% / 5.62%
     - 365.5 mW, 5.28% / 5.19%

The own checks of both revisions passed but for the IR split, which reads
sign-off's drop at the top: the frozen comparisons, flat timing, the layout
and target checks, the scan shift of all 29 slice and 138 top chains, and
the four-state reset simulations of every netlist. Each bad input failed as
it should.

Release-2 ran the testbench of its commit. The control draw's survivor in
the base top was again 103 (104 in the final top), the timeout event
register left out of reset. The reset run now also resets the core in each
of the 32 cycles after a lone quad in every slice and reads the timeout
counters (commit c03d260). With that register left out of reset in a copy of
the RTL, the reset run fails at offsets 13 and 15, and at 14 and 15 with
sign-off's own simulator arguments (``+verilator+seed+1``), while the base and
final trees pass it. Sign-off's mutant run still lets 103 survive, though. In
the CI dry run on commit 3127a02 the top's mutants were 25 of 30 with 103
the only control survivor, and sign-off's mutant binary, run by hand with
``+signoff_mutant=103`` and the reset run's arguments, passes all 538 counter
checks. Both builds read the same RTL, so the difference lies in how sign-off
builds the mutated design, and we have not found it. The weakness stays
listed. (The cause was found after the release, in the timeout sweep's words;
see the next section.)

After release 1.0: control mutant 103 caught, the IR rows tried again
--------------------------------------------------------------------

We rebuilt sign-off's mutant bench of the base top (its ``mutated.v`` from
the CI dry run on 05551ce) with a print of slice 2's timeout event, its held
event register and the slice reset at every edge. With mutant 103 the held
register does skip the reset, but it only shows when the slice's reset comes
in the edge right after the event. In the timeout sweep, slice 2's reset
came 0, 2, 2, 5, 5, ... cycles after its event and never 1. The sweep counted
its offset from the last of the four lone quads to be accepted, and with
random words (``WORDS_RANDOM`` at 90%) the four quads went in over several
words, so each slice's distance from its own event moved by up to three cycles
between offsets. Our RTL build happened to hit distance 1 at offsets 13 and
15. We did not trace why the two builds' words came out differently. The power-on counter check missed it too,
because the reset synchronizer started at 1 in that run and the register
took a 0 before the reset arrived.

The fix puts the four lone quads into one rasterizer word
(``WORDS_ONE_PER_SLICE``) for the sweep only (commit 5d441c2). The rebuilt
binary then put slice 2's reset 0, 1, 2, 3, ... cycles after its event and
failed on 103 at offset 15; with no mutant it passed.

.. code-block:: text

   ERROR cycle 99216 [counters] slice 2 counts 1 timeouts after a reset 15 cycles after its lone quad
   SUMMARY counters          538 checks, 1 errors
   BENCH FAIL

.. list-table::
   :header-rows: 1

   * - run
     - base top, all / control
     - final top, all / control
     - final slice, all / control
   * - release-2 (commit 3701955)
     - 25 of 30 / 19 of 20 (103 survives)
     - 25 of 30 / 19 of 20 (104 survives)
     - 27 of 30 / 19 of 20
   * - commit 5d441c2
     - 25 of 30 / 20 of 20 (CI dry run)
     - 25 of 30 / 20 of 20 (``--only lock,design,bench,coverage,mutants``)
     - 27 of 30 / 19 of 20 (the same)

The survivors of the all draw are unchanged (5, 9, 19, 28 and 29 at both
tops), and so is the final slice's control survivor 94. Bench and coverage
passed at all three levels. The base slice passed its mutants in the same CI
dry run. The layouts do not depend on the bench, and no layout was rebuilt.

Sign-off's notes asked for tool rows to be tried again. Top-20 is
``signoff run signoff/lqp_top.toml --only ir`` on release-2's base top
(sign-off 1.6d, 1198 s), and top-21 is the same for the final top (1889 s).
Both read the same drops as release-2, so the rows stay tool rows:

.. code-block:: text

   top-20, lqp_top:
   OPEN  ir           0 of 2 items passed, 1198 s
           fail drop/VDD: 5.7186 % (at most 2.5), 40 mV at u_slice0 (95.16, 75.417)
           fail drop/VSS: 5.6227 % (at most 2.5), 39.4 mV at u_slice3 (630.12, 75.033)

   top-21, lqp_top-final:
   OPEN  ir           0 of 2 items passed, 1889 s
           fail drop/VDD: 5.2809 % (at most 2.5), 37 mV at u_slice0 (95.16, 75.417)
           fail drop/VSS: 5.1896 % (at most 2.5), 36.3 mV at u_slice3 (630.12, 75.033)

Release-3: the whole sign-off with the one-word timeout sweep
-------------------------------------------------------------

Release-3 is ``make -j2 signoff SIGNOFF_FLAGS="--record -j 5"`` from a clean
checkout of commit 6a07e5b into an empty build folder. It is the first whole
run with the timeout sweep's one-word step (commit 5d441c2). Commit 6a07e5b
also makes the two tops' sign-offs take turns on a lock, because release-2
lost its base top run to the out-of-memory killer with both tops running.
The layouts and the slices' runs still overlap. Used memory peaked at 39.9 GB
with the base top's and the final slice's sign-offs side by side, so the two
tops together would not have fitted. No run was stopped by the kernel. The run started
at 16:11 UTC. The base top's sign-off took 1 h 52 min, and the final top's,
which waited for it on the lock, was still in its mutant and DRC checks when this record was written, 2 h 17 min after it started. A CI dry run of the same commit shared the machine for
its first 25 minutes (11 passed).

Every DEF and netlist came out byte for byte as in release-2. The GDS files
differ only in their time stamps, and KLayout's stream compare (``strmcmp``)
found each level's GDS equal to release-2's. The three finished sign-offs gave
release-2's figures but for the testbench's run time and the base top's control mutants:

.. code-block:: text

   SIGNOFF OPEN lqp_slice (not signed off): 27 passed; open: goals
   SIGNOFF OPEN lqp_slice-final (not signed off): 28 passed; open: goals
   SIGNOFF OPEN lqp_top (not signed off): 25 passed; open: mutants, ir, levels, goals

.. list-table::
   :header-rows: 1

   * - figure
     - release-2
     - release-3
   * - base top mutants, all / control
     - 25 of 30 / 95% (103 survives)
     - 25 of 30 / 100%
   * - final top mutants, all / control
     - 25 of 30 / 95% (104 survives)
     - not finished when this record was written
   * - slice mutants, all / control, base and final
     - 90% / 90% and 90% / 95%
     - the same
   * - top IR drop VDD / VSS (tool row), base and final
     - 5.72% / 5.62% and 5.28% / 5.19%
     - the same, 5.72% / 5.62% and 5.28% / 5.19%

The survivors of the all draw in the base top are again 5, 9, 19, 28 and 29.
Sign-off's proof did not try them, because its synthesis had not finished
after 15 minutes, as in release-1, so release-2-mutants stays the proof
attempt on record. The IR rows read the same drops as before with sign-off
1.6d and stay tool rows. The final top had passed every other check that it
had reached, 25 of them, when this record was written.

The own checks of both revisions gave release-2's results. Flat timing met
with setup +7.9 ps at SS and hold +6.7 ps at FF in the base (+13.9 and +6.7 in
the final revision, whose R11 pairs kept +133.1 ps and more), all 29 slice
and 138 top chains shifted, the four-state reset simulations passed on every
netlist, and each bad input failed as it should. In the base only the IR
split failed, since it reads sign-off's drop at the top (6.07% VDD and 5.96%
VSS). The final revision's own checks come at the end of the make target,
after its top's sign-off. To land the record in time we ran them from the
same checkout and build folder while that sign-off was still going (the
frozen comparisons, the final slice's layout check, flat timing, scan shift
and the reset simulations, all passed), but not its target check, which
reads the final top's report. The make target's own run of them had not started when this record was written.

Release-4: release 1.0.1
------------------------

Release-4 is ``make -j2 signoff SIGNOFF_FLAGS="--record -j 5"`` from a clean
checkout of commit 60cd13d into an empty build folder, started at 21:38 UTC
with the machine to itself. It is the first whole run that finished every
level's sign-off and both revisions' own checks in one go. The slices' runs
overlapped the layouts and each other. The base top's sign-off ran from 22:22
to 00:07, and the final top's, which waited for it on the lock, from 00:07 to
03:06 (2 h 59 min). Used memory peaked at 39 GB, with the base top's and the final
slice's sign-offs side by side. No run was stopped by the kernel, and
``runs/signoff.csv`` came out unchanged.

Every DEF and netlist came out byte for byte as in release-2, and KLayout's
stream compare (``strmcmp``) found each level's GDS equal to release-2's. Of
the figures that sign-off reports (96 to 114 a level), only the testbench's run
time and the tops' control mutants differ from release-2:

.. code-block:: text

   SIGNOFF OPEN lqp_slice (not signed off): 27 passed; open: goals
   SIGNOFF OPEN lqp_slice-final (not signed off): 28 passed; open: goals
   SIGNOFF OPEN lqp_top (not signed off): 25 passed; open: mutants, ir, levels, goals
   SIGNOFF OPEN lqp_top-final (not signed off): 26 passed; open: mutants, ir, levels, goals

.. list-table::
   :header-rows: 1

   * - figure
     - release-2
     - release-4
   * - base top mutants, all / control
     - 25 of 30 / 95% (103 survives)
     - 25 of 30 / 100%
   * - final top mutants, all / control
     - 25 of 30 / 95% (104 survives)
     - 25 of 30 / 100%
   * - slice mutants, all / control, base and final
     - 90% / 90% and 90% / 95%
     - the same
   * - top IR drop VDD / VSS (tool row), base and final
     - 5.72% / 5.62% and 5.28% / 5.19%
     - the same

The survivors of the all draw are again 5, 9, 19, 28 and 29 at both tops.
Sign-off's proof ran to its end inside the whole runs for the first time: its synthesis took 885 s at the base top and 805 s at the final top, at peaks of 17.4 and 17.7 GB, where in release-1 and release-3 it had not finished after 15 minutes. It replaced none of the survivors: 5 differs, and 9, 19, 28 and 29 were undecided when its limit of 20 s of processor time a mutant ended them, as in release-2-mutants. The IR rows read the same drops with sign-off 1.6d and stay tool rows.

The own checks of both revisions ran at the end of the make target and gave
release-2's results: flat timing met with setup +7.9 ps at SS and hold +6.7 ps
at FF in the base (+13.9 and +6.7 in the final revision, whose R11 pairs kept
+133.1 ps and more), all 29 slice and 138 top chains shifted, the four-state
reset simulations passed on every netlist, each bad input failed as it
should, and the frozen comparisons of the final revision passed. At each
revision only the IR split failed, since it reads sign-off's drop at the top
(6.07% VDD and 5.96% VSS in the base, 5.63% VDD and 5.53% VSS in the final revision).
So make ended with exit 2, from those two checks alone. The revision notes (``doc/revision_base.rst``, ``doc/revision_final.rst``)
were generated again from this run by ``make notes-base`` and
``make notes-final``; only their run name and commit changed.

Top-22 and top-23: the IR rows tried again on release-4's layouts
------------------------------------------------------------------

Sign-off's notes ask for every tool row to be tried again. Top-22 is
``signoff run signoff/lqp_top.toml --only ir`` on release-4's base top
(commit 60cd13d, sign-off 1.6d, 1080 s), and top-23 is the same for the final
top (1857 s), each into a folder of its own, the two side by side. Both read
release-4's drops to the last digit, so the rows stay tool rows and our own grid
analysis (``make power-top``) still stands in:

.. code-block:: text

   top-22, lqp_top:
   OPEN  ir           0 of 2 items passed, 1080 s
           fail drop/VDD: 5.7186 % (at most 2.5), 40 mV at u_slice0 (95.16, 75.417)
           fail drop/VSS: 5.6227 % (at most 2.5), 39.4 mV at u_slice3 (630.12, 75.033)

   top-23, lqp_top-final:
   OPEN  ir           0 of 2 items passed, 1857 s
           fail drop/VDD: 5.2809 % (at most 2.5), 37 mV at u_slice0 (95.16, 75.417)
           fail drop/VSS: 5.1896 % (at most 2.5), 36.3 mV at u_slice3 (630.12, 75.033)

The same notes warn that a block's timing views written in one session with
several corners loaded give the fast view the slow corner's clock-to-output,
which hides hold misses at the top. The slice's views are written one corner a
session (``flow/slice/views.tcl``, called once for each corner by the layout
make files). In release-4's base slice views, the first table entry of each of
the 410 clock-to-output arcs reads 303.8 to 517.4 ps in the slow view, 221.0 to
367.3 ps in the typical view and 172.9 to 279.6 ps in the fast view, so the fast
view carries the fast corner's delays. The final slice's views of release-4
read 306.4 to 543.1, 222.6 to 378.2 and 175.5 to 284.5 ps. Only the first
table entry of each arc was read, with a short script that was not committed.

Top-24 and top-25: a fourth attempt on the tops' surviving mutants
-------------------------------------------------------------------

Sign-off's notes on mutants name one more rule: it sets a survivor aside when
it shows only as a clock gate's test pin rises, provided ``[[inserted]]`` holds
that input at 0. Survivor 5 (the inverted clock at a queue slot's clock gate in
``u_slice1``'s partial-quad buffer) shows only with ``test_mode`` at 1, and
``test_mode`` drives every clock gate's test enable. Survivor 19 (the APB reset
bypass's inverted ``test_mode`` stuck at 1) changes nothing while ``test_mode``
is 0. The design plan's ``func`` mode has ``scan_en`` and ``test_mode`` both at
0, but our configuration held only ``scan_en`` there. So we tried the
configuration with ``hold = { scan_en = 0, test_mode = 0 }`` in the
``[[inserted]]`` entry of both levels. The design, the bench and the draw were
left as they were.

The runs took a checkout of commit afa98fb with that one change to both
levels' shared settings (not committed) and a copy of release-4's build folder
(layouts of commit 60cd13d, whose layout inputs equal afa98fb's), without
``--record``, with sign-off 1.6d. Each top's levels check reads its slice's
report, so the slices ran first: the base slice with 5 threads from 05:24 to
06:06 UTC and the final slice beside it to 06:51. Then top-24, the base top's
whole sign-off with 6 threads, ran from 06:07 to 07:32 (mutants 4,059 s, with the
proof's synthesis taking 831 s at a 17.4 GB peak).

.. code-block:: text

   SIGNOFF OPEN lqp_slice (not signed off): 28 passed; open: goals
   SIGNOFF OPEN lqp_slice-final (not signed off): 29 passed; open: goals
   SIGNOFF OPEN lqp_top (not signed off): 26 passed; open: mutants, ir, levels, goals
   OPEN  mutants      1 of 2 items passed, 4059 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   PASS  rtl          6 of 6 items passed, 798 s
           note: compared only with scan_en = 0, test_mode = 0

Every check came out as in release-4 but ``record``, which passes here
because these runs compared their figures with ``runs/signoff.csv`` instead of
writing them. Among the figures, only the simulator's run time differs. The all
draw again has 25 of 30 caught with survivors 5, 9, 19, 28 and 29, and 20 is
again the one set aside (a RAM address bit). Sign-off neither set 5 aside nor
proved 19 equal, so the hold gained nothing. It also narrows the comparison of
the final netlist with the RTL to ``test_mode`` at 0, where it had covered both
values. So we did not commit it: the configuration stays release-4's, and
release-4's figures stand.

Top-25 is the final top's whole sign-off with the same change, 6 threads, from
06:51 to 08:56 UTC (mutants 6,483 s), partly beside a CI dry run of commit
9eb77c1. It came out as release-4's final top, again but for ``record``, with
the same five survivors and the same 20 set aside:

.. code-block:: text

   SIGNOFF OPEN lqp_top-final (not signed off): 27 passed; open: mutants, ir, levels, goals
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)

Both whole runs also ran the IR rows again: top-24 read 5.7186% VDD and 5.6227%
VSS, and top-25 read 5.2809% and 5.1896%, release-4's drops to the last digit,
so those rows stay tool rows.

Top-26 and top-27: the IR rows once more
----------------------------------------

Sign-off's notes still ask for every tool row to be tried again, so the IR
rows were run once more on release-4's layouts with the same sign-off, 1.6d.
Top-26 is ``signoff run signoff/lqp_top.toml --only ir -j 4``
on release-4's base top (commit 60cd13d, 09:41 to 10:05 UTC, 1423 s), and top-27
is the same for the final top (09:41 to 10:17, 2164 s), each into a folder of
its own, the two side by side with a CI dry run of commit f7b32c0 (11 of 11
passed). Both read release-4's drops to the last digit:

.. code-block:: text

   top-26, lqp_top:
   OPEN  ir           0 of 2 items passed, 1423 s
           fail drop/VDD: 5.7186 % (at most 2.5), 40 mV at u_slice0 (95.16, 75.417)
           fail drop/VSS: 5.6227 % (at most 2.5), 39.4 mV at u_slice3 (630.12, 75.033)

   top-27, lqp_top-final:
   OPEN  ir           0 of 2 items passed, 2164 s
           fail drop/VDD: 5.2809 % (at most 2.5), 37 mV at u_slice0 (95.16, 75.417)
           fail drop/VSS: 5.1896 % (at most 2.5), 36.3 mV at u_slice3 (630.12, 75.033)

Sign-off's run times are longer than in top-22 and top-23 because the CI run
shared the cores. The rows stay tool rows, and our own grid analysis
(``make power-top``) still stands in.
