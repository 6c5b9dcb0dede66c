Chert-CAC integration notes
===========================

Chert-CAC is delivered as one flat hard macro, ``chert_cac``, which the ISP
places once in each of its two pipes. The macro is 334.692 um wide and
86.940 um tall. It takes pixels from the demosaic stage on its north edge,
hands them to color correction on its south edge and has its clock, reset
and scan pins on its west edge. The ports, stream rules and registers are
given in the Chert-CAC interface document, and the floorplan and clocking in
the Chert-CAC plan. These notes give what the chip top needs to place,
supply, connect and time the macro.

Each measured figure below names the run that made it. Unless a section
says otherwise, they come from the release 1.4 run of commit 6b4268b
(runs/release_1.4.rst), whose clean build wrote the committed views.

Views
-----

``make views`` writes the views into ``build/views/``. The abstract and the
four timing models are also kept under ``views/``, and a whole sign-off run
compares them with the ones it has just built.

============================= ================================================
File                          Content
============================= ================================================
``chert_cac.gds``             layout, with the fakeram macros as references
``chert_cac.lef``             abstract, class BLOCK, 334.692 by 86.940 um
``chert_cac_slow_late.lib``   timing model at SS, 0.63 V, 100 C, late paths
``chert_cac_slow_early.lib``  timing model at SS, early paths
``chert_cac_fast_late.lib``   timing model at FF, 0.77 V, 0 C, late paths
``chert_cac_fast_early.lib``  timing model at FF, early paths
``chert_cac.v``               scan-inserted gate netlist, without fill and taps
``chert_cac_rcmax.spef``      parasitics for timing at SS (maximum RC)
``chert_cac_rcmin.spef``      parasitics for timing at FF (minimum RC)
``chert_cac_func.sdc``        constraints of the functional mode
``chert_cac_shift.sdc``       constraints of the scan shift mode
``activity/``                 activity (VCD) of each window behind the power
                              figures, with a file naming its test and window,
                              and the power report
============================= ================================================

ASAP7 has a single set of extraction rules, so both parasitics files come
from the same rules and are equal but for their date line.

Timing models
~~~~~~~~~~~~~

The models hold the block's own timing at its ports under its sign-off
derates (5% on cells and nets, 10% on the fakeram macros), as the Chert-CAC
plan, section Timing models, describes. Each corner has a late model and an
early model. In OpenSTA the top reads them for each corner as follows, and
the same pair serves the functional and the shift mode.

::

   read_liberty -corner slow -max chert_cac_slow_late.lib
   read_liberty -corner slow -min chert_cac_slow_early.lib
   read_liberty -corner fast -max chert_cac_fast_late.lib
   read_liberty -corner fast -min chert_cac_fast_early.lib

The top must time the macro with its clock propagated. The arcs count from
the clock edge at the ``clk`` pin and include the macro's own insertion, and
OpenSTA takes the model's insertion off every arc when the clock is ideal.
The ``clk`` pin carries the earliest and latest insertion to the registers as
clock tree path arcs, which the top's tree balancing can read. The tables
cover transitions of 5 to 160 ps at every input, ``clk`` included, and loads
of 1 to 40 fF at every output.

============================== ========= ======= ========================================
Pin                            Setup and Clock   Note
                               hold      to
                                         output
============================== ========= ======= ========================================
``pi_valid``, ``pi_data``,     yes               the pin capacitance is the port net's,
markers, ``po_ready``                            in the early model fitted to a BUFx4
                                                 driver (below)
``scan_in``                    yes
``scan_en``                    yes               measured with no case analysis, so the
                                                 top can time a change of ``scan_en``
``rst_n``                      setup             see Clock and reset
``pi_ready``, ``po_*``,                  yes     no pin capacitance, the port wire is in
``scan_out``                                     the tables
============================== ========= ======= ========================================

The early model's input capacitance is fitted to the driving cell of the
hand-off constraints (``BUFx4_ASAP7_75t_R``). A top that drives an input from
a much weaker or stronger cell must time hold at that pin with margin, or ask
for views made for its driver.

