Top placement and the south strip
=================================

The top was floorplanned, scanned and placed with the placed slice's views
(``make place-top``), and then routed globally to see the south strip
(``make strip-route-top``). Four runs led to the present settings, and a
fifth took the slice views with port buffers.

Top-1 took the first synthesized netlist with no keep-out in the south
strip. The placer spread the top's own logic into the strip and the
channels, next to the slices' south pins, and the global route overflowed on
8.3% of the die. Top-2 added soft blockages over the strip (except its
input-register corner) and the channels, which moved the logic to the north
strip and cut the overflow to under a third.

Top-2 still missed by 507 ps. Its worst path went from ``u_slice0`` to
``disp0_data[60]``, about 600 um east, through 40 buffers of 20 ps each:

.. code-block:: text

   0.00    0.00 ^ u_slice0/clk (lqp_slice)
 141.83  141.83 v u_slice0/disp_data[60] (lqp_slice)
  48.20  190.03 v max_length22996/Y (BUFx6f_ASAP7_75t_SL)
   ...   (39 more BUFx3, BUFx6f and BUFx12f)
  15.47 1137.55 v disp0_data[60] (out)
        -506.55   slack (VIOLATED)

Placement had estimated every signal wire with the platform's average
resistance, 32 ohm/um, which is near M3's 36. Over these distances the buses
run on M4 and M6 (20 and 12 ohm/um), so repair saw wires up to twice as slow
as they will be and put a buffer every 15 um. Top-3 estimates signal
wires as M4. Repair then added no buffers at all in timing repair, and WNS
went from -507 to -161 ps.

In top-3 the last repeater of the worst ``ssel0`` path still drove 59 fF to
its pin, with 425 ps of slew. Top-4 puts a buffer on every port
(``buffer_ports``) before repair, so each bus ends in a driver next to its
pin. WNS went from -161 to -84 ps and TNS from -14.7 to -1.0 ns, and only 29
endpoints still miss. The 1,117 port buffers stand in the strip next to the
pins, which doubles the strip's M2 use.

Top-5 is top-4 with the views of slice-3, whose own ports are buffered too.
With the slice's own port buffers, the path into ``u_slice3``'s
``ssel_ready`` is 43 ps worse and becomes the worst, while the ``ssel0`` bus
comes out 17 ps better. 46 endpoints miss.

.. list-table::
   :header-rows: 1

   * - figure
     - top-1
     - top-2
     - top-3
     - top-4
     - top-5
   * - south strip and channels
     - open
     - soft blockages
     - soft blockages
     - soft blockages
     - soft blockages
   * - signal wire estimate
     - platform average
     - platform average
     - M4
     - M4
     - M4
   * - port buffers
     - no
     - no
     - no
     - yes
     - yes, and in the slice
   * - buffers from repair_design / repair_timing
     - not kept
     - 4,026 / 4,540
     - 3,698 / 0
     - 4,290 / 3,041
     - 4,226 / 5,031
   * - WNS, TNS placed
     - -703.8 ps, -67.8 ns
     - -506.6 ps, -36.9 ns
     - -161.0 ps, -14.7 ns
     - -84.2 ps, -1.0 ns
     - -112.8 ps, -1.3 ns
   * - WNS, TNS after global route
     - -652.5 ps, -75.9 ns
     - -651.7 ps, -117.4 ns
     - -305.3 ps, -18.5 ns
     - -171.1 ps, -6.5 ns
     - -195.9 ps, -6.4 ns
   * - hold, placed
     - not kept
     - not kept
     - -7.5 ps
     - +0.05 ps
     - +0.17 ps
   * - overflow (tracks), share of die over 100%
     - 82,949, 8.3%
     - 23,816, 5.6%
     - 36,979, 5.3%
     - 39,005, 5.0%
     - 46,023, 5.5%
   * - M2 guides in the south strip
     - 307,688 um
     - 81,742 um
     - 44,938 um
     - 102,854 um
     - 101,441 um

