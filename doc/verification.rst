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
                       toggling every cycle
even_stall             ``pi_valid`` withheld in the cycle after every
                       even-column pixel
reset                  resets in mid-frame, in flush and drain, with traffic
                       offered around them and a first pixel in the first
                       cycle after reset
malformed              frames without ``pi_eof``, ``pi_sof`` in an open frame,
                       short and long lines, truncated, overlong,
                       wrong-count and reserved packets, words before a
                       first pixel
edges                  x0 = -4 and x0 = 3524 with width 3840, ramps and steps
                       at every border, offsets at +-48 and fractions 0 and 15
grid_config            partial grid after reset, complete grid,
                       configuration change between frames, back-to-back
                       frames, last frame followed by an idle upstream
====================== ======================================================

Results
-------

The figures below come from ``signoff run signoff/chert_cac.toml --only
lock,design,bench,coverage,mutants`` on the RTL at the commit that the
README's target table names.

======================== ============ ==========
Figure                   Result       Bar
======================== ============ ==========
bench runs               11 of 11     all
pixels per cycle         1.0          >= 0.999
latency                  2580 cycles  <= 2584
line coverage            99.3%        >= 90%
branch coverage          96.9%        >= 90%
mutants, all modules     26 of 30     >= 26
mutants, control logic   17 of 20     >= 14
======================== ============ ==========

Gate-level simulation
---------------------

Every run also passes on the synthesized netlist and on the final netlist of
the routed layout, with cells from their Liberty views and no delays, from
three random start states and from all ones (22 of 22 items of the gatesim
check in the whole sign-off runs of ``runs/first_signoff.rst`` and
``runs/timing_eco.rst``).

The rtl check of those runs, which proves the final netlist against the RTL
register by register, failed and is open. It found 624 registers whose next
state it could not match, one whose next state differs
(``grid_interp.tag_word[0]``), 216 window bits of the RTL without a partner
and three unnamed registers in the netlist. The netlist names the 3 x 4 bits
of the unpacked array ``tag_word`` as ``tag_word[0][0]`` to
``tag_word[0][11]``, so its register names do not follow the RTL's for
unpacked arrays. The equiv check (final netlist against the synthesized one)
and every gate-level run pass. The cause of the other points was not found
in this pass.

Surviving mutants
-----------------

Each survivor was applied by hand to a copy of the RTL and run against the
eleven runs and against a further set of resets in every phase, grid packets
straight after a frame, one- and two-line frames and offsets of +48 with
fractional dy, from four random start states. None was caught. The reasons
below say why no port can show them.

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
input: ``repeat_closing`` inverted for a     The flag is read only in the
first pixel at column 0                      repeat state, and every entry to
                                             that state sets it first.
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

* The tallest test frame has 520 lines, so grid node rows 4 to 9 and the
  row clamp at 2304 are checked by the model's own tests only. In that frame
  rows 0 to 7, 248 to 271 and 504 to 519 are compared word by word and the
  other rows by their markers.
* The check that ``pi_ready`` is low during line completion and flush allows
  two extra words, because the interface gives no exact cycle for the fall.
* The reference model and its second implementation come from the same
  reading of the plan. Only the hand-worked cases guard against a misreading
  common to both.
