View read-back
==============

The hand-off views of Chert-CAC were built by ``make views`` from the
reference eco database, the final layout of the release run of commit 4888200
(runs/release_1.0.rst), and read back as the chip top reads them. Every figure
below is from that run unless the build of commit 81f96db is named beside it.

``make views`` extracts the parasitics in each corner's own session, with
sign-off's via resistances, and writes the timing model from them. The maximum
RC file (SS) and the minimum RC file (FF) come from the one set of ASAP7
extraction rules and are equal but for their date line. Past that line, both
are equal to sign-off's own extraction of the same layout.

The abstract and timing models committed under ``views/`` are older copies,
written from the final layout of the build of commit 81f96db. The release
run's sign-off lists no rebuilt view, so it did not compare them with the new
ones. In that build they were equal to the ones that the eco step's own views
session had written, apart from their new first comment line, and its
comparison with the rebuilt views gave the following.

::

   PASS  rebuilt      3 of 3 items passed, 0 s
           pass views/chert_cac.lef: equals build/views/chert_cac.lef
           pass views/chert_cac_slow.lib: 0 entries differ from build/views/chert_cac_slow.lib
           pass views/chert_cac_fast.lib: 0 entries differ from build/views/chert_cac_fast.lib

Read-back
---------

``make readback`` (``scripts/top_readback.py``) reads the ASAP7 technology
LEF, ``chert_cac.lef`` and one model in openroad, links a top with two
instances of ``chert_cac`` whose ports go straight to the top's ports, and
times it at SS and at FF, each corner in its own session. The top's clock is
propagated, and the port budgets of the functional constraints are set at
the top's ports against the top's clock edge: 320 ps on the pixel and packet
inputs and on ``scan_in``, 400 ps on ``po_ready``, 355 ps on the pixel
outputs and ``scan_out``, 400 ps on ``pi_ready``, a load of 5 fF, an
uncertainty of 27 ps for setup and 8 ps for hold at 889 ps. ``scan_en`` is
held at 0. The script first checks that the abstract and both models have
the same pins with the same directions, and that every pin is in a port
group.

The block's side is timed flat on the final layout with its own parasitics, in
one session a corner, from the functional constraints as the views session
reads them, but with the port budgets counted from the clock's edge instead of
the mean register arrival. In both, each figure is derived from the worst
slack of its port group: an input's setup requirement is the period less
uncertainty, budget and slack, and so on. The nominal column is the block
timed again in the same session with its derates unset. The table is the
read-back output (``build/readback/table.txt``) of the release run of commit
4888200 (runs/release_1.0.rst).

========= ================ ============== ======= ======= =======
Corner    Port group       Arc (ps)       Model   Block   Nominal
========= ================ ============== ======= ======= =======
SS        pixel inputs     setup            -49.7   -22.0   -49.7
SS        pixel inputs     hold             295.0   322.3   295.0
SS        ``po_ready``     setup           -102.5   -67.8  -102.5
SS        ``po_ready``     hold             294.0   324.0   294.0
SS        ``scan_in``      setup           -199.8  -167.4  -199.8
SS        ``scan_in``      hold             303.3   333.8   303.3
SS        ``rst_n``        setup           -488.1    49.2    48.1
SS        pixel outputs    clock to Q max   616.8   634.3   604.1
SS        pixel outputs    clock to Q min   566.0   508.5   535.2
SS        ``pi_ready``     clock to Q max   572.5   587.6   559.6
SS        ``pi_ready``     clock to Q min   560.8   509.6   536.5
SS        ``scan_out``     clock to Q max   653.0   672.4   640.4
SS        ``scan_out``     clock to Q min   568.5   512.1   539.1
SS        ``clk``          insertion min    363.5   345.3   363.5
SS        ``clk``          insertion max    620.1   651.1   620.1
FF        pixel inputs     setup            -72.5   -55.9   -72.5
FF        pixel inputs     hold             212.7   229.9   212.7
FF        ``po_ready``     setup            -98.2   -80.4   -98.2
FF        ``po_ready``     hold             205.4   223.3   205.4
FF        ``scan_in``      setup           -166.5  -147.2  -166.5
FF        ``scan_in``      hold             221.4   239.8   221.4
FF        ``rst_n``        setup           -314.3    30.4    29.6
FF        pixel outputs    clock to Q max   368.1   380.4   362.3
FF        pixel outputs    clock to Q min   346.0   313.1   329.6
FF        ``pi_ready``     clock to Q max   341.5   352.4   335.6
FF        ``pi_ready``     clock to Q min   340.5   311.1   327.5
FF        ``scan_out``     clock to Q max   401.3   415.3   395.5
FF        ``scan_out``     clock to Q min   354.0   321.3   338.2
FF        ``clk``          insertion min    235.3   223.5   235.3
FF        ``clk``          insertion max    370.3   388.8   370.3
========= ================ ============== ======= ======= =======

