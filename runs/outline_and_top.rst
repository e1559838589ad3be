Slice outline for 50% and the routed top on the signed-off slice
===============================================================

These runs fix the slice outline at RTL freeze and take the top through
routing, ECO and GDS on the slice's final views. Each layout run from
synthesis to GDS takes one to two minutes on 4 threads, so every run was taken
to the end and judged by sign-off's slack and clock checks.

Slice outline
-------------

The routed slice-9 stood at 55.2% in its outline of 166.32 x 102.6 um. Six
more rows (6.48 um) give 166.32 x 109.08 um, and the top becomes
725.28 x 181.44 um, 4.00:1.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - utilization
     - setup / hold (ps, sign-off)
     - IR VDD / VSS
     - verdict
   * - slice-10
     - outline 109.08 um high
     - 50.1%
     - +3.8 / +0.8
     - 0.74% / 0.71%
     - FAIL (ir)
   * - slice-11
     - M5 offset 0.9 um
     - 50.0%
     - -1.4 / met
     - passed
     - FAIL (slack)
   * - slice-12
     - last setup swaps without a hold guard
     - 50.0%
     - +3.4 / +0.8
     - 0.35% / 0.34%
     - SIGNOFF PASS

In slice-10 the worst drop sat at an SRAM clock buffer in the 12 um channel
in front of lane 2 (94.6, 94.2 um). The taller outline moved the regfiles
against the M5 straps, and that channel met one strap pair, the other one
falling in lane 2's halo. With the M5 offset at 0.9 um both regfile channels
meet two pairs:

.. code-block:: text

   fail drop/VDD: 0.74257 % (at most 0.5), 5.2 mV at sram_clock_buffer3601 (94.581, 94.23)

Slice-11 then missed setup by 1.4 ps on one input register path,
``fq_data[2]`` into ``u_slice_in.out_data[2]``, through the skid mux and a
hold buffer. The ECO's last round of faster flavours kept a hold guard of
1 ps on its own estimate, which read hold at FF about 2 ps worse than
sign-off, so it left the hold buffer alone. Without the guard the buffer moves
to LVT and slice-12 passes every check (27 passed, 6 not applicable), with
cell area 5,038 um2 and 86.7 mW. Its figures are in ``signoff.csv``.

What the final revision needs from these margins: the worst setup path of
slice-12 is a port path, ``ssel_ready`` into the expander's output register
(+3.4 ps at SS), and the worst hold is at the input registers behind
``fq_data`` (+0.8 ps at FF). The merge touches neither. The read-modify-write
path of F2 that it extends, from the entry register through the forwarding
into the F3 data register, had +240.9 ps at SS on slice-12's final database
and extracted wires (``report_checks`` to ``u_pq_buffer.f3*/D``), so the
compare and merge can take up to about 200 ps there with margin left. The
port paths are what the final revision must close again, because its 8% more
logic at about 54% moves cells around them: the ECO's last round without a
hold guard, which closed slice-12, is the same stage it will need.

The top
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - func setup / hold (ps)
     - shift setup (ps)
     - port skew at SS (ps, limit 55.6)
     - clock slew at TT (ps, limit 60)
   * - top-10
     - slice-10 views, overflow rule
     - met / -10.3
     - -138.3
     - 144
     - 76.6
   * - top-11
     - tree with -max_skew 40, register slew 70 ps
     - met / met
     - -71.9
     - 133
     - 76.8
   * - top-12
     - new grid, shift mode in the ECO
     - met / met
     - -5.0
     - 121
     - 67.1
   * - top-13
     - scan ports false in func, reset synchronizer under its pin, ECO margin 5 ps
     - -4.4 / -3.8
     - met
     - 276
     - 159.9

Top-9 was recorded as stopped by 60 overflowed gcell edges. The 60 was the
line number in the script's error message. On slice-10's views the same run
left one edge one track over its adjusted capacity, with free tracks in
detail. ``route.tcl``
now lets up to ten edges stand one track over, since the adjustment holds a
quarter of each M2 to M6 edge back, and stops on anything more.

In shift mode ``test_mode`` routes ``rst_n`` through the synchronizers'
bypass, so the 1 ns bound reaches from the pin through the reset tree and
through each slice's ``rst_n`` pin to the ready that it gates. The flow timed
only the functional mode. The ECO now loads the shift mode as a second mode
with a scene for each corner, and repair meets both. In top-12 the bound
missed by 5 ps at sign-off, and flat timing showed the pin's wire to the
synchronizer, 140 um, as the largest share. Top-13 holds the synchronizer
in a small region under the pin, and the bound meets by 740 ps in the ECO's
estimate and at sign-off.

