Slice placement
===============

The slice was floorplanned, scanned and placed three times
(``make place-slice``). Slice-1 took the first synthesized netlist, and
slice-2 took the committed RTL, which registers the counter events ahead of
the adders and has 29 scan chains. Slice-3 is slice-2 with a buffer on every
port, which sign-off's electrical check asks for. All three use the
166.32 x 102.6 um outline, and the floorplan and scan check passes on each.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - slice-1
     - slice-2
     - slice-3
   * - cells after synthesis
     - 24,188
     - 23,908
     - 23,908
   * - scan flops
     - 6,995 on 26 chains
     - 7,070 on 29 chains
     - 7,070 on 29 chains
   * - longest chain
     - 270
     - 244
     - 244
   * - utilization
     - 49.9%
     - 49.7%
     - 49.7%
   * - port buffers
     - no
     - no
     - 382
   * - WNS, ideal clocks
     - -280.6 ps
     - -162.9 ps
     - -166.2 ps
   * - TNS
     - -91.6 ns
     - -38.7 ns
     - -42.6 ns
   * - worst register to register slack
     - -244.5 ps
     - +47.9 ps
     - -53.1 ps
   * - hold, ideal clocks
     - -12.1 ps
     - -11.8 ps
     - +13.0 ps

In slice-1 the worst internal path ran from ``u_pq_buffer.f2_entry`` to the
partial-quad SRAMs' read address, through about 45 levels of AO and OA
cells. That path meets in slice-2, where every register-to-register path of
the slice meets after placement. In slice-3, 15 of them miss again, into
``u_packer.foot_meets`` (2, worst -53 ps), ``u_expander.quads_left`` (11,
worst -34 ps) and ``u_expander.slot_cover`` (2). Slice-2 met them with the
same netlist, so this is placement and repair rather than logic depth.
Repair stops early because the port paths below are out of its reach.

What still fails
----------------

Apart from those, every failing path of slice-2 and slice-3 starts or ends
at a port. An input has 180 ps to its first register, and these inputs take
up to 314 ps:

.. code-block:: text

   Startpoint: ssel_ready (input port clocked by clk)
   Endpoint: u_expander.quads_left[5]$_DFFE_PP_
          -162.93   slack (VIOLATED)
   Startpoint: cfg_credits[1] (input port clocked by clk)
   Endpoint: u_dispatch.out_data[49]$_SDFFE_PP0P_
          -156.36   slack (VIOLATED)
   u_dispatch.outstanding[2]$_SDFFE_PP0P_/D (from disp_credit)   -87.83
   u_map.g_ram[3].u_ram.u_macro/ce_in (from ssel_ready, slice-3) -158.61

So ``ssel_ready`` into ``u_expander.quads_left`` and the map SRAMs'
``ce_in``, ``cfg_credits`` into ``u_dispatch.out_data`` and ``disp_credit``
into ``u_dispatch.outstanding`` need either a register at the port or much
shallower logic behind it.
``cfg_credits`` is static between draws, so a multicycle exception with a
written reason would also serve.

Outputs have 130 ps from their register to the pin. In slice-2 ``disp_data``
missed that by about 50 ps. In slice-3 the port buffers add their own delay,
and 162 outputs miss, the worst by group being ``scan_out`` -60 ps,
``draw_busy`` -47, ``disp_data`` -44, ``stat_value`` -30, ``ssel_valid``
-20, ``ssel_data`` -16, ``fq_ready`` -15, ``wret_ready`` -13 and
``disp_valid`` -7. We tried holding the 200 output registers in 2.7 um bands
along their pin edges. That made it worse (187 outputs missing, WNS
-175 ps), so the budget itself is tight. In the worst ``disp_data`` path
the flop's clock to QN takes 79 ps, the inverter that restores the polarity
42 ps and the port buffer 52 ps, 174 ps against 130 with no wire to speak
of. A register with a Q output, or a budget that allows for this, is needed.
The ``scan_out`` ports, which only shift at 10 ns, want a relaxed functional
constraint.

Hold reads -11.8 ps (slice-2) and +13.0 ps (slice-3) with ideal clocks. The
SRAMs' inputs, which need about 50 ps of hold, are not yet judged, because
their clock pins get their early clock only with the tree.

Not done
--------

No clock tree, no routing and no hold repair were run. The views for the top
(``lqp_slice.lef`` and ``lqp_slice_slow.lib``) are written from the placed
slice with ideal clocks, so the top sees no clock insertion delay of the
slice yet.
