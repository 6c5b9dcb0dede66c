Chert-CAC verification
======================

The reference model (``model/chert_cac_model.py``) follows the plan's
arithmetic and the interface's framing and packet rules at the stream level.
Hand-worked cases in ``tests/cases/`` and a second, per-pixel implementation
of the formulas check it (``python3 model/test_model.py``).

The top-level testbench (``tb/``) is self-checking. Its driver sends words
with markers, stall patterns, pauses and resets, and its scoreboard checks
every output word and marker, in order and exactly once, against the stream
that the model expects. ``tb/gen_vectors.py`` writes both streams into
``tb/vectors/`` from the test descriptions, and ``--check`` confirms that the
committed vectors still match the model. A port checker holds the reset
timing of the interface, the hold of a stalled output word and the absence
of unknown values on ``pi_ready``, ``po_valid`` and the markers after reset.

The vectors also carry these checks, each placed by the generator:

================= ===========================================================
Check             Fails when
================= ===========================================================
row checksum      the CRC-32 of an output row's data differs from the
                  model's, for the rows of a tall frame that are not compared
                  word by word (their markers still are)
drain point       the word after a closed frame is accepted while more than
                  four pixels of that frame are still to be transferred
overlap           the last pixel of a frame is transferred before the input
                  has accepted the words sent after that frame up to a marked
                  point
last-pixel stall  in the ``po_ready`` pattern that falls with each frame's
                  last pixel, a last pixel is transferred without a stall
stalled reset     a reset that the vectors place on a stalled output finds no
                  output word waiting
timed latency     an output word marked as timed leaves outside the window
                  of cycles that the vectors give after the transfer of its
                  own timed input word, or either has no partner
transfer gap      the word after a marked word is taken outside the window
                  of cycles that the vectors give after that word's transfer
================= ===========================================================

The drain point is set on every closed frame of every run.

Runs
----

====================== ======================================================
Run                    Content
====================== ======================================================
workload               full rate, two frames with configuration and grid
                       packets between them; prints ``pixels_per_cycle`` and
                       ``latency_cycles``
idle                   clock running with no valid words, then a frame with
                       twelve upstream pauses, each output held to 19 cycles
                       after the input that completes its window
half_rate              valid every other cycle
stalls (seeds 1, 2)    random stalls on both sides
output_toggle          single-cycle ``po_ready`` stalls and ``po_ready``
                       toggling every cycle, then ``po_ready`` low for 100
                       cycles from the first cycle of each last pixel, with
                       a configuration packet read in that time
even_stall             ``pi_valid`` withheld in the cycle after every
                       even-column pixel
reset                  resets in mid-frame, in a flush and in a drain at
                       full rate, inside packets and with the output stalled,
                       with traffic offered around them and a first pixel in
                       the first cycle after reset
malformed              frames without ``pi_eof``, ``pi_sof`` in an open frame,
                       short and long lines, truncated, overlong,
                       wrong-count and reserved packets, words before a
                       first pixel
edges                  x0 = -4 and x0 = 3524 with width 3840, ramps and steps
                       at every border, offsets at +-48 and fractions 0 and
                       15, a frame of 520 lines compared in full
grid_config            partial grid after reset, complete grid,
                       configuration change between frames, a grid packet
                       read while the last pixel of the frame before it
                       waits, back-to-back frames, last frame followed by an
                       idle upstream
tall                   one frame of 2320 lines over node rows 0 to 9 and the
                       row clamp at 2304, with a different value at every
                       node, compared in full
short_lines            full rate with short lines of 1 to 511 pixels, a
                       first line of 100 pixels at the reset values and a
                       first line of one pixel, every pixel held to exactly
                       2580 cycles and every next word to exactly 512 - c
                       edges after a line that ends at column c; then short
                       lines whose last pixel meets a 100-cycle output stall
                       at each depth of the input buffer, the next word held
                       to at least 512 - c edges and the outputs after the
                       stalls to the hold-up bound
====================== ======================================================

The tall run is not among the sign-off runs. Its 1.19 million cycles take
about 8 s, more than the other runs together, and the gate-level and
mutant checks repeat every run many times. ``make bench-tall`` runs it on the
RTL, built by ``scripts/bench_run.py`` with behavioural models of the clock
gate and the two macros.

Ordering and conflicts
----------------------

Every case of the Chert-CAC interface, section Ordering and conflicts, is
shown by a run. The scoreboard compares each run with the model throughout.

============================== ============================ ===================
Case                           Outcome                      Run and check
============================== ============================ ===================
word offered in flush or drain accepted once at most four   every run, drain
                               pixels of the closed frame   point
                               remain
``pi_sof`` in an open frame    frame closed, word starts    malformed,
                               the next frame or packet     scoreboard and
                               after the drain              drain point