Clock to Q is the clock-to-output time at the port. The insertion is the
earliest and latest clock arrival at a register, rise and fall taken
together.

Differences
-----------

No arc is within 3 ps of the block's own figure. Every difference makes the
model optimistic for the top against the block's derated timing, and the
model's insertion spans a narrower range. There are four causes.

The models carry no on-chip variation derate. ``write_timing_model`` leaves
``set_timing_derate`` out, so the 5% early and late derates of the functional
constraints are missing from every arc. With the derates unset in the block's
session, the input setup and hold requirements and the clock insertion equal
the model's to 0.1 ps at both corners. Against the derated block, the model's
input setup requirements are 28 to 35 ps low at SS and 17 to 19 ps low at FF,
and its hold requirements 27 to 31 ps and 17 to 18 ps low.

The model counts the port's wire twice on each output. Its tables already hold
the delay into the port's wire, and the same wire is given again as the output
pin's capacitance (6.31 fF on ``pi_ready`` in the slow model), which a top
adds to its own load. On the views of the build of commit 81f96db, with the
top's load on ``pi_ready`` set to 0, the model's late clock-to-output at SS
came to 578.13 ps, that build's nominal figure. At 5 fF the model's late
clock-to-output is 13 ps above the nominal figure at SS and 6 ps above at FF,
which leaves it 15 to 19 ps (SS) and 11 to 14 ps (FF) below the derated block.

Each output has one table for each edge, which serves both early and late
paths. The model's early clock-to-output is therefore the late path at the
faster edge. It is 51 to 58 ps above the block's early figure at SS and 29 to
33 ps at FF, which hides that much hold at a top register that captures the
macro's outputs. On the views of the build of commit 81f96db, without the
derates and the double wire, ``pi_ready`` still came to 568.5 ps against the
block's 550.5 ps at SS.

The model folds the reset synchronizer's clock latency into the ``rst_n`` arc.
The block bounds ``rst_n`` by ``set_max_delay -ignore_clock_latency``, which a
top cannot apply to a latency inside an arc, so the model's figure is lower by
that latency (537 ps at SS, 345 ps at FF). A top must bound ``rst_n`` from the
block's own figure, or treat it as the asynchronous input that it is at the
pin.

With an ideal clock at the top, OpenSTA takes the model's clock tree delay off
every arc. The first read-back, on the views of the build of commit 81f96db
before the top's clock was propagated, gave arcs off by 277 to 589 ps at SS:

::

            862.00 ^ a/clk (chert_cac)
   -276.70  585.30   macro clock tree delay
     -8.77  576.53   library setup time

The script now propagates the top's clock, as a top does after its own tree.

Failure case
------------

``make readback-bad`` removes the clock-to-output arc of ``pi_ready`` from
a copy of the slow model and expects the read-back to fail on it:

::

   SS     pi_ready       clock_to_output_max         -    587.6    559.6  unmatched
   SS     pi_ready       clock_to_output_min         -    509.6    536.5  unmatched
   readback: pi_ready clock_to_output_max at SS is unmatched
   readback: pi_ready clock_to_output_min at SS is unmatched

A missing view and a truncated model stop the script too, before any timing.

Not checked
-----------

The read-back covers the functional mode only. ``scan_en`` is held at 0
there and has no arc in either model, and the shift mode, the netlist, the
SDC files and the GDS were not read back at the top. The top has no wires and
no derates of its own, and its slacks under the port budgets are not judged,
since those budgets count from the block's mean register arrival and the top
here has no clock tree. The mirrored placement of the second instance and
the LEF's geometry beyond its pin names were not checked. The model's
shortfalls above are not mended in the views, so a top that times with them
must add the margins given there or time the macro flat.
