Shift mode with scan_en free
============================

The shift constraints of release 1.2 held ``scan_en`` at 1 by case analysis,
so no sign-off mode timed a change of ``scan_en`` into or out of shift
(design review item C6). The case analysis is removed from
``flow/constraints/shift.sdc``. ``scan_en`` is now timed as one of the
tester's inputs, with the same budget as ``scan_in``: at most 4,000 ps and at
least 0 after the mean clock arrival, against the 10 ns clock.

Two runs give the figures below. The sign-off run of release 1.2 (commit
71ca735, run record Release 1.2) timed the old constraints. The timing-only
sign-off run of the new shift constraints on release 1.2's layout (``signoff
run signoff/chert_cac.toml --only timing``, on a copy of that run's final
layout) timed the new ones. Its layout and its extracted parasitics are
identical to the release run's, byte for byte apart from the SPEF date line.
Sign-off's facts (``sta.tsv``) hold every endpoint's slack and each register's
clock latency, the mean of early and late, but not the clock edge or the early
and late arrivals. Those were taken in a separate OpenSTA session for each run
and corner of the shift mode, which reads the same Liberty files (sign-off's
adjusted copies of the SEQ libraries included), database, SPEF and constraints
as sign-off's own session. Its slacks equal the slacks in sign-off's facts to
0.1 ps.

The timing-only run passed every timing check (parasitics, electrical,
slack, corners, exceptions, constrained, clocks and sdc). Neither a setup nor
a hold miss appeared, and the worst slack of each mode and corner is
unchanged.

Endpoints
---------

Sign-off's adjusted SEQ libraries drop the condition on the clock gates'
CLK to GCLK arc, so the release run already clocked every register in shift
and timed the D, SI and ENA pins behind the gates. What it did not time was
any SE pin, because ``scan_en`` was constant. Every mode and corner had the
same counts, so one row serves SS, TT and FF.

========================== ============ ============ ============
Register endpoints         func, both   shift,       shift,
                           runs         release 1.2  new
========================== ============ ============ ============
SDFH D, setup              9,871        9,871        9,871
SDFH D, hold               9,870        9,870        9,870
SDFH SI                    9,871        9,871        9,871
SDFH SE                    0            0            9,871
ICG ENA                    360          360          360
ICG SE                     0            0            360
fakeram inputs             672          672          672
all registers, setup       20,774       20,774       31,005
all registers, hold        20,773       20,773       31,004
========================== ============ ============ ============

The one D pin without a hold check is the first stage of the reset
synchronizer, which only ``rst_n`` reaches. The 360 clock gates are the 142
gates of the RTL and 218 clones made by the tree stage. Sign-off's figure
``timed_endpoints`` rose from 41,634 to 51,865 and ``exceptions`` fell from 6
to 5, since the case analysis counted as an exception.

A plain OpenSTA session with the kit's unmodified Liberty shows why the views,
the read-back and the clock tree check lifted the case analysis. With the
release 1.2 shift constraints on the release layout at SS, 39 of the 9,881
register clock pins were clocked (the 39 flops that no gate drives), and 9,832
flops and the ten macros were not. With the new constraints all 9,881 were
clocked, and its slacks at SS at the flops below equalled sign-off's.

Scan paths
----------

Every link of every chain, from ``scan_in[k]`` through each SI pin to
``scan_out[k]``, is an endpoint for setup and hold at SS, TT and FF in both
runs, with the preceding flop's QN (or the port) as its startpoint. One gated
flop from the middle of each chain is shown below. Its clock is the rising
edge of ``clk``, passed through the gate named, and the layout is the same in
both runs, so its arrival and SI slacks are the same in both.

===== ==== ============================================= ======================================================
Chain Flop Scan flop                                     Clock gate
===== ==== ============================================= ======================================================
0     617  ``resample.g_colour[1].g_fy_copy[0].copy[1]`` ``resample.g_colour[1].u_gate_1.u_icg_clone_r3``
1     618  ``output_unit.out2_valid``                    ``output_unit.valid_gate.u_icg``
2     618  ``config_unit.weight_table[92]``              ``config_unit.active_gate.u_icg_clone_r7``
3     618  ``window_unit.g_lane[0].slots[165]``          ``window_unit.g_lane[0].u_lane_gate.u_icg_clone_r3``
4     618  ``grid_interp.queue_entry[2]``                ``grid_interp.u_queue_gate.u_icg``
5     618  ``input_unit.rows_below[0]``                  ``input_unit.tag_gate.u_icg_clone_r4_1``
6     618  ``grid_interp.step_addend[0][13]``            ``grid_interp.u_walk_gate.u_icg``
7     618  ``window_unit.g_lane[7].slots[265]``          ``window_unit.g_lane[7].u_lane_gate.u_icg_clone_r3_1``
===== ==== ============================================= ======================================================

The late and early arrival of the rising edge at the flop's CLK pin, with the
derates, in ps.

===== ============= ============= =============
Chain SS            TT            FF
===== ============= ============= =============
0     343.3 / 292.8 266.4 / 227.9 223.6 / 191.4
1     317.2 / 269.7 247.2 / 211.0 208.1 / 177.8
2     306.0 / 262.2 234.7 / 201.8 194.7 / 167.8
3     360.5 / 307.4 279.1 / 238.6 234.1 / 200.4
4     329.3 / 277.6 256.5 / 217.5 216.2 / 183.8
5     325.8 / 280.1 250.2 / 215.7 208.0 / 179.5
6     311.0 / 266.1 238.7 / 204.9 198.2 / 170.6
7     323.7 / 276.4 250.8 / 214.9 210.4 / 180.5
===== ============= ============= =============

