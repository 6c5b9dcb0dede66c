Release 1.3
===========

Release 1.3 of ``chert_cac`` adds spare cells for metal-only changes
(Chert-CAC plan, sections Spare cells and Metal-only changes), times shift
mode with ``scan_en`` free (design review item C6), bounds the tree's leaves
at 20 pins within 32 um so that the ECO splits no leaf, checks the clock nets'
double-spacing rule on the final layout, and bounds crosstalk. The RTL and
the testbench are unchanged. The review of the changed plan (items S1 to S10
in the design review) was made before the first run of the release.

Release 1.3 is not signed off. Its first release commit, 82479ad, was run
clean and failed ``rebuilt`` because the flow did not repeat its layout. The
second, ff14abf, runs every stage with address randomization off, puts the
pins of every net in name order after each repair, and fits the early
models' input capacitance, which mends the read-back miss of the first run.
Its clean run repeated the development build through global routing, but its
detailed route differed, and it was stopped in the ECO stage (section Second
release run). The cause, the scan stage's deletions in address order, is
mended in d022238, which has had no development build or clean run yet.

The first release run was one ``make signoff THREADS=12 ECO_THREADS=12`` from
a clean clone of commit 82479ad, with an empty build folder, in a checkout
with the lock beside it, and then ``signoff run signoff/chert_cac.toml
--release --out build/signoff/release -j 12`` on the same build. The views of
82479ad were written by ``make views`` on a development build of the same
flow inputs at the same thread counts, whose stage stamps equal the release
run's. The release run did not repeat that build's layout (section
Reproducibility), so ``rebuilt`` failed. The sections from Sign-off to
Crosstalk bound give the figures of this first release run.

================================ ==============================================
Item                             Value
================================ ==============================================
development build                commit dcdb9b8's flow inputs, ``make eco`` and
                                 ``make views``, 2026-12-26 19:21 to 21:14 UTC
release run                      commit 82479ad, clean clone, empty build
                                 folder, ``make signoff THREADS=12
                                 ECO_THREADS=12``, started 21:14:59 UTC
stages of the release run        synthesis 21:17, floorplan 21:18, placement
                                 21:24, tree 21:30, routing 22:00, final
                                 report 22:05, ECO 22:46, views 23:16 UTC
whole sign-off run               23:16 to 23:30 UTC (report written)
checks, read-back and bench      23:30 to 00:04:54 UTC, ``make signoff``
                                 exit status 2
``signoff run --release``        00:04:55 to 00:19:39 UTC, exit status 1
================================ ==============================================