grid packet after a frame      old grid to the frame's      grid_config,
                               end, new grid from the next  overlap and
                               frame                        scoreboard;
                                                            malformed, grid
                                                            header closing a
                                                            frame in mid-line
configuration while draining   read while the last pixel    output_toggle,
                               waits, applies from the      overlap and
                               next frame                   scoreboard
packet just before a frame     applies to that frame        workload,
                                                            scoreboard
configuration and grid packets order free                   workload and
                                                            reset
                                                            (configuration
                                                            first),
                                                            grid_config (grid
                                                            first), scoreboard
``po_ready`` low at last pixel pixel and ``po_eof`` held,   output_toggle and
                               next packet read meanwhile   grid_config,
                                                            last-pixel stall,
                                                            port checker hold,
                                                            overlap
reset during a packet          packet discarded, reset      reset (inside a
                               configuration, grid-valid    configuration and
                               clear                        a grid packet),
                                                            scoreboard
reset during a flush or drain  frame cut, held word         reset (1200 and
                               discarded                    2566 cycles after
                                                            the last word),
                                                            scoreboard
reset with the output stalled  ``po_valid`` falls without a reset, stalled
                               transfer, the pixel is lost  reset and port
                                                            checker reset
                                                            timing
============================== ============================ ===================

The reset 2566 cycles after the last word of a full-rate frame reaches the
input unit in its drain, and the one after 1200 cycles in its flush. Both
were confirmed once with a probe in a copy of the bench, since the bench
itself does not look inside the design.

Results
-------

The figures below come from ``signoff run signoff/chert_cac.toml --only
lock,design,bench,coverage,mutants`` with the bench and vectors of this
revision, on the RTL at the commit that the README's target table names.

======================== ============ ==========
Figure                   Result       Bar
======================== ============ ==========
bench runs               12 of 12     all
pixels per cycle         1.0          >= 0.999
latency                  2580 cycles  <= 2584
line coverage            99.0%        >= 90%
branch coverage          96.7%        >= 90%
mutants, all modules     26 of 30     >= 26
mutants, control logic   18 of 20     >= 14
======================== ============ ==========

Checks on broken copies
-----------------------

``make bench-bad`` gives each check of the vectors and the tall run a broken
copy of the RTL or of the vectors, and passes only when the run fails with
that check's message.

================= ============================================ ==============
Check             Broken copy                                  Run
================= ============================================ ==============
drain point       the input unit leaves its drain without      workload
                  waiting for the datapath to empty
overlap           the input unit also waits for ``po_valid``   output_toggle
                  to fall before it leaves its drain
last-pixel stall  the last-pixel ``po_ready`` pattern with a    output_toggle
                  stall of 0 cycles
row checksum      the CRC of one row of the 520-line frame     edges
                  changed
stalled reset     a stalled reset placed inside a              reset
                  configuration packet, with no output word
tall run          the grid's row clamp at 2303 instead of 2304 tall
transfer gap      the input unit without its short-line hold,  short_lines
                  so the word after a short line is taken one
                  cycle after it
timed latency     the first latency window of the run at 2581  short_lines
                  cycles instead of 2580
================= ============================================ ==============

With the first copy only the drain point fails, and with the second only the
overlap. The scoreboard finds every output word as expected in both. The
row clamp copy passes the other sign-off runs in the same build.

Gate-level simulation
---------------------

Every run also passes on the synthesized netlist and on the final netlist of
the routed layout, with cells from their Liberty views and no delays, from
three random start states and from all ones (24 of 24 items of the gatesim
check in the whole sign-off run of ``runs/release_1.4.rst``).

The rtl check proves the final netlist against the RTL register by register.
In those runs it failed on 625 of 10,068 registers. Every point was a
naming effect of synthesis, and none a register that differs: equal
registers were merged under another register's name, the bits of the
unpacked array ``tag_word`` took the name of its first word, and the input
unit's state was recoded one-hot with three unnamed binary copies. The RTL
was changed so that each flip-flop has one register name (runs/rtl_names.rst),
after which the check proved all 9,994 registers of the synthesized netlist.
The 80 green fields of window lane 9, which no output reads, are removed by
synthesis and remain as RTL registers without a partner, which the check
accepts. In the release run of commit 4888200 (runs/release_1.0.rst) the
check passed on the final layout.

Surviving mutants
-----------------

Each survivor was applied by hand to a copy of the RTL of release 1.3 and run
against its eleven runs and against a further set of resets in every phase,
grid packets straight after a frame, one- and two-line frames and offsets of
+48 with fractional dy, from four random start states. None was caught. The
same six survive on the RTL of release 1.4 with the short_lines run, and
that hand run was not repeated on it. The reasons below say why no port can
show them.

