Top closure: the input stage's clock, the grid's stacks and the listing items
=============================================================================

Top-13 failed sign-off on slack, port skew and clock slew at the rasterizer's
input stage, on DRC at the grid's M6-to-M9 stacks, on 23 M5 spacing markers
and on listing items. These runs find the cause of the late clock branches,
draw the stacks again and list what sign-off asked for. Top-14 and top-15
were run by hand from the stage scripts, in scratch folders outside the build,
on the slice-12 views and the top-13 netlist.

The input stage's clock
-----------------------

The tree stood within 10 ps at the clock tree stage. To see what moved it, we
loaded the global routes of top-13 before any repair (``4_1_groute.odb``),
timed them on the global-route estimate, ran the route stage's
``repair_design`` alone, and timed them again. The clock cells did not
change. What changed was the wiring of the four gated branches of
``u_rast_in``, each from its clock gate down to its 232 or 271 registers:

.. list-table::
   :header-rows: 1

   * - gate
     - guides (um), before / after
     - wire and pin load (fF), before / after
     - last register's clock (ps, SS), before / after
   * - ``g_pin_entry[0].u_gate``
     - 1,865 / 2,715
     - 290 / 409
     - 669 / 961
   * - ``g_pin_entry[1].u_gate``
     - 1,908 / 2,846
     - 297 / 426
     - 671 / 950
   * - ``u_head_gate``
     - 2,047 / 3,105
     - 332 / 482
     - 669 / 895
   * - ``u_second_gate``
     - 2,105 / 3,341
     - 328 / 504
     - 664 / 897

``repair_design`` found no net over a slew, capacitance or fanout limit
(``report_check_types -violators`` printed nothing before it), yet it added
13,531 buffers in 12,827 nets:

.. code-block:: text

   [INFO RSZ-9914] 4248 nets meet their limits too narrowly for what routing may add.
   [INFO RSZ-9972] Found 7555 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 13531 buffers in 12827 nets.

These are nets that run over the slices, buffered for edge rate, which no
limit of ours asks for. The rasterizer's pins are at the west end of the
south strip, next to the input stage, so most of the new buffers landed in
the input stage's corner, and the incremental global route took the clock
nets round them, from M4 and M5 down onto M2 and M3 (the guide counts on M2
and M3 rose by a fifth, those on M4 fell by a third). One gate's output net
went from 2.1 fF to 13.4 fF and its slew from 35 ps to 210 ps. The data path
of ``rast_data[226]`` gained 14 such buffers, and the register behind it was
clocked 282 ps later. Hold repair then padded every input stage register,
and setup repair could not win back the rest.

With ``set_signoff_aim -placed`` or ``-coupling 1`` the same call still added
13,485 and 15,615 buffers, so the buffering is not a setting of that command.
Without ``repair_design``, setup and hold repair alone on the same routes left
the clock arrivals exactly as they were and gave +37.6 ps of setup and
+9.5 ps of hold on the global-route estimate.

The route stage now repairs timing alone. The ECO stage calls
``repair_design`` only where a net breaks a limit: called on the routed
top-14 with no net over a limit, it had added 267 buffers on long nets, and
``u_slice0``'s dispatch outputs, which cross the die to the east end, lost
95 ps and missed setup by 6.6 ps at ``disp0_data[42]``.

The grid's stacks and the M5 markers
------------------------------------

The M6-to-M9 stacks landed on M7 at the M9 strap's width, and the deck allows
M7 no wider than 0.64 um across (M7.W.2), nor at an even multiple of 32 nm
(M7.W.3). One cut pitch of 0.114 um for every cut layer of the stack also
broke V6 spacing where two arrays met. The grid now has M7 straps of 0.544 um,
the widest width in the layer's table, centred under each M9 strap in both the
top's grid and the slices' grid, and each via layer gets its own array: V6 and
V7 at a pitch of 0.078 um (32 nm cuts, 45 nm apart), V8 at 0.114 um (40 nm
cuts, 57 nm apart). The M7 straps take 12% of M7's tracks, where global
routing used 2%.

