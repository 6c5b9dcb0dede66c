Crosstalk bound
===============

No tool on this machine analyses crosstalk, so its effect on the final layout
is bounded instead. Setup is timed at SS with every coupling capacitance of the
sign-off extraction counted twice, and hold at FF with every coupling
capacitance counted as zero, in both modes. This is an analysis, not a
sign-off item, and a negative slack at a bound is reported, not failed.
``make crosstalk`` runs it after sign-off has written its parasitics.

Method
------

``scripts/crosstalk_bound.py`` runs one openroad session (one thread, at most
four at a time) for each mode, corner and factor. Each session times the
design as sign-off's timing script does:

* the final database of the ECO variant, which is flat and carries the SPEF's
  net names;
* at each corner the kit's NLDM libraries for AO, INVBUF, OA and SIMPLE cells
  in RVT, LVT and SLVT, the two fakeram libraries, and sign-off's own copies of
  the SEQ libraries, which leave out the ``when`` condition on the CLK to GCLK
  arcs of the ICG cells;
* sign-off's extraction at the corner, read once before the constraints and
  once after them, because ``at_mean_arrival`` times the design while the
  constraints are read and a net keeps that first reduced model until the
  SPEF is read again;
* the constraints of every mode in the sign-off configuration (``func.sdc``
  and ``shift.sdc``), copied once at the start so that every session reads the
  same files, after ``set ::clock_tree_built 1``, with clocks propagated,
  on-chip variation, and recovery, removal and clock-gating checks enabled.

The timer grounds each coupling capacitance scaled by the
``-coupling_reduction_factor`` of ``read_spef``. In this OpenROAD build the
factor takes effect only at 0.0: at 2.0 and at 0.5 a net's wire capacitance is
reported exactly as at 1.0. A factor of 2.0 is therefore applied to a copy of
the extraction in the work folder, in which every coupling capacitance and
each net's total are rescaled, and the copy is read at 1.0. A control session
times the functional FF bound from a copy scaled by 0.0 as well, and it must
agree with the timer's own 0.0 within 0.1 ps.

A uniform factor moves the capture clock with the data, which partly offsets
the bound at both corners. A split run therefore reads the doubled coupling for late paths
(``read_spef -max``) and no coupling for early paths (``-min``), so that at
setup the launch clock and data are slow and the capture clock fast, and at
hold the reverse. Clock reconvergence pessimism removal takes the difference
back on the common part of the tree.

The nominal sessions (factor 1.0) must reproduce sign-off's worst setup slack
at SS and worst hold slack at FF within 2 ps. Otherwise, or when a session
cannot be run or read, the script exits with 2.

The screen reads each net's coupling and total capacitance from the
extraction. Clock nets are those that the timer finds on the clock network,
and nets named ``clk``, ``clock_*`` or ``clknet*``.

Results
-------

Release 1.2 layout (the release build's final database, sign-off parasitics
and constraints of commit 71ca735). Its
SS, TT and FF extractions are identical, because the kit has one rule set.
The nominal run equals sign-off's figures to the femtosecond at all four
points, and the control session agreed to 0.00 ps.

====== ===== ====== ======== ======== ============= ========= ===========
Mode   Check Corner Sign-off Nominal  Bound         Worst     Failing
                    (ns)     (ns)                   (ns)      endpoints
====== ===== ====== ======== ======== ============= ========= ===========
func   setup SS     0.012795 0.012795 2.0           -0.134810 79
func   setup SS                       split         -0.159826 155
shift  setup SS     0.475458 0.475458 2.0           0.430017  0
shift  setup SS                       split         0.431264  0
func   hold  FF     0.008817 0.008817 0.0           -0.027428 81
func   hold  FF                       split         -0.061231 1,268
shift  hold  FF     0.008817 0.008817 0.0           -0.027428 81
shift  hold  FF                       split         -0.061231 1,268
====== ===== ====== ======== ======== ============= ========= ===========

Every bound has 20,817 setup or 20,816 hold endpoints, and none fails at 1.0.

The same layout timed with release 1.3's ``shift.sdc``, which leaves
``scan_en`` free, gives the same
worst slacks in every row. Shift mode then has 31,048 setup and 31,047 hold
endpoints, and its split hold bound fails at 1,407 of them. The new
``scan_en`` paths to the clock-gate SE pins keep 4.74 ns of setup slack at
the doubled coupling.

