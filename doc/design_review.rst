Chert-CAC design review
=======================

The plan was reviewed against the requirements by working concrete cases
through it. Each row gives a failing case that the plan allowed, its severity,
the change made or the reason for none, and the testbench run or flow run that
covers it. Runs named ``test=...`` are runs of the top-level testbench.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - After ``pi_eof`` the plan ran only 2565 advances, so the last pixel
       reached IN and stopped there, outputs (H-1, 499..511) and ``po_eof``
       were never sent and the next frame was never accepted.
     - high
     - After the 2565 flush advances the pipeline drains while any stage holds
       a valid pixel. ``pi_ready`` rises once the last pixel is in the output
       buffer.
     - ``test=workload`` (back-to-back frames), ``test=grid_config`` (last
       frame followed by an idle upstream)
   * - R2
     - At half rate the read data of an even-column advance appears in a
       cycle without an advance. A staging register on ``pipe_en`` missed it
       and the window took X from all nine rows.
     - high
     - The staging register beside each macro captures in the cycle after
       every read through its own clock gate. The odd pixel moves to a second
       register at the even insert. The grid capture works the same way.
     - ``test=half_rate``, ``test=even_stall``
   * - R3
     - Output (r, 0) was computed with the green 5x5 read straight from the
       window, which then held columns 508..511 of the previous line.
     - high
     - The green 5x5 is selected through the same row and column clamps as
       red and blue at G1 and G2.
     - ``test=edges`` (ramps and steps at every border)
   * - R4
     - With ``po_ready`` low for one cycle, a buffer that pops on a registered
       copy of ``po_ready`` dropped pixel P and sent P+1 twice.
     - high
     - The raw ``po_ready`` drives the output register's hold and the buffer's
       read pointer beside the south pins. The registered copy feeds only the
       occupancy behind ``pipe_en``, and the buffer has one more entry.
     - ``test=output_toggle``, ``test=stalls``
   * - R5
     - A pixel accepted in cycle t cannot be seen by a ``pipe_en`` register
       set in the same cycle, which adds one cycle of latency.
     - medium
     - The input takes two stages (IN1, IN2) with a two-entry buffer. The
       latency is 2580 cycles against the limit of 2584.
     - ``test=workload`` figure ``latency_cycles``
   * - R6
     - Reset cleared ``pipe_en`` at its first edge and closed every pipeline
       clock gate, so valid bits and counters kept their values through
       reset and stayed X from power-up.
     - high
     - Each region's reset copy is ORed into the enable of every gate whose
       group holds reset flops. The minimum reset length counts the
       synchronizer, the copy tree and one gated edge.
     - ``test=reset``, the four-state reset simulation
   * - R7
     - A reset of Chert-CAC alone at row 1000, with the demosaic still
       sending, made the rest of the frame parse as packets.
     - high
     - A header carries ``pi_sof`` and ``pi_eof`` together and states its
       type and count. After reset the input discards words until a header or
       a first pixel, and a packet takes effect only when it ends at its
       count.
     - ``test=reset``, ``test=malformed``
   * - R8
     - Stripe 0 of a 3840-pixel frame (x0 = -4) needed node column -1, and
       stripe 7 (x0 = 3524) read node column 16, which aliases the next node
       row. Frames over 2304 lines read unwritten addresses.
     - high
     - The position is clamped to 0..3840 by 0..2304 before the node split,
       x0 is signed and a frame-width register sets the column clamp.
     - ``test=edges``, the model's own cases for rows beyond 2304
   * - R9
     - With ``pi_ready`` reset from the same copy as the input unit, a word
       could be accepted on the edge that cleared the input buffer, and was
       lost.
     - medium
     - ``pi_ready`` and ``po_valid`` are cleared from the earliest reset copy
       and released after the last.
     - ``test=reset`` (a transfer offered in every cycle around the reset)
   * - R10
     - After power-up a grid packet wrote nodes 0..79 only, and a flag set by
       any grid packet let later rows read never-written words.
     - medium
     - Offsets read as zero until a complete grid packet has arrived after
       reset (see also S1).
     - ``test=grid_config``
   * - R11
     - The locked ceiling of 100,000 cells lets the size check pass a netlist
       of up to 150,000 cells, three times the plan.
     - medium
     - Not changed. The ceiling is twice the estimate because synthesis
       settings alone move the count by half. The planned 50,000 is held by
       the cell count of the first synthesis and by ``RANGE``.
     - first synthesis, cell count in the README's target table
   * - R12
     - Sign-off adds the stated macro power to each macro's own Liberty
       power, so drop is judged at about 5.15 mW a line macro, not 2.0.
     - medium
     - Not changed in the limits. The analysis is conservative, the grid is
       sized for the sum, and each macro's clock is gated by its access
       enable.
     - ``signoff run`` groups power and ir at the first full run

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - Grid A is in use when a grid packet for B stops after 100 of its 320
       words. The grid memory has no shadow copy, so nodes 0..49 already hold
       B, and a flag that only records a full write since reset lets the next
       frame use a mixed grid.
     - high
     - Every grid header clears the grid-valid flag, and only a complete grid
       packet sets it. Offsets are zero while it is clear. The interface
       states this exception to the shadow-register rule.
     - ``test=malformed`` (truncated grid packet), ``test=grid_config``
   * - S2
     - In stripe 7 of a 3840-pixel frame (x0 = 3524) the last frame column is
       stripe column 315. Output column 400 would replicate column 315, which
       has left the ten-column window, so the RTL could not match the model.
     - high
     - A pixel whose own position lies outside the frame is output unchanged.
       Pixels inside the frame keep the clamps, which then always fall
       within the window.
     - ``test=edges`` (x0 = 3524, width 3840)
   * - S3
     - A frame closed by ``pi_sof`` at pixel (19, 99) mixed row 10 from the
       line store into row 18 and never produced column 511 of its last line,
       so ``po_eof`` was never sent.
     - high
     - A frame closed before column 511 first has its last line completed by
       repeating its last pixel, with line writes, and only then flushes.
       ``po_eol`` and ``po_eof`` are sent at column 511.
     - ``test=malformed``