Sign-off
--------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   FAIL  rebuilt      1 of 5 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 40 s
   PASS  size         2 of 2 items passed, 56 s
   PASS  structure    6 of 6 items passed, 61 s
   PASS  grid         7 of 7 items passed, 79 s
   PASS  design       14 of 14 items passed, 82 s
   PASS  bench        14 of 14 items passed, 105 s
   PASS  macros       11 of 11 items passed, 130 s
   PASS  coverage     3 of 3 items passed, 144 s
   PASS  crossings    6 of 6 items passed, 153 s
   PASS  equiv        6 of 6 items passed, 158 s
   PASS  parasitics   3 of 3 items passed, 226 s
   PASS  electrical   13 of 13 items passed, 226 s
   PASS  rtl          6 of 6 items passed, 227 s
   PASS  slack        36 of 36 items passed, 230 s
   PASS  corners      11 of 11 items passed, 230 s
   PASS  lvs          7 of 7 items passed, 300 s
   PASS  exceptions   3 of 3 items passed, 400 s
   PASS  constrained  19 of 19 items passed, 401 s
   PASS  clocks       10 of 10 items passed, 401 s
   PASS  sdc          22 of 22 items passed, 401 s
   PASS  routing      6 of 6 items passed, 456 s
   PASS  power        3 of 3 items passed, 550 s
   PASS  ir           2 of 2 items passed, 698 s
   PASS  drc          3 of 3 items passed, 778 s
   PASS  gatesim      22 of 22 items passed, 789 s
   PASS  mutants      2 of 2 items passed, 806 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL chert_cac (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

``rebuilt`` found the abstract equal and the four models changed (section
Reproducibility). Every other sign-off check passed, and ``record`` wrote the
run's figures to ``runs/signoff.csv``. ``make signoff`` then ran the project's
targets with ``-k`` and exited with status 2 at 00:04:54 UTC, 2 h 50 min after
it started:

=================== ======================================================
Target              Result
=================== ======================================================
``checks``          passed: floorplan, reset, scan shift (8 chains), gated
                    flops, SLVT share, power ratios, clock tree, spare cells,
                    clock rule
``checks-bad``      every bad input refused, apart from
                    ``check-spares-bad``, which stopped on ODB-0359 before
                    its check ran, because it moved a spare that the final
                    layout holds ``FIRM``
``readback``        failed: 4 of 2,800 arcs over the bound (below)
``readback-bad``    both bad views refused
``crosstalk``       ran (section Crosstalk bound)
``bench-tall``      passed
``bench-bad``       every broken copy failed with its check's message
=================== ======================================================

``check-spares-bad`` was mended after the release commit: it frees the spare
from ``FIRM`` before moving it, and counts the move from the place at
insertion. Run on the release build's final layout, it then passed, with the
check naming all four planted faults.

The read-back compared 2,800 arcs, from -3.1 to +5.8 ps (model less block).
Four arcs are over the bound of 3 ps: the hold requirement of a falling
``scan_in[7]`` at SS, in both instances and both modes, is 238.4 ps in the
early model against 241.5 ps for the block. The next worst is the same pin's
rising hold at FF, 2.3 ps optimistic, and every other arc lies within the
bound. The cause, the early model's fixed share of the port wire, was traced
after the run and mended in ff14abf (section Read-back).

``signoff run signoff/chert_cac.toml --release --out build/signoff/release
-j 12`` then ran on the same build and ended ``SIGNOFF FAIL chert_cac (not
signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna,
levels, faults``, with ``record`` passing against the figures just written.

Clock tree and power
--------------------

The tree figures come from ``scripts/clock_tree.py`` in ``make checks``, each
corner with its sign-off extraction, the power from ``scripts/power_ratio.py``
in the steady windows at the typical corner, and the rest from the sign-off
run. Release 1.2's figures are from its record.

=================================== ============== ============== ==========
Figure                              Release 1.2    Release 1.3    Target
=================================== ============== ============== ==========
flop skew at SS                     104.6 ps       77.4 ps        100 ps
flop skew at FF                     64.0 ps        54.6 ps
mean insertion at SS, derated       337.0 ps       342.2 ps       380 ps
mean insertion at FF                218.8 ps       223.4 ps
worst leaf transition at SS         47.9 ps        38.9 ps
leaves split by the ECO             2              0
hold buffers                        1,016          935            1,432
clock buffers, steady full load     8.81 mW        9.17 mW        13.1 mW
clock gates, steady full load       1.49 mW        1.80 mW
standard cells, steady full load    39.72 mW       40.38 mW
sign-off power (whole run)          61.50 mW       62.05 mW
sign-off clock power (whole run)    8.15 mW        8.70 mW
idle share                          4.1%           4.3%           15%
half-rate share                     54.0%          54.3%          60%
setup at SS                         +12.8 ps       +24.6 ps       0
hold at SS, TT, FF                  +28.8, +16.4,  +21.5, +16.7,  0
                                    +8.8 ps        +4.4 ps
static drop                         1.17%          1.37%          2%
cells placed                        52,827         53,855
starting utilization, with spares   53.2%          53.6%          53%
starting utilization, no spares     53.2%          53.2%
final utilization (sign-off)                       55.5%
SLVT share, with spares             10.2%          10.0%          32%
SLVT share, no spares               10.2%          10.2%
gated flops, with spares            99.6%          98.6%          90%
gated flops, no spares              99.6%          99.6%
scan chains                         1,233 or 1,234 1,233 or 1,234
=================================== ============== ============== ==========

The worst leaf transition of release 1.2 was measured by this release's
``scripts/clock_tree.py`` on release 1.2's final layout, after its ECO had
split the two leaves that read over 50 ps. The leaf bound of release
1.3 is the fourth attempt at the skew target (the plan's tree, the gate
fanout bound and the chains ordered by the tree were the first three,
runs/clock_tree_design.rst). On release 1.2's placement the tree stage with
the new bound made 1,022 leaves against 792, and its worst leaf estimate at
SS fell from 36.5 to 31.7 ps. A variant that also let a gate drive five leaves
instead of four needed 804 hold buffers after the tree against 638, and was
not kept. In the release build the ECO's clock round found no leaf over
50 ps, changed no cell and rerouted no net.

The worst hold slack at FF fell from +8.8 to +4.4 ps, on the path from a line
buffer staging register to a macro's write data pin. The worst setup path at
SS is the enable of a window lane's gate clone from ``input_unit.busy``, as
in the crosstalk screen of release 1.2.

Tree cells by role on the final layout:

============================= ============ ============
Role                          Release 1.2  Release 1.3
============================= ============ ============
trunk buffers                 9            9
tap buffers                   40           42
gate-level buffers            4            5
leaf buffers                  792          1,023
split buffers                 6            0
delay buffers                 10           6
dummy loads                   0            0
clock gates                   142          142
gate clones                   218          265
============================= ============ ============

Spare cells
-----------

``flow/spare_cells.tcl`` placed 24 clusters after global placement, 29 spare
cells and five tie drivers each. On the final layout ``scripts/spare_cells.py``
found every spare in place, of its size, ``dont_touch`` and tied, the largest
move from its place at insertion 2.31 um (legalization in the placement
stage). Every register lies within 47.4 um of a cluster, and within 90.6 um of
a cluster of its own unit.

=========== ===== =========== =====
Cell        Count Cell        Count
=========== ===== =========== =====
SDFHx1      96    INVx2       96
AO22x2      96    XOR2x2      48
OA22x2      48    BUFx2       48
NAND2x2     72    BUFx4       24
NOR2x2      72    HB4xp67     48
TIEHIx1     24    TIELOx1     24
=========== ===== =========== =====

The 120 tie drivers are TIELOx1 cells apart from the spares. The clusters, by
unit and tree region, with the pins in their 5 um bin at global placement and
on the final layout (``spare_cells.txt`` of ``make checks``):

.. code-block:: text

   cluster          registers region cells        spot (um) max move pins/bin at gp pins/bin now
   window_unit_1          271      0    34 ( 24.39, 34.39)     1.32            125          129
   window_unit_2          645      1    34 ( 64.39, 39.39)     1.30              2           12
   window_unit_3          552      2    34 ( 99.39, 29.39)     1.57            296          260
   window_unit_4          703      3    34 (144.39, 39.39)     1.67            304          324
   window_unit_5          473      4    34 (179.39, 49.39)     2.31            262          268
   gather_1               124      0    34 ( 34.39, 14.39)     1.27             49           55
   gather_2               280      1    34 ( 59.39, 14.39)     1.74            297          313
   gather_3               425      2    34 (114.39, 34.39)     1.57            300          337
   gather_4               606      3    34 (139.39, 34.39)     1.46            300          364
   gather_5               546      4    34 (179.39, 34.39)     1.63            306          309
   grid_interp_1          303      6    34 (279.39, 39.39)     1.64            294          342
   grid_interp_2         1042      7    34 (314.39, 54.39)     2.16            300          298
   resample_1             167      2    34 (109.39,  4.39)     1.32            306          333
   resample_2             157      3    34 (139.39,  4.39)     1.53            320          335
   resample_3             343      4    34 (189.39,  4.39)     1.42            239          233
   resample_4             493      5    34 (224.39, 34.39)     1.62            307          303
   line_buffer_1          201      1    34 ( 69.39, 39.39)     1.27             24           23
   line_buffer_2          182      3    34 (139.39, 39.39)     2.05            385          341
   line_buffer_3          210      4    34 (204.39, 54.39)     1.86            296          334
   detail_1               259      5    34 (234.39,  4.39)     1.47            282          306
   detail_2               360      6    34 (269.39, 24.39)     1.70            265          246
   config_unit_1          285      6    34 (284.39, 29.39)     1.27             46           34
   output_unit_1          111      6    34 (269.39,  4.39)     1.46            208          224
   input_unit_1           250      5    34 (229.39, 74.39)     1.27             46           59

Shift mode
----------

Release 1.2's shift constraints held ``scan_en`` at 1. Its sign-off run
clocked every gated register in shift, because sign-off's adjusted SEQ
Liberty drops the condition on the gates' CLK to GCLK arc, and timed their D,
SI and ENA pins, but no SE pin (``runs/shift_timing.rst``, whose counts are
the same at SS, TT and FF). In a plain OpenSTA session with the kit's Liberty
the same constraints left 9,832 of the 9,871 flops unclocked. Release 1.3's
shift constraints leave ``scan_en`` free with the tester's budget. Sign-off's
timing facts of the release run, counted by ``scripts/shift_paths.py``, which
was added after the release commit and run by hand on the release build
(setup / hold, the same at SS, TT and FF):

=============== =============== =============== ===============
Endpoints       func            shift, 1.2      shift, 1.3
=============== =============== =============== ===============
flop D          9,871 / 9,870   9,871 / 9,870   9,871 / 9,870
flop SI         9,871 / 9,871   9,871 / 9,871   9,871 / 9,871
flop SE         0 / 0           0 / 0           9,871 / 9,871
gate ENA        407 / 407       360 / 360       407 / 407
gate SE         0 / 0           0 / 0           407 / 407
macro input     672 / 672       672 / 672       672 / 672
output port     43 / 43         43 / 43         43 / 43
=============== =============== =============== ===============

The gate counts differ between the releases because the tree of release 1.3
has 265 clones against 218. ``timed_endpoints`` is 52,006 over both modes.
Every link of the eight chains, ``scan_in`` through each SI pin to
``scan_out``, is timed for setup and hold at SS, TT and FF. The middle link of
each chain (SI setup / hold slack in ps):

===== ================================================= ================ ================ ================
Chain Flop                                              SS               TT               FF
===== ================================================= ================ ================ ================
0     ``detail.centre_2[19]$_DFF_P_``                   9,773.7 / 84.3   9,831.2 / 60.4   9,863.9 / 45.0
1     ``gather.g1_fraction[15]$_DFF_P_``                9,863.3 / 40.3   9,896.6 / 25.0   9,915.3 / 15.4
2     ``config_unit.weight_table[92]$_SDFF_PP0_``       9,771.2 / 88.6   9,826.7 / 65.7   9,858.8 / 49.5
3     ``resample.g_colour[0].horizontal_1[35]$_DFF_P_`` 9,814.3 / 47.2   9,857.8 / 33.4   9,883.3 / 23.0
4     ``grid_interp.queue_entry[2]$_SDFF_PP0_``         9,811.6 / 67.8   9,859.9 / 41.8   9,885.3 / 27.9
5     ``gather.red_window[26]$_DFF_P_``                 9,809.6 / 53.5   9,854.9 / 36.8   9,880.1 / 26.0
6     ``grid_interp.step_addend[0][13]$_DFF_P_``        9,740.4 / 105.4  9,804.7 / 80.1   9,840.4 / 62.4
7     ``window_unit.g_lane[8].slots[297]$_DFF_P_``      9,722.4 / 120.6  9,799.7 / 76.4   9,841.7 / 50.7
===== ================================================= ================ ================ ================

The worst slack at an SE pin is 4,930 ps for setup at SS and 16.0 ps for
hold at FF. The hand-off shift constraints are the sign-off ones, the views
and ``make readback`` no longer lift a case analysis on ``scan_en``, and
neither does ``scripts/clock_tree.py``. None is needed, since no constraint
holds ``scan_en`` in shift. The timing models' ``scan_en`` arcs were measured
with no case analysis in release 1.2 as well, so they did not change in kind.

Clock rule
----------

``scripts/check_clock_rule.py`` measured the 52 nets under
``clock_double_spacing`` on the final layout, edge to edge against every
shape of other nets, rails, pins and obstructions. No place is closer than
the rule on any layer.

.. code-block:: text

   rule                   layer   LEF um  rule um  segments  via pads  closer
   clock_double_spacing   M1       0.018    0.018         0       256       0
   clock_double_spacing   M2       0.018    0.018       346       835       0
   clock_double_spacing   M3       0.018    0.036       703      1191       0
   clock_double_spacing   M4       0.024    0.048       865      1285       0
   clock_double_spacing   M5       0.024    0.048       431       728       0
   clock_double_spacing   M6       0.032    0.064        30        55       0
   clock_double_spacing   M7       0.032    0.064         0         0       0

   PASS: every rule net keeps its rule spacing

On release 1.2's final layout the same check found no place either. The 32
places on M3 in that release's record came from a one-off KLayout
measurement whose pattern took six ordinary nets for rule nets and missed six
rule nets. The router kept the rule, so no flow change followed.

Crosstalk bound
---------------

``make crosstalk`` in the release run (method in ``runs/crosstalk_bound.rst``)
timed setup at SS with every coupling capacitance doubled and hold at FF
with none, both modes, from sign-off's extraction. Its nominal sessions
equal sign-off to 0.00 ps. The split rows double the coupling on late paths
and drop it on early ones.

====== ===== ====== =========== ============== ============== ==========
Mode   Check Corner Nominal     Bound          Worst at bound Failing
====== ===== ====== =========== ============== ============== ==========
func   setup SS     +24.6 ps    2.0            -120.5 ps      108
func   setup SS                 split          -156.7 ps      234
shift  setup SS     +472.9 ps   2.0            +431.1 ps      0
func   hold  FF     +4.4 ps     0.0            -19.8 ps       33
func   hold  FF                 split          -70.7 ps       1,299
shift  hold  FF     +4.4 ps     0.0            -19.8 ps       33
shift  hold  FF                 split          -70.7 ps       1,376
====== ===== ====== =========== ============== ============== ==========

On release 1.2's layout the same bounds read -134.8 ps for setup and
-27.4 ps for hold. Coupling is 57.2% of the 76.93 pF of net capacitance.
The 52 rule nets carry 29.4% coupling, the other 1,441 clock nets 51.7%
(up to 82.1%, on leaf and gate nets, which carry no rule). The worst setup
paths at the bound are the enables of the window lanes' gate clones in
region 0, launched by ``input_unit.busy`` and spread by the repair buffer
nets ``net7502`` to ``net7506`` (25 to 32 fF, 55 to 63% coupling). The worst
hold endpoints at the bound are line buffer macro inputs, as in release 1.2.

The misses stand. The layout does nothing more about them in this release
than the clock rule on the nets above the gates. The next step is
a spacing rule, or a higher layer, for the busy enable's buffer nets, which
was not tried. Both bounds are first-order, with no timing windows.

Reproducibility
---------------

The first release run did not repeat the development build whose views
82479ad held. Synthesis, floorplan and placement gave byte-equal databases,
and the tree stage's log was equal line for line, but its database differed
in the order of the pins within 15 nets, all of them nets that the tree
stage's ``repair_design`` had buffered (for example ``net7489``, the
``scan_en`` branch to the lane gates of ``window_unit.g_lane[9]``). The cells,
places and connections were the same. The global router reads the pins in
that order, and its result differed by one via (540,453 against 540,454).
From there the routes, the ECO and the timing at the ports drifted apart:

=================================== ================ ================
Figure                              Development      Release run
=================================== ================ ================
worst setup / hold, routed, pre-ECO +20.7 / +0.9 ps  +9.9 / -0.6 ps
cells the ECO's timing round added  53               49
or changed
cells placed                        53,859           53,855
setup at SS (sign-off)              +27.7 ps         +24.6 ps
hold at FF (sign-off)               +2.7 ps          +4.4 ps
flop skew at SS                     78.3 ps          77.4 ps
mean insertion at SS                343.1 ps         342.2 ps
hold buffers                        939              935
clock buffers, steady full load     9.165 mW         9.167 mW
=================================== ================ ================

The abstract came out equal. The four timing models differed in 106 to 159
entries by more than sign-off's 1% (for example a ``pi_eof`` rise
constraint at FF, -0.93 against +0.26 ps, and another at SS, 182.4 against
180.3 ps), so ``rebuilt`` failed.

