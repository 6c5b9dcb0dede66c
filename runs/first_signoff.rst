First sign-off run
==================

The whole ``signoff run signoff/chert_cac.toml --record`` was made on the
routed base variant of the third route (commit 806968a RTL, GDS from ``make
final``), with ten cores. It took 15 minutes and ended in SIGNOFF FAIL, with
23 checks passed, five failed and six not applicable.

::

   PASS  drc          3 of 3 items passed, 804 s
   PASS  lvs          7 of 7 items passed, 202 s
   PASS  gatesim      22 of 22 items passed, 782 s
   PASS  ir           2 of 2 items passed, 578 s
   FAIL  slack        32 of 36 items passed, 130 s
   FAIL  clocks       5 of 10 items passed, 322 s
   FAIL  electrical   7 of 13 items passed, 128 s
   FAIL  crossings    3 of 4 items passed, 83 s
   FAIL  rtl          5 of 6 items passed, 873 s
   SIGNOFF FAIL chert_cac (not signed off): 23 passed; failed: rtl, crossings, slack, clocks, electrical

================================ =================== ==================
Figure                           Result              Bar
================================ =================== ==================
setup slack, func, SS            +14.2 ps            >= 0
hold slack, func, FF             -8.1 ps (9 ends)    >= 0
mean clock arrival, SS / FF      443 / 280 ps
registers on port paths          2 of 129 outside    within 44.45 ps
clock-pin slew at TT             108 ps, 51 pins     <= 60 ps
Liberty slew at SS               390 ps, 136 pins    <= 320 ps
static IR drop                   1.93%               <= 2%
power, full-load workload        69.9 mW (macros 32.4)
DRC markers judged               0
================================ =================== ==================

Causes
------

Hold. Nine scan shift paths miss at FF, the worst from
``output_unit.po_data[11]`` to the scan input of ``detail.marks_3[1]``, whose
gated branch is clocked 52 ps later. The flow's final report, which reads one
SPEF for both corners, gave the same -8.14 ps.

::

   Startpoint: output_unit.po_data[11]$_DFF_P_
   Endpoint: detail.marks_3[1]$_DFF_P_
                    0.0099    0.0019    0.2503 ^ output_unit.po_data[11]$_DFF_P_/CLK
                    0.0434    0.0061    0.2965 v detail.marks_3[1]$_DFF_P_/SI
                                        0.3019 ^ detail.marks_3[1]$_DFF_P_/CLK
                                        0.3046   data required time
                                       -0.2965   data arrival time

Clocks. The registers that the 47 ungated flops and some gather and window
lanes hang on are driven over long leaf wires, so their clock pins see up to
108 ps of slew. Two scan-chain ends on port paths
(``window_unit.g_lane[5].slots[146]``, 55 ps late at SS, and
``gather.blue_window[32]``) lie outside the window of the mean arrival.

Electrical. Each line and grid macro's clock gate is an ICGx1 that drives the
macro's clock pin alone, at 390 ps of slew at SS. The scan enable reaches
some window flops at 330 ps at TT and FF, after routing.

Crossings. The entry for ``rst_n`` in the shift mode matched nothing, because
sign-off searches only the functional mode. The entry was removed, and
``--only crossings`` then passed.

Rtl. The proof of the final netlist against the RTL left 624 registers
unmatched and one different (``grid_interp.tag_word[0]``), while the equiv
check and every gate-level run passed. The synthesized netlist names the
bits of the unpacked array ``tag_word`` as ``tag_word[0][0]`` to
``tag_word[0][11]``. The other points were not diagnosed.

Setup, the worst path still from a fraction copy into the horizontal
interpolation::

   Startpoint: gather.g_fraction_copy[3].red_copy[0]$_DFF_P_
   Endpoint: resample.g_colour[0].horizontal_1[152]$_DFF_P_
       0.4561 ^ gather.g_fraction_copy[3].red_copy[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       0.5925 ^ place6836/Y (BUFx3_ASAP7_75t_SL)   fanout 39
       slack +0.0142 (MET)

The hold, clock and electrical misses go to a scripted ECO on the routed
database (``flow/eco.tcl``), recorded in ``runs/timing_eco.rst``.
