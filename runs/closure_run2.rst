Second closure run
==================

After the first closure run (runs/closure_run1.rst), ``make signoff`` was
started again from a clean checkout at commit 1207295, with the frozen
outline and the ECO reading its constraints again. That run was stopped in
placement to change the tree's root buffer to BUFx12, and the second closure
run started from a clean checkout at commit 66ef764, with ``THREADS=10`` and
``ECO_THREADS=10``.

Base design
-----------

The floorplan kept the frozen outline, a core of 330.912 by 83.160 um at a
utilization of 53.1%. The four clock gates whose enable is timed from an
input port were made SLVT before the tree. Global routing ended without
overflow and with a worst setup slack of -0.5 ps in its estimate, and
detailed routing converged to no violation. The final report of the routed
base design read, at each corner on its own:

=========================== ============ ============
Figure                      SS           FF
=========================== ============ ============
worst setup slack           -13.1 ps     +210.3 ps
worst hold slack            +19.5 ps     -6.4 ps
=========================== ============ ============

The worst setup path is the resampler's fraction path
(``resample.g_colour[0].horizontal_1[151]``). The enable of
``output_unit.port_gate``, 8.0 ps short in the first closure run, now has
positive slack with its SLVT gate.

ECO
---

The ECO read the constraints again and found -13.1 ps of setup and -12.8 ps
of hold. Its clock round changed five cells and routed 562 nets again. Its
timing round changed 310 cells, mostly hold buffers, and routed 14,667 nets
again, those of the changed cells and every signal net within 2 um of them.
The router stopped once on DRT-1231 and was run again, and then stayed at
the same count from its fourth pass to its 64th:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1696.
   Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0     30      0     11      0      3      0
   EOL                  0     75     14      0      8      0      1      0      0
   Metal Spacing       34     31    165      0     13      0      1      0      0
   Recheck              7    239    174      0     24      0      0      0      0
   Short                0    117     66      1     26      0      3      0      1
   eolKeepOut           0    555     48      0     43      0      6      0      0

The markers are spread over the whole core, between rerouted nets and wires
that were kept. The incremental route works only on the nets that it was
given, and so many kept wires among them left it no room. The ECO wrote its
database with these violations.

Fix
---

The timing round now routes every net again from its global-route guides
after global routing has taken in the changed nets, as the base flow routes
them. A trial of that route on this run's ECO database, with every wire
removed and five threads, is recorded below. The clock round, which changes
a few cells, keeps the incremental route.

=============== ============
Pass            Violations
=============== ============
0               18,204
1               2,890
2               2,040
3               44
4 to 6          3, 3, 0
=============== ============

The trial removed all 55,886 wires, and every net had its guides. Detailed
routing converged to no violation in seven passes and 23.0 minutes on five
threads, beside other runs, at a peak of 11.7 GB.

Sign-off of the layout with the violations
------------------------------------------

The run went on through the views, the whole sign-off run and the project's
checks. The sign-off run ended SIGNOFF PASS, with 28 checks passed. Its
routing check gave a ``router_violations`` figure of 0, and it and LVS found
no open or short, and its DRC deck ran on 62 of
the die's 306 windows, where it found nothing. The router's own 1,696
markers stand all the same, so this layout is not taken as signed off. The
run is recorded here for its figures, and the release is made from the run
that follows the fix.

Its figures, beside those of the first closure run:

=============================== ================ ================
Figure                          First run        Second run
=============================== ================ ================
setup slack, worst (SS)         +9.6 ps          +8.5 ps
hold slack, worst               -7.8 ps (FF)     +4.8 ps
registers on port paths         25.8 ps          40.5 ps (window 44.45)
clock-pin slew at TT            38.3 ps          42.5 ps
static drop, VDD                2.55%            1.57%
power (macros 32.4 mW)          70.4 mW          67.4 mW
clock power                     16.7 mW          13.8 mW
die area                        29,178 um2       29,098 um2
placed cells                    56,290           56,205
=============================== ================ ================

The BUFx12 roots took the drop from 2.55% to 1.57% and the clock power from
16.7 to 13.8 mW.