Top-1 came from an older netlist than top-2 and top-3, so its row only shows
the size of the first problem. It also had 14 clk chains of up to 302 flops,
which the layout check failed; the package now has 19 clk chains, and the
longest chain is 247 flops.

The north-west corner of top-5 below shows the two rate SRAMs facing the
rate logic between them, and the ``fq`` band above ``u_slice0``.

.. image:: ../doc/pictures/top_placed_northwest.png
   :width: 600
   :alt: north-west corner of the placed top

Worst paths of top-5
--------------------

.. list-table::
   :header-rows: 1

   * - endpoints
     - failing
     - WNS (ps)
     - cause
   * - ``u_slice3/ssel_ready``, ``u_slice0/ssel_ready``
     - 2
     - -113
     - the slice's own ``ssel_ready`` path, seen through its view
   * - ``u_distributor.g_slice[*]``
     - 5
     - -89
     - the constraints' 1,000 ps bound from ``rst_n``, across the die
   * - ``ssel0_data``
     - 17
     - -67
     - ``u_slice0`` to its pins, which spread over x = 205 to 451 um
   * - ``u_rate_unit.stage_a_texel``, ``stage_a_rate``
     - 2
     - -67
     - ``u_rast_in.head`` in the south-west corner, the climb to the north
       strip and 20 levels of texel and rate select
   * - ``disp0_data``, ``disp0_valid``
     - 19
     - -55
     - ``u_slice0`` to its pins, which spread over x = 557 to 723 um
   * - ``u_slice0/disp_credit``
     - 1
     - -15
     - the slice's own ``disp_credit`` path

The ``ssel0`` and ``disp0`` bytes are spread over a whole group each, so
``u_slice0`` drives pins up to 400 um east of its own south pins for the
sample selects and 675 um for dispatch. The ``ssel_ready`` and
``disp_credit`` misses go away with the slice fixes in ``slice_place.rst``.
The rate unit path wants a register after the climb, or the texel select
done in the corner before it.

South strip (R13)
-----------------

The guides that lie wholly in the south strip, below y = 20.1 um, are by
layer:

.. list-table::
   :header-rows: 1

   * - layer
     - top-3 (um)
     - top-5 (um)
   * - M2
     - 44,938
     - 101,441
   * - M3
     - 34,755
     - 55,912
   * - M4
     - 62,239
     - 119,086
   * - M5
     - 17,234
     - 23,097
   * - M6
     - 42,704
     - 71,374
   * - M7
     - 8,471
     - 8,777

M4 and M6 carry most of the east-west crossings, as planned. M2 takes a fifth
of the strip's guide length in top-3 and a quarter in top-5, where the port
buffers stand in the strip's rows. We have not yet split that by net. In
top-5 the tightest place is at the south-east corner of ``u_slice0``,
(175.6, 25.1) um, at 533% of what detailed routing can fill, and 5.5% of the
die is above 100%. The largest overflow is on M7 (14,534 tracks), the only
layer the top has over the slices, then M3 (11,355).

Rasterizer and rate words
-------------------------

In top-3 the input registers stay in the south-west corner, and their 974
nets hardly enter the strip east of x = 206 um (550 um of guides there,
against 48,802 um in the corner itself). They climb to the north strip over ``u_slice0``
(4,794 um of guides, 2,784 of them on M7), but also up the 12 um west margin
(5,913 um) and through the channels and over the slices further east
(13,830 um). We tried to push them onto M7 by taking 90% of the M2 to M6
capacity out of the west margin and the first channel. The router kept the
same paths and the overflow went from 36,979 to 117,036 tracks, so that
setting was dropped.

Not done
--------

No clock tree and no detailed route. No route guide holds the rasterizer and
rate words to M7 over ``u_slice0``, since OpenROAD's commands give no
per-net guide short of writing the guides ourselves. The slices' views carry
no clock insertion delay yet.
