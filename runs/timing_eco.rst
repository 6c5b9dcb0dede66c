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
