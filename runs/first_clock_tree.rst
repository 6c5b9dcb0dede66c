First clock tree
================

The placement of the scan enable run (51,370 cells after synthesis) was
carried through resizing, detailed placement and the clock tree. The tree was
built by the stock builder. The flow SDC was then read again, so that the
port budgets count from the mean clock arrival, and setup and hold were
repaired in the post-tree hook.

Before repair the clock gates' enables failed, because a gate sits near the
root of the tree and its enable comes from a register at a leaf.

::

   [INFO CTS-0036]  inserted 85 delay buffers
   [INFO RSZ-0094] Found 86 endpoints with setup violations.
   0* | ... | -113.095 | -2250.6 | -2652.2 | 86 | grid_interp.u_walk_gate.u_icg/ENA
   final | ... | 0.750 | 0.0 | 0.0 | 0 | resample.g_colour\[0\].horizontal_1\[68\]$_DFF_P_/D
   [INFO RSZ-0046] Found 6281 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 3019 hold buffers.

Most hold endpoints are scan inputs, which take the previous flop's QN with
no logic between, so the tree's skew falls on them directly.

=========================================== ============ ===============
Figure, placement parasitics                global place after the tree
=========================================== ============ ===============
worst setup slack, slow corner (ps)         21.1         -1.5
worst hold slack, fast corner (ps)          not timed    7.7
cells                                       50,428       67,402
buffers                                     not counted  18,602
cell area (um2)                             7,956        9,707
SLVT share of cells                         8.4%         6.7%
clock latency, min to max (ps)              ideal        258 to 674
=========================================== ============ ===============

The worst setup path after the tree runs from ``gather.red_window[63]`` to
``resample.g_colour[0].horizontal_1[68]`` and misses by 1.5 ps, after hold
buffers were added behind the setup repair. The worst hold path ends at
``gather.red_window[21]``.

The tree is long and uneven. The window lanes, 280 registers behind each
lane gate, are clocked 674 ps after the source, while some grid interpolator
registers are clocked at 258 ps, which report_clock_skew gives as 416 ps of
skew. Sign-off allows registers on port paths only 5% of the period or
30 ps from the mean arrival, so the tree will need the M5 wire setting and
larger buffers that the closing notes describe, and the line macros' clock
pins need to be moved to the register tree. Neither is done yet.