``make readback`` holds every arc of the models to the block's own derated
timing of the same port on the final layout, at SS and FF in both modes, with
a tolerance of 3 ps, or 10 ps where the model is pessimistic. In the release
1.4 run every one of the 2,800 arcs lies between +0.0 and +2.7 ps
(runs/release_1.4.rst). The method
is described in runs/views_readback.rst.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

``chert_cac_func.sdc`` and ``chert_cac_shift.sdc`` are the constraints that
the block is signed off with, for timing the netlist and parasitics of the
macro flat. They need no file beyond themselves. The port budgets count from
the clock arrival at one named register, the register nearest the mean
arrival over all registers at both corners, and a comment in each file gives
that register's arrival and the mean at SS and FF. The clock is propagated.
The functional constraints hold ``scan_en`` low, and the shift constraints
leave it free and time it as a tester input (see Scan).

A top that times the macro flat in its own shift mode must leave ``scan_en``
free as well. The kit's ICG cells time the rising edge from CLK to GCLK only
in an arc without a condition, and OpenSTA drops that arc once the condition
of another arc of the cell holds, which a test enable held at 1 makes true. No
rising edge then passes the gate. In a plain OpenSTA session with the kit's
Liberty and the release 1.2 shift constraints, which held ``scan_en`` at 1,
9,832 of the 9,871 flops and all ten macros went unclocked (run record Shift
mode with scan_en free).

The macro holds 25 clusters of spare cells, 725 cells with their inputs tied
low and their outputs open, for metal-only changes of a later release (Chert-CAC
plan, sections Spare cells and Metal-only changes). They add nothing at the
ports. A metal-only change keeps the outline, the pins and their order, the
base layers and M5 to M9, so the top's floorplan and grid need no change for
it, and the change comes with new timing models.

Placement
---------

Pins
~~~~

Every signal pin is a stub of 0.024 by 0.096 um at the outline, on a routing
track, with 0.768 um (16 tracks) between neighbouring pins. The positions
below are pin centres in the unmirrored macro (R0), from the abstract.

================================== ===== ===== ===============================
Pins                               Edge  Layer Position (um)
================================== ===== ===== ===============================
``pi_data[0]`` to ``pi_data[29]``  north M5    x = 154.284 to 176.556
``pi_eof`` to ``pi_valid``         north M5    x = 177.324 to 180.396, in the
                                               order ``pi_eof``, ``pi_eol``,
                                               ``pi_ready``, ``pi_sof``,
                                               ``pi_valid``
``po_data[0]`` to ``po_data[29]``  south M5    x = 154.284 to 176.556
``po_eof`` to ``po_valid``         south M5    x = 177.324 to 180.396, in the
                                               same order
``scan_in[0]`` to ``scan_in[7]``   west  M4    y = 36.540 to 41.916
``clk``                            west  M4    y = 42.684
``rst_n``                          west  M4    y = 43.452
``scan_en``                        west  M4    y = 44.220
``scan_out[0]`` to ``scan_out[7]`` west  M4    y = 44.988 to 50.364
``VDD``                            area  M9    15 straps, see Supply
``VSS``                            area  M9    16 straps, see Supply
================================== ===== ===== ===============================

Each bit of ``po_*`` sits at the same x as its partner in ``pi_*``.

Orientation
~~~~~~~~~~~

The north edge must face the demosaic stage and the south edge the colour
correction stage in both pipes. The allowed orientations follow from that.

=========== ============================================================
Orientation Use
=========== ============================================================
R0          allowed. Clock, reset and scan are on the west edge.
MY          allowed only where the chip's floorplan brings ``clk``,
            ``rst_n`` and the scan ports from the east. The mirror about
            the vertical axis moves all of them to the east edge.
MX, R180    not allowed. Both swap the north and south edges, so the pixel
            inputs would face color correction and the outputs the
            demosaic stage.
R90 family  not allowed (R90, R270, MXR90 and MYR90). The pins and supply
            straps would leave their layers' routing direction (M4 and M8
            horizontal, M5 and M9 vertical).
