Release 1.4
===========

Release 1.4 of ``chert_cac`` mends two defects of release 1.3, one in the
input unit and one in the project's checks, and is a new run of the whole
flow. Nothing else in the design or the flow changed, apart from the seed of
one spare-cell cluster, which the new placement required (section Spare
cells).

Short line
----------

A pixel with ``pi_eol`` at a column below 511 ends its line, and the line is
completed by repeating that pixel (Chert-CAC interface, section Frames). In
release 1.3, ``pi_ready`` was registered from ``mode_next != REPEAT``, and the
mode turned to ``REPEAT`` only when the ``pi_eol`` pixel was inserted from
the head of the input buffer, one cycle after its transfer at the soonest.
The word after it was therefore accepted, and waited in the buffer through
the whole repetition. With ``RANGE`` = 3, a frame whose line 0 has 100 pixels
and whose other lines are full, at full rate:

=========================== ===================== =====================
Event                       Release 1.3           Release 1.4
=========================== ===================== =====================
(0, 99) transferred         edge E                edge E
(1, 0) transferred          E+1                   E+413
(1, 1) transferred          E+414                 E+414
output (1, 0), latency      2992 cycles           2580 cycles
every other pixel           2580 cycles           2580 cycles
=========================== ===================== =====================

The same happened when the ``pi_eol`` word was accepted while the pipeline
was held by ``po_ready`` low (the next word went into the second place of
the buffer), and when the first pixel of a frame carried ``pi_eol``. The data
was correct in every case. The old testbench allowed two more words after the
last word of a line (its ``h`` directive), and held latency only on full
lines, so it did not see the delay.

Commit 29b634e counts the columns of the pixels that the port takes
(``port_col``, ``port_skip``, by the same rules as the framing state) and
sets ``short_hold`` at the transfer of a word that ends a short line. The
hold keeps ``pi_ready`` low while the word waits in the buffer and is cleared
at its insertion. From there the repetition keeps ``pi_ready`` low until only
column 511 is left, so the next word is taken at the edge of the last
repeated position and inserted at the edge after it, and a short line costs
no cycle. The change adds 11 flops and one clock gate to the input unit.

The testbench gains the run ``short_lines`` (f2b8303). It holds every pixel of
three full-rate frames with short lines of 1 to 511 pixels to exactly 2580
cycles after its own transfer, and the word after each short line ending at
column c to exactly 512 - c edges after it. Two more frames stall the output
for 100 cycles from one to eight words before the end of a short line, and
hold the next word to at least 512 - c edges and the outputs after the
stalls to the hold-up bound of 19 cycles. On the input unit of release 1.3:

.. code-block:: text

   BENCH FAIL cycle 113: word taken 1 cycles after the one before, expected 413 to 413
   BENCH FAIL cycle 3105: frame 0 row 1 column 0 (expected item 513): left 2992 cycles after its input word, expected 2580 to 2580

The stall frames alone, on the same input unit:

.. code-block:: text

   BENCH FAIL cycle 3456: word taken 1 cycles after the one before, expected at least 473
   BENCH FAIL cycle 5879: frame 0 row 4 column 507 (expected item 2556): left 227 cycles after its input word, expected 1 to 19

On the mended input unit the run passes (10,656 timed outputs, 25 gaps,
26,624 words checked), and the eleven earlier runs are unchanged. Sign-off
allows at most twelve bench runs, so the three parts are one run. ``make
bench-bad`` gives the gap check a copy of the input unit without the hold and
the latency check a window of 2581 cycles, and each is refused with its
check's message.

Checks
------

``make checks`` was one recipe of ten commands. Make abandoned it at the first
command that failed, so that while the clock-rule check failed on ff14abf's
build, ``scripts/shift_paths.py`` never ran and wrote no figures, and a miss
of the power ratios would have hidden four more checks. ``make signoff``
still failed, so there was no false pass. Commit 9ec3e0d collects every
check's exit status and fails the recipe at the end.

Spare cells
-----------

