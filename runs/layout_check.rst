Floorplan and scan check
========================

``flow/checks/check_layout.tcl`` holds a placed level to the floorplan and
scan targets (``make check-floorplan``). It passed every item on slice-2
(21 items), top-3 and top-4 (26 items each).

To see it fail, ``make check-floorplan-bad`` takes the placed slice, turns
the lower map SRAM of the west stack from MY to R0 in place, so that its
pins face the west die edge, and runs the check on that copy:

.. code-block:: text

   flipped u_map.g_ram\[0\].u_ram.u_macro to R0
   FAIL  map-sram-orientation         4 map SRAMs against the side edges, 1 facing away from the centre
   21 items, 1 failed

The check exits 1, and the target passes only when it does.

Two more failures were seen along the way. The top check failed
``chain-length`` with 14 clk chains of up to 335 flops, which led to the
present 19. And when the flip script first stopped before writing its DEF
(odb refuses to turn a FIRM instance), the check, given a missing file,
failed at its setup step (ORD-0003) instead of passing.

Not covered: the check reads the placed DEF only, so it does not see
routing (beyond the layer of any wire already there), the timing, or the
IR drop.
