Release 1.1
===========

Release 1.1 of ``chert_cac`` is commit afa5a1d. It keeps the layout, the RTL
and the testbench of release 1.0 and changes the hand-off views and the
scripts that write and read them: late and early Liberty models at SS and FF
written from the block's own derated port timing, hand-off constraints that
name their reference register, and a read-back that holds every arc of the
models to the block, compares the abstract with the GDS and reads the
hand-off constraints in a plain OpenSTA session. The ECO stage now stops when
its final detailed route leaves a violation.

Its ``make signoff`` ran from a clean checkout of that commit, with an empty
build folder, in one go: every stage to GDS, the ECO, the views with the
activity of the power figures, the whole ``signoff run
signoff/chert_cac.toml --record``, the project's checks, each check on its
bad input, the read-back of the views and its bad inputs, and the
testbench's tall run with the bench checks' bad inputs.

======================== ==========================================
Item                     Value
======================== ==========================================
commit                   afa5a1d
command                  ``make signoff THREADS=10 ECO_THREADS=10``
start, end (UTC)         2026-12-26 08:36:14, 2026-12-26 10:37:09
wall time                2 h 0 min 55 s
exit status              0
======================== ==========================================

Sign-off
--------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  rebuilt      5 of 5 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 26 s
   PASS  size         2 of 2 items passed, 31 s
   PASS  structure    6 of 6 items passed, 36 s
   PASS  grid         7 of 7 items passed, 38 s
   PASS  bench        14 of 14 items passed, 73 s
   PASS  design       14 of 14 items passed, 73 s
   PASS  equiv        6 of 6 items passed, 82 s
   PASS  crossings    3 of 3 items passed, 84 s
   PASS  macros       11 of 11 items passed, 101 s
   PASS  coverage     3 of 3 items passed, 108 s
   PASS  parasitics   3 of 3 items passed, 154 s
   PASS  rtl          6 of 6 items passed, 154 s
   PASS  electrical   13 of 13 items passed, 154 s
   PASS  slack        36 of 36 items passed, 158 s
   PASS  corners      11 of 11 items passed, 160 s
   PASS  lvs          7 of 7 items passed, 196 s
   PASS  constrained  19 of 19 items passed, 265 s
   PASS  exceptions   3 of 3 items passed, 265 s
   PASS  clocks       10 of 10 items passed, 265 s
   PASS  sdc          22 of 22 items passed, 265 s
   PASS  power        3 of 3 items passed, 377 s
   PASS  routing      6 of 6 items passed, 396 s
   PASS  gatesim      22 of 22 items passed, 526 s
   PASS  drc          3 of 3 items passed, 583 s
   PASS  ir           2 of 2 items passed, 611 s
   PASS  mutants      2 of 2 items passed, 622 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS chert_cac: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

``rebuilt`` compared the abstract and the four models committed in the
release commit with the ones that the run had built, and found them equal.
The run's recorded figures equal those of release 1.0 in runs/signoff.csv,
which the run rewrote unchanged. The clean checkout stood in a folder with
no lock beside it, so ``lock`` had nothing to compare.

``signoff run signoff/chert_cac.toml --release`` then ran on the same build,
with its own output folder, from a second checkout of the same commit that
has the lock beside it:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 36 s
   PASS  size         2 of 2 items passed, 44 s
   PASS  structure    6 of 6 items passed, 47 s
   PASS  grid         7 of 7 items passed, 53 s
   PASS  design       14 of 14 items passed, 56 s
   PASS  equiv        6 of 6 items passed, 128 s
   PASS  parasitics   3 of 3 items passed, 137 s
   PASS  electrical   13 of 13 items passed, 137 s
   PASS  slack        36 of 36 items passed, 138 s
   PASS  corners      11 of 11 items passed, 139 s
   PASS  crossings    3 of 3 items passed, 163 s
   PASS  macros       11 of 11 items passed, 181 s
   PASS  bench        14 of 14 items passed, 181 s
   PASS  coverage     3 of 3 items passed, 182 s
   PASS  rtl          6 of 6 items passed, 185 s
   PASS  lvs          7 of 7 items passed, 214 s
   PASS  exceptions   3 of 3 items passed, 293 s
   PASS  constrained  19 of 19 items passed, 293 s
   PASS  clocks       10 of 10 items passed, 293 s
   PASS  sdc          22 of 22 items passed, 293 s
   PASS  power        3 of 3 items passed, 328 s
   PASS  routing      6 of 6 items passed, 434 s
   PASS  ir           2 of 2 items passed, 550 s
   PASS  gatesim      22 of 22 items passed, 716 s
   PASS  drc          3 of 3 items passed, 731 s
   PASS  mutants      2 of 2 items passed, 799 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS chert_cac: 30 passed; not applicable: frozen, antenna, levels, faults

Project checks
--------------

