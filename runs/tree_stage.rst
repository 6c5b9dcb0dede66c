Tree stage trial
================

The routed base design of the first sign-off (``runs/first_signoff.rst``)
reached the ECO with clock-pin slews up to 108 ps at SS on 51 pins, the ten
macro clock gates at 390 ps on the macros' clock pins, two port registers
outside the window of the mean arrival, and hold at FF of -8.1 ps on nine
scan shift paths. The ECO mended them by swapping gates, splitting leaf nets
and moving registers between branches. This trial moves that work into the
tree stage and repairs slew with a margin, and was run from synthesis to
detailed routing on the frozen RTL in a build folder of its own.

Diagnosis
---------

A probe of the routed base design at SS listed every clock pin above 45 ps
(112 pins) with the net that drives it.

============================================ ======= ==============================================
Net                                          Pins    Cause
============================================ ======= ==============================================
``clknet_2_*__leaf_clk_regs``                16      the 47 ungated registers get a tree of two
                                                     levels, with leaves up to 71 by 17 um
``net7592`` (driver ``max_length7593``)      12      repair_design buffered one such leaf as
                                                     a long wire, with a BUFx12f
``clknet_2_*_0_grid_interp.queue_clock``     22      sinks hung on the second level of a gated
                                                     branch
leaves of window lanes, gather rows and the  52      leaf nets of gated branches and of the
ungated tree                                         ungated tree, 45 to 75 ps
``*.macro_clk``, ``grid_ram.macro_clock``    10      an ICGx1 drives each macro's clock pin
============================================ ======= ==============================================

The placement estimate of the wide ``clk_regs`` leaves stays under 35 ps,
because the tree builder's wire figure (M5) serves every clock net, leaves
included. The tree builder's own clustering did not bound the leaves: with
``-sink_clustering_size 12 -sink_clustering_max_diameter 30`` the number of
leaves over 50 um of half perimeter rose from 105 to 140, and with 16 and 40
to 162, all from the same placement.

Changes
-------

* ``flow/pre_cts.tcl`` swaps each macro's clock gate to ICGx4 before the
  tree, and builds the tree with ``-apply_ndr none``.
* ``flow/clock_balance.tcl`` splits every leaf net whose registers spread
  over more than 50 um of half perimeter, or whose clock pins see more than
  35 ps in the placement estimate, into groups of one 20 um square, with a
  buffer among each group. A port register that then arrives more than
  30 ps after the mean is moved one level up its branch. The ECO calls the
  same procedures with its own limit of 50 ps on extracted parasitics.
* ``SLEW_MARGIN = 20`` in ``flow/config.mk`` for every ``repair_design``, and
  ``-slew_margin 10`` in the ECO's.
* ``flow/final_corners.tcl`` reads the final SPEF for each corner on its
  own and writes the worst slacks of each to ``6_corner_slack.rpt``.

Results
-------

The tree step split 49 nets (33 by span, 16 by slew, of which the ten macro
nets hold no register) and moved 21 port registers up a level, with 128
buffers in all. The mean register arrival at SS after the tree is 433.9 ps,
and the macros' clock pins arrive between 429.3 and 473.1 ps.

The hold margin was tried at two values from the same placement:

=========================== ============ ============
Figure                      15 ps        10 ps
=========================== ============ ============
hold buffers after the tree 3,095        1,616
hold buffers at global route 1,017       not run
=========================== ============ ============

The margin stays at 10 ps, and the ECO repairs what is left on extracted
parasitics.

Global routing of the 15 ps trial ended without overflow (22.1% of the
resources used), with a worst setup slack of -3.2 ps and a TNS of -4.3 ps in
the global-route estimate. Its ``repair_design`` found 124 slew violations
at the 20% margin and inserted 262 buffers.

Detailed routing of the 15 ps trial, with eight threads, converged in seven
passes and 16.6 minutes at a peak of 11.1 GB, against 73 minutes for the
third route (runs/third_route.rst), which carried the double-spacing rule on
its upper clock nets.

=============== ============
Pass            Violations
=============== ============
0               17,540
1               2,793
2               2,077
3               28
4 to 6          1, 1, 0
=============== ============

The trial stayed on the RTL of the freeze and on the 15 ps hold margin, so
its figures are not those of the whole run that followed. Its final report
and ECO were run after it to try the ECO's new clock round.
