Slice rebuilt from the committed RTL
====================================

These runs take the committed RTL through ``make views-slice`` with the
Makefile's defaults: synthesis (23,929 cells, 7,141 flops, 29 chains), the
floorplan, placement, clock tree, routing, the ECO, fill and the views.
Slice-7 is the first build with the floorplan fixes below. Slice-8 adds the
setup exception on the scan inputs and the ECO's setup step, and slice-9
adds the ECO's last swaps on its extracted wires. A run from synthesis to
the views takes under two minutes on 4 threads, so we judged every run to
the end. A rebuild from the same files gives the same ``final.def``.

Floorplan
---------

The regfile shift that ``cts.tcl`` did to the mirrored regfiles now happens
in ``floorplan.tcl``, right after the macros are placed, so every stage sees
the same macro positions. It still moves ``u_pq_buffer.g_lane[0]`` west by
8 nm.

The router's four M4 markers at the stack junctions came from the abutting
map SRAMs. Their pins are 24 nm high and sit on every M4 track from 0.048 um
above the macro's lower edge, and the M4 obstruction covers the whole macro.
A wire into the upper SRAM's lowest pin therefore lay 0.048 um from the
lower SRAM's obstruction, which counts as wide metal and needs 0.072 um.
The stacks now have a gap of 0.096 um (two M4 pitches). That wire is then
0.144 um from the obstruction, the upper SRAM's pins stay on the tracks, and
no legal M4 track fits in the gap, since one would need 0.168 um. A stack
is 93.696 um high and the outline stays 166.32 x 102.6 um. The router
leaves no marker there now.

The grid drop of 0.97% at ``u_pq_buffer.g_lane[2]`` had a simple cause. A
regfile is 8.36 um wide, and its supply pins are M4 straps across its whole
width. The slice's M5 straps at 5.4 um crossed lane 2 with one pair and the
other lanes with two, and the regfile's current could only enter through the
V4 cuts where those few straps cross its M4 straps (11.8 ohm a cut) and the
V5 cuts above them. Each SRAM now has a macro grid with its own M5 straps,
joined to its M4 straps and to the M6 straps above: five pairs at 1.4 um
over a regfile and twelve pairs at 2.7 um over a map SRAM. They start about
1 um inside the macro, so that they stay clear of the pins on either edge.

.. list-table::
   :header-rows: 1

   * - worst drop (sign-off)
     - slice-6
     - slice-7
     - slice-8
   * - regfiles, VSS
     - 6.45 mV (lane 2)
     - 2.09 mV
     - 
   * - map SRAMs, VSS
     - 3.57 mV
     - 2.39 mV
     - 
   * - whole slice, VDD
     - 0.97%
     - 0.49%
     - 0.37%
   * - whole slice, VSS
     - 0.92%
     - 0.56%
     - 0.35%

In slice-7 the worst VSS node was on the rails of the 8 um channel of rows
in front of lane 2 (x = 93.5 to 101.5 um), for example at
``u_coarsen.f1_cover[29]`` (95.175, 84.78). That channel meets only the
strap pair at x = 98.5 um, because its other pair (x = 93.1 um) falls in
lane 2's halo, while the channel in front of lane 0 meets two. In slice-8
the same grid passed at 0.35%, so the drop there depends on which cells
placement puts in that channel. We tried two cures on scratch copies, with
the constraints and ECO of that moment, and both moved placement and the
tree enough to lose the timing, so neither was kept:

.. list-table::
   :header-rows: 1

   * - floorplan
     - after the ECO (setup / hold, ps)
   * - regfiles centred, M5 at 5.4 um (kept)
     - -0.9 / -0.7
   * - regfile group 0.72 um west, two pairs in each channel
     - -12.4 / +1.5
   * - M5 at 2.7 um over the whole slice
     - -4.7 / -3.1

Checks
------

``make check-floorplan-slice`` passes every item on every run. It first
reported 7,139 of 7,141 scan flops on chains. Placement had put a
``CKINVDCx20`` into chain 5 after ``u_pq_buffer.f3_write``, and the check's
walk only followed cells named ``BUF``, ``INV`` or ``HB``. The walk now
follows ``CKINV`` cells too. The chain itself was whole.

Timing
------

.. list-table::
   :header-rows: 1

   * - stage (SS setup / FF hold, ps)
     - slice-7
     - slice-8 and slice-9
   * - placement, ideal clocks
     - +33.1
     - +33.1
   * - clock tree, after repair
     - -9.2 / +0.8
     - +0.5 / -11.7
   * - global route, after repair
     - -0.0 / -6.8
     - -0.5 / -12.8
   * - ECO, extracted
     - +0.7 / +0.6
     - -0.7 / -0.4, then -0.7 / -0.1
   * - hold buffers in the final slice
     - 5,992
     - 5,534

