Register names in the rtl check
===============================

The rtl check pairs each flip-flop of the final netlist with an RTL register
by name and proves their next states equal. In the whole sign-off run on the
ECO variant (run record Timing ECO) it stayed open after 613 s:

::

   registers  625 of 10068 registers' next states differ from the RTL: grid_interp.tag_word[0], detail.blue_max[0], detail.blue_max[1], detail.blue_max[2], detail.blue_max[3] and 620 more
   note: 216 registers of the RTL have no partner: gather.window[2989], gather.window[2988], gather.window[2987], gather.window[2986], gather.window[2985] and 211 more
   note: 3 registers of the final netlist have no partner: _85739_, _85740_, _85741_

The list of points not proved held 850 rows. Each of the 624 unmatched
registers reads in its next state a register that had no partner, and the one
that differs is ``tag_word[0]``, whose name in the netlist covers all three
words of the array. The 219 unpaired registers have four causes, each a
matter of naming or of a register that synthesis removed. None of them is a
register whose value differs from the RTL's. The six undecided points (``across_1`` and ``product_high_3`` of
``cac_detail``, ``out1_red[31]`` and ``out1_blue[31]`` of ``cac_output``)
rested on random runs and did not fail the item.

Causes
------

Unpacked array. ``tag_word`` in ``cac_grid_interp`` was declared
``logic [3:0] tag_word [3]``. read_slang passes it on as a memory, and
memory_map turns the three words, all written in every cycle, into one 12-bit
flip-flop named after the first word (``tag_word[0][0]`` to
``tag_word[0][11]``). The check took these as a 12-bit ``tag_word[0]`` that
differs from the RTL's 4-bit one, and found no partner for ``tag_word[1]``
and ``tag_word[2]``. Each of the 384 node word bits
(``g_node_row[*].g_node[*].word``) is captured under a compare with
``tag_word[2]``, so none of them could be matched.

Equal registers. Synthesis keeps one flip-flop for registers that always load
the same value, and the RTL held several of these:

============================ ======================================== ==========================
RTL registers                Why equal                                Read by
============================ ======================================== ==========================
``sample_1`` to ``sample_3`` the centre sample, also carried as the   ``red_min``, ``red_max``,
                             top field of ``lower_1`` to ``lower_3``  ``red_sample`` and the
                             and ``upper_1`` to ``upper_3``           blue ones in DT4
``triple_2``                 three times a number has its low bit     ``product_low_3``,
                             and sign, so bits 0 and 12 equal         ``product_high_3``
                             ``detail_2[0]`` and ``detail_2[10]``
``win_green_column``         both taps on a side take the centre      150 bits of
                             slot at a limit of 0, so bits 2 and 7    ``green_window``
                             are equal, as are 17 and 22
``win_green_column``         the centre tap never moves, and          the same
                             synthesis takes the constant 1 loaded
                             into bit 12 for the register
============================ ======================================== ==========================

``g1_green_column`` copies the green selects and has the same pairs. The
check paired each kept flip-flop with one of the names and left the other RTL
registers without a partner.

State machine. Yosys extracted ``mode`` of ``cac_input`` as a state machine
and recoded it one-hot (``mode[0]`` to ``mode[8]``). ``pi_ready`` reads
``mode_next``, so three bits of the binary state were kept beside the new
register and read only by ``pi_ready``. These are ``_85739_`` to ``_85741_``.
They drive internal nets, which the rename to register names passes over, and
they are already in the synthesized netlist, with the source line
``cac_input.sv:361``, so they do not come from the flow after synthesis. In the final layout they are
scan flip-flops (SDFHx1) like the rest.

Unread window bits. The 80 ``gather.window`` bits are the green fields of
slots 2 to 9 of lane 9, the lane beyond the row banks. Green taps stay within
two rows of the output row and never select that lane, so synthesis finds the
lane's green row selects constant and removes them together with the bits.
The RTL keeps them. No compared register depends on them, so they fail
nothing, and they were left as they are.

The line ``renames -wire`` of the ORFS synthesis script does run, though the
log shows no trace of it. In Yosys's Tcl mode ``yosys -import`` brings in the
rename pass as ``renames``, since Tcl has a ``rename`` of its own, and the
pass prints no header. Every flip-flop but the three state bits carried its
register's name, so no project synthesis script was added.

Fix
---

The RTL was changed at each source. Function and cycle timing are unchanged.

======================== ======================================================
File                     Change
======================== ======================================================
``cac_grid_interp.sv``   ``tag_word`` packed (``logic [2:0][3:0]``)
``cac_detail.sv``        the centre sample is held once a stage and joins the
                         ranges in DT4, so ``lower_1`` to ``lower_3`` and
                         ``upper_1`` to ``upper_3`` lose their top field.
                         ``triple_2`` holds bits 11:1 and ``triple`` takes
                         bits 0 and 12 from ``detail_2``
``cac_gather.sv``        the green column limits are held in place of the 25
                         selects (``win_green_left``, ``win_green_right`` and
                         their G1 copies, four bits a side) and
                         ``g1_green_column`` is wired from them
``cac_input.sv``         ``(* fsm_encoding = "none" *)`` on ``mode``
======================== ======================================================

The wired green selects equal those of ``clamp_hit`` for all 64 pairs of
column limits, and the rebuilt triple equals three times the detail for every
value of ``detail_1``.

Results
-------

The rtl check was run on the synthesized netlist, linked into a database
without placement (``--only rtl``):

::

   PASS  rtl          6 of 6 items passed, 37 s
   registers  9994 of 9994 registers' next states proved equal to the RTL

================================================ ======== ========
Points not proved                                Before   After
================================================ ======== ========
unmatched, ``grid_interp`` node words            384      0
unmatched, ``gather.green_window``               150      0
unmatched, ``detail`` partial products           49       0
unmatched, ``detail`` ranges and samples         40       0
unmatched, ``input_unit.pi_ready``               1        0
differs, ``grid_interp.tag_word[0]``             1        0
undecided, ``detail`` and ``output_unit``        6        0
only in the RTL, ``detail``                      122      0
only in the RTL, ``grid_interp.tag_word``        8        0
only in the RTL, green column selects            6        0
only in the RTL, ``gather.window``               80       80
only in the final netlist                        3        0
total                                            850      80
================================================ ======== ========

================================= ========== ==========
Synthesis figure                  Before     After
================================= ========== ==========
cells                             50,997     51,153
flip-flops                        9,908      9,900
cell area (um2)                   13,725     13,768
================================= ========== ==========

The RTL with every change but the state machine's gave 51,370 cells, so the
0.3% rise lies within the spread of ABC's mapping on slightly different input
and is not the cost of one change. On the netlist without placement or wires,
the worst path out of ``mode`` has 384 ps of slack against 445 ps before.

The model tests, the vector check, lock, design and bench pass, the latency
still 2580 cycles. Coverage (99.26% of lines, 96.93% of branches) and mutants
(26 of 30, 17 of 20 in control) pass. On the synthesized netlist equiv and
gatesim (22 of 22) pass. Structure passes latches, loops, undriven nets and
drivers there, and fails constant outputs and unread inputs on the eight
``scan_out`` and ``scan_in`` ports, since the chains are stitched only after
global placement.

Not run: the rtl check on a layout. The final layout of the ECO variant is
older than this RTL and fails the check until the next full flow run, which
also gives the timing, gate-level and layout figures of the new netlist. The
pending row for the rtl registers refers to that layout and stays until then.