The resizer connects the pins of a net that it buffers in an order that
follows the addresses of its objects. Four tree stages from the placement of
that build, each written out as DEF:

=========================================== ==================================
Tree stage                                  Against run A
=========================================== ==================================
A, 4 threads, randomization off             (reference)
B, 4 threads, randomization off             byte-equal database
C, 4 threads, randomization on              20 DEF lines of pin order differ
D, 12 threads, randomization off, another   18 DEF lines differ from a run at
checkout                                    12 threads in the main checkout
=========================================== ==================================

Turning randomization off is not enough on its own, since the heap's layout
also follows the environment and the thread count. Every OpenROAD stage now
runs through ``flow/openroad.sh`` with randomization off, and
``flow/pin_order.tcl`` puts the pins of every net in name order wherever a
repair has just connected them and before a router reads them: after each
repair of the tree stage, before each detailed placement of the global-route
stage (whose incremental routing then routes the touched nets again in that
order), and before each reroute of the ECO. With these, a tree and
global-route stage at 3 threads in another checkout wrote the same DEF at
``4_1_cts`` and ``5_1_grt`` and the same route guides (538,434 vias) as the
development build of ff14abf at 12 threads. Those two changes went into
ff14abf.

Second release run
------------------

Commit ff14abf holds the flow of 82479ad with the two changes above, the
fitted early capacitance of the timing models (section Read-back), the
checks of ``make signoff`` run four at a time, and the views and layout
picture of a development build of its own inputs.