The 23 M5 markers stood where the top's M5 straps ended at the slices' north
edge, beside the signal wires that turn into the slices' M5 pins. The slices'
grid now has a 1 um halo on its north side, which keeps the top's M5 straps
off that edge. The router's check of top-15 is clean.

Our grid analysis (``make power-top``) reads 1.54% VDD and 1.53% VSS with
the new grid, against 1.40% and 1.68% before. On a copy of the grid with the
M6-to-M7 vias over ``u_slice1`` taken out (``make power-top-bad``) it fails:

.. code-block:: text

   M6-to-M7 vias taken out over u_slice1: 760
   [ERROR PSM-0069] Check connectivity failed on VDD.

Listing items
-------------

- ``rast_valid`` had no buffer: repair removed its port buffer, because its
  only load is a gate that the router keeps as a reset gate. Placement now
  puts a held buffer on every input that repair leaves bare (``rast_valid``
  and ``test_mode``).
- Unread inputs (45): address bits 1:0, the write data bits that no register
  field uses, and bits 63:58 of each fine-quad slot, reserved in the interface
  specification. Each group is listed under ``[[allow]]`` with that reason.
- Crossings: ``scan_in`` into the slices is a static path in functional mode
  (scan_en at 0), listed as such. The reserved sample select bits no longer
  appear as crossings, since the constraints hold them constant.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup / hold (ps)
     - port skew SS (ps)
     - clock slew TT (ps)
     - router DRC
   * - top-13
     - (before)
     - -4.4 / -3.8 (sign-off)
     - 276
     - 160
     - 23
   * - top-14
     - route and ECO without design repair, top-13's tree and grid
     - +80.1 / +3.8 (sign-off)
     - 20.9
     - 30.4
     - 23
   * - top-15
     - new stacks, north halo, port buffer, from the floorplan
     - +60.7 / +6.6 (sign-off)
     - 52.7
     - 35.6
     - 0

Top-15's whole sign-off (files of commit 8300ac8 but for the crossing entry
of the reserved bits, which it still listed) passed 24 checks, DRC, LVS,
routing, slack, clocks and the gate-level bench among them:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4134 s
   PASS  slack        42 of 42 items passed, 1006 s
   PASS  clocks       16 of 16 items passed, 1548 s
   OPEN  ir           fail drop/VDD: 5.7184 % (at most 2.5), 40 mV at u_slice0 (95.16, 75.417)
   ERROR goals        error width_um: this run measured no figure width_um
   OPEN  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught

The ir row stays a tool row on the new grid. With the slice's M6 pins in
its LEF cut into 16 abutting pieces a row, the same layout read 1.00% VDD
and 1.07% VSS, and the worst point moved from the slices to the rate SRAMs.
The locked goal on the die width names a figure, ``width_um``, that sign-off
does not measure. It reports ``die_width_um`` (725.28 um here, 166.32 um at
the slice), so the goal is listed as pending at both levels and the slice can
now reach only SIGNOFF OPEN, which the top's levels check counts as open.

Flat timing of top-15 met in both modes at SS and FF: +7.9 ps of setup at
SS (inside the slice), +6.6 ps of hold at FF, and the design review R11
pairs +91.0 ps (``u_slice0`` to ``disp0_data``) to +209.1 ps
(``disp0_credit`` into ``u_slice0``).

Our boundary check then failed at ``u_slice0``: its registers were clocked
about 40 ps after the other slices', 65.7 ps off the top registers that face
it against the port-skew bar of 55.6 ps. Its clock buffer hung on a tree net
that ran down the first channel into the south strip, which the pick took as
near because it measured from the slice's middle. Measured from the slice's
clk pin, the pick takes the leaf above the slice, and top-16 (the same run
from the tree on) has every slice within 37.2 ps at both corners.

Top-17: the clean run
---------------------

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit
593fbcb into an empty build folder in 44 minutes: both levels from
synthesis to GDS, both sign-offs and the own checks. The slice came out as
slice-12 did, to the figure, and the top as top-16.

