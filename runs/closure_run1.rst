First closure run
=================

The first ``make signoff`` from a clean checkout ran at commit 0e57dec, with
the RTL change of runs/rtl_names.rst, the tree stage of runs/tree_stage.rst
and the power windows of runs/half_rate_power.rst, with ``THREADS=10`` and
``ECO_THREADS=10``. The build folder was empty at the start. It reached the
end of the ECO about an hour after its start, and its whole sign-off run ended:

.. code-block:: text

   FAIL  slack        32 of 36 items passed, 109 s
           fail hold/func/FF: -0.00783 ns (at least 0), scan_in[2] to gather.g_g1_red_blue[1].blue_row[72]$_DFF_P_/SI; 6 of 20613 endpoints miss, by 0.02806 ns in all
           fail hold/func/TT: -0.000379 ns (at least 0), scan_in[5] to line_buffer.g_bank[0].u_ram.read_data[14]$_DFF_P_/SI; 1 of 20613 endpoints miss
   FAIL  ir           1 of 2 items passed, 516 s
           fail drop/VDD: 2.5473 % (at most 2), 17.8 mV at clkbuf_0_window_unit.g_lane[5].lane_clk (109.404, 48.6)
   FAIL  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 29178 (at most 29100)
   SIGNOFF FAIL chert_cac (not signed off): 25 passed; failed: ir, slack, goals

Every other check passed, among them rtl (all registers proved on the final
layout), electrical (no slew miss), clocks (clock-pin slew 38.3 ps at TT,
port registers within 25.8 ps of the mean), setup at every corner (+9.6 ps
at SS) and gatesim with the new bench checks.

Causes
------

The die grew because the floorplan derived its outline from the netlist's
cell area at 53%, and the RTL change had added 0.3% of cells, so the core
came out 0.918 um wider (331.830 um). The locked outline of the RTL freeze is
now given to the floorplan as the core's width and height, which puts the
starting utilization at 53.0% of the frozen core for the new netlist.

The scan input hold misses come from the ECO's view of the port budgets. The
flow writes its constraints with the reference pin of the mean arrival that
it found after the tree, and the ECO read them so. Sign-off finds the mean
on the final layout, at another pin. The same shift made the flow's own
final report show -8.0 ps of setup at ``output_unit.port_gate.u_icg/ENA``
where sign-off measured +9.6 ps. The ECO now reads the flow's constraints
again at the start of each round, and repairs hold with a 10 ps margin.

The drop of 2.55% on VDD sits at the west end of a row beside line macro 3,
where the BUFx24 roots of two gated branches, a leaf buffer of the main tree
and a clock gate were placed within 2 um of each other. The earlier layouts of the
frozen die, with the same grid, read 1.91%, also at BUFx24 clock buffers at
the end of a row beside a macro. The tree builder uses its root buffer for
the root of every gated branch, so the roots are now BUFx12, the largest of
the tree's other buffers, and the next run also restores the frozen outline.

The flow's final report also showed the clock gate of the pixel output
registers (``output_unit.port_gate``) as the worst setup path at SS, with
69.6 ps of the RVT gate's enable setup in it. The clock gates whose enable
is timed from an input port are now SLVT, whose enable setup is about 20 ps
shorter. A second run with only that change, at commit f504507, was stopped
in detailed routing once the die growth was known.

Project checks
--------------

The project's checks in the same ``make signoff`` passed: floorplan (53.0%,
chains of 1,237 and 1,238 flops), reset (no unknown control output), scan
shift (8 of 8 chains), clock-gate share (99.6%), SLVT share (7.7%), power
ratios on the steady frame (idle 4.3%, half rate 53.6%; over the whole runs
5.1% and 60.4%, not judged) and the clock tree (10,052 sinks in each of the
four views).
