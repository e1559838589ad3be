Runs
====

Each row is one layout run of the base revision, or from final-1 on, of the final revision too. Timing is at SS (0.63 V,
100 C) with 5% OCV and 35 ps of setup uncertainty. The clocks are ideal up
to placement, so hold there is only a first look. The routed slice rows
give sign-off's figures on propagated clocks, with hold at the worst of the
three corners, except slice-4, whose figures are the ECO's own on extracted
wires. Area is the layout's design area, macros included, and
utilization is the standard cells (taps and buffers included, fill left
out) over the core less the macros. DRC is the router's marker count.
Synthesis runs are in ``synthesis.rst``.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - `slice-1 <slice_place.rst>`_
     - first synthesis, 24,188 cells
     - placed
     - -280.6
     - -91.6
     - -12.1
     - not routed
     - not routed
     - 11,910 (49.9%)
   * - `slice-2 <slice_place.rst>`_
     - committed RTL, 23,908 cells
     - placed
     - -162.9
     - -38.7
     - -11.8
     - not routed
     - not routed
     - 11,894 (49.7%)
   * - `slice-3 <slice_place.rst>`_
     - committed RTL, port buffers
     - placed
     - -166.2
     - -42.6
     - +13.0
     - not routed
     - not routed
     - 11,890 (49.7%)
   * - `slice-4 <slice_route.rst>`_
     - slice-3 database
     - routed, ECO
     - -222.5
     - -58.4
     - +2.7
     - 0
     - 303
     - 12,399 (55.3%)
   * - `slice-5 <slice_route.rst>`_
     - slice-3 database, lane 0 moved 8 nm
     - routed, ECO
     - -209.9
     - -56.1
     - +4.3
     - 0
     - 4
     - 12,405 (55.3%)
   * - `slice-6 <slice_route.rst>`_
     - slice-3 database, lane 0 moved 8 nm
     - routed, ECO
     - -210.7
     - -56.6
     - +3.6
     - 0
     - 4
     - 12,353 (54.8%)
   * - `slice-7 <slice_route_2.rst>`_
     - current RTL, 23,929 cells
     - routed, ECO
     - -0.03
     - -0.00
     - +2.0
     - 0
     - 0
     - 12,409 (55.4%)
   * - `slice-8 <slice_route_2.rst>`_
     - current RTL, 23,929 cells
     - routed, ECO
     - met
     - 0
     - -0.2
     - 0
     - 0
     - 12,392 (55.2%)
   * - `slice-9 <slice_route_2.rst>`_
     - current RTL, 23,929 cells
     - routed, ECO
     - +3.3
     - 0
     - +0.5
     - 0
     - 0
     - 12,392 (55.2%)
   * - `top-1 <top_place.rst>`_
     - first synthesis
     - placed / global route
     - -703.8 / -652.5
     - -67.8 / -75.9
     - not kept
     - 82,949
     - not routed
     - 74,925
   * - `top-2 <top_place.rst>`_
     - committed RTL
     - placed / global route
     - -506.6 / -651.7
     - -36.9 / -117.4
     - not kept
     - 23,816
     - not routed
     - 75,323
   * - `top-3 <top_place.rst>`_
     - committed RTL
     - placed / global route
     - -161.0 / -305.3
     - -14.7 / -18.5
     - -7.5
     - 36,979
     - not routed
     - 75,658 (10.8%)
   * - `top-4 <top_place.rst>`_
     - committed RTL
     - placed / global route
     - -84.2 / -171.1
     - -1.0 / -6.5
     - +0.05
     - 39,005
     - not routed
     - 75,082 (9.8%)
   * - `top-5 <top_place.rst>`_
     - committed RTL, slice-3 views
     - placed / global route
     - -112.8 / -195.9
     - -1.3 / -6.4
     - +0.17
     - 46,023
     - not routed
     - 75,150 (9.9%)
   * - `top-6 <top_place_2.rst>`_
     - retimed RTL
     - placed / global route
     - -529.6 / -876.0
     - -50.8 / -164.4
     - +23.6
     - 71,985
     - not routed
     - 75,257 (10.1%)
   * - `top-7 <top_place_2.rst>`_
     - retimed RTL, input stage in the lower rows
     - placed / global route
     - +42.0 / +5.1
     - 0 / 0
     - +19.4
     - 29
     - not routed
     - 74,473 (8.7%)
   * - `top-8 <top_route.rst>`_
     - top-7 database, d3 slice views
     - tree / global route / routed, ECO
     - -83.4 / -61.8 / -28.2 (sign-off -42.0)
     - -0.08 / -0.14 / -0.04 (sign-off -0.06)
     - +5.0 / +8.2 / +5.6 (sign-off +7.3)
     - 0
     - 0
     - 75,727 (11.0%)
   * - `top-9 <top_route.rst>`_
     - signed-off slice views (slice-9), ``make final-top``
     - placed / tree / global route (stopped)
     - +90.7 / +39.5 / not timed
     - 0 / 0 / not timed
     - not measured
     - 1 edge one track over (the stop message's 60 was a line number)
     - not routed
     - not measured
   * - `slice-10 <outline_and_top.rst>`_
     - committed RTL, 23,921 cells
     - routed, ECO, sign-off
     - +3.8
     - 0
     - +0.8
     - 0
     - 0
     - 18,142 (50.1%)
   * - `slice-11 <outline_and_top.rst>`_
     - committed RTL
     - routed, ECO, sign-off
     - -1.4
     - -0.001
     - met
     - 0
     - 0
     - 18,142 (50.0%)
   * - `slice-12 <outline_and_top.rst>`_
     - committed RTL
     - routed, ECO, SIGNOFF PASS
     - +3.4
     - 0
     - +0.8
     - 0
     - 0
     - 18,142 (50.0%)
   * - `top-10 <outline_and_top.rst>`_
     - slice-10 views
     - routed, ECO, quick sign-off
     - met
     - 0
     - -10.3
     - 1 edge over its adjusted capacity, by 0 tracks
     - not measured
     - 131,600
   * - `top-11 <outline_and_top.rst>`_
     - slice-11 views, bounded skew
     - routed, ECO, quick sign-off
     - -71.9 (shift)
     - not measured
     - met
     - within the rule
     - not measured
     - 131,600
   * - `top-12 <outline_and_top.rst>`_
     - slice-12 views, new grid
     - routed, ECO, quick sign-off
     - -5.0 (shift)
     - -0.005
     - met
     - 6 edges one track over
     - not measured
     - 131,600
   * - `top-13 <outline_and_top.rst>`_
     - slice-12 views, commit c259ebb
     - routed, ECO, GDS, whole sign-off
     - -4.4
     - -0.004
     - -3.8
     - 7 edges one track over
     - 23 (M5 spacing, sign-off)
     - 131,600
   * - `top-14 <top_closure.rst>`_
     - slice-12 views, top-13's tree, commit 3a21ccb
     - routed, ECO, GDS, sign-off of slack and clocks
     - +80.1
     - 0.000
     - +3.8
     - 1 edge over its adjusted capacity, by 0 tracks
     - 23 (M5 spacing)
     - 131,600
   * - `top-15 <top_closure.rst>`_
     - slice-12 views, commit 8300ac8
     - routed, ECO, GDS, whole sign-off
     - +60.7
     - 0.000
     - +6.6
     - 1 edge over its adjusted capacity, by 0 tracks
     - 0
     - 131,600
   * - `top-17 <top_closure.rst>`_
     - clean ``make signoff``, commit 593fbcb
     - both levels to GDS, whole sign-off, own checks
     - +24.9
     - 0.000
     - +6.8
     - 1 edge over its adjusted capacity, by 0 tracks
     - 0
     - 131,600
   * - `top-19 <top_closure.rst>`_
     - clean ``make signoff``, commit 9731524
     - both levels to GDS, whole sign-off, own checks
     - +24.9
     - 0.000
     - +6.8
     - 1 edge over its adjusted capacity, by 0 tracks
     - 0
     - 131,600
   * - `final-1 <final_revision.rst>`_
     - final revision's slice, 24,306 cells, commit 12a1d79
     - routed, ECO, GDS, views; sign-off of placement, frozen and slack
     - +2.4
     - 0.000
     - +1.9
     - not recorded
     - 0
     - 18,142 (49.3%)
   * - `final-2 <final_revision.rst>`_
     - final revision, commits 9731524 and e8099a1
     - slice and top routed, ECO, GDS; sign-off without the function group
     - +1.4 (slice, ECO estimate)
     - 0.000
     - +2.4
     - not recorded
     - 0
     - 18,142 (49.3%)
   * - `release-1 <final_revision.rst>`_
     - clean ``make -j2 signoff``, commit 5f0fbef, both revisions
     - all four levels to GDS, whole sign-off, own checks
     - +24.9 (both tops)
     - 0.000
     - +6.8 (both tops)
     - 1 edge over its adjusted capacity, by 0 tracks (top)
     - 0
     - 131,600 (top), 18,142 (slice)
   * - `release-2 <final_revision.rst>`_
     - clean ``make -j2 signoff``, commit 3701955, both revisions
     - all four levels to GDS, whole sign-off, own checks
     - +24.9 (both tops)
     - 0.000
     - +6.8 (both tops)
     - 1 edge over its adjusted capacity, by 0 tracks (top)
     - 0
     - 131,600 (top), 18,142 (slice)
   * - `top-20 <final_revision.rst>`_
     - release-2's base top, commit 3701955
     - sign-off's ir alone, tried again
     - 
     - 
     - 
     - 
     - 
     - IR drop 5.72% VDD, 5.62% VSS (tool row)
   * - `top-21 <final_revision.rst>`_
     - release-2's final top, commit 3701955
     - sign-off's ir alone, tried again
     - 
     - 
     - 
     - 
     - 
     - IR drop 5.28% VDD, 5.19% VSS (tool row)
   * - `release-3 <final_revision.rst>`_
     - clean ``make -j2 signoff``, commit 6a07e5b, both revisions
     - all four levels to GDS; whole sign-off of the slices and the base top, the final top's unfinished at landing
     - +24.9 (both tops)
     - 0.000
     - +6.8 (both tops)
     - 1 edge over its adjusted capacity, by 0 tracks (top)
     - 0
     - 131,600 (top), 18,142 (slice)
   * - `release-4 <final_revision.rst>`_
     - clean ``make -j2 signoff``, commit 60cd13d (release 1.0.1), both revisions
     - all four levels to GDS, whole sign-off, own checks, in one go
     - +24.9 (both tops)
     - 0.000
     - +6.8 (both tops)
     - 1 edge over its adjusted capacity, by 0 tracks (top)
     - 0
     - 131,600 (top), 18,142 (slice)
   * - `top-22 <final_revision.rst>`_
     - release-4's base top, commit 60cd13d
     - sign-off's ir alone, tried again
     - 
     - 
     - 
     - 
     - 
     - IR drop 5.72% VDD, 5.62% VSS (tool row)
   * - `top-23 <final_revision.rst>`_
     - release-4's final top, commit 60cd13d
     - sign-off's ir alone, tried again
     - 
     - 
     - 
     - 
     - 
     - IR drop 5.28% VDD, 5.19% VSS (tool row)
   * - `top-24 <final_revision.rst>`_
     - release-4's base top and slices, commit afa98fb with ``test_mode`` also held at 0 in functional comparison (not committed)
     - whole sign-off of both slices and the base top, a fourth attempt on the mutants
     - +24.9
     - 0.000
     - +6.8
     - 
     - 0
     - mutants 25 of 30, the same survivors
   * - `top-25 <final_revision.rst>`_
     - release-4's final top, the same configuration as top-24 (not committed)
     - whole sign-off of the final top
     - +24.9
     - 0.000
     - +6.8
     - 
     - 0
     - mutants 25 of 30, the same survivors
   * - `top-26 <final_revision.rst>`_
     - release-4's base top, commit 60cd13d
     - sign-off's ir alone, tried again
     - 
     - 
     - 
     - 
     - 
     - IR drop 5.72% VDD, 5.62% VSS (tool row)
   * - `top-27 <final_revision.rst>`_
     - release-4's final top, commit 60cd13d
     - sign-off's ir alone, tried again
     - 
     - 
     - 
     - 
     - 
     - IR drop 5.28% VDD, 5.19% VSS (tool row)
   * - `repair-1 <repairs.rst>`_
     - repaired RTL, commit 3b1a2fb, both revisions
     - all four levels to GDS (layout estimates; sign-off figures in repair-2)
     - +3.1 (slice), +83.7 (top)
     - 0.000
     - -3.1 (slice, ECO estimate; sign-off +3.3)
     - 1 edge, 0 tracks (slice)
     - 0
     - 18,142 (49.5%), placed 32,874 (slice); placed 37,186 (top)
   * - `repair-2 <repairs.rst>`_
     - repair-1's layouts, ``make -j2 signoff`` on commit 5a2c969
     - whole sign-off of both slices and the base top, own checks of the base
     - +4.2 (slice), +91.9 (top)
     - 0.000
     - +3.3 (slice), +9.2 (top)
     - 
     - 0
     - slices SIGNOFF PASS; top open on ir (tool row) and mutants 25 of 30
   * - `top-28 <repairs.rst>`_
     - commit dcbe9c0
     - sign-off's function checks of the base top
     - 
     - 
     - 
     - 
     - 
     - mutants 25 of 30, survivor 14 new
   * - `top-29 <repairs.rst>`_
     - commit 56bef53
     - sign-off's function checks of the base top
     - 
     - 
     - 
     - 
     - 
     - mutants 26 of 30, control 19 of 20
   * - `repair-3 <repairs.rst>`_
     - clean ``make -j2 signoff`` of commit 7d0c599, both revisions
     - every level from synthesis to GDS and sign-off, own checks of both revisions
     - +4.2 (slice), +91.9 (top), +56.4 (final top)
     - 0.000
     - +3.3 (slice), +9.2 (top), +9.2 (final top)
     - 
     - 0
     - layouts equal to repair-1's; slices SIGNOFF PASS; tops open on ir alone (tool rows)
   * - `fn-1 <repairs.rst>`_
     - commit e7e346a
     - sign-off's function checks of the base slice
     - 
     - 
     - 
     - 
     - 
     - mutants 26 of 30, control 17 of 20 (92 and 27 still survive)
   * - `fn-2 <repairs.rst>`_
     - commit 1296a89
     - sign-off's function checks of both slices and the final top
     - 
     - 
     - 
     - 
     - 
     - base slice mutants 26 of 30, control 18 of 20 (92, 98 and 100 caught); the final levels had not ended at landing
   * - `ci-16 <repairs.rst>`_
     - commit 1296a89, clean checkout, empty HOME
     - CI dry run (``.ci/run``)
     - 
     - 
     - 
     - 
     - 
     - 11 of 11 passed; base slice mutants 26 of 30 and 18 of 20, base top 26 of 30 and 20 of 20
   * - `top-power <top_power.rst>`_
     - committed RTL
     - floorplan
     - 
     - 
     - 
     - 
     - 
     - IR drop 5.9% VDD, 6.2% VSS

Repair-3 is the present state of the flow; its layouts equal repair-1's. Slice-12 and later use the outline of RTL freeze (slice 166.32 x 109.08 um, top 725.28 x 181.44 um). Slice-4 to slice-6
start from the slice-3 database, and their routing runs are in
``slice_route.rst``. Slice-7 to slice-9 are built by ``make views-slice``
from the current RTL, which registers every slice input behind its pin, and
their runs are in ``slice_route_2.rst``. "Committed RTL" is the
RTL at the change that registers the counter events, synthesized with
``tools/synth.tcl`` into the layout's scratch folder, with 29 chains a slice
and 19 clk chains and one pclk chain at the top. The floorplan and scan
check passed on slice-2, slice-3 and top-3 to top-5, and failed as it should
on a flipped SRAM (`layout_check.rst <layout_check.rst>`_).
"Retimed RTL" is the RTL that registers the rasterizer word after its climb,
synthesized against the placed slice's view, with 21 clk chains and one
pclk chain at the top. The check passed on top-7 and failed on top-6, which
traced only 20 of its clk chains. The top-power figures were the same on the
floorplan of top-7.
