View read-back
==============

The hand-off views of Chert-CAC were built by ``make views`` from the final
layout of the release run of commit afa5a1d (runs/release_1.1.rst) and read
back as the chip top reads them. Every figure below is from that run, unless
release 1.0 (commit 4888200, runs/release_1.0.rst) is named beside it.

Release 1.0 handed over two models that OpenSTA's ``write_timing_model`` had
written. Its read-back found every arc optimistic against the block's derated
timing, for four causes: the models had no derate, each output had one table
for early and late paths, the output pins carried the port wire a second
time, and the ``rst_n`` arc had the synchronizer's clock latency taken off.
Release 1.1 writes the models from the block's own timing instead (Chert-CAC
plan, section Timing models), a late and an early model at each corner.

Read-back
---------

``make readback`` (``scripts/top_readback.py``) first compares the abstract
with the GDS, checks that the abstract and the four models have the same pins
and that every pin has a budget, and reads each hand-off SDC in a plain
OpenSTA session with the netlist and parasitics. It then links a top with two
instances of ``chert_cac`` from the technology LEF, the abstract and the
corner's two models (the late one read with ``-max``, the early one with
``-min``), and times it at SS and at FF in the ``func`` and ``shift`` modes,
eight sessions in all. The top's clock is propagated with a 20 ps transition
at its port, each input is driven by a BUFx4 and each output carries 5 fF, and
the port budgets of the mode are set at the top's ports against the clock
edge. ``scan_en`` is held low in ``func`` and free in ``shift``.

The block's side is timed flat on the final layout with its own parasitics
and its derates, one session a corner and mode, from the mode's constraints
with the budgets counted from the clock edge, the same 20 ps at ``clk`` and
the same driver and load at the other ports. Each figure is taken from the
worst path of its own port and edge: an input's setup requirement is the
period less uncertainty, budget and slack, and so on. The script compares
every port, edge and instance, 2,800 arcs, and fails on an arc that is more
than 3 ps optimistic, more than 10 ps pessimistic or has no partner.

Result
------

The read-back passed. Its printed summary, one line for each corner, mode,
port group and arc, is kept in runs/views_readback_table.txt. The table gives, for each port group, the difference
of the model's figure from the block's (positive is later). Release 1.0
compared the worst port of each group in ``func`` only, release 1.1 every
port, and its column gives the range over the group's ports and edges. The
``shift`` mode gave the same differences as ``func`` for every arc that both
have, and ``scan_en`` is compared in ``shift`` only.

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

For the setup, hold and clock-to-output arcs a positive difference is
pessimistic for the top, and for the early clock-to-output a negative one.
The block's own figures lie in these ranges at SS: setup requirements of
-225 to -7 ps on the data inputs and 66 to 70 ps on ``rst_n``, hold
requirements of 261 to 329 ps, clock to output of 510 to 674 ps, insertion
of 347 to 655 ps, and 827 to 866 ps of setup on ``scan_en``.

The outputs and the insertion come out exact, because the read-back's load and
clock transition are points of the tables. The inputs differ by up to 2 ps,
for three reasons. The BUFx4 driver's transition falls between the table's
points, the top drives a lumped pin capacitance where the block drives the
port's wire, and the ``rst_n`` and ``po_ready`` nets are the longest input
wires. On a development build of the same layout, whose abstract, models and
constraints equal this run's, the same read-back in ``func`` with 30 ps at
``clk``, between two points of the tables, moved no difference by more than
0.2 ps.

Early input capacitance
~~~~~~~~~~~~~~~~~~~~~~~

The first read-back of these models ran on the routed base design of a
development build of the same flow. With the whole port wire in both models' pin capacitance, the hold
requirement of ``po_ready`` came out 3.1 to 3.4 ps optimistic at SS, and
those of ``pi_sof``, ``pi_valid`` and ``scan_in`` 1 to 2.3 ps, in proportion
to their port wire (0.3 to 0.4 ps for each fF at SS). The top's driver is
slower into the pin's lumped capacitance than into the distributed wire, so
the early arrival at the pin came out late. With the gates' capacitance
alone in the early model, hold came out up to 21.5 ps pessimistic on
``po_ready``, past the 10 ps that the read-back allows. The early model
therefore counts the gates and four fifths of the wire, after which every
hold difference lies between -0.9 and +1.2 ps.

Two traps of OpenSTA were met on the way. A load set after the parasitics is
timed wrongly until they are read again, which made the first output tables
flat from 1 to 10 fF and every clock-to-output 3 to 20 ps short. Both the
model session and the read-back now read the parasitics after the loads.
And a filtered search for each port took about half a second at this size,
about an hour for the tables, so the model session gives each port and edge a
path group of its own and reads all of them from one search.

Failure cases
-------------

``make readback-bad`` builds two bad inputs and expects the read-back to
refuse each. The first is the slow model pair written from tables in which
the late clock-to-output of ``pi_ready`` is 10 ps short:

::

   readback: a/pi_ready clock_to_output_max fall at SS in func is optimistic by -10.0 ps
   readback: b/pi_ready clock_to_output_max fall at SS in func is optimistic by -10.0 ps
   readback: a/pi_ready clock_to_output_max rise at SS in func is optimistic by -10.0 ps
   readback: b/pi_ready clock_to_output_max rise at SS in func is optimistic by -10.0 ps

The second is the abstract with the pin shape of ``scan_in[3]`` moved up by
0.5 um:

::

   geometry: the abstract and the layout differ in 2 items
     pin scan_in[3]: M4 rect (0.000 39.332 0.096 39.356) in the LEF has no equal GDS shape
     pin scan_in[3]: M4 rect (0.000 38.832 0.096 38.856) in the GDS has no equal LEF rect

A missing or empty view, a model without the cell, an unread LEF statement
inside a pin and a GDS without pin labels stop the script before any timing.

Not checked
-----------

The read-back times the models at one load (5 fF), one driver (BUFx4) and a
clock transition of 20 ps, with the 30 ps trial above. Other points of the
tables are not compared with the block. The top has no wires or derates of its
own. The early input capacitance is set from this build's wires and the BUFx4
driver. Behind a much stronger driver the wire shields more of its
capacitance, and the early model's hold can then come out optimistic. The
mirrored placement of the second instance was not timed, and the abstract's
obstructions are not compared with the GDS. The hand-off constraints are read,
not timed against sign-off. In ``shift``, OpenSTA leaves the gated registers
untimed while ``scan_en`` is held at 1, so the read-back times ``shift`` with
``scan_en`` free on both sides.