================================ ==============================================
Item                             Value
================================ ==============================================
development build                ``make eco`` and ``make views`` at
                                 ``THREADS=12 ECO_THREADS=12`` in an empty
                                 build folder, synthesis to placement 01:25 to
                                 01:36 UTC, tree stage to views 02:07 to 04:25
                                 UTC
release run                      clean clone of ff14abf, empty build folder,
                                 ``make signoff THREADS=12 ECO_THREADS=12``,
                                 started 04:13:50 UTC
stages of the release run        synthesis 04:16, floorplan 04:17, placement
                                 04:23, tree 04:31, routing 05:09, final
                                 report 05:17 UTC
stopped                          at 05:49 UTC, in the ECO's final route
================================ ==============================================

The release run repeated the development build through global routing: equal
placement databases, equal tree-stage DEF and equal route guides. Its
detailed route did not. The two routed databases differ in 597,543 DEF lines,
and from there the ECO changed 72 cells against the development build's 68,
after a routed worst setup of -27.4 against -24.7 ps. ``rebuilt`` could no
longer pass, so the run was stopped.

The two tree-stage databases, equal as DEF, were not equal as files. Listed in
the database's own order, 640 cells sit in other slots, all of them buffers
of the tree stage's repair (``wire7695`` in the development build's slot
21905, ``wire7727`` in the release run's). A new cell takes the slot that the
last deletion freed. The scan stage of the tree (``flow/scan_order.tcl``)
deletes the buffers that its reordering leaves without a load, 324 here, and
it took them in the order of their object handles, that is of their
addresses. The detailed router visits cells in slot order. Commit d022238
deletes them in name order, and the ECO destroys wires in name order too.
After it, a tree and global-route stage at 4 threads and another at 3 threads
in two checkouts wrote byte-equal ``4_1_cts`` and ``5_1_grt`` databases, with
every cell and net in the same slot.
Detailed routing of those two at 6 threads each then wrote byte-equal
routed databases (``5_2_route.odb``), with the same violations after every
pass (17,967, 2,833, 2,157, 14, 0). The ECO and the views of d022238 were not
run twice.