Clock tree review
-----------------

The clocking section of the plan was rewritten for release 1.2 (a designed
tree with gate clones in place of the tree builder's) and reviewed against
the requirements before the first tree run, with the Liberty tables and the
wire figures of the kit. Runs named ``clock_tree.py`` are the project's tree
measurement on the final layout.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - C1
     - A full leaf of 28 pins and 50 um (25 fF) behind an ICGx4 gives 35 ps
       of transition at its own output pin at SS, so its far pins read over
       the 35 ps at which a leaf was split after the tree. Split leaves put
       their registers nine cells deep, about 25 ps late, outside the
       insertion and skew budgets.
     - medium
     - The leaf bound is 24 pins within 40 um (21 fF), and a leaf is split
       only above 45 ps in the placement estimate, which a leaf inside the
       bound does not reach.
     - tree stage log (split nets), ``clock_tree.py`` (split buffers by
       role)
   * - C2
     - Recomputed with the transitions that each stage really receives and
       the full load range at each level, the bands of cell delay sum to
       61 ps, and the wires (far taps, tap nets of 100 um, gate and leaf
       nets) to 24 to 36 ps, so the worst case reached 89 to 102 ps derated
       against the flop skew budget of 100 ps.
     - high
     - Gates and leaf buffers are sized for equal delay rather than for load
       alone, tap groups are bounded at 60 um, and the budget is restated
       with propagated transitions and the wires' spread.
     - ``clock_tree.py`` flop skew at SS, after the tree and on the final
       layout
   * - C3
     - The 39 registers without a gate are one group. By the rule of 16 a
       region, the two reset synchronizer flops at the west edge join a
       gate-level buffer 120 to 160 um away, about 50 ps behind the rest of
       the tree (in release 1.0 ``reset_sync.stage1`` was the latest sink).
     - medium
     - A region whose registers lie more than 40 um from the centre of every
       clone's registers gets a clone or gate-level buffer of its own,
       whatever their number.
     - ``clock_tree.py`` latest sink at SS
   * - C4
     - The tree's first split falls at the middle of the centre gap, among
       cac_input and the window and gather cluster. Two registers on either
       side share the tree only to the centre buffer, and the 5% derate on
       the rest of both paths costs a setup check across the split about
       20 ps at SS, against about 4 ps inside one clone.
     - medium
     - Not changed. Inside one quarter the loss is about 13 ps, and in
       release 1.0 any two registers under different gates shared only the
       root and lost over 30 ps. Moving the split out of the gap would break
       the equal wire lengths of the binary levels. The loss is in the
       sign-off timing of every path.
     - sign-off setup at SS and hold at FF
   * - C5
     - The scan chains were ordered by gate before the tree cloned the gates,
       so a chain through one window lane crossed from clone to clone six
       times, each crossing a shift path between different taps that needed
       four or five hold buffers at FF.
     - medium
     - Chains ordered by gate and by the tree's region at placement were
       tried and needed more hold buffers at the scan inputs after the tree
       (563 against 476), because they change gate at every region boundary
       of every group. Instead, the tree stage orders each half chain by tap,
       gate and leaf once the tree exists. On the same placement that cut
       the tree stage's hold buffers at scan inputs from 498 to 112.
     - hold buffer count after the tree (runs/clock_tree_design.rst) and on
       the final layout, scan shift simulation in ``make checks``
   * - C6
     - The sign-off constraints hold ``scan_en`` at 1 in shift and at 0 in
       func, so its changes into and out of shift, which reach every scan
       flop and every gate and clone, are timed by no sign-off mode. The plan
       said that the shift constraints timed them.
     - medium
     - The plan's statement is corrected. In release 1.2 the row was left
       open, because the change reaches the hand-off constraints and the
       timing models. In release 1.3 the shift constraints leave ``scan_en``
       free with the tester's budget, so every ``SE`` pin and every scan
       path is timed at 10 ns in every corner, and the hand-off constraints,
       models and read-back follow.
     - release 1.3 sign-off run, shift mode at SS, TT and FF
       (runs/shift_timing.rst, runs/release_1.3.rst)
   * - C7
     - With propagated transitions the cells of the largest-load path sum to
       290 ps rather than 261 ps, and the wires to about 60 ps, so that path
       takes about 368 ps derated, or about 392 ps if the trunk runs on M4,
       leaving far less than the 65 ps margin that the plan claimed for the
       delay buffers.
     - low
     - The budget is restated with propagated transitions and both layers.
       The budget of 380 ps holds for the mean.
     - ``clock_tree.py`` mean insertion at SS
   * - C8
     - A delay buffer that the completion step puts ahead of a macro gate's
       clock pin made a new net without the double-spacing rule.
     - low
     - The new net takes the rule of the net it was cut from.
     - tree stage log (nets under the rule)

Spare cell and shift review
---------------------------

The plan's spare cells, its method for metal-only changes and the new shift
constraints were reviewed against the requirements for release 1.3, before
the first run of that release, by working mode changes, corners and later
changes through them.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - A four-bit register of a change connects to a region's reset copy,
       whose route runs on V4 and above across the strip. Removing and
       rerouting every touched net, as the method said, changes wiring on
       the layers that the variant's ``[frozen]`` table holds, and the router
       also moves untouched neighbours and the clock trunk.
     - high
     - The patch is routed in a scratch session from the DEF, with every
       untouched net held as a special net. A touched net keeps its wires
       and gets only its new branches, on M1 to M4. A change that needs a
       layer above M4 is more than a metal change.
     - open: the first metal-only change runs the variant's ``frozen``
       check and ``clock_tree.py``. No trial patch was run in release 1.3.
   * - S2
     - OpenROAD refuses to disconnect a pin of a ``dont_touch`` instance or
       net, so the change's first edit stops on a spare, and the spare check
       would fail on every used spare whose inputs are no longer tied.
     - medium
     - The change's script clears ``dont_touch`` on the spares that it uses
       and on their tie nets, edits, and sets it again. The variant's spare
       check is given the list of used spares.
     - open: the first metal-only change
   * - S3
     - One line buffer cluster at the centroid of all line buffer registers
       lands in the centre gap, 110 to 130 um from the staging registers of
       the outer macros, so a patch there crosses the strip twice.
     - medium
     - Clusters are placed region by region: a unit gets clusters in every
       region that holds at least 100 of its registers. A change may use
       the nearest cluster of another unit. On the final layout of release
       1.3 every register lies within 47.4 um of a cluster.
     - ``spare_cells.py`` (clusters by unit and region, distance from every
       register to its nearest cluster) on the final layout
   * - S4
     - Mapped gate by gate from a netlist of the full library, a four-bit
       register with enable and reset needs five inverters and four NOR2
       gates against four and three in a cluster, and a decode rebuilt from
       spares needs more again.
     - medium
     - Cones are mapped by function, by ABC against a Liberty of the spare
       types only, and the script reports each cluster's use before any
       edit. A change that does not fit one cluster takes two.
     - open: the first metal-only change's dry run
   * - S5
     - A leaf buffer sized for 6 fF (BUFx4) that takes four spare flops and a
       15 um spur reaches about 38 ps in the estimate and about 58 ps routed,
       over the 50 ps at which a leaf is split, and a metal-only change can
       neither split it nor resize it. The plan's claim that 24 pins routed
       under 50 ps contradicted its own record of release 1.2.
     - medium
     - Spare flops are clocked by the cluster's BUFx4 as their own leaf
       buffer, driven from the gate's output net, so no leaf takes more
       load. The claim is removed.
     - open: the first metal-only change (``clock_tree.py`` transition at
       every leaf of the variant)
   * - S6
     - A spliced spare flop with its ``SE`` still tied captures ``D`` in
       shift and corrupts every later bit of its chain, and a splice across
       taps needs more hold delay than the cluster's buffers give.
     - medium
     - A splice joins ``SE`` to ``scan_en`` and lies between two flops of
       the same gate. Each cluster has two HB4 delay cells.
     - open: the scan shift simulation of the first change that splices
   * - S7
     - A start database kept beside the release is either a committed
       routed database or outside the checkout, where the ``frozen`` check
       cannot find it.
     - medium
     - The start database is the final layout that ``make`` builds from the
       release commit, and the RTL change is a patch in ``eco/`` applied to a
       copy.
     - open: the first metal-only change's ``make signoff``
   * - S8
     - One cluster for every 700 registers gives 14, 16 or 20 clusters by the
       rounding chosen.
     - low
     - Rounded to the nearest, at least one, now region by region.
     - spare insertion log, ``spare_cells.py``
   * - S9
     - The plan still said that the tree measurement lifts the case analysis
       on ``scan_en`` in shift, which the new constraints no longer have.
     - low
     - The sentence is replaced: each mode is measured with its own
       constraints.
     - ``clock_tree.py`` in ``make checks``
   * - S10
     - With ``scan_en`` free in shift, sign-off's crossing search in shift
       finds ``rst_n`` reaching the first synchronizer stage with no
       ``[[crossing]]`` entry for that mode. A crossings-only sign-off run of
       release 1.2's layout with the new shift constraints failed so.
     - low
     - A reset crossing entry of its own for shift mode, with its reason.
     - crossings in the release 1.3 sign-off run
