Second route
============

The placement of commit c0a6523, which CI also builds, was carried through
the clock tree, global routing and three passes of detailed routing with
``make route`` on eight threads. The RTL is the current one, with the output
markers reset.

After the clock tree, repair left eight endpoints short, all in the
horizontal interpolation, and added 6,221 hold buffers.

::

   [INFO RSZ-0094] Found 160 endpoints with setup violations.
   final | ... | -24.529 | -63.1 | -120.7 | 8 | resample.g_colour\[1\].horizontal_1\[124\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 6221 hold buffers.

Global routing found no overflow, and its repair could not recover the
interpolation paths, which lost another 20 ps to routed wires.

::

   Total          3546609        800369           22.57%             0 /  0 /  0
   [WARNING RSZ-0062] Unable to repair all setup violations.
   wns max -45.30
   tns max -365.00
    604.13 source latency line_buffer.primed$_SDFF_PP0_/CLK ^
   -253.45 target latency line_buffer.g_bank[5].u_ram.u_macro_gate.u_icg/CLK ^
    358.78 setup skew

The worst path starts at ``gather.blue_fx[0]`` and ends at
``resample.g_colour[1].horizontal_1[110]``. As at placement, one fraction
register drives all twelve blends of its window through a buffer tree, and
the clock tree spreads the register clocks over about 350 ps. Two fixes
follow: a copy of each fraction register for each tap row in cac_gather, kept
apart in synthesis, and a rebuilt tree with the clock gates placed where
their enables are computed.

Detailed routing was stopped in its fourth pass, because it would not have
converged within the session.

========================= ==========
Detailed routing pass     violations
========================= ==========
0                         25,280
1                         4,783
2                         3,739
========================= ==========

=========================================== ========= =========== ============
Figure                                      placement clock tree  global route
=========================================== ========= =========== ============
worst setup slack, slow corner (ps)         +7.4      -24.5       -45.3
total negative slack (ps)                   0         -63.1       -365.0
worst hold slack, fast corner (ps)          not timed +10.0       +10.0
routing overflow                            -         -           0
=========================================== ========= =========== ============

Routing DRC, the final report, the GDS and the hand-off views were not
reached. The violation types were not read.