The first placement of the new netlist stopped in the spare-cell insertion:

.. code-block:: text

   Error: global_place.tcl, 78 spare_cells: no room for cluster input_unit_1 within 20 um of (259.614, 63.757)

The input unit's packet registers (``config_data``, ``held_half``,
``payload_index`` and others) lay in the channels on both sides of line macro
8 and the grid macro, 100 of them in tree region 6, which gave that region
its own cluster. Their centroid fell on line macro 8, and no row within 20 um
had room. Commit 7c9a1b8 moves a seed that lies on a macro straight south to
the edge of the macro's halo, into the rows below the macro row. The flow's
log then reads:

.. code-block:: text

   spare cells: input_unit_1 seed (259.61, 63.76) um lies on a macro, moved to y = 42.96 um
   spare cells: input_unit   cluster 1 of 1,  100 registers, at (259.39, 39.39) um, 3.6 um from the seed, 311 pins in its bin, 34 cells
   spare cells: 25 clusters, 725 spare cells and 125 tie drivers

Release 1.3 had 24 clusters. The line buffer now gets four, and the input
unit's one cluster sits in region 6 instead of the centre gap.

Release run
-----------

The new netlist is a new run of the flow, not a metal-only change on release
1.3. Release 1.3 was never repeated from a clean checkout, so its database
could not be rebuilt by ``make``, and the mend adds 11 flops and a clock gate
on a port path, more than the one cluster of spares near the input unit
holds.

The release run began as ``make views THREADS=7 ECO_THREADS=7`` in a clean
clone of commit 7c9a1b8 with an empty build folder, in a checkout with the
lock beside it and an empty HOME. Its abstract and four timing models, and
the layout picture drawn from its final DEF, were then committed as 6b4268b,
which changes no input of any stage, so every stage stamp stayed current.
``make signoff THREADS=7 ECO_THREADS=7`` in the same clone at 6b4268b then
ran the whole sign-off run, the checks, the read-back and the bench targets
on that build, and ``signoff run signoff/chert_cac.toml --release --out
build/signoff/release -j 6`` ran beside its checks.

================================ ==============================================
Item                             Value
================================ ==============================================
release build                    commit 7c9a1b8, clean clone, empty build
                                 folder, ``make views THREADS=7
                                 ECO_THREADS=7``, 14:11:56 to 18:09:02 UTC
stages                           synthesis 14:16, floorplan 14:17, placement
                                 14:25, tree 14:35, routing 15:45, final report
                                 15:52, ECO 17:31, views 18:09 UTC
``make signoff``                 commit 6b4268b, same clone and build, from
                                 18:09:12 UTC
================================ ==============================================

The detailed route took 56 minutes and the ECO 99, against about 25 and 50 at
12 threads in release 1.3, because a development build of the same inputs
ran beside it until 15:36 (section Reproducibility).

Reproducibility
---------------

A development build of the same inputs, in the main checkout with its own
empty build folder, the same thread counts and the same environment, ran
beside the release build. The two wrote byte-equal databases after
synthesis, floorplan, placement (``3_place.odb``), the tree stage
(``4_1_cts.odb``) and global routing (``5_1_grt.odb``, no overflow, worst
setup +2.07 ps). Their detailed routes reported the same violation counts at
every step up to the start of the third pass (18,447, 2,801, 2,107). The two
routers together ran at about a third of the speed of one, so the
development build was stopped there, at 15:36 UTC, and the release build went
on alone. The detailed route, the ECO and the views were therefore built
once, and the committed views are the release build's own, so ``rebuilt``
compares that build with itself. It shows that the committed views are the
ones judged, not that a second clean run would repeat them beyond global
routing.

