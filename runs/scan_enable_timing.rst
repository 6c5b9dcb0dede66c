Scan enable in the flow constraints
===================================

The flow reads ``flow/constraints/flow.sdc``, which is the functional SDC with
``scan_en`` left free, so that placement and repair also see the shift paths.
Left free, ``scan_en`` was timed against the 889 ps clock with the 320 ps
budget of a functional input. It reaches 9,926 SE pins and 141 clock gates
through a buffer tree, and every miss at global placement was on that tree.

::

   worst slack max -19.6
   tns max -2472.7
   scan_en  ->  window_unit.g_lane[3].slots[62]$_DFF_P_/SE   -19.60

The same placement read with ``func.sdc``, where ``scan_en`` is held low,
had no miss. Its worst path was the horizontal interpolation.

::

   worst slack max 24.9
   tns max 0.0

After the clock tree the clock gates' SE checks dominated, because a gate
sits early on the tree and the enable arrives late at the end of its own.
Repair was given 3,711 failing endpoints, almost all of them on the enable,
and was stopped.

::

   [INFO RSZ-0094] Found 3711 endpoints with setup violations.
   0* | ... | -324.429 | -1410.5 | -174372.8 | 3711 | window_unit.g_lane\[5\].u_lane_gate.u_icg/SE

``scan_en`` is low in functional mode and changes only in shift mode, at
10 ns. The flow SDC now gives its paths eleven cycles for setup and keeps
their hold check at the launch edge. Sign-off reads ``func.sdc`` and
``shift.sdc``, which have no such exception.

======================================= ================ ===============
Figure at global placement, slow corner before           after
======================================= ================ ===============
worst setup slack, flow SDC (ps)        -19.6            21.1
total negative slack, flow SDC (ps)     -2,473           0
worst setup slack, func.sdc (ps)        24.9             not read
cells after synthesis                   51,116           51,370
======================================= ================ ===============

The RTL changed between the two runs (the resampler, detail unit and grid
interpolator were edited), so the two columns differ by 254 cells. The
worst path after the change is again the horizontal interpolation, from
``gather.blue_fx[0]`` to ``resample.g_colour[1].horizontal_1[165]``, with
four buffer stages on the fraction register and 14 cells of logic.
