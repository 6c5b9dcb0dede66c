Timing ECO
==========

The misses of the first sign-off run (``runs/first_signoff.rst``) in hold,
clock slew, port-register skew and Liberty slew are mended on the routed
database by ``make eco`` (``flow/eco.tcl``), in two rounds, each followed by
incremental global and detailed routing. It starts from the routed base
design and the parasitics that the final report extracted from it.

The clock round swaps the ten macro clock gates from ICGx1 to ICGx4, moves
the port registers that arrive more than 30 ps after the mean one level up
their branch, splits every leaf net whose clock pins see more than 50 ps at
SS with one buffer for each 20 um square of its registers, and gives the
port registers that arrive more than 30 ps before the mean a delay buffer.
The timing round, on parasitics extracted after the first, runs
repair_design, then setup repair with 5 ps of margin and hold repair with
8 ps.

::

   eco: routed, worst setup 14.0 ps, worst hold -8.1 ps
   eco: port register window_unit.g_lane\[5\].slots\[146\]$_DFF_P_ late by 54.8 ps, moved from clknet_leaf_6_window_unit.g_lane\[5\].lane_clk to clknet_2_3__leaf_window_unit.g_lane\[5\].lane_clk
   eco: port register gather.blue_window\[32\]$_DFF_P_ late by 49.6 ps, moved from clknet_4_0__leaf_gather.g2_blue_clk to clknet_3_0_0_gather.g2_blue_clk
   eco: clknet_2_2__leaf_clk_regs split in 2
   eco: clknet_4_12__leaf_gather.g_g1_red_blue[0].row_clk split in 5

Thirty port registers of cac_input and cac_output arrived 33 to 40 ps
before the mean with the routed parasitics, inside the window but outside
the 30 ps that the round aims at, and got one delay buffer each. The
arrivals that the balancing script prints after each buffer come from
placement estimates, which the script switches to, and are not the routed
figures.

First attempt
-------------

The first version legalised the new cells with a plain detailed placement,
which moved 104 instances. Detailed routing of the clock round left 2,296
violations after its first pass and 961 after its second, and then stopped
in the third:

::

   [ERROR DRT-1231] Pin window_unit.g_lane\[9\].slots\[57\]$_DFF_P_/SE does not have access point

The instance's net had not been touched. The script now locks every cell
that is neither new nor resized during legalisation, which left 47 changed
instances, and when routing stops on a pin without an access point it
removes that pin's net's wires and routes again.

Second attempt
--------------

The clock round's routing again stopped in its third pass, on a scan-enable
pin in the grid interpolator, after 1,449 and 939 violations. The script
removed that net's wires (``net7395``) and routed again. This time the
router went down to 924 violations in four passes and then ran out its 64
passes without clearing any of them:

::

   [INFO DRT-0199]   Number of violations = 924.
   Viol/Layer          M1     M2     M3     M5     V5
   CutSpcTbl            0      0      0      0      4
   Metal Spacing      446    465      0      0      0
   violation type: Metal Spacing
           srcs: net:VDD net:window_unit.g_lane\[7\].lane_clk
           bbox = (129.6580, 49.6890) - (129.6950, 49.7160) on Layer M2

Every marker lies between a supply rail and one of 325 clock nets, mostly
the root nets of gated branches (``clknet_0_*``), which carry the tree's
non-default rule of double spacing, and most of those nets were not changed
by the ECO. The run was stopped there.

Third attempt
-------------

The script now takes the non-default rule off every clock net before it
changes anything, so that the wires keep the spacing that they were routed
with and the router holds new wires to the LEF's rules, which are also the
rules that sign-off's routing check applies. It also routes again the signal
nets of every instance within 2 um of a new or resized one, which took the
clock round from 98 to 3,896 nets, so that their pins can find new access
points.

The third attempt ran through. Each round's routing converged to no
violation, in 9 and 12 minutes on 14 threads:

========================= ============ ============
Detailed routing pass     clock round  timing round
========================= ============ ============
0                         7,556        15,533
1                         549          1,421
2                         338          711
3                         4            38
4                         1            1
5                         1            1
6                         0            0
========================= ============ ============

::

   eco: clock, 47 instances new, moved or resized, 3896 nets routed again
   eco: after the clock round, worst setup 12.2 ps, worst hold -7.8 ps
   [INFO RSZ-0038] Inserted 23 buffers in 21 nets.
   [INFO RSZ-0032] Inserted 54 hold buffers.
   eco: timing, 135 instances new, moved or resized, 9768 nets routed again

The whole sign-off run on the ECO variant then passed slack, clocks,
routing, DRC, LVS and gate-level simulation. It was repeated once the
pending rows that no longer failed had been removed.

=================================== ================= =================
Figure, sign-off                    routed base       after the ECO
=================================== ================= =================
setup slack, func, SS (ps)          +14.2             +14.8
hold slack, func, FF (ps)           -8.1              +3.4
registers on port paths, worst (ps) 54.8 after mean   28.0
clock-pin slew at TT (ps)           108               51.7
Liberty slew misses, SS             136 pins, 390 ps  20 pins, 337 ps
Liberty slew misses, FF             23 pins           6 pins, 322 ps
static IR drop                      1.93%             1.91%
power, full-load workload (mW)      69.9              70.0
standard cells placed               55,361            55,533
=================================== ================= =================

The slew misses left after the ECO are on nets of window slot registers,
whose inverted output drives both the gather muxes and the next flop's scan
input. repair_design in the timing round did not reach them, and they stand
in the pending list. The non-default rule is no longer on the clock nets of
the ECO variant.

Last whole run
--------------

``signoff run signoff/chert_cac.toml --record`` on the ECO variant, with the
pending list as committed, ended as follows. Its figures are in
``runs/signoff.csv``.

::

   PASS  slack        36 of 36 items passed, 135 s
   PASS  clocks       10 of 10 items passed, 349 s
   OPEN  electrical   9 of 13 items passed, 134 s
   PASS  gatesim      22 of 22 items passed, 464 s
   PASS  drc          3 of 3 items passed, 513 s
   PASS  routing      6 of 6 items passed, 548 s
   PASS  ir           2 of 2 items passed, 590 s
   OPEN  rtl          5 of 6 items passed, 613 s
   SIGNOFF OPEN chert_cac (not signed off): 26 passed; open: rtl, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst setup path, func mode, SS::

   Startpoint: gather.g_fraction_copy[3].red_copy[0]$_DFF_P_
   Endpoint: resample.g_colour[0].horizontal_1[152]$_DFF_P_
       0.4700 ^ gather.g_fraction_copy[3].red_copy[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       1.2436   data arrival time
       1.2584   data required time
       0.0148   slack (MET)

Worst hold path, func mode, FF::

   Startpoint: detail.marks_2[3]$_DFF_P_
   Endpoint: detail.marks_3[3]$_DFF_P_
       0.2350 ^ detail.marks_2[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       0.3164 v detail.marks_3[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
       0.3099 ^ detail.marks_3[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       0.0034   slack (MET)

The DRC deck ran on 62 of the die's 306 windows, as sign-off draws them, and
38,457 markers in 16 rules that stock blocks also break were not judged.