.. code-block:: text

   SIGNOFF OPEN lqp_slice (not signed off): 27 passed; open: goals
   fail slew/func/SS: 1 pins over; worst u_slice1/scan_en 0.2891 ns (at most 0.2773)
   fail drop/VDD: 5.7186 % (at most 2.5), 40 mV at u_slice0 (95.16, 75.417)
   fail all: 83.333 % (at least 85), 25 of 30 caught
   SIGNOFF FAIL lqp_top (not signed off): 24 passed; failed: electrical; open: mutants, ir, levels, goals

``scan_en`` and ``test_mode`` are held constant in both modes, so no repair
sees the slew on their trees, and the ECO's own count of limit violations read
0. A net of the scan enable tree runs from the distributor's registers above
``u_slice0`` to ``u_slice1``'s pin behind one BUFx2. The ECO now lifts the
case analysis after its repairs and sizes up each buffer that drives a pin
over its limit. Run on top-16's routed database, it made that buffer a
BUFx6f, and sign-off's electrical, slack and routing checks then passed
(setup +24.9 ps, hold +6.8 ps); the whole sign-off was not repeated.

The own checks of top-17 passed but for the IR split, which reads sign-off's
drop at the top (5.72% and 5.62%, the tool row above): flat timing met at
SS and FF in both modes, all 29 slice and 138 top chains shifted, no control
output was unknown after reset, and every target check of utilization,
channels, pins, chains, SLVT share and clock insertion passed.

Top-19: the clean run with the ECO's test-control sizing
--------------------------------------------------------

``make signoff SIGNOFF_FLAGS="--record -j 6"`` ran from a clean checkout of
commit 9731524 into an empty build folder on a new machine, in 140 minutes
(sign-off 1.6d; the mutants alone took 66 minutes of the top's run beside its
DRC). Both levels came out as in top-17, to the figure, except the slew that
top-17 failed on.

.. code-block:: text

   SIGNOFF OPEN lqp_slice (not signed off): 27 passed; open: goals
   fail drop/VDD: 5.7186 % (at most 2.5), 40 mV at u_slice0 (95.16, 75.417)
   fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   SIGNOFF OPEN lqp_top (not signed off): 25 passed; open: mutants, ir, levels, goals

.. list-table::
   :header-rows: 1

   * - figure
     - top-17
     - top-19
   * - electrical
     - fail, ``u_slice1/scan_en`` 289 ps against 277 ps
     - pass
   * - top setup / hold (ps)
     - +24.9 / +6.8
     - +24.9 / +6.8
   * - port skew, clock slew (ps)
     - 38.0, 33.5
     - 38.0, 33.5
   * - IR drop VDD / VSS
     - 5.72% / 5.62%
     - 5.72% / 5.62%
   * - top mutants
     - 25 of 30
     - 25 of 30

The drop row is a tool row, and we ran it again with the new sign-off
version: its figures did not move, so the row stands with our grid analysis
in its place. The top's mutants are as in top-17, with survivors 5, 9, 19,
28 and 29 in the draw that the bar judges. The control draw passed at 95%,
but one of its survivors, 103, points at a gap in the bench: it keeps
``u_slice2``'s timeout event register out of reset, and no run reads the
timeout counter of slice 2. The reset run now reads every counter of every
slice after power-on, and the fine-quad and stall counters after a core reset
with no input, all of which the interface specification sets to 0. In the
four-state simulator, with that register left out of reset in a copy of the
RTL, the power-on reads fail on its unknown value. Sign-off's simulator starts
the register at 0, though, and 103 survived again in release-1, because no
run has a timeout event in the cycle before a core reset. It stays listed as
a weakness of the bench. (A later probe of sign-off's mutant build showed the
register starting at a random value and loading a 0 before the reset
synchronizer asserted. Commit 5d441c2 closes the gap; see the final
revision's record, After release 1.0.)

The own checks passed but for the IR split, which reads sign-off's drop at
the top: flat timing met at SS and FF in both modes, every chain shifted, no
control output was unknown after reset, and the target checks passed.