Every project check and every bad-input target in the same run passed.

=============================== ====================================================
Check                           Result
=============================== ====================================================
floorplan                       every target met, chains of 1,237 and 1,238 flops
reset                           no unknown control output after an 8-cycle reset
scan shift                      8 of 8 chains shift
clock-gate share                99.6% (9,861 of 9,900 flops)
SLVT share                      7.7% (4,343 of 56,205 cells)
power ratios (steady window)    idle 3.8%, half rate 53.3% (whole runs, not
                                judged: 4.5% and 60.1%)
clock tree                      10,052 sinks in each view, mean insertion 486.9 ps
                                at SS and 302.1 ps at FF
view read-back                  2,800 arcs at SS and FF in both modes, every one
                                within 3 ps of the block (-0.9 to +2.0 ps), the
                                abstract equal to the GDS, both hand-off SDC files
                                read in sta without a warning
tall bench run                  1,193,779 cycles, 1,187,840 words checked, 0 errors
bad inputs                      floorplan, shares, reset, scan, power, tree, the
                                optimistic model, the moved pin and the six bench
                                checks each refused theirs
=============================== ====================================================

The ECO's two detailed routes each ended with no violation, as its log
prints:

::

   eco: clock, detailed routing left 0 violations
   eco: timing, detailed routing left 0 violations

The final layout therefore has no router violation. The ECO changed 5 cells
in its clock round and 310 in its timing round, as in release 1.0.

Read-back before and after
--------------------------

The difference of each model's figure from the block's own derated figure
(ps, positive is later), for release 1.0 (commit 4888200, the worst port of
each group, ``func`` only) and for this run (the range over every port, edge
and instance). ``shift`` gave the same differences as ``func`` for every arc
that both have. runs/views_readback.rst gives the method and the block's own
figures.

====== ============= ============== =========== ============
Corner Port group    Arc            Release 1.0 Release 1.1
====== ============= ============== =========== ============
SS     pixel inputs  setup          -27.7       -0.0 to +0.9
SS     pixel inputs  hold           -27.3       -0.3 to +1.2
SS     ``po_ready``  setup          -34.7       +1.5 to +1.6
SS     ``po_ready``  hold           -30.0       +0.7 to +1.2
SS     ``scan_in``   setup          -32.4       +0.0 to +0.5
SS     ``scan_in``   hold           -30.5       -0.2 to +0.3
SS     ``rst_n``     setup          -537.3      +0.6 to +1.1
SS     pixel outputs clock to Q max -17.5       +0.0
SS     pixel outputs clock to Q min +57.5       +0.0
SS     ``pi_ready``  clock to Q max -15.1       +0.0
SS     ``pi_ready``  clock to Q min +51.2       +0.0
SS     ``scan_out``  clock to Q max -19.4       +0.0
SS     ``scan_out``  clock to Q min +56.4       +0.0
SS     ``clk``       insertion min  +18.2       +0.0
SS     ``clk``       insertion max  -31.0       +0.0
SS     ``scan_en``   setup          -           +0.0
SS     ``scan_en``   hold           -           -0.2
FF     pixel inputs  setup          -16.6       +0.0 to +0.9
FF     pixel inputs  hold           -17.2       -0.2 to +0.1
FF     ``po_ready``  setup          -17.8       +1.8 to +2.0
FF     ``po_ready``  hold           -17.9       -0.9 to -0.7
FF     ``scan_in``   setup          -19.3       +0.0 to +0.4
FF     ``scan_in``   hold           -18.4       -0.2 to -0.0
FF     ``rst_n``     setup          -344.7      +1.1 to +1.5
FF     pixel outputs clock to Q max -12.3       +0.0
FF     pixel outputs clock to Q min +32.9       -0.0
FF     ``pi_ready``  clock to Q max -10.9       +0.0
FF     ``pi_ready``  clock to Q min +29.4       +0.0
FF     ``scan_out``  clock to Q max -14.0       +0.0
FF     ``scan_out``  clock to Q min +32.7       +0.0
FF     ``clk``       insertion min  +11.8       +0.0
FF     ``clk``       insertion max  -18.5       +0.0
FF     ``scan_en``   setup          -           +0.0
FF     ``scan_en``   hold           -           -0.1
====== ============= ============== =========== ============

Not run or not checked
----------------------

* ``lock`` was not applicable in the whole run, whose checkout had no lock
  beside it. The ``--release`` run, from a checkout with the lock, passed it.
* The read-back compares the models at one load, one driver and one clock
  transition (runs/views_readback.rst). A trial at a second clock transition
  was run on the development build, not in this run.
* The DRC deck ran on the windows that sign-off draws, not on the whole die.
* Crosstalk is not analysed, and glitch power is left out of the power
  figures.
* Timing and power through the fakeram macros rest on typical-only views
  and are estimates, in the models too.
