Top placement of the retimed RTL
================================

The retimed top registers the rasterizer word after its climb to the north
strip (``u_rate_unit.word_stage``), counts slice FIFO room from registered
pops and has a two-entry output stage for each slice. It was placed with the
views of the placed slice, which meets its own timing at +24 ps (``make
place-top``, then ``make strip-route-top``). Top-6 is this netlist on the
scripts as they stood, and top-7 has the one change below.

Cause
-----

Top-6 missed by 530 ps at 416 endpoints. The worst path leaves ``u_slice0``
for ``ssel0_data[7]`` through thirteen buffers, and their places show where
it went:

.. code-block:: text

   Cap   Slew  Delay   Time   Description                            place (um)
  18.3  105.3  138.2  138.2 ^ u_slice0/ssel_data[7]                  (12.0, 22.1)
  11.4   38.0   54.0  192.2 ^ rebuffer25049/Y (BUFx4f_ASAP7_75t_SL)  (8.0, 68.6)
  16.9   95.2   61.9  254.1 ^ load_slew19526/Y (BUFx2_ASAP7_75t_SL)  (7.8, 125.8)
  ...
  37.4  302.3  124.0  467.0 ^ load_slew28084/Y (BUFx2_ASAP7_75t_R)   (7.7, 32.4)
   4.5   47.8  175.3  642.3 ^ load_slew28085/Y (BUFx2_ASAP7_75t_R)   (181.8, 32.4)
  ...
  13.6   57.0   62.5 1045.0 ^ output16296/Y (BUFx3_ASAP7_75t_SL)   (217.6, 12.7)
                    -529.6   slack (VIOLATED)

The slice's ``ssel``, ``wret`` and ``disp`` pins lie at x = 48 to 142 um,
right above the input stage's region, which took the whole south strip up to
x = 206 um. A region is closed to every cell that is not in it, so no
repeater of these buses could stand below ``u_slice0``. They ended up in
the west margin, the first channel and the north strip, and each bus made a
loop of several hundred microns before it ran east in the strip.

The same wall kept out the input stage's own gates and its port buffers.
The region held only the named registers (``u_rast_in.*``,
``u_rate_unit.in_word``, ``u_rate_unit.in_valid``), and the netlist's gates
have no hierarchical names, so the read select in front of ``head`` and
``second`` and the summaries and ranks were placed outside the corner. The
buffer of ``rast_data[228]`` (``input15612``) stood in the north strip at
(190.9, 139.1) um, and the path from the pin to its pin entry register at
(114.9, 6.2) um went up and down the first channel twice, for -321 ps.

.. list-table::
   :header-rows: 1

   * - endpoints in top-6
     - failing
     - worst (ps)
   * - ``ssel0_data``, ``ssel0_valid``
     - 69
     - -529.6
   * - ``u_rast_in.g_pin_entry[*].stored`` (from ``rast_data``)
     - 184
     - -321.4
   * - ``u_slice0/ssel_ready``
     - 1
     - -283.8
   * - ``u_slice0/wret_data``, ``wret_valid``, ``wret0_ready``
     - 39
     - -204.2
   * - ``disp0_data``
     - 59
     - -202.5
   * - ``u_rast_in`` decision stage (``head``, ``second``, ranks and
       summaries)
     - 39
     - -158.6
   * - ``u_slice0/disp_credit``
     - 1
     - -111.5
   * - ``rast_ready``
     - 1
     - -69.9
   * - ``u_rate_unit`` (``in_word``, ``word_stage``, ``read_addr`` and the
       rate SRAM addresses)
     - 23
     - -54.4

The layout check also failed top-6 on the chains (20 of 21 clk chains traced,
5,214 of 5,466 flops), although the stitch had made all 22. We did not look
into it further, since top-7 passes.

Fix
---

The input stage region now takes only the lowest 10.8 um of the corner (y =
1.08 to 11.88 um, x up to 206 um). It holds the registers together with
every gate that feeds nothing but them, found by walking back from the
registers' inputs, which adds 1,146 gates to the 1,122 named cells. The rows
above it, up to the slice row's halo, get a soft blockage like the rest of
the strip, so they are left to the slice buses' repeaters. After repair the
region holds 615 um2 of cells in its 2,213 um2 (28%), so it could be made
shallower if the buses need more rows. The other settings are unchanged:
signal wires estimated as M4, a buffer on every port, the soft blockages
over the strip and the channels, and the ``fq`` bands.

On the global route of top-7, ``disp0_data[0]`` leaves ``u_slice0``
straight into the band and runs east with a repeater about every 55 um:

