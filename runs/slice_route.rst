Slice clock tree, routing and first sign-off
============================================

These runs take the placed slice-3 database (``2_place.odb``) through
``make views-slice``: clock tree and repair at the slow and fast corners,
global and detailed routing on M2 to M6, a hold ECO on the extracted wires,
fill, GDS and one timing view per corner. The netlist is the one that
slice-3 was placed from, so the synthesis netlist that sign-off reads is
newer than the layout (see the last section).

Clock tree
----------

The tree builder would put the eight SRAMs on a macro tree of their own, so
``cts.tcl`` takes their 12 clock pins off the net first. Once the register
tree stands, each SRAM gets one ``BUFx4`` hung on the tree net whose arrival
comes nearest the registers' mean insertion delay less 40 ps. The first
version assumed 20 ps for that buffer and its wire, and the SRAMs came out
15 to 54 ps late instead of early. The buffer and its wire took 75 to
115 ps at SS, so the script now starts from 60 ps and moves the buffer's
input up or down the tree by the error that it measures, for three rounds.

The lead that results depends on how finely the tree levels fall near each
SRAM. The regfiles and two map SRAMs are close to 50 ps early at SS, while
``u_map.g_ram[1]`` and ``g_ram[3]`` hang on leaf nets and get only 22 and
27 ps. From the ECO log, on extracted wires:

.. code-block:: text

   register insertion delay at slow: 248.1 ps
   SRAM clock lead u_map.g_ram\[1\].u_ram.u_macro/clk at slow: 21.8 ps
   SRAM clock lead u_map.g_ram\[2\].u_ram.u_macro/clk at slow: 58.7 ps
   SRAM clock lead u_pq_buffer.g_lane\[0\].u_ram.u_macro/wclk at slow: 50.5 ps
   register insertion delay at fast: 143.9 ps
   SRAM clock lead u_map.g_ram\[1\].u_ram.u_macro/clk at fast: 14.3 ps

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - clock buffers
     - 428, 7 levels, 344 leaves
   * - insertion delay (tree builder, SS)
     - 245.9 to 257.8 ps
   * - tree skew (tree builder)
     - 11.9 ps, 50.8 ps between registers by the timer
   * - mean insertion delay, extracted (SS / FF)
     - 248.1 / 143.9 ps
   * - SRAM clock lead, extracted (SS)
     - 21.8 to 58.7 ps
   * - setup skew (``report_clock_skew``)
     - 198 ps, from the gated branches (see below)

The 198 ps of setup skew that ``report_clock_skew`` prints is between an
ungated register and the ICG of ``u_packer.g_set[0].g_slot[3]``, whose
clock pin the tree reaches about 150 ps before the last register. The
registers themselves lie within 51 ps.

Hold buffers
------------

The hold margin was first 10 ps. Repair then stopped at its buffer limit
with 5,893 buffers and hold still at -26 ps, so it is now 5 ps in the tree
and global-route stages and 0 in the ECO. The 3,510 hold buffers that the
tree stage leaves in slice-6 drive these loads:

.. list-table::
   :header-rows: 1

   * - load
     - pins
   * - scan ``SI`` pins
     - 2,491
   * - further hold buffers (chains of them)
     - 365
   * - ``u_map.g_ram[1]`` and ``g_ram[3]`` inputs
     - 160 and 176
   * - regfile inputs
     - 2
   * - flop ``D`` pins
     - 249
   * - other cells
     - 109

So the scan chains take most of them. The map SRAMs that are clocked about
55 ps early need no hold buffer, while the two with about 20 ps of lead need
336, so the lead of those two is worth raising.

.. list-table::
   :header-rows: 1

   * - stage
     - hold buffers
     - utilization
   * - placement (slice-3)
     - 0
     - 49.7%
   * - clock tree, 5 ps margin
     - 3,510
     - 53.7%
   * - global route, 5 ps margin
     - 947
     - not measured
   * - ECO, 5 ps margin (slice-5)
     - 909
     - 55.3%
   * - ECO, no margin (slice-6)
     - 279
     - 54.8%

Utilization is the cell area without fill over the core less the SRAMs,
as in the placement runs. Slice-6 ends with 4,736 hold buffers in all, at
54.8%, which is within the 55% limit by little.

We tried two changes to the choice of tree net on a scratch copy of the
tree stage:

.. list-table::
   :header-rows: 1

   * - choice of tree net
     - SRAM clock lead (SS, estimated)
     - hold buffers of the hold repair
   * - 0.2 ps per um of distance, three rounds (kept)
     - 21 to 61 ps
     - 3,475
   * - 0.05 ps per um, three rounds
     - 44 to 94 ps
     - 3,096
   * - 0.05 ps per um, six rounds
     - -19 to 52 ps
     - 5,461

The lower weight saved 379 hold buffers, but it clocked ``g_ram[1]`` 94 ps
early, and the worst ``ce_in`` path lost another 5 ps at the tree stage.
More rounds do not converge, because moving a buffer changes the load and
arrival of the tree nets that the next round measures. We kept the first
choice, and a lead set by hand for ``g_ram[1]`` and ``g_ram[3]`` is the
likelier cure.

Routing
-------

Global routing has no overflow at the end in any run. The first routes
overflow by about 3,800 tracks, which the extra iterations clear in three
to four rounds. M4 is the fullest layer at 53%.

In slice-4, detailed routing left 296 markers, and 283 of them were at
x = 62.75 um on M4 between signal wires and VDD or VSS. That is the pin edge
of ``u_pq_buffer.g_lane[0]``, the mirrored regfile of the west pair. The
router's report of slice-4 held 98 metal spacing, 96 end-of-line spacing,
48 corner spacing and 45 end-of-line keep-out markers on M4, such as these:

.. code-block:: text

   violation type: Corner Spacing
           srcs: net:_07073_ net:VDD
           bbox = (62.7520, 68.2800) - (62.7730, 68.3040) on Layer M4
   violation type: Corner Spacing
           srcs: net:_07081_ net:VSS
           bbox = (62.7520, 69.4320) - (62.7730, 69.4560) on Layer M4

The regfile's own M4 supply pins end 48 nm inside its edge, between the
signal pins. The pin edge of lane 0 lay 7 nm past an M3 track, while that of
lane 2, the other mirrored regfile, which routed clean, ends 1 nm short of
one. ``cts.tcl`` now moves every mirrored regfile west by less than one M3
pitch until its edge is in that position, which moves lane 0 by 8 nm. The
markers fell from 296 to 4:

.. list-table::
   :header-rows: 1

   * - run
     - lane 0 at x
     - router markers
   * - slice-4
     - 54.440 um
     - 296 (303 after the ECO)
   * - slice-5, slice-6
     - 54.432 um
     - 4

The four that remain are where two map SRAMs of a stack meet, at
(131.99, 47.90) and (34.29, 47.90) um: three M4 spacing markers and one M4
short. The stacks abut with no gap, so this needs a floorplan change.

Timing
------

Setup is missed mostly on port paths, as in placement. The worst is
``ssel_ready`` into ``u_expander.quads_left`` and the map SRAMs' ``ce_in``.
Between registers only ``u_packer.foot_meets[0]`` and ``[1]`` miss, by 69.7
and 53.3 ps at SS on extracted wires, on paths from
``u_pq_buffer.queue_head``. They already missed after placement. The early
SRAM clock makes ``ce_in`` about 40 ps worse than at placement, because that
input arrives late against the SRAM's earlier edge. The ``scan_out`` ports
miss their functional budget by 14 ps. Hold is met at every corner in both
modes.

.. list-table::
   :header-rows: 1

   * - figure (sign-off, func)
     - SS
     - TT
     - FF
   * - setup WNS
     - -210.7 ps
     - -117.1 ps
     - -70.6 ps
   * - setup TNS
     - -56.6 ns (596 ends)
     - -15.0 ns (319 ends)
     - -3.5 ns (189 ends)
   * - hold WNS
     - +21.6 ps
     - +9.4 ps
     - +3.6 ps
   * - mean clock arrival (insertion delay)
     - 246.1 ps
     - 180.4 ps
     - 143.0 ps

The ECO's own timing on extracted wires (-211.8 ps setup at SS) agrees with
sign-off's within about 1 ps. With the margin of 5 ps the ECO added 909
buffers and changed setup by nothing, so it now repairs only real misses.

Views for the top
-----------------

``views.tcl`` writes ``lqp_slice_slow.lib``, ``lqp_slice_typical.lib`` and
``lqp_slice_fast.lib`` in one session each, from the final database and its
extracted wires, with ``LQP_TIMING_VIEW`` set, and the abstract LEF with the
slow view. Because the clock port has no driver there, the views' insertion
delay is 4 to 6 ps below sign-off's:

.. list-table::
   :header-rows: 1

   * - corner
     - view session
     - sign-off
   * - SS
     - 240.8 ps
     - 246.1 ps
   * - TT
     - 176.7 ps
     - 180.4 ps
   * - FF
     - 140.2 ps
     - 143.0 ps

The views read the extracted wires from ``final.spef``. The first views
were written straight after the extraction, which the timer did not take
up, so they had no wires at all and gave 178 ps at SS.

Sign-off
--------

The whole sign-off run on slice-6 took 21 minutes with 4 cores and ended in
``SIGNOFF FAIL``. Twenty checks passed, among them placement, grid, lvs,
drc, parasitics, electrical, clocks, sdc, constrained, crossings, macros,
bench, power and mutants. The clock figures are 19.9 ps of skew, 7.6 ps of
port skew and 28 ps of clock slew. Every item that still fails has a row in
``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - slack
     - setup -210.7 ps (SS), -117.1 (TT), -70.6 (FF), ``scan_out`` -13.8 ps
     - port paths and ``u_packer.foot_meets``, as above
   * - routing
     - 4 markers on M4
     - the abutting map SRAMs of each stack
   * - ir
     - 0.97% on VDD and 0.92% on VSS, against 0.5%
     - the grid over ``u_pq_buffer.g_lane[2]``
   * - equiv, rtl
     - 579 and 838 registers, 2 outputs and the map SRAMs' ``ce_in``
     - the layout's netlist is older than the committed RTL
   * - structure
     - 7 unread inputs
     - the newer synthesis netlist
   * - gatesim
     - ``test=timeout`` fails on both netlists at cycle 1493
     - the RTL passes it, so the synthesized logic or the cell models are
       suspect
   * - record
     - no row in ``runs/signoff.csv``
     - not recorded yet

The routed netlist, written from ``5_eco.odb``, was also proved equal by
the equivalence checker to the RTL reference of the synthesis run that it was placed from,
with ``scan_en`` held at 0. So the equiv and rtl failures come from the
stale netlist and not from the tree, the repairs or the ECO.

Not checked
-----------

The layout has not been rebuilt from the committed RTL, so none of these
figures are for it. The drc check ran on 38 of the 187 windows of the die,
as sign-off draws them. The views for the top were written, but the top has
not been placed with them. Its tree must bring each slice's ``clk`` pin in
early by the insertion delays in the timing table.
