Static IR drop of the floorplanned top (R9)
===========================================

This run checks whether the top's M8 and M9 mesh can hold its share of the
drop, 2.5% of the supply, over the slice row (``make power-top``). The grid
is the floorplanned top's, and the analysis is pdnsim's static solve at SS
(0.63 V).

Model
-----

.. list-table::
   :header-rows: 1

   * - load
     - power
   * - each slice: 4 x 9 mW map SRAMs, 4 x 4 mW regfiles, 18 mW of logic
     - 70 mW
   * - each rate SRAM
     - 5 mW
   * - the top's own cells
     - 8 mW in all
   * - total
     - 298 mW

Each rail has bumps 50 um apart, VDD at (25 + 50i, 25 + 50j) um and VSS
offset by 25 um in both directions. A bump is a 16 um pad, fed as points
every 2 um along each M9 strap of its net that runs under the pad. M8 and M9
get the extraction rules' resistances (8.4e-3 and 8.9e-3), because the
platform gives them none. The top's cells are not placed at the floorplan,
so their 8 mW draws no current in this run (pdnsim warns of it), and the
solve carries 290 mW.

Results
-------

The mesh is 1.6 um straps on M8 and M9, one VDD and one VSS strap every
``pitch`` on each layer. We ran the 20 um reference, the chosen 10 um
(twice the density) and 5 um.

.. list-table::
   :header-rows: 1

   * - pitch
     - worst slice, VDD
     - worst slice, VSS
     - worst on the die, VDD
     - worst on the die, VSS
   * - 20 um
     - 62.8 mV (9.97%)
     - 53.1 mV (8.44%)
     - 9.97%
     - 8.44%
   * - 10 um
     - 17.4 mV (2.77%)
     - 23.5 mV (3.72%)
     - 5.91%
     - 6.24%
   * - 5 um
     - 11.2 mV (1.78%)
     - 19.7 mV (3.12%)
     - 3.05%
     - 4.60%

Twice the density brings the slices to about 3%, against 10% for the
reference, but not to 2.5%. The worst point on the die is the rate SRAMs,
whose 5 mW reaches the mesh only through three M5 straps each. pdnsim
reports each macro as one node at its centre. We have not checked how it
spreads a macro's current over the macro's pins, so the SRAM and slice
figures may be pessimistic. VSS is worse than VDD at the west end, where the first VSS bump
column stands at x = 50 um.

Two earlier forms of the grid failed. In the first, the rate SRAMs' macro
grid joined only M4 to M5, so their current left through the M6 straps
outside them, and VDD read 35% at bank 0. In the second we gave the macro
grids their own M8 straps, which blocked every stack from M9 to the slices'
M6 pins, and the slices floated. The slices' grid now has only the M6 to M9
stacks, and the SRAMs' grid joins M4 to M5, M5 to M6 and M6 to M9.

Not checked
-----------

Signoff's own ir check at the typical corner with the workload's power has
not been run. The 10 um mesh stays in the floorplan until that check, and we
would rather move a VSS bump column west or strengthen the rate SRAMs' grid
than go to 5 um, which takes 64% of M9. One trial of the latter, with the
rate SRAMs' M5 straps every 1.08 um, took the die's worst from 5.91% to
5.08% on VDD and from 6.24% to 5.51% on VSS, and left the slices as they
were. It is not in the flow yet.
