First route
===========

The clock tree of the scan chain order run was routed with the stock global
and detailed router, signals on M2 to M7. Global routing found room
everywhere, and its repair left setup 0.35 ps short on one endpoint of the
horizontal interpolation.

::

   Total          3546704        798899           22.53%             0 /  0 /  0
   0* | ... | -116.658 | -730.9 | -1485.4 | 51 | line_buffer.g_bank\[0\].u_ram.u_macro_gate.u_icg/ENA
   final | ... | -0.350 | -0.4 | -0.4 | 1 | resample.g_colour\[1\].horizontal_1\[124\]$_DFF_P_/D
   [INFO RSZ-0046] Found 564 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 583 hold buffers.

Before repair the worst path was again a clock gate's enable, here the gate
of a line macro's clock, which sits early on the tree. Detailed routing took
21 minutes and 21 GB for its first pass on eight threads, and the count of
violations fell as follows.

========================= ==========
Detailed routing pass     violations
========================= ==========
0                         23,731
1                         4,180
2, at 60%                 3,276
========================= ==========

The run was stopped in the third pass to free the machine, so routing, DRC,
the final report and the hand-off views are not checked yet. The violation
types were not read.