Figures of the development build of ff14abf, from ``make checks`` and ``make
crosstalk`` on a sign-off run of the slack and clocks items only
(``--only slack,clocks``, which passed), and ``make readback``:

=================================== ============== ==============
Figure                              82479ad run    ff14abf build
=================================== ============== ==============
setup at SS                         +24.6 ps       +23.0 ps
worst hold                          +4.4 ps (FF)   +4.3 ps
flop skew at SS                     77.4 ps        87.1 ps
flop skew at FF                     54.6 ps        65.2 ps
mean insertion at SS                342.2 ps       340.9 ps
worst leaf transition at SS         38.9 ps        37.9 ps
leaves split by the ECO             0              0
hold buffers                        935            955
clock buffers, steady full load     9.17 mW        9.17 mW
clock gates, steady full load       1.80 mW        1.80 mW
standard cells, steady full load    40.38 mW       40.41 mW
idle and half-rate shares           4.3%, 54.3%    4.3%, 54.3%
SLVT share, with / without spares   10.0% / 10.2%  10.0% / 10.2%
gated flops, with / without spares  98.6% / 99.6%  98.6% / 99.6%
spares                              696, in place  696, in place
read-back, model less block         -3.1..+5.8 ps  +0.0..+4.8 ps
places closer than the clock rule   0              1 (M3)
crosstalk bound, func setup at SS,  -120.5 ps      -122.3 ps
coupling doubled
crosstalk bound, hold at FF, no     -19.8 ps       -13.1 ps
coupling
=================================== ============== ==============

