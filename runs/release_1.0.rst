Release 1.0
===========

Release 1.0 of ``chert_cac`` is commit 4888200. Its ``make signoff`` ran
from a clean checkout of that commit, with an empty build folder, in one go:
every stage to GDS, the ECO, the views with the activity of the power
figures, the whole ``signoff run signoff/chert_cac.toml --record``, the
project's checks, each check on its bad input, the read-back of the views,
and the testbench's tall run with the bench checks' bad inputs.

======================== ==========================================
Item                     Value
======================== ==========================================
commit                   4888200
command                  ``make signoff THREADS=10 ECO_THREADS=10``
start, end (UTC)         2026-12-25 23:40:08, 2026-12-26 01:27:26
wall time                1 h 47 min 18 s
exit status              0
======================== ==========================================

Sign-off
--------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 24 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  structure    6 of 6 items passed, 30 s
   PASS  grid         7 of 7 items passed, 40 s
   PASS  design       14 of 14 items passed, 51 s
   PASS  bench        14 of 14 items passed, 64 s
   PASS  equiv        6 of 6 items passed, 74 s
   PASS  coverage     3 of 3 items passed, 87 s
   PASS  crossings    3 of 3 items passed, 90 s
   PASS  macros       11 of 11 items passed, 90 s
   PASS  electrical   13 of 13 items passed, 114 s
   PASS  parasitics   3 of 3 items passed, 115 s
   PASS  slack        36 of 36 items passed, 116 s
   PASS  corners      11 of 11 items passed, 118 s
   PASS  rtl          6 of 6 items passed, 120 s
   PASS  lvs          7 of 7 items passed, 159 s
   PASS  exceptions   3 of 3 items passed, 289 s
   PASS  clocks       10 of 10 items passed, 289 s
   PASS  constrained  19 of 19 items passed, 289 s
   PASS  sdc          22 of 22 items passed, 289 s
   PASS  routing      6 of 6 items passed, 373 s
   PASS  power        3 of 3 items passed, 408 s
   PASS  gatesim      22 of 22 items passed, 489 s
   PASS  ir           2 of 2 items passed, 491 s
   PASS  drc          3 of 3 items passed, 530 s
   PASS  mutants      2 of 2 items passed, 588 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS chert_cac: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

After it, ``signoff run signoff/chert_cac.toml --release`` ran on the same
build, with its own output folder, and ended:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS chert_cac: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

With the views of this run committed under ``views/`` and the three
``[[rebuilt]]`` entries back in the configuration, ``signoff run --only
rebuilt`` on the same build gave:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s

Project checks
--------------

Every project check and every bad-input target in the same run passed.

=============================== ====================================================
Check                           Result
=============================== ====================================================
floorplan                       every target met, utilization 53.2% of the frozen
                                core, chains of 1,237 and 1,238 flops
reset                           no unknown control output after an 8-cycle reset
scan shift                      8 of 8 chains shift
clock-gate share                99.6% (9,861 of 9,900 flops)
SLVT share                      7.7% (4,343 of 56,205 cells)
power ratios (steady window)    idle 3.8%, half rate 53.3% (whole runs, not
                                judged: 4.5% and 60.1%)
clock tree                      10,052 sinks in each view, mean insertion 486.9 ps
                                at SS and 302.1 ps at FF
view read-back                  every port group matched at SS and FF
tall bench run                  1,193,779 cycles, 1,187,840 words checked, 0 errors
bad inputs                      floorplan, shares, reset, scan, power, tree, views
                                and the six bench checks each refused theirs
=============================== ====================================================

The run took 1 h 47 min on ten threads, beside other work on the machine.
Detailed routing of the base design converged in 13.6 minutes, and the ECO's
full route of its timing round in about 20 minutes.

What changed since the first whole run
--------------------------------------

Each class of the first whole run's failures was fixed where it is made.

================ ===================================== =====================================
Class            Cause                                 Fix
================ ===================================== =====================================
rtl              synthesis merged equal registers and  one register name for each flop in the
                 named unpacked array bits after the   RTL (runs/rtl_names.rst)
                 first word
electrical       slot registers' outputs repaired to   ``SLEW_MARGIN = 20`` for every
                 Liberty's limit on estimates          repair_design (runs/tree_stage.rst)
clock tree       macro gates ICGx1, wide leaves, late  ICGx4 macro gates, leaves split and
                 port registers, mended by the ECO     port registers lifted in the tree
                                                       stage (runs/tree_stage.rst)
clock-net rule   double spacing on the tree's upper    LEF rules from the tree through the
                 nets, taken off by the ECO            ECO (the plan, clocking)
half-rate power  the window held the end-of-frame      steady windows for full load and
                 flush, which runs at full rate        half rate (runs/half_rate_power.rst)
================ ===================================== =====================================

The closure runs that led here are recorded in runs/closure_run1.rst and
runs/closure_run2.rst.

Not run or not checked
----------------------

* ``rebuilt`` was not applicable in this run: the views under ``views/``
  were of the older layout, so the entries were left out until the run had
  written its own. The views of this run were then committed with the
  entries, and ``signoff run --only rebuilt`` compared them with the run's
  build (below).
* The DRC deck ran on 62 of the die's 306 windows, as sign-off draws them.
* Crosstalk is not analysed, and glitch power is left out of the power
  figures.
* Timing and power through the fakeram macros rest on typical-only views
  and are estimates.
