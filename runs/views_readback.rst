View read-back
==============

The hand-off views of Chert-CAC were built by ``make views`` from the
reference eco database, the final layout of the build of commit 81f96db, and
read back once as the chip top reads them. The committed abstract and timing
models under ``views/`` come from the same database. The next full run
builds and reads them again.

``make views`` extracts the parasitics in each corner's own session, with
sign-off's via resistances, and writes the timing model from them. The
maximum RC file (SS) and the minimum RC file (FF) come from the one set of
ASAP7 extraction rules and are equal but for their date line. Past that
line, both are equal to sign-off's own extraction of the same layout. The
models and the abstract are equal to the ones that the eco step's own views
session had written, apart from their new first comment line.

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

The block's side is timed flat on the final layout with its own parasitics,
in one session a corner, from the functional constraints as the views
session reads them, but with the port budgets counted from the clock's edge
instead of the mean register arrival. In both, each figure is derived from
the worst slack of its port group: an input's setup requirement is the period
less uncertainty, budget and slack, and so on. The nominal column is the
block timed again in the same session with its derates unset.

========= ================ ============== ======= ======= =======
Corner    Port group       Arc (ps)       Model   Block   Nominal
========= ================ ============== ======= ======= =======
SS        pixel inputs     setup              8.8    34.2     8.8
SS        pixel inputs     hold             328.4   357.0   328.4
SS        ``po_ready``     setup            -68.4   -44.1   -68.4
SS        ``po_ready``     hold             313.5   341.7   313.5
SS        ``scan_in``      setup           -183.3  -153.8  -183.3
SS        ``scan_in``      hold             299.8   329.7   299.8
SS        ``rst_n``        setup           -378.0    45.3    44.2
SS        pixel outputs    clock to Q max   635.1   653.5   622.4
SS        pixel outputs    clock to Q min   547.0   486.4   512.0
SS        ``pi_ready``     clock to Q max   591.0   607.0   578.1
SS        ``pi_ready``     clock to Q min   578.5   523.0   550.5
SS        ``scan_out``     clock to Q max   634.4   652.6   621.5
SS        ``scan_out``     clock to Q min   573.7   512.3   539.2
SS        ``clk``          insertion min    276.7   262.9   276.7
SS        ``clk``          insertion max    588.5   617.9   588.5
FF        pixel inputs     setup            -36.7   -21.1   -36.7
FF        pixel inputs     hold             230.5   247.7   230.5
FF        ``po_ready``     setup            -83.6   -68.4   -83.6
FF        ``po_ready``     hold             218.3   235.5   218.3
FF        ``scan_in``      setup           -155.2  -137.4  -155.2
FF        ``scan_in``      hold             225.2   245.0   225.2
FF        ``rst_n``        setup           -249.1    26.8    26.0
FF        pixel outputs    clock to Q max   376.5   389.3   370.7
FF        pixel outputs    clock to Q min   337.0   302.3   318.3
FF        ``pi_ready``     clock to Q max   357.8   369.5   351.9
FF        ``pi_ready``     clock to Q min   357.0   324.6   341.7
FF        ``scan_out``     clock to Q max   391.2   404.6   385.3
FF        ``scan_out``     clock to Q min   361.4   325.7   342.9
FF        ``clk``          insertion min    172.9   164.3   172.9
FF        ``clk``          insertion max    394.5   414.2   394.5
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
``set_timing_derate`` out, so the 5% early and late derates of the
functional constraints are missing from every arc. With the derates unset in
the block's session, the input setup and hold requirements and the clock
insertion equal the model's to 0.1 ps at both corners. Against the derated
block, the model's input setup requirements are 24 to 30 ps low at SS and 15
to 18 ps low at FF, and its hold requirements 28 to 30 ps and 17 to 20 ps low.

The model counts the port's wire twice on each output. Its tables already
hold the delay into the port's wire, and the same wire is given again as the
output pin's capacitance (7.26 fF on ``pi_ready``), which a top adds to its
own load. With the top's load on ``pi_ready`` set to 0, the model's late
clock-to-output at SS came to 578.13 ps, the block's nominal figure. At 5 fF
the model's late clock-to-output is 13 ps above the nominal figure at SS and
6 ps above at FF, which leaves it 16 to 18 ps (SS) and 12 to 13 ps (FF) below
the derated block.

Each output has one table for each edge, which serves both early and late
paths. The model's early clock-to-output is therefore the late path at the
faster edge. It is 55 to 61 ps above the block's early figure at SS and 32 to
36 ps at FF, which hides that much hold at a top register that captures the
macro's outputs. Without the derates and the double wire, ``pi_ready`` still
came to 568.5 ps against the block's 550.5 ps at SS.

The model folds the reset synchronizer's clock latency into the ``rst_n``
arc. The block bounds ``rst_n`` by ``set_max_delay -ignore_clock_latency``,
which a top cannot apply to a latency inside an arc, so the model's figure
is lower by that latency (423 ps at SS, 276 ps at FF). A top must bound
``rst_n`` from the block's own figure, or treat it as the asynchronous input
that it is at the pin.

With an ideal clock at the top, OpenSTA takes the model's clock tree delay
off every arc. The first read-back, before the top's clock was propagated,
gave arcs off by 277 to 589 ps at SS:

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

   SS     pi_ready       clock_to_output_max         -    607.0    578.1  unmatched
   readback: pi_ready clock_to_output_max at SS is unmatched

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