Read-back
---------

The first run's four optimistic arcs came from the early model's input
capacitance. The top lumps an input's capacitance at the pin, which delays
its driver more than the block's distributed port wire does, and the early
model counted the gates and a fixed four fifths of the wire. ``scan_in[7]``
has the longest input wire, 13.6 fF, which that share did not cover: behind
the BUFx4 of the hand-off constraints the model gave 238.4 ps of hold
requirement (19.6 ps through the driver, 41.0 ps of slew at the pin) where
the block's own timing gave 241.5 ps (the driver's derate of 0.95 accounts for
1.6 ps of the 3.1). The hold tables themselves matched a new measurement at
13 slews to within 0.2 ps, and the worst endpoint was the same flop.

The views session now times each input's hold once more behind the
constraints' driving cell on the extracted port wire, and
``scripts/timing_model.py`` takes, for each input with a hold arc, the largest
early capacitance between the gates alone and the whole net, in steps of
0.01 fF, whose hold requirement behind that cell, computed from the cell's
Liberty tables, is at least the block's at every clock transition of the
tables. ``scan_in[7]`` now has 9.73 fF at SS and 8.06 fF at FF. Rerun on the
first release run's layout, the read-back held all 2,800 arcs within the
bound, hold from +0.0 to +1.5 ps, and on the development build of ff14abf
every arc lies between +0.0 and +4.8 ps.