=========== ============================================================

In an MY instance the west pins keep their y positions on the east edge, and
the pins of the north and south edges stay in the middle of their edges in
reverse order, with ``pi_data[0]`` and ``po_data[0]`` at the east end of
their groups. The top's pixel buses must be ordered to match in each pipe.
The timing views and the constraints apply to both orientations unchanged.

Track grid
~~~~~~~~~~

The pins lie on the platform's tracks, which the final layout carries as its
DEF tracks. M4 is horizontal with tracks at y = 0.012 + 0.048 n um, and M5 is
vertical with tracks at x = 0.012 + 0.048 n um, counted from the origin. A
top built with the same platform tracks keeps every pin of an instance on
its own tracks under these conditions on the instance's placement point
(x, y), the lower-left corner of the placed outline as DEF gives it.

=========== ================================ ==============================
Orientation x (um)                           y (um)
=========== ================================ ==============================
R0          a multiple of 0.048              a multiple of 0.048
MY          0.036 plus a multiple of 0.048   a multiple of 0.048
=========== ================================ ==============================

The mirrored condition differs because the width, 334.692 um, is not a
whole number of M5 pitches (it leaves 0.036 um). If the top's own tracks
have other offsets, both conditions move by the difference.

Keep-outs and routing over the macro
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The abstract obstructs every routing layer from M1 to M9, and the
threshold-voltage implant layers, from x = 0 to 332.802 um over the full
height. The top can therefore route no signal across the macro. The strip of
1.890 um along the east edge (west edge when mirrored) is outside the
obstruction, and holds no shape in the final layout. Inside the macro,
signals are routed on M2 to M7, and the final layout has no signal wire on
M8 or M9. M8 and M9 above the macro carry its own supply mesh.

The block needs no halo or routing blockage outside its outline. Its own cells
stay inside the core, 1.890 um inside the outline on every side. On the north,
south and west edges the obstructions reach the outline, so the top's rows,
rails and straps must keep their layers' spacing from it, which the top's own
placement halo sets. The top's power grid needs no other spacing. It cannot
cross the macro on any layer, and it meets the macro only at the M9 pin
shapes.

Supply
------

The supply grid of the macro is given by the table below. The M9 straps are
the ``VDD`` and ``VSS`` pins.

===== ==================== ========== ========== ===========================
Layer Use                  Width (um) Pitch (um) Note
===== ==================== ========== ========== ===========================
M1    followpins           0.018      0.54       on every cell row
M2    followpins           0.018      0.54       on every cell row
M5    straps               0.12       5.4        cross the fakeram M4 rails
M6    straps               0.288      5.4
M7    straps               0.544      10.8
M8    straps               1.6        21.6       horizontal, paired as
                                                 on M9
M9    straps, block pins   1.6        21.6       vertical, a ``VDD`` and a
                                                 ``VSS`` strap each pitch
===== ==================== ========== ========== ===========================

``VSS`` has 16 straps from x = 5.09 to 330.69 um and ``VDD`` has 15 from x =
8.29 to 312.29 um, each ``VDD`` strap 3.2 um east of its ``VSS`` neighbour.
All run from y = 1.881 to 85.059 um. The top must feed every strap. The pin
shapes stop 1.881 um inside the north and south edges, and the abstract
obstructs M9 between them and the outline, so a top M9 strap that ends at the
outline does not reach them. The top connects on the pin shapes themselves
(for example with V9 from the Pad layer). In an MY instance the straps are
mirrored with the rest of the macro.

The static drop inside the macro, with the M9 pins taken as ideal sources, was
1.16% (8.1 mV) on the worse rail in the sign-off of the release 1.4 run of
commit 6b4268b (runs/release_1.4.rst), against the block's limit of 2% on
each rail. That run drew 61.78 mW on the workload at the
typical corner, of which 32.37 mW were the macros with their estimated power
added (see Estimates). The top's own drop from its bumps to the M9 straps
comes on top of the block's figure. The chip's supply budget must therefore
reserve the block's share, and the top's grid must be sized so that the sum
stays within the chip's limit. That share is not set in these notes.