Global routing ended with no overflow in every run (one gcell edge at its
adjusted capacity, with free tracks), and detailed routing left no marker.

The last hold misses at the ECO are registers behind the input pins, for
example ``fq_data[25]`` into ``u_slice_in.out_data[25]`` at FF. The
capture register hangs on a late leaf at FF but an early one at SS, so the
path must gain hold at FF while it has only 20 to 30 ps of setup at SS, and
repair's own buffers cost more than that:

.. code-block:: text

   [WARNING RSZ-0066] Unable to repair all hold violations.
   hold miss left at u_slice_in.out_data[25]$_DFFE_PP_/D: -3.64 ps

``eco.tcl`` now finishes these paths itself. A path first gets one
``BUFx2_ASAP7_75t_SL`` (about 8 ps of hold at FF for 18 ps of setup at SS)
on the input pin nearest its end with 20 ps of setup to spare. Its gates
then move to a slower threshold flavour, and setup misses that the hold
buffers leave move gates to a faster one. A flavour keeps the cell's layout,
so no wire changes. Each step is tried and taken back unless it gains slack
and keeps a guard of 2 ps on the other check. The targets are 4 ps of hold
and 3 ps of setup, because the estimates before the ECO's routing differ
from the extracted wires by about that much. Slice-9 adds one more round of
swaps on the ECO's extracted wires, with targets of 1 ps, which the fill
stage repeats in the database from ``5_eco_swaps.txt`` (three gates).

In slice-7 the one setup miss at sign-off was ``scan_in[14]`` into an
``SI`` pin in the functional mode. The scan-port part of
``lqp_slice.sdc`` now has a setup false path from ``scan_in`` and to
``scan_out`` in that mode, because those pins only carry data while the
chains shift, and the shift mode still times them at 10 ns. That change
also replaces the relaxed output budget that ``scan_out`` wanted. In
slice-8 the one miss was hold at FF, by 0.2 ps, from ``fq_data[49]`` into
``u_slice_in.skid_data[49]``, which the last round of slice-9 mends.

Sign-off
--------

Each whole sign-off run takes about 21 minutes with 4 cores. We stopped the
run on slice-8 after 16 minutes, once its slack had failed, and started the
one on slice-9.

.. list-table::
   :header-rows: 1

   * - figure
     - slice-6
     - slice-7
     - slice-8
     - slice-9
   * - setup WNS, worst corner (ps)
     - -210.7
     - -0.03
     - met
     - +3.3
   * - hold WNS, worst corner (ps)
     - +3.6
     - +2.0
     - -0.2
     - +0.5
   * - router markers
     - 4
     - 0
     - 0
     - 0
   * - IR drop VDD / VSS
     - 0.97% / 0.92%
     - 0.49% / 0.56%
     - 0.37% / 0.35%
     - 0.37% / 0.35%
   * - power (mW)
     - 
     - 86.7
     - 
     - 86.8
   * - cell area (um2, sign-off)
     - 
     - 5,005
     - 
     - 4,988

Equivalence with the RTL and with the synthesized netlist, the structure
check, the timeout test at gate level, the drc and the routing check pass
now. Synthesis drives the reserved bits 95:68 of ``ssel_data`` as 0, so they
are listed as constant outputs. The seven unread inputs are listed as well.
They are the reserved ``fq_data[63:60]`` and ``wret_data[39]``,
``cfg_merge_en``, whose ``MERGE_EN`` has no effect in the base revision,
and ``fq_data[1]``, the record's ``tile_first``, which the slice does not
need.

What failed or went unchecked
-----------------------------

- Slice-9's whole run passed every check (``SIGNOFF PASS``, 27 passed),
  and ``--record`` wrote its 18 figures to ``runs/signoff.csv``.

- Slice-7's run read a bench that was being changed in the working tree,
  and its ``map_rows`` run failed in the bench, coverage and gate-level
  checks (a read of ``STATUS`` gave ``0x108`` against ``0x100``). The RTL
  and both netlists failed it alike. In slice-8's run the coverage check,
  which runs the same tests, passed.
- The flow repairs and reports SS and FF only. TT is seen at sign-off.
- Utilization after the ECO is 55.2%, above the 55% that the floorplan check
  holds placement to, because of the hold buffers. Of the 5,534 in slice-9,
  2,938 drive scan ``SI`` pins directly.
- The channel in front of lane 2 still meets one strap pair, as above.
- The top has not been placed with these views.