The ten worst setup endpoints of the functional bounds are the enable pins of
the lane clock gates (``window_unit.g_lane[*].u_lane_gate.u_icg_clone_r0/ENA``),
all launched by ``input_unit.busy``, whose clock passes the ``tag_valid`` gate
and a leaf. The enable is spread by the nets ``net7503``, ``net7504``,
``net7505`` and ``net8521`` of 26 to 28 fF, 55 to 61% of which is coupling,
behind ``net5193`` (17.5 fF, 69%). Of the 155 failing endpoints of the split
run, 50 are clock-gate enables, 98 register data pins and 7 macro inputs.

The ten worst hold endpoints at 0.0 are inputs of the line-buffer macros
(``wd_in``, ``we_in``, ``ce_in``, ``addr_in``) driven from ``input_unit``
registers, which hold with 9 to 27 ps at 1.0. In the split run the 1,268
failing endpoints are 297 macro inputs, 767 register data pins and 204 scan
inputs.

Dominating nets
---------------

Of 76.55 pF of net capacitance, 43.88 pF (57.3%) is coupling. The clock
network's 1,222 nets hold 5.61 pF, of which 50.5% is coupling:

===================== ===== ======== ======== ====== =============
Clock nets            Nets  Coupling Total    Share  Highest share
                            (fF)     (fF)
===================== ===== ======== ======== ====== =============
clock_double_spacing  51    112.1    395.5    28.3%  46.9%
no rule               1,171 2,720.7  5,214.7  52.2%  84.3%
===================== ===== ======== ======== ====== =============

The clock nets with the highest share (nets under 1 fF left out) all lie below
the gates and carry no rule:

========================================================== ======== ====== =====
Net                                                        Coupling Total  Share
                                                           (fF)     (fF)
========================================================== ======== ====== =====
``output_unit.buffer_entry[1].entry_clk``                  8.363    9.917  84.3%
``window_unit.g_lane[8].u_lane_gate.u_icg_clone_r3_2_net`` 5.950    7.320  81.3%
``output_unit.buffer_entry[0].entry_clk``                  5.859    7.481  78.3%
``clock_leaf_150_net``                                     7.473    9.681  77.2%
``input_unit.head_clk``                                    6.240    8.103  77.0%
========================================================== ======== ====== =====

The largest clock couplings in absolute terms are on the rule nets
``clock_quarter_2_net`` (10.1 of 32.4 fF) and ``clock_quarter_1_net`` (10.0 of
32.7 fF), then on leaf nets with 7.5 to 8.7 fF of coupling at 58 to 74%.
Among all nets the largest couplings are data nets of 20 to 24 fF
(``net5593``, 24.1 of 33.5 fF), and the highest shares reach 89%
(``net8186``).

On the worst setup paths the rule nets ``clock_trunk_net``,
``clock_centre_net``, ``clock_half_0_net`` and ``clock_half_1_net`` lie at 35
to 47%. On the worst hold paths the data nets ``column[*]`` reach 66 to 82%,
and the leaf nets ``clock_leaf_460_net`` and ``clock_leaf_467_net`` 69.6% and
64.5%.

Wiring rule and misses
----------------------

The 51 clock nets from ``clk`` to the gates carry ``clock_double_spacing``,
twice the LEF spacing on M3 to M7. Their coupling share of 28% against 52% for
the other clock nets shows the rule working where it is applied. The following
stand as misses:

* The 1,171 clock nets below the gates (gated clocks and leaves), 93% of the
  clock capacitance, carry no rule, and their share reaches 84%.
* Functional setup at SS fails by 134.8 ps at 79 endpoints with the coupling
  doubled, and by 159.8 ps at 155 endpoints in the split run, led by the lane
  gate enables. The nominal margin of 12.8 ps covers under a tenth of that.
* Hold at FF fails by 27.4 ps at 81 endpoints without coupling, and by 61.2 ps
  at 1,268 endpoints in the split run, in both modes.

Not checked or weak
-------------------

* A factor of 2 assumes aggressors no faster than the victim, and a factor of
  0 for hold likewise, so neither is a strict limit. Aggressor timing windows
  are not considered, which makes the bounds pessimistic elsewhere.
* Glitches (noise on quiet nets) are not analysed.
* Every session reports 36 unannotated drivers, the unused outputs
  ``rd_out[60]`` to ``rd_out[63]`` of the nine line-buffer macros, which drive
  nothing.