Clock and reset
---------------

``clk`` enters on the west edge (east edge in an MY instance). The mean clock
arrival at the registers was 313 ps at SS in the sign-off of the release 1.4
run of commit 6b4268b (runs/release_1.4.rst). The port budgets
below count from that mean arrival, and every register on a port path lies
within 5% of the period of it.

==================================== ============ ===========================
Ports                                Direction    Budget outside the macro
==================================== ============ ===========================
``pi_valid``, ``pi_data``, markers   input        320 ps
``pi_ready``                         output       400 ps
``po_ready``                         input        400 ps
``po_valid``, ``po_data``, markers   output       355 ps
==================================== ============ ===========================

The chip's clock tree balances the macro's ``clk`` pin to the macro's
insertion delay, the mean latest arrival of the rising clock edge over all of
its clock sinks. It is 335.6 ps at SS and 216.4 ps at FF in both modes, on the
final layout of the release 1.4 run of commit 6b4268b (runs/release_1.4.rst). It
carries the late derate of 5%, so it lies above the mean arrival that the port
budgets count from. The spread over the sinks is given in the Chert-CAC plan,
section Clocking, reset and test.

``rst_n`` is asynchronous at the pin and is synchronized inside the macro,
so the top needs no synchronizer of its own. The functional constraints
bound the path from the pin to the first synchronizer stage by 889 ps,
without the clock latency, and give it no hold check. The timing models
carry that path as a setup arc of ``rst_n``, the pin's delay to the first
synchronizer stage plus that flop's setup time, which is 54 ps at SS and 33
ps at FF for a 20 ps transition at the pin. The top bounds its own reset net
in the same form, so that the two add up to the block's bound. For an
instance ``u_cac0`` whose reset comes from the top's port ``chip_rst_n``,
that is:

::

   set_max_delay 889 -ignore_clock_latency -from [get_ports chip_rst_n] -to [get_pins u_cac0/rst_n]
   set_false_path -hold -to [get_pins u_cac0/rst_n]

OpenSTA then takes the arc off the 889 ps. Timed as an ordinary synchronous
input instead, the arc reads as if the synchronizer were clocked at the pin,
which is pessimistic by the macro's insertion delay.

``rst_n`` may be asserted at any time, and the clock
must run while it is low. It must be held low for at least 8 cycles of
``clk`` (Chert-CAC interface, section Reset). The Chert-CAC plan, section
Clocking, reset and test, counts 5 of them as needed inside the macro and
leaves 3 for the asynchronous assertion and margin. A reset acts at the ports
as follows.

============================================================ ========================
Event                                                        Cycles of ``clk``
============================================================ ========================
``rst_n`` falls to ``pi_ready`` and ``po_valid`` low         at most 4 rising edges
``rst_n`` falls to ``po_sof``, ``po_eol`` and ``po_eof`` low at most 4 rising edges,
                                                             low until the first
                                                             output pixel
``rst_n`` rises to ``pi_ready`` high                         at least 4 and at most 8
                                                             rising edges
============================================================ ========================

Counts are of rising edges after the change of ``rst_n``, up to the edge after
which the output has its new value.

Until ``pi_ready`` and ``po_valid`` fall, the reset has not reached the logic
behind them: a pixel transferred then is a correct pixel of the cut frame,
and a word accepted then is cleared with the frame or packet in progress.
From then on no transfer takes place until the reset has ended. A stalled output pixel is lost without a transfer, and a frame
cut by a reset ends without ``po_eof``. After reset the input discards words
until a packet header or the first pixel of a frame, and the configuration
is at its reset values with no grid in use.

Scan
----

There are eight chains, each from ``scan_in[k]`` to ``scan_out[k]`` on the
west edge, 9,882 flops in all. Every flop is an SDFH cell, whose scan input is
fed from the previous flop's inverted output (QN), so a chain with an odd
number of flops inverts. The lengths and inversions below are those of the
final netlist of the release 1.4 run of commit 6b4268b (runs/release_1.4.rst),
as ``scripts/scan_shift.py`` prints them in ``make checks``. That check also
shifts every chain in simulation. The 100 spare flops of the macro are on no
chain, since their clocks are tied low.