Flat timing of top-12 read -137 ps in func from ``scan_in[88]`` into
``u_slice3``, a path that ``scan_en`` at 0 leaves unselected. The slice
already declares scan ports false for setup in func, and the top now does the
same.

The port skew at the input stage is open. Its pin registers sit behind two
clock gates in a region 206 um wide, and the tree builder balanced them
within 10 ps of the rest at the clock tree stage. Measured on the same
database with the same estimate, repair on the global routes moved them 60
to 100 ps later, with the clock buffers held, so the cause is not in the
tree cells. We tried three cures, and none is in the flow:

* Clock gate copies from the tree builder (``-clone_clock_gates``) made no
  copy, and global route then overflowed at the input stage's east end.
* A clock gate for every 32 bits in the RTL gave short gated trees, but port
  skew rose to 243 ps and clock slew to 158 ps, and global route overflowed
  by four tracks.
* A region holding only the pin stage, with the decision stage free,
  overflowed by three tracks on 34 edges.

Top-13's skew is worse than top-12's. It changed the constraints, which
synthesis reads, and the reset region, so placement differs throughout, and
we have not yet found which of the two moved the input stage.

Top-13 whole sign-off
---------------------

.. code-block:: text

   fail setup/func/SS: -0.004435 ns, rast_data[223] to u_rast_in.g_pin_entry[1].stored[223]$_DFF_P_/D
   fail hold/func/FF: -0.003771 ns, rast_data[154] to u_rast_in.g_pin_entry[0].stored[154]$_DFF_P_/D
   fail port_skew/func/SS/clk: 0.27615 ns (at most 0.05555), u_rast_in.g_pin_entry[0].stored[52]$_DFF_P_/CLK
   fail slew/func/TT: 159.89 ps (at most 60), u_rast_in.g_pin_entry[0].stored[19]$_DFF_P_/CLK
   fail drop/VDD: 5.1146 % (at most 2.5), 35.8 mV at u_slice0 (95.16, 75.417)
   fail drop/VSS: 4.9556 % (at most 2.5), 34.7 mV at u_slice3 (630.12, 75.033)
   fail rules/Metal_Spacing/M5: 23 markers, VDD and signal wires at y = 131.398 um
   fail rule/M7.W.2: 224 of 'Max. horizontal width of M7 : 640nm' at (194.54, 23.73) in lqp_top
   fail rule/V6.S.1-2-3: 2262 of 'Min. spacing between V6 : 45nm' at (191.75, 24.12) in lqp_top
   fail unread_input: 45 unread inputs not listed
   fail port_buffers: rast_valid meets logic with no buffer
   fail unlisted/func: 228 crossings with no [[crossing]] entry
   fail endpoints/func: 112 endpoints are unconstrained (ssel*_data[95:68])

Lock, size, placement, design, grid, equivalence, RTL, parasitics, corners,
LVS, coverage, macros, power, bench, exceptions, SDC, the gate-level bench,
levels and goals passed (19 checks); the mutants stay open at 25 of 30. The
DRC markers sit in the new grid's M6-to-M9 stacks, whose M7 landings and V6
cuts the router's own check of the grid did not flag. The reset crossing that stood pending now passes. Every
failure stands in ``signoff/pending``. Sign-off feeds a slice's current into
the middle of each of its M6 pin shapes, which run the slice's whole width,
so that is a tool row: with the slice's pins described in 16 pieces a row the
same grid read 1.78%, and our own analysis reads 1.40% VDD and 1.68% VSS.

Own checks on top-13 and slice-12
---------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, func at SS / FF
     - -0.3 ps (one input stage register) / hold +0.2 ps
   * - flat timing, shift at SS / FF
     - +74.0 ps / hold +0.2 ps
   * - design review R11 pairs, func at SS
     - ``ssel3_ready`` into ``u_slice3`` +70.4 ps, ``u_slice3`` to ``ssel3_data``
       +64.8 ps, ``disp0_credit`` into ``u_slice0`` +166.7 ps, ``u_slice0`` to
       ``disp0_data`` +108.5 ps
   * - hold inside each slice copy at FF
     - +8.6 ps (the slice alone: +0.8 ps at sign-off)
   * - scan shift simulation
     - 29 of 29 slice chains, 138 of 138 top chains; the broken copy fails
   * - four-state reset simulation
     - no control output unknown after reset, RTL and both netlists of both
       levels; three bad inputs fail
   * - slice utilization, SLVT share
     - 50.0%, slice 3.9%, top 9.2%
   * - slice clock at the top
     - each slice's registers within 39 ps of the top's at SS and 21 ps at FF