============================================ ================================
Mutant                                       Why no port shows it
============================================ ================================
line buffer: no read of pair 0 between       The stale pair reaches only the
frames (``primed`` stays set)                window columns of line 0,
                                             columns 0 and 1, which leave the
                                             window before any output
                                             position is reached. Later lines
                                             get pair 0 from the column-510
                                             read.
grid interpolator never reset                Everything its reset clears is
(``reset_east`` stuck at 0)                  cleared again by the frame start
                                             or loaded before use. A stray
                                             grid write is unused until a
                                             complete grid packet rewrites
                                             every node.
gather: red tap row 3 takes lane 5, slot 9   Red reads slot 9 only when the
                                             integer offset is +3, which
                                             needs dx = 48, so the fraction
                                             is 0 and the right-hand sample
                                             has zero weight.
input: ``begin_frame`` ignores               Needs an empty head with a stale
``head_valid``                               first pixel in IDLE while
                                             ``pipe_en`` is high, which no
                                             input sequence reaches.
grid interpolator: issue without             The extra steps happen outside a
``frame_active``                             frame or in the frame-start
                                             cycle, which clears the queue and
                                             reloads the node rows.
input: ``drain_done`` ignores                While ``live_valid`` is high in
``live_valid``                               the drain, the previous flush tag
                                             is in WIN with an output, so the
                                             downstream is already busy.
============================================ ================================

Power at idle and half rate
---------------------------

``scripts/power_ratio.py`` simulates the workload, idle and half-rate runs of
the testbench on the final netlist in Verilator, with no cell delays, and
reads the activity of each measured window into OpenSTA with the parasitics
extracted from the layout, at the typical corner. The shares are of
standard-cell power, the macros left out. Glitch power is not counted.
Verilator evaluates the kit's flop and latch primitives so that data races
through a chain of flops on one edge, so the script replaces those two
primitives by modules that schedule like ``always_ff`` and ``always_latch``,
and it makes the fakeram write a plain store. The bench must pass on the
netlist for a run to count.

Full load and half rate are measured in the steady window of the run's first
frame, which opens at the frame's first output word and closes at its last
input word. In that window the pipeline is full and the input is taken at the
run's own rate, every cycle in the workload and every other cycle in the
half-rate run, which is the condition that the half-rate target names. The
idle window holds the idle cycles after reset. Both shares are taken of the
steady full load.

A frame's fill and flush are left out of the judged windows because their
rate does not follow the input. The 2565 flush advances after the last input
word run every cycle at any input rate, and the half-rate run's flush draws
the same standard-cell power as the workload's (49.3 mW). During the fill the
stages behind the window hold no valid pixel. The flush is the same for every
frame height, so in the 16-line test frames it takes 14% of the half-rate run
while in a frame of full height its share is small. The whole loaded runs,
from the first image word to the last expected output word, are still
measured, and the half-rate and idle shares of the whole workload run are
printed beside the judged figures, marked as a comparison.

================== ========= ============================================ ==================
Window             Run       Extent                                       Use
================== ========= ============================================ ==================
workload_steady    workload  first frame's first output word to its last  full load
                             input word
half_rate_steady   half_rate the same                                     half-rate share,
                                                                          limit 60%
idle               idle      32 cycles after reset to the first offered   idle share,
                             word                                         limit 15%
workload_whole     workload  first image word to the last expected        comparison
                             output word
half_rate_whole    half_rate the same                                     comparison
================== ========= ============================================ ==================

Windows open and close on falling clock edges, so each holds whole cycles.
The script prints every window's standard-cell power by group (clock
buffers, clock gates, flops and combinational logic) beside the macros'
power, then the shares against their limits. It exits with 1 when a share is
over its limit and with 2 when a window could not be measured. With ``--out``
it keeps each window's dump in the given folder, with a text file beside it
that names the test, the window, the scope and the window's times, and a
copy of the report. ``--check-bad`` judges the idle share again with the
full-load dump in place of the idle one, which must fail with 1
(``make check-power-bad``).

Known gaps
----------

* Grid node rows 4 to 9 and the row clamp at 2304 are reached only by the
  tall run, which is outside the sign-off runs. It is not simulated on the
  netlists, and it does not count for coverage or mutants.
* The gate-level runs above used the bench before the checks of the vectors
  and the new cases of the output_toggle, reset and grid_config runs. The
  bench has not been run on the netlists since. The next whole sign-off run
  does so.
* The check that ``pi_ready`` is low during line completion and flush allows
  two extra words, because the interface gives no exact cycle for the fall.
* The reference model and its second implementation come from the same
  reading of the plan. Only the hand-worked cases guard against a misreading
  common to both.