===== ===== =============
Chain Flops Inverting
===== ===== =============
0     1,235 yes
1     1,235 yes
2     1,235 yes
3     1,236 no
4     1,235 yes
5     1,235 yes
6     1,235 yes
7     1,236 no
===== ===== =============

Shift runs at 100 MHz (10 ns) with ``scan_en`` high, which also opens every
clock gate. The shift constraints give every input, ``scan_en`` and
``scan_in`` among them, an input delay of at most 4,000 ps and at least 0
after the mean clock arrival, and every output an output delay of 4,000 ps
for setup and 0 for hold, which is the tester's timing. In functional
operation the top must hold ``scan_en`` low.

The shift constraints hold no value on ``scan_en``, so sign-off times every
change of ``scan_en`` into and out of shift against the 10 ns clock. Its setup
and hold are checked at the SE pin of each of the 9,882 scan flops and of each
of the 393 clock gates (the 143 gates of the RTL and the 250 clones that the
tree stage made), at SS, TT and FF. The top must therefore change ``scan_en``
only while the clock runs at the shift period, within 4,000 ps after the mean
arrival of a rising clock edge, and let a full shift period of 10 ns pass
before the next rising edge. The same rule applies when ``scan_en`` falls
before the first edge of functional operation. In the sign-off of the release
run of commit 82479ad (runs/release_1.3.rst), the worst slack at an SE pin was
4,930 ps for setup at SS and 16.0 ps for hold at FF.

The flow's own constraints time ``scan_en`` too, with an input delay of 320 ps
after the mean clock arrival and a multicycle of 11 periods of 889 ps for
setup, with its hold check at the launch edge. The tree behind ``scan_en``
was built and repaired to that rule, and one shift period covers the 11
periods of 889 ps. The timing models carry the arcs of ``scan_en``, measured
on the final layout with no case analysis. With a 20 ps transition at
``clk``, ``scan_en`` must arrive 939 ps before the rising edge at the ``clk``
pin at SS (577 ps at FF) and hold for 238 ps after it (161 ps at FF), so a
top that times its shift mode with the models checks the rule above against
the macro's own tree.

Power
-----

The standard-cell power at full load, idle and half rate, and the shares that
the Chert-CAC verification document (section Power at idle and half rate)
judges against their limits, are given below. They were computed at the
typical corner on the final netlist of the release 1.4 run of commit 6b4268b
(runs/release_1.4.rst), whose ``make views`` writes the activity of every
window into ``build/views/activity/`` with the power report beside it. Full
load and half rate are taken in the steady window of the first frame, and idle
in the idle cycles after reset. The macros are left out of the shares.

============== ================= ================= ===============
Figure         Power (mW)        Share of full     Limit
                                 load
============== ================= ================= ===============
full load      40.06             100%
idle           1.74              4.3%              at most 15%
half rate      21.73             54.2%             at most 60%
============== ================= ================= ===============

Over the whole loaded runs, which include each frame's fill and flush, the
shares were 5.2% at idle and 60.9% at half rate in the same run. These are
printed for comparison and are not judged.

Estimates
---------

Two groups of figures rest on estimates, not on characterized views.

Timing through the line and grid macros rests on the fakeram Liberty views,
which are typical only. Sign-off therefore derates their cell delays by 10%
(0.90 early and 1.10 late), twice the 5% applied to every other cell and net.
The timing models carry the same derates, so their arcs through the macros
are estimates too.

Macro power is taken from the Chert-CAC plan, section Floorplan, which
estimates 2.0 mW for each line macro and 0.3 mW for the grid macro.
Sign-off adds these to the macros' Liberty power. The sign-off power, and
with it the static drop under Supply, are therefore estimates. The shares
under Power are of standard cells only and do not depend on them.
