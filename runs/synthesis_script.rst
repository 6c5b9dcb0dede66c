Synthesis script at first placement
===================================

The full RTL was synthesized, floorplanned and placed twice at 889 ps, once
with ``SYNTH_ARGS = -noabc`` and once with the stock script. Everything else
was equal: the same RTL, an empty ``ADDER_MAP_FILE``, ``ASAP7_USE_VT = LVT RVT
SLVT``, scan flops swapped in before the core was sized, eight chains stitched
after global placement, and the flow SDC with 27 ps setup uncertainty and 5%
derates. Slack is read at the slow corner after global placement, with
parasitics estimated from placement.

With ``-noabc`` the two first resampler stages missed by up to 69 ps.

::

   worst slack max -68.6
   tns max -5058.9
   gather.red_fx[2]$_DFF_P_/QN  ->  resample.g_colour[0].horizontal_1[152]$_DFF_P_/D   -68.61
   resample.g_colour[0].fy_1[1]$_DFF_P_/QN  ->  resample.g_colour[0].vertical_2[32]$_DFF_P_/D   -62.80

The stock script gave fewer cells, less area and a worst slack inside the
target of -44 ps, so ``-noabc`` was dropped from ``flow/config.mk``.

::

   worst slack max -16.3
   tns max -49.3
   gather.blue_fx[2]$_DFF_P_/QN  ->  resample.g_colour[1].horizontal_1[40]$_DFF_P_/D   -16.27

================================ ============ ============
Figure                           ``-noabc``   stock
================================ ============ ============
cells after synthesis            53,481       51,295
cells after placement            not counted  50,536
flops                            9,700        9,906
clock gates                      140          141
cell area after synthesis (um2)  7,430        7,228
SLVT share after synthesis       17.2%        12.8%
core (um)                        333.8 x 83.7 331.8 x 83.2
worst setup slack (ps)           -68.6        -16.3
total negative slack (ps)        -5,059       -49
violating endpoints              224          19
================================ ============ ============

The remaining misses are the horizontal interpolation (RS1). Each fraction
register (``gather.red_fx``, ``gather.blue_fx``) drives all twelve blends of
its window, 120 mux inputs a bit, and the buffer tree that placement builds
for it takes four stages and about 300 ps of the 855 ps arrival. The blend
itself is 13 cells deep. The vertical interpolation (RS2) has the same
pattern behind ``resample.g_colour[*].fy_1``. Copies of the fraction
registers, one for each tap row and kept apart through synthesis, would
remove most of the tree.

Not checked in these runs: hold, clock tree, routing and congestion. The
scan_en to SE paths read up to 2 ps short in the flow SDC, which leaves
scan_en free, and are repaired later in the flow. Sign-off times them only in
the shift mode, at 10 ns.