Sign-off
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      5 of 5 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 69 s
   PASS  design       14 of 14 items passed, 78 s
   PASS  size         2 of 2 items passed, 78 s
   PASS  grid         7 of 7 items passed, 87 s
   PASS  structure    6 of 6 items passed, 92 s
   PASS  equiv        6 of 6 items passed, 200 s
   PASS  crossings    6 of 6 items passed, 204 s
   PASS  rtl          6 of 6 items passed, 317 s
   PASS  parasitics   3 of 3 items passed, 374 s
   PASS  electrical   13 of 13 items passed, 374 s
   PASS  slack        36 of 36 items passed, 379 s
   PASS  corners      11 of 11 items passed, 379 s
   PASS  lvs          7 of 7 items passed, 412 s
   PASS  macros       11 of 11 items passed, 460 s
   PASS  coverage     3 of 3 items passed, 612 s
   PASS  power        3 of 3 items passed, 688 s
   PASS  exceptions   3 of 3 items passed, 723 s
   PASS  clocks       10 of 10 items passed, 724 s
   PASS  constrained  19 of 19 items passed, 724 s
   PASS  sdc          22 of 22 items passed, 724 s
   PASS  ir           2 of 2 items passed, 883 s
   PASS  bench        15 of 15 items passed, 990 s
   PASS  routing      6 of 6 items passed, 1115 s
   PASS  gatesim      24 of 24 items passed, 1427 s
   PASS  drc          3 of 3 items passed, 1630 s
   PASS  mutants      2 of 2 items passed, 1699 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS chert_cac: 29 passed; not applicable: frozen, antenna, levels, faults, record
   FAIL  test=workload  test workload: 25224 cycles, 16384 output words checked, 1 errors  (log build/bench/bad/drain/work/run.test=workload.log)
   PASS  test=tall  test tall: 1193779 cycles, 1187840 output words checked, 0 errors  (log build/bench/tall/run.test=tall.log)
   FAIL  test=output_toggle  test output_toggle: 31840 cycles, 12288 output words checked, 1 errors  (log build/bench/bad/overlap/work/run.test=output_toggle.log)
   FAIL  test=output_toggle  test output_toggle: 31631 cycles, 12288 output words checked, 3 errors  (log build/bench/bad/last_stall/work/run.test=output_toggle.log)
   FAIL  test=edges  test edges: 301675 cycles, 279552 output words checked, 1 errors  (log build/bench/bad/checksum/work/run.test=edges.log)

The recorded run passed every check, and ``record`` wrote the run's figures
to ``runs/signoff.csv``. ``signoff run signoff/chert_cac.toml --release --out
build/signoff/release -j 6`` then ran on the same build from 18:37:43 UTC,
beside the checks below, and ended ``SIGNOFF PASS chert_cac: 30 passed; not
applicable: frozen, antenna, levels, faults``, with ``record`` passing 19 of
19 items against the figures just written. Against the release run of release 1.3 (82479ad):

=================================== ============== ============== ==========
Figure                              Release 1.3    Release 1.4    Target
=================================== ============== ============== ==========
setup at SS                         +24.6 ps       +6.5 ps        0
hold at SS, TT, FF                  +21.5, +16.7,  +27.1, +17.3,  0
                                    +4.4 ps        +8.8 ps
shift setup at SS                   +472.9 ps      +481.0 ps      0
port register skew                  17.2 ps        40.1 ps        44.45 ps
clock-pin slew at TT                30.5 ps        29.2 ps        60 ps
cells after synthesis (sign-off)    51,267         51,307
cells placed                        53,855         53,657
registers                           9,871          9,882
static drop                         1.37%          1.16%          2%
sign-off power (whole run)          62.05 mW       61.78 mW
sign-off clock power (whole run)    8.70 mW        8.55 mW
final utilization (sign-off)        55.5%          55.4%
router violations                   0              0
=================================== ============== ============== ==========

The ECO's timing round added or changed 74 cells after the routed worst setup
of -9.2 ps, on the enables of the window lanes' gate clones, the same paths
as in release 1.3. The worst setup path after it ends at
``resample.green_rows_1[39]``.

Crosstalk bound
---------------

``make crosstalk`` timed setup at SS with every coupling capacitance doubled
and hold at FF with none, both modes, from sign-off's extraction
(``crosstalk.rpt``):