Clock rule on the development build of ff14abf
----------------------------------------------

``scripts/check_clock_rule.py`` finds one place on M3: the patch of
``clock_tap_2_6_net`` on a VIA23 pad at (96.19, 27.13) um lies 0.029 um, corner
to corner, from a VIA34 pad of ``net7496`` (a ``scan_en`` branch), against the
rule's 0.036 um. The LEF allows it (0.018 um, and 0.020 um at a convex corner),
and the router reported no violation. The detailed router tapers a rule net
within three pitches of each of its pins, holding those wires and vias to the
LEF spacing only, and counts a patch that touches a tapered via pad as
tapered too. The base layout of the same build has no such place. Both shapes
come from the ECO's timing round, which routes every net again. The router of
this installation has no switch to turn tapering off.

A scripted step after the ECO's final route that gives each net found too
close the rule for one more route, then takes it off again, cleared the place
on a copy of the final database: 0 router violations, 45 other nets
rerouted, ``net7496`` 20.5 um longer. It is not in the flow, since its
timing was not checked and it was tested on the final database rather than
in the ECO session.

Not checked
-----------

* No clean run of d022238 exists. Its tree, global route and detailed route
  were seen to repeat in two checkouts, but the ECO and the views were not. Its development build and its clean run
  are the next step, and the committed views, which ff14abf's development
  build wrote, will change with them.
* The clock rule fix above is not in the flow, and the ff14abf layout keeps
  its one place.
* No metal-only change was tried on this layout, so the method's review items
  S1, S2 and S4 to S7 are open until the first change runs.
* The crosstalk bound is a first-order bound. It ignores timing windows and
  faster aggressors, and does not analyse glitches.
* The figures of the development build of ff14abf come from a sign-off run of
  two items; its whole sign-off run was not made.
