Scan chain order and hold repair
================================

The chains were first stitched by location alone: horizontal bands of equal
flop count, east along the upper half and back west along the lower half.
Neighbouring flops then often belonged to different clock gates, whose
branches of the tree arrive up to 380 ps apart. Each QN to SI connection
carries that skew as a hold requirement, with no logic to absorb it. On the
netlist of 51,600 cells the repair after the clock tree ran out of buffers.

::

   [INFO RSZ-0046] Found 6677 endpoints with hold violations.
   final | 0 | 11526 | 0 | +5.4% | -45.401 | -3109.527 | window_unit.g_lane[8].slots[228]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 11526 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The stitch now orders each half band by clock gate: the flops of one gate
follow each other, and the gates follow the mean x of their flops. The chains
keep their lengths and both ends at the west edge.

::

   [INFO RSZ-0046] Found 2314 endpoints with hold violations.
   final | 0 | 3914 | 0 | +1.8% | 10.001 | 0.000 | grid_interp.g_node_row[1].g_node[3].word[7]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 3914 hold buffers.

========================================== ================ ================
Figure, same netlist                       by location      by clock gate
========================================== ================ ================
chain links between two clock gates        6,730 of 9,860   550 of 9,860
worst setup slack at global placement (ps) 24.1             8.5
hold endpoints after the tree              6,677            2,314
hold buffers                               11,526           3,914
worst hold slack after repair (ps)         -45.4            10.0
worst setup slack after repair (ps)        1.6              0.1
clock tree stage                           failed           done
========================================== ================ ================

The setup slack at global placement fell by 16 ps, because the SI wires are
longer once the order follows the gates and some of them load critical
register outputs (``gather.blue_fx[0]``). It stays inside the target of
-44 ps. Read again after the final detailed placement of the stage, with
placement parasitics, the worst hold slack is 7.0 ps at the fast corner and
the design has 56,689 cells of 8,940 um2 and 10.4% SLVT, with clock latencies
from 274 ps to 652 ps. The skew between gated branches is not yet addressed.