.. code-block:: text

   mode   check  corner  factor               worst at 1.0 ns  worst at bound ns  change ps  failing at 1.0  failing at bound  endpoints
   func   setup  SS      2.0                  0.006509         -0.118250          -124.8     0               192               20872
   func   setup  SS      2.0 late, 0.0 early  0.006509         -0.145985          -152.5     0               318               20872
   shift  setup  SS      2.0                  0.481000         0.434905           -46.1      0               0                 31147
   func   hold   FF      0.0                  0.008766         -0.013720          -22.5      0               31                20871
   func   hold   FF      2.0 late, 0.0 early  0.008766         -0.061111          -69.9      0               1280              20871
   shift  hold   FF      0.0                  0.008766         -0.013720          -22.5      0               31                31146

Release 1.3 read -120.5 ps at 108 endpoints and -19.8 ps at 33. The misses
stand, as in release 1.3, and no rule or layer was added for them.

Checks
------

``make signoff`` then ran the project's targets with ``-k`` and ended with
exit status 0 at 19:01:23 UTC, 52 minutes after it started. Every check of
``make checks`` ran and wrote its figures:

=================== ======================================================
Target              Result
=================== ======================================================
``checks``          passed: floorplan, reset, scan shift (8 chains), gated
                    flops, SLVT share, power ratios, clock tree, spare
                    cells, clock rule, shift paths
``checks-bad``      every bad input refused
``readback``        passed: 2,800 arcs, +0.0 to +2.7 ps (model less block),
                    none optimistic, the abstract equal to the GDS
``readback-bad``    both bad views refused
``crosstalk``       ran (section Crosstalk bound)
``bench-tall``      passed
``bench-bad``       every broken copy failed with its check's message
=================== ======================================================

=================================== ============== ============== ==========
Figure                              Release 1.3    Release 1.4    Target
=================================== ============== ============== ==========
flop skew at SS                     77.4 ps        77.4 ps        100 ps
flop skew at FF                     54.6 ps        45.5 ps
mean insertion at SS, derated       342.2 ps       335.6 ps       380 ps
mean insertion at FF                223.4 ps       216.4 ps
worst leaf transition at SS         38.9 ps        36.0 ps
leaves split by the ECO             0              0
hold buffers                        935            783            1,432
clock buffers, steady full load     9.17 mW        9.07 mW        13.1 mW
clock gates, steady full load       1.80 mW        1.72 mW
standard cells, steady full load    40.38 mW       40.06 mW
idle share                          4.3%           4.3%           15%
half-rate share                     54.3%          54.2%          60%
starting utilization, with spares   53.6%          53.5%          53%
SLVT share, with spares             10.0%          8.5%           32%
gated flops, with spares            98.6%          98.6%          90%
gated flops, no spares              99.6%          99.6%
scan chains                         1,233 or 1,234 1,235 or 1,236
spare cells, clusters               696, 24        725, 25
register to nearest cluster, max    47.4 um        45.0 um
register to own unit's cluster, max 90.6 um        133.9 um
clock rule, places closer           0              0
=================================== ============== ============== ==========

The tree has 9 trunk buffers, 44 tap buffers, 991 leaf buffers, 14 delay
buffers, 143 clock gates and 250 gate clones (release 1.3: 42 taps, 1,023
leaves, 6 delay buffers, 142 gates, 265 clones). The longest distance from a
register to a cluster of its own unit is the grid interpolator's, 133.9 um,
since its two clusters stand in regions 6 and 7 and 12 of its registers
lie in regions 3 to 5.

``scripts/check_clock_rule.py`` measured the 56 nets under
``clock_double_spacing`` and found no place closer than the rule on any
layer, so the pending row of release 1.3's development build was removed.
The router's taper near a rule net's own pins is not prevented by the flow.

The figures of the SE pins of release 1.3 (4,930 ps setup at SS and 16.0 ps
hold at FF, worst) were not measured again on this layout. Every link of the
eight chains is timed for setup and hold at SS, TT and FF
(``shift_paths.txt``).
