Placement region for the window and gather cluster
==================================================

The floorplan was meant to hold the window and gather cluster compact in the
band under the centre gap. Two forms were tried, and neither is kept.

An inclusive region with the registers of ``line_buffer``, ``window_unit`` and
``gather`` as members was passed over by both placers. Global placement
builds a region of its own only for a group, and then treats it as a fence.
After global placement and again after the clock tree, 2,244 of the 5,087
members lay inside the box, which is about what the box's share of the core
gives by chance.

The fence then took every register and clock gate of the three units outside
the line RAM wrappers, and every gate whose loads all lie among them, because
a fence keeps all other cells out. Flat synthesis names only registers and
instantiated cells after their unit, so the gates were found from the
netlist. The cluster came to 42% of the cell area.

::

   floorplan: fence window_cluster holds 19522 cells, 14435 of them gates, of 3343 um2, 75.546 11.967 to 259.820 42.200
   [WARNING GPL-0302] Target density 0.6200 is too low for the available free area.
   worst slack max -118.6
   tns max -3380.7
   [WARNING DPL-0008] Region placement check failed (23).
   [ERROR DPL-0033] detailed placement checks failed.

The fence cuts the datapath between the gather registers and the resampler.
The fraction registers inside it drive the horizontal interpolation outside
it through long wires, and the worst path's arrival grew from 815 ps to
958 ps. Detailed placement then left 23 members outside the fence.

======================================== =============== ===============
Figure at global placement, slow corner  no region       fence
======================================== =============== ===============
worst setup slack (ps)                   24.1            -118.6
total negative slack (ps)                0               -3,381
detailed placement                       legal           DPL-0033
======================================== =============== ===============

Both runs placed the same netlist of 51,600 cells. The floorplan script now
places no region, and the cluster is left to timing-driven placement. A fence
that also holds the resampler would cut the datapath at the RS3 registers,
whose loads are few, and is the form to try next if the cluster must be held.
