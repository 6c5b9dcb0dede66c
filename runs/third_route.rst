Third route
===========

The RTL of commit 806968a, with a copy of each fraction register for every
tap row, was taken from synthesis through detailed routing with ``make
route`` on eight threads. Three changes follow from the second route.

* The clock tree is built with M5's wire figures (``set_wire_rc -clock
  -layer M5``) in place of the platform's 51 ohm/um, with BUFx4 to BUFx12
  for its levels and BUFx24 only at the root. The stock run had used BUFx24
  everywhere.
* After the tree, ``flow/clock_balance.tcl`` brings each line and grid
  macro's clock pin, and each register on a port path, to within 15 ps of
  the mean register arrival at SS by delay buffers ahead of the clock pin.
* Global routing keeps half of M2's tracks and a third of M3's for pin
  access (``flow/pre_grt.tcl``), because M2 had carried most of the
  detailed router's violations.

Synthesis gave 50,987 standard cells of 7,054 um² (7,911 um² with the scan
flops), so the core is 330.9 by 83.2 um. Global placement ended at +14.9 ps.

The tree now arrives at the registers between 410 and 485 ps at SS, with a
mean of 442 ps, where the second route had up to 604 ps. The macros came out
within 17 ps of the mean without help, except line macro 5, which needed one
buffer. Four delay buffers were added in all, and one scan-chain end register
remained 26 ps late.

::

   clock_balance: mean register arrival at slow 442.2 ps
   clock_balance: macro line_buffer.g_bank\[5\].u_ram.u_macro   423.1 ->   447.9 ps (mean 442.2), 1 buffers
   clock_balance: port register gather.blue_window\[32\]$_DFF_P_ (in) late by 26.2 ps
   [INFO RSZ-0094] Found 16 endpoints with setup violations.
   final | ... | -5.413 | -6.5 | -5.4 | 16 | grid_interp.u_walk_gate.u_icg/ENA
   [INFO RSZ-0032] Inserted 1422 hold buffers.

Global routing found no overflow, and M2 carried 160,404 units of demand
against 225,279 before. Repair closed setup.

::

   M2              375313        160404           42.74%             0 /  0 /  0
   Total          3399267        764160           22.48%             0 /  0 /  0
   final | ... | 1.025 | 0.0 | 0.0 | 0 | resample.g_colour\[1\].horizontal_1\[40\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 1079 hold buffers.

=================================== ========== ========== ========== ==========
Figure, flow estimates              2nd, tree  2nd, GRT   3rd, tree  3rd, GRT
=================================== ========== ========== ========== ==========
worst setup slack, slow corner (ps) -24.5      -45.3      -5.4       +1.0
total negative slack (ps)           -63.1      -365.0     -5.4       0
worst hold slack, fast corner (ps)  +10.0      +10.0      +10.0      +9.8
hold buffers inserted at the stage  6,221      not read   1,422      1,079
standard cells                      not read   not read   57,658     60,395
standard-cell area (um2)            not read   not read   8,658      8,872
=================================== ========== ========== ========== ==========

Detailed routing converged in seven passes and 73 minutes on eight threads
(peak 23.8 GB), where the second route had been stopped after three.

========================= ============ ============
Detailed routing pass     second route third route
========================= ============ ============
0                         25,280       19,230
1                         4,783        3,078
2                         3,739        2,203
3                         stopped      30
4                                      4
5                                      4
6                                      0
========================= ============ ============

The first pass left most of its violations on M2 again (4,797 end-of-line
keep-out, 1,351 shorts). Cell density in 5 um bins reaches 87% in the 8 um
channels between the line macros, where the staging registers and the macro
pins' hold buffers sit, and 86% along the south edge under cac_output.