Setup and hold slack (ps) at the SI pin, from the preceding flop, in both
runs, and at the SE pin, from ``scan_en``, in the new run. The release run
had no path to the SE pin.

===== =============== =============== =============== =============== =============== ===============
Chain SI, SS          SI, TT          SI, FF          SE, SS          SE, TT          SE, FF
===== =============== =============== =============== =============== =============== ===============
0     9,745.1 / 99.8  9,814.0 / 63.6  9,850.1 / 42.6  5,386.2 / 323.6 5,524.0 / 255.7 5,599.6 / 203.5
1     9,790.0 / 83.8  9,847.6 / 47.5  9,878.7 / 30.0  5,352.4 / 369.5 5,500.1 / 286.9 5,581.5 / 230.1
2     9,776.1 / 81.9  9,830.7 / 60.3  9,861.7 / 45.3  5,030.2 / 605.8 5,249.3 / 481.6 5,367.0 / 394.7
3     9,774.9 / 64.3  9,840.7 / 35.3  9,876.8 / 16.8  5,527.1 / 207.9 5,638.0 / 162.2 5,700.6 / 127.4
4     9,714.3 / 137.8 9,789.0 / 94.7  9,828.1 / 69.5  5,347.8 / 350.8 5,506.4 / 272.7 5,592.9 / 215.7
5     9,759.1 / 94.9  9,824.5 / 67.3  9,860.0 / 49.3  5,305.3 / 383.4 5,487.9 / 293.2 5,584.1 / 231.2
6     9,787.1 / 83.7  9,838.9 / 61.1  9,869.2 / 44.8  5,438.7 / 296.0 5,555.4 / 242.0 5,619.2 / 198.9
7     9,720.3 / 125.3 9,798.0 / 82.5  9,840.5 / 56.0  5,460.8 / 273.1 5,599.2 / 204.2 5,674.5 / 160.7
===== =============== =============== =============== =============== =============== ===============

The worst hold slack over all SI links of a chain was 9.3 to 11.7 ps at FF,
and the worst setup slack was on the port links (5,594.8 ps at SS, from
chain 7's last flop to ``scan_out[7]``).

scan_en arcs
------------

Every SE pin of a flop, a gate or a clone is an endpoint for setup and hold
at every corner in the new run, each with ``scan_en`` as its startpoint. The
worst slacks were as follows (ps).

====== =============== =============== ============ ============
Corner Setup, flops    Setup, gates    Hold, flops  Hold, gates
====== =============== =============== ============ ============
SS     5,003.3         4,964.4         42.4         223.3
TT     5,229.8         5,196.8         31.4         159.3
FF     5,328.9         5,322.8         22.2         125.0
====== =============== =============== ============ ============

The worst setup is at ``window_unit.g_lane[5].u_lane_gate.u_icg_clone_r0/SE``
and the worst hold at ``window_unit.g_lane[0].slots[256]/SE`` at every
corner. The path at chain 3's flop at FF reads:

.. code-block:: text

   4000.0 4220.1 v input external delay
     11.3 4231.4 v scan_en (in)
     26.9 4258.3 v input81/Y (BUFx12_ASAP7_75t_R)
     98.4 4356.6 v place6938/Y (BUFx2_ASAP7_75t_L)
     77.4 4434.0 v place6925/Y (BUFx5_ASAP7_75t_L)
      7.0 4441.1 v window_unit.g_lane[0].slots[165]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
         10141.7   data required time
          5700.6   slack (MET)

Views and read-back
-------------------

With ``scan_en`` free in the shift constraints, the clock reaches every
gated register in a plain OpenSTA session too, so ``flow/views_sdc.tcl`` and
``scripts/top_readback.py`` read the shift constraints as they stand and no
longer lift the case analysis. The views stage was rerun by its own recipe on
a copy of the release build. The four models, their tables, the abstract, the
functional constraints and the power figures equalled release 1.2's. The
shift constraints of the hand-off differ only by the removed case analysis
and its comment, and name the same reference register.

``make readback`` passed. All 2,800 arcs were within the 3 ps tolerance, and
its printed table equalled release 1.2's line for line, ``scan_en`` at SS
included (a setup requirement of 652.0 to 670.6 ps, which the model gives 2.5
to 2.6 ps pessimistic, and a hold requirement of 218.8 to 232.4 ps, which it
gives within 0.9 ps). ``make readback-bad`` refused both bad views. A copy of
the new shift constraints with the case analysis put back was also read back
at SS against the new views. It failed, with 648 of its 704 arcs unmatched
(``scan_en`` among them) and 8 more off by up to 54.6 ps, so a case analysis
that returns cannot pass unseen.

The clock tree check (``scripts/clock_tree.py``) still lifts the case
analysis in shift, which is now a no-op. Run on the new constraints, it and a
copy of it without the lift gave the same report, with 10,241 sinks clocked
in each of its four views.

Not checked
-----------

Only the timing group of sign-off was run. A whole run will fail its record
check on ``timed_endpoints`` and ``exceptions`` until it is run with
``--record`` and runs/signoff.csv is renewed. A change of ``scan_en``
followed by a clock edge sooner than 10 ns later, as in a capture at speed,
is timed by no sign-off mode. Only the flow's constraints bound it, at 11
periods of 889 ps. The change of the clock's period between shift and
functional operation is not timed, and no gate-level simulation toggles
``scan_en`` with delays. The flow's stages before the views were not rerun.
None of them times the shift constraints, and the placement check reads them
only for their object queries, which are unchanged.