.. code-block:: text

   Cap   Slew  Delay   Time   Description                            place (um)
   2.2   17.5  123.5  123.5 ^ u_slice0/disp_data[0]                  (12.0, 22.1)
  13.7   62.7   41.9  165.5 ^ load_slew13569/Y (BUFx3_ASAP7_75t_L)   (112.6, 12.2)
  12.5   51.3   46.8  212.2 ^ load_slew13570/Y (BUFx3_ASAP7_75t_SL)  (173.1, 12.7)
  12.2   70.3   56.4  268.6 ^ rebuffer2180/Y (BUFx2_ASAP7_75t_SL)    (224.7, 5.1)
  ...
  11.0   63.4   59.0  587.5 ^ output12268/Y (BUFx2_ASAP7_75t_SL)     (557.9, 5.9)
                      40.1   slack (MET)

Placed timing now meets by 42 ps and still meets by 5 ps on the global
route. Hold meets with ideal clocks (+19.4 ps placed, +18.9 ps on the
global route). The floorplan and scan check passes all
26 items, with 21 clk chains and one pclk chain.

.. list-table::
   :header-rows: 1

   * - figure
     - top-6
     - top-7
   * - input stage region
     - whole strip height, registers only
     - lowest 10.8 um, registers and their gates
   * - WNS, TNS placed
     - -529.6 ps, -50.8 ns
     - +42.0 ps, 0
   * - WNS, TNS after global route
     - -876.0 ps, -164.4 ns
     - +5.1 ps, 0
   * - failing endpoints, placed
     - 416
     - 0
   * - hold, placed
     - +23.6 ps
     - +19.4 ps
   * - port buffers
     - 1,130
     - 1,099
   * - buffers from repair_design / repair_timing
     - 4,474 / 6,259 (3,846 removed)
     - 3,129 / 1,011 (4,001 removed)
   * - design area, utilization
     - 75,257 um2, 10.1%
     - 74,473 um2, 8.7%
   * - overflow (tracks)
     - 71,985
     - 29
   * - global route wire length
     - 1,278,868 um
     - 729,571 um
   * - layout check
     - 2 of 26 failed (chains)
     - passed

The endpoints of top-7 with less than 100 ps of slack are these.

.. list-table::
   :header-rows: 1

   * - endpoints
     - under 100 ps, placed
     - worst placed (ps)
     - under 100 ps, global route
     - worst on the global route (ps)
   * - ``disp0_data``, ``disp0_valid``
     - 50
     - +47.0
     - 56
     - +5.1
   * - ``ssel3_valid``, ``ssel3_data``
     - 21
     - +42.0
     - 39
     - +17.4
   * - ``u_slice3/ssel_ready``
     - 1
     - +53.0
     - 1
     - +46.4
   * - ``ssel0_data``
     - 1
     - +79.5
     - 9
     - +60.0
   * - ``disp1_data``
     - 0
     - over +100
     - 12
     - +68.4
   * - ``u_slice0`` inputs (``wret_data``, ``disp_credit``)
     - 5
     - +67.4
     - 1
     - +96.7
   * - others (``scan_out``, ``u_slice2/ssel_ready``,
       ``u_cfg_cdc.picked_value``)
     - 3
     - +64.6
     - 1
     - +97.0

The pin order makes ``disp0`` and ``ssel3`` the longest buses. ``disp0``
runs up to 675 um east from its slice's pins, and ``ssel3`` up to 450 um
west, so these two set the margin. The words registered after the climb
(``u_rate_unit.word_stage``) keep at least 121 ps of slack without a region
of their own, so we gave them none. One of their 257 registers
(``word_stage[128]``) is placed in the south strip at (95.5, 18.9) um.

South strip (R13)
-----------------

The guides that lie wholly below y = 20.14 um, by layer:

.. list-table::
   :header-rows: 1

   * - layer
     - top-6 (um)
     - top-7 (um)
   * - M1
     - 10,993
     - 15,615
   * - M2
     - 104,617
     - 95,816
   * - M3
     - 60,299
     - 55,933
   * - M4
     - 121,362
     - 110,345
   * - M5
     - 21,922
     - 15,097
   * - M6
     - 74,585
     - 61,336
   * - M7
     - 10,840
     - 4,890

8,076 nets have guides in the strip (7,968 in top-6). M4 and M6 still carry
most of the crossings. M2 is 27% of the strip's guide length, since the port
buffers and the input stage stand in the strip's rows. The global route now
overflows on 29 tracks, all on M7 over ``u_slice0`` at x = 73.5 to 74.1 um
and y = 22.8 to 120.3 um. Two repeater nets that cross the slice from the
strip to the north strip (``net14837`` and ``net15536``) share a column
there that the router gives one track. The other layers have none.

IR drop (R9)
------------

We ran ``make power-top`` on the floorplan of top-7. The floorplan, the grid
and the load model are the same as in ``top_power.rst``, and the figures
did not move (5.91% on VDD and 6.24% on VSS at the worst point of the die,
17.4 mV and 23.5 mV at ``u_slice0``).

Not done
--------

There is no clock tree and no detailed route yet, so hold was looked at with
ideal clocks only, and the 5 ps left on the global route is all that the
tree's skew and the detailed wires may take from ``disp0``. The M7 overflow
over ``u_slice0`` is left to the detailed router. We did not check why the
layout check lost a chain on top-6.
