Chert-CAC integration notes
===========================

Chert-CAC is delivered as one hard macro, ``chert_cac``, which the ISP places
once in each of its two pipes. The ports, stream rules and registers are given
in the Chert-CAC interface document, and the floorplan and clocking in the
Chert-CAC plan. This note gives what the chip top needs to place, connect and
time the macro.

Views
-----

``make views`` writes the views into ``build/views/``. The abstract and the
two timing models are also kept under ``views/``, and a whole sign-off run
compares them with the ones it has just built.

=========================== ================================================
File                        Content
=========================== ================================================
``chert_cac.gds``           layout, with the fakeram macros as references
``chert_cac.lef``           abstract, class BLOCK, 334.692 by 86.940 um
``chert_cac_slow.lib``      timing model at SS, 0.63 V, 100 C
``chert_cac_fast.lib``      timing model at FF
``chert_cac.v``             scan-inserted gate netlist, without fill and taps
``chert_cac_rcmax.spef``    parasitics for timing at SS (maximum RC)
``chert_cac_rcmin.spef``    parasitics for timing at FF (minimum RC)
``chert_cac_func.sdc``      constraints of the functional mode
``chert_cac_shift.sdc``     constraints of the scan shift mode
=========================== ================================================

Each timing model and its parasitics are written in a session with only its
own corner loaded, so that the fast model does not take the slow
clock-to-output times. ASAP7 has a single set of extraction rules, so both
parasitics files come from the same rules and are equal but for their date
line. The models are written from the functional constraints without
``set_driving_cell``, so the top's own driver of ``clk`` is not counted
twice. Paths through the line and grid macros rest on the fakeram Liberty
views, which are typical only, so those arcs are estimates.

The models carry no on-chip variation derate, and each output arc serves
both early and late paths. The top must time the macro with propagated
clocks, since an ideal clock drops the model's internal clock tree delay from
every arc. ``make readback`` times two instances from the views at SS and FF
and sets their arcs beside the block's own timing of the same ports. The
differences and their causes are given in the view read-back run record.

Placement
---------

The die is 334.692 um wide and 86.940 um tall. The pixel and packet inputs
and ``pi_ready`` sit in the middle of the north edge, the pixel outputs and
``po_ready`` in the middle of the south edge, on M5. Clock, reset and scan
pins sit on the west edge on M4. The macro may be mirrored about its vertical
axis for the second pipe. It must then be placed so that its pins stay on the
M4 and M5 track grid of the top.

Signals are routed inside the macro on M1 to M7. M8 and M9 carry only the
supply mesh, so the top can route over the macro on M8 and M9 between the
supply straps.

Supply
------

``VDD`` and ``VSS`` are pins on the M9 straps, 1.6 um wide on a 21.6 um
pitch. The top must feed every strap. The static drop inside the macro at the
full-load workload was 1.91% of the supply, with the straps taken as ideal
sources, against a limit of 2% (whole sign-off run after the timing ECO). The
top's own drop from its bumps to the M9 straps comes on top of that figure.

Clock and reset
---------------

``clk`` enters on the west edge. The mean clock arrival at the registers was
454 ps at SS and 288 ps at FF in the whole sign-off run after the timing ECO. The port budgets (320 ps
on the pixel and packet inputs, 400 ps on ``po_ready``, 355 ps on the pixel
outputs and 400 ps on ``pi_ready``) count from that mean arrival, and every
register on a port path lies within 5% of the period of it.

The chip's clock tree balances the macro's ``clk`` pin to the macro's
insertion delay, the mean latest arrival of the rising clock edge over all of
its clock sinks. It is 485.0 ps at SS and 306.5 ps at FF in both modes, on
the final layout of the build of commit 81f96db, and is measured again after
the next full run. It carries the late derate of 5%, so it lies above the
mean arrival that the port budgets count from. The spread over the sinks is
given in the Chert-CAC plan, section Clocking, reset and test.

``rst_n`` is asynchronous at the pin and is synchronized inside the macro. It
must be held low for at least 8 clock cycles.

Scan
----

There are eight chains, between ``scan_in[7:0]`` and ``scan_out[7:0]``, of
1,238 or 1,239 flops each. Shift runs at 10 ns with ``scan_en`` high, which
also opens every clock gate. ``scan_en`` must be low in functional operation.
The chains run through SDFH cells, whose scan input is taken from the
previous flop's inverted output, so some chains invert: ``scripts/scan_shift.py``
prints the length and the inversion of each chain from the netlist.
