Chert-CAC plan
==============

Chert-CAC corrects lateral chromatic aberration and restores red and blue
detail from green in one vertical stripe of the ISP. It takes linear RGB after
demosaic, 10 bits a channel and one pixel a cycle, in stripes of 512 pixels
that include four pixels of overlap on each side. Red and blue are shifted by
a per-pixel offset that is interpolated from a coarse grid, and green
high-frequency detail is added to the shifted channels where their edges
agree with green. The block is one flat hard macro on ASAP7, closed at 889 ps
(1.125 GHz) at the SS corner, and it is placed twice in the ISP, once in each
pipe.

The ports, stream rules, packets and registers are given in the Chert-CAC
interface document. This plan gives the arithmetic, the units and their
boundaries, the memories, the pipeline, the clocking, reset and test, the
floorplan and the sizes that follow from them.

The sizing parameter ``RANGE`` is the offset limit in whole pixels. It is 3,
and 2 is accepted. The figures below are for ``RANGE`` = 3, with the general
form where it differs.

Function
--------

Notation
~~~~~~~~

All arithmetic is on integers. ``a >> k`` is an arithmetic shift right, which
rounds towards minus infinity. Every narrowing rounds half up, which is
written ``rnd(a, k) = (a + 2^(k-1)) >> k``. ``clamp(a, lo, hi)`` is
``min(max(a, lo), hi)``.

For a frame of H lines, output pixel (r, c) has row r in 0..H-1 and stripe
column c in 0..511. R(r, c), G(r, c) and B(r, c) are the input channels.

Edge rules
~~~~~~~~~~

The frame columns that lie in the stripe are the stripe columns
``lo = max(0, -x0)`` to ``hi = min(511, W - 1 - x0)``, where W is the frame
width (8192 if the register holds 0). A pixel with ``lo <= c <= hi`` is
inside the frame. A pixel outside the frame is output unchanged, with all
three channels equal to the input pixel (r, c).

For a pixel inside the frame, every input sample (t, s) that the arithmetic
below reads is taken at row ``clamp(t, 0, H-1)`` and column
``clamp(s, lo, hi)``. Every such sample lies within rows r-RANGE-1 to
r+RANGE+2 and columns c-RANGE-1 to c+RANGE+2, which is the window that the
hardware holds.

Grid interpolation
~~~~~~~~~~~~~~~~~~

The grid has 16 by 10 nodes at 256-pixel spacing. Node (i, j) holds four
signed 8-bit offsets in 1/16 pixel: red dx, red dy, blue dx and blue dy. For
pixel (r, c):

::

    X  = clamp(x0 + c, 0, 3840)          Y  = clamp(r, 0, 2304)
    i  = min(X >> 8, 14)                 j  = min(Y >> 8, 8)
    fx = X - 256 i                       fy = Y - 256 j          (0..256)

For each of the four offsets, with node values o(i, j):

::

    top    = o(i, j)   (256 - fx) + o(i+1, j)   fx
    bottom = o(i, j+1) (256 - fx) + o(i+1, j+1) fx
    v      = top (256 - fy) + bottom fy
    d      = clamp(rnd(v, 16), -16 RANGE, 16 RANGE)

If the grid-valid flag is clear, every d is 0. Each offset d splits into an
integer part ``n = d >> 4`` (-RANGE..RANGE) and a fraction ``f = d & 15``.
The corrected red at (r, c) samples input red at (r + dy, c + dx), and blue
likewise with its own offsets.

Resampling
~~~~~~~~~~

For red, with integer parts (ny, nx) and fractions (fy, fx), the 3x3 patch
P(u, v) for u, v in -1..1 is

::

    a = r + ny + u          b = c + nx + v
    P(u, v) = rnd( R(a, b)     (16 - fx) (16 - fy) + R(a, b+1)   fx (16 - fy)
                 + R(a+1, b)   (16 - fx) fy        + R(a+1, b+1) fx fy , 8)

with every sample clamped by the edge rules. P(0, 0) is the shifted red
sample. The patch needs exactly the 4x4 window of rows r+ny-1..r+ny+2 and
columns c+nx-1..c+nx+2. The blue patch Q is formed the same way from blue
with the blue offsets. Both lie in 0..1023 without a clamp.

Green detail
~~~~~~~~~~~~

With the binomial weights ``k = (1, 4, 6, 4, 1)`` for offsets -2..2:

::

    L = rnd( sum over u, v in -2..2 of k(u) k(v) G(r+u, c+v) , 8)
    D = G(r, c) - L                                  (-1023..1023)

with every green sample clamped by the edge rules.

Weights
~~~~~~~

The gradients of a 3x3 patch S are ``gx(S) = S(0, 1) - S(0, -1)`` and
``gy(S) = S(1, 0) - S(-1, 0)``. The green patch is G(r+u, c+v) for u, v in
-1..1, clamped. For red:

::

    m  = |gx(P) - gx(G)| + |gy(P) - gy(G)|           (0..4092)
    k  = min(m >> shift, 15)
    w  = weight[k]                                   (0..255, in 1/128)

and blue the same with Q.

Output
~~~~~~

For red:

::

    s   = P(0, 0) + rnd(w D, 7)
    lo  = min over the patch of P - margin
    hi  = max over the patch of P + margin
    out = clamp(clamp(s, lo, hi), 0, 1023)

and blue the same with Q. Green is G(r, c) unchanged. ``rnd(w D, 7)`` lies in
-2038..2038, so s needs 13 bits with sign.

Memories
--------

============= ================= ======== =====================================
Memory        Macro             Count    Content
============= ================= ======== =====================================
line store    fakeram_256x64    2R + 3   one stripe line each; word k holds
                                         pixels 2k (bits [29:0]) and 2k+1
                                         (bits [59:30])
grid          fakeram7_256x32   1        node n at address n, 160 words,
                                         bits {blue dy, blue dx, red dy,
                                         red dx} from [31:24] to [7:0]
============= ================= ======== =====================================

Both macros sit behind wrappers, ``cac_line_ram`` and ``cac_grid_ram``, which
also gate the macro's clock with its access enable. The macros' Liberty views
are typical only, so every slack through them is an estimate and is derated
by 10%.

Row r of a frame is stored in line macro ``r mod (2R+3)``. The window needs
rows r-R-1 to r+R+2, which is 2R+4 rows: 2R+3 from the macros and the live
input line. Output row r is therefore produced while input row r+R+2 arrives,
R+2 columns behind it.

Every line macro makes at most one access a pipeline advance. At the advance
that inserts an even column 2k into the window, all macros are read at
address k+1, so that the pair for columns 2k+2 and 2k+3 is ready for the next
even insert. At the advance that inserts an odd column 2k+1, the macro that
holds the oldest row is written at address k with the live pair (2k, 2k+1).
The oldest row at address k+1 is therefore read before it is overwritten.
The read for column pair 0 of a line is made at the insert of column 510 of
the previous line, and once more whenever the window is idle between frames.

The fakeram models drive their read data unknown after a clock edge without
an access, so read data is valid for one cycle only. A staging register beside
each macro's pins captures it in the cycle after every read, through a clock
gate of its own that does not depend on ``pipe_en``. At the even insert, the
odd pixel of the pair moves to a second register, because the next read
overwrites the staging register before the odd column is inserted.

The grid memory is written only by grid packets and read only by the grid
interpolator while a frame is open or in flight.

Pipeline
--------

The whole datapath advances on one enable, ``pipe_en``. An advance inserts one
live column into the window: an input pixel, a repeated pixel that completes
a line, or a flush column after the frame has closed. Every advance carries
a tag with the output position that it produces. ``pipe_en`` is true when an
input pixel is waiting (or a repetition, flush or drain is running) and the
output buffer has room for all that can reach it before the enable can fall.
It is computed one cycle ahead from registered occupancies and is itself a
register, replicated once for each floorplan region.

====== ===== ================= ==============================================
Stage  Cycle Unit              Work
====== ===== ================= ==============================================
IN1    1     cac_input         input buffer
IN2    2     cac_input         position counters, packet decode, tag
WIN    3     cac_window        column insert; selects for G1 and G2
G1     4     cac_gather        row select with rotation and row clamps
G2     5     cac_gather        column select with column clamps
RS1    6     cac_resample      horizontal interpolation
RS2    7     cac_resample      vertical interpolation, carry-save
RS3    8     cac_resample      final add and rounding; green low-pass in
                               parallel
DT1    9     cac_detail        gradients, patch ranges, detail
DT2    10    cac_detail        mismatch and one-hot table index
DT3    11    cac_detail        weight and partial products
DT4    12    cac_detail        sum and rounding
OUT1   13    cac_output        sum and clamp
OUT2   14    cac_output        output register, pass-through of pixels
                               outside the frame
OB     15    cac_output        output buffer
====== ===== ================= ==============================================

OUT1 registers the sums, both limits and the two clamp decisions, each
decision computed as one comparison of the operands, and OUT2 applies the
selects and the pass-through. Doing the whole clamp in OUT1 measured about
860 ps at SS before placement.

A word transferred at edge E is in IN1 at E and in IN2 at E+1. It reaches
OUT2 at E+13, the port register at E+14 and is transferred at E+15, which
with the window lag of 2565 gives the 2580 cycles. A word with ``pi_sof``
that ends a packet (a truncated or overlong packet, or a header that cuts
one) is the exception. ``PACKET`` and ``PACKET_SKIP`` return to ``IDLE`` on
it without taking it, so it reaches IN2 at E+2, or at E+3 where the word
before it was read late too, and columns 0 and 1 of a frame that it starts
take 2581 cycles, column 0 2582 cycles in the second case. To keep the
latency at that figure, ``pipe_en`` is computed from the input transfer of
the current cycle, so ``pi_valid`` has a path into the ``pipe_en`` registers
inside cac_input.

The fractions that G2 hands to RS1 drive every blend of their window: each
horizontal fraction twelve and each vertical fraction nine. One register for
each drove them through a buffer tree of about 300 ps, which was the worst
path after global routing in the second route (runs/second_route.rst). G2
therefore holds each horizontal fraction once for each of the four tap rows,
and RS1 holds each vertical fraction once for each of the three output rows,
so that every copy drives three blends. The copies are equal registers, which
synthesis would merge into one: ``keep`` holds them apart.

Every pipeline register loads only on ``pipe_en`` and its own stage's valid
bit, through a clock gate. The multiplier operands therefore hold still on
idle and invalid cycles, and no separate isolation gates are added.

Output position p in raster order (r·512 + c) is produced by the advance that
inserts live position p + (R+2)·512 + (R+2), which is 2565 for ``RANGE`` = 3.
When a frame closes, cac_input completes the last line if needed and then
issues 2565 flush advances with no line writes. The window's rows past the
last line then hold stale data, which the row clamps never select. After the
flush the pipeline drains, with ``pipe_en`` true while any stage holds a
valid pixel. After the drain there are two quiet cycles in which the line
store reads pair 0 for the next frame. The next word is accepted once the
frame's last pixel has entered the output buffer and those cycles have
passed, so back-to-back frames keep the latency of 2580 cycles.

A short line is completed by repeated advances in the same way, up to column
511. The port counts the columns of the pixels that it takes, so the pixel
that ends a short line stops the input at its own transfer. ``pi_ready``
stays low while that pixel waits in the input buffer and through its
repetition, until only column 511 is left. The next word is then taken at
the edge of the last repeated advance and inserted at the edge after it, so
a short line costs no cycle.

Output buffer
~~~~~~~~~~~~~

The output buffer has three entries behind the ``po_*`` port register, four
places in all. ``pipe_en`` for cycle k is set at the edge that starts cycle
k, from the buffer level seen in cycle k-1. That level follows a registered
copy of ``po_ready``, so it sees a port transfer one cycle late and can read
one more than the true occupancy. Before the enable can fall, two more
pixels can arrive: the one admitted by the enable of cycle k-1 and the one
admitted by the enable of cycle k. At full rate the port register holds one
pixel and the level reads two, because one transfer is not yet seen.
Sustained full rate therefore needs one place for the pixel on the port, one
for the pixel already committed, one for the pixel being admitted and one
for the late transfer, four in all. The enable holds while the level plus
the pixel entering is at most three. The raw ``po_ready`` drives only the
port register's hold, the read pointer and the stored count, beside the
south pins.

Unit boundaries
~~~~~~~~~~~~~~~

The tag that cac_input places in its IN2 register with each advance has these
fields:

=============== ===== =======================================================
Field           Width Meaning
=============== ===== =======================================================
live_valid      1     the register holds an advance
live_pixel      30    the live column's pixel
live_col        9     its stripe column
live_write      1     the live pixel is written to the line store (not flush)
live_bank       4     macro that holds the oldest row and takes the write,
                      live row mod (2R+3)
out_valid       1     the advance produces output pixel (out_row, out_col)
out_col         9     output column
rows_above      3     min(out_row, R+1)
rows_below      3     min(H-1-out_row, R+2); R+2 while the frame is open
cols_left       3     min(out_col - lo, R+1)
cols_right      3     min(hi - out_col, R+2)
inside          1     lo <= out_col <= hi
out_sof         1     output marker
out_eol         1     output marker
out_eof         1     output marker
=============== ===== =======================================================

At an advance the window shifts left by one column and takes the live column
into its newest slot. Window lane m (0..2R+2) holds line macro m's row and
lane 2R+3 the live row. With the tag in the WIN register, window slot s
(0..2R+3) holds column out_col - R - 1 + s, and lane ``(live_bank + e + R + 1)
mod (2R+3)`` holds row out_row + e for e in -R-1..R+1, while the live lane
holds row out_row + R + 2. Here ``live_bank`` must be the bank of row
out_row + R + 2, the row that was live while output row out_row's columns
entered the window. For the last R+2 output columns of a line the live row
has already moved on to the next line, so cac_gather keeps the bank of R+2
advances earlier and uses that. Slots that belong to the previous line at the
start of a line hold other rows, and the column clamps never select them.

The grid interpolator works ahead of the datapath and is decoupled from it by
a small queue. When a frame opens it starts at output (0, 0) and computes the
offsets of each position in raster order, one a cycle, into the queue. The
gather takes one entry for every tag with ``out_valid`` that enters the WIN
register, and turns the offsets and the tag's clamps into one-hot selects in
the same advance. The first output of a frame enters WIN 2565 advances after
the frame opens, so the queue is full long before it is read. The
interpolator keeps three node rows of the stripe's four node columns in
registers and reads the next node row while the current ones are in use, so
it never stops for the memory at a change of node row. Along a line it adds
a slope for each position instead of multiplying, which gives exactly the
value of the formula. The start values of each line take about 200 of its
512 cycles with a multiplier that handles one bit a cycle. The queue has one
entry. A position is issued into it while it is empty and otherwise only in
the cycle of a pop, so that the push and the pop coincide and the walk steps
once a pixel at any input rate, one pop a cycle at full rate.

Clocking, reset and test
------------------------

There is one clock, ``clk``. It enters at the west edge, at y = 42.7 um. The
tree is designed from the floorplan and built by ``flow/clock_tree.tcl``
rather than by the tree builder. The sinks lie evenly along the strip: in the
placement of release 1.1, every 20 um of the core's length from x = 20 to
320 um holds between 460 and 1,200 of the 9,900 flops. A tree that puts the
same cells and the same wire length between the ``clk`` pin and every part of
the strip gives equal insertion by construction, and the loads that differ
are matched by sizing.

Tree structure
~~~~~~~~~~~~~~

Every flop is eight cells below the ``clk`` pin.

===== ================== ======================= ==============================
Level Cell               Count                   Place
===== ================== ======================= ==============================
1     port buffer        1                       beside the ``clk`` pin
2     trunk repeater     1                       x = 84.6 um
3     centre buffer      1                       centre gap, x = 167.3 um
4     half buffers       2                       x = 84.6 and 250.0 um
5     quarter buffers    4                       x = 43.3, 126.0, 208.7 and
                                                 291.4 um
6     tap buffers        1 to 3 for each region  centroid of their gates
7     clock gates        one or more for each    centroid of their leaf
                         gate group              buffers
8     leaf buffers       one for each cluster    centroid of the cluster
===== ================== ======================= ==============================

Levels 1 to 3 are the trunk. It runs east along the bottom edge of the macro
row (y = 38 um) from the west edge to the centre gap, the middle of the strip.
Levels 4 and 5 form a binary tree along the long axis. The core is cut into
eight regions of 41.4 um along x. The centre buffer drives one buffer at the
middle of each half of the strip, and each of those drives one at the middle
of each quarter, which drives the tap buffers of the two regions beside it.
Every path from the centre buffer to a region's centre therefore has the same
wire length along x, 82.7 + 41.4 + 20.7 um, and the same cells. Levels 1 to 5
and the tap buffers are BUFx16f (LVT), whose input is 2.3 fF. BUFx24 has the
same input and is no faster at these loads.

Each clock gate of the RTL drives one group of registers, one group for each
stage and region as the RTL names them. Many groups spread along the strip:
each window lane holds 280 registers from x = 15 to 255 um, and the gather's
row registers spread from x = 30 to 180 um. A gate is cloned once for each
region that holds at least 16 of its registers, and each register is moved to
the clone of its own region. A group with no region of 16 keeps a single gate
in the region that holds most of the group. A region whose registers lie more
than 40 um along x from the centre of every clone's registers gets a clone of
its own, whatever their number, so that no leaf hangs far from its gate. The
remaining registers go to the nearest clone. A clone is the same cell with the same enable, test enable and clock
input, so the RTL's gating function holds, and the enable net gains one pin
for each clone. Each clone's enable path is timed to its own clock pin and is
reported for each clone after the tree. The 39 registers without a gate (the reset synchronizer,
the reset and ``pipe_en`` copies, and the port and control state of the input
and output units) are treated as one more group. They get a buffer at the gate
level, placed and cloned by the same rule, so they sit at the same depth as
gated registers.

The registers of each gate are split into leaf clusters by repeated halving
at the median along the longer side of their bounding box, until a cluster
holds at most 20 clock pins within 32 um of half perimeter. Each cluster gets
one leaf buffer at its centroid. The bound is set by the routed transition of
the leaf net. Leaf nets run on M2 and M3, whose resistance is about three
times that of M5, from which the tree stage estimates every clock net. In
release 1.2 the bound was 24 pins within 40 um, the estimate stayed under
37 ps at SS, and the routed nets read up to 20 ps more than their estimate.
Two leaves passed the 50 ps at which the ECO splits a leaf, and the split put
their registers one level deeper (runs/release_1.2.rst). At 20 pins of
0.46 fF and about 48 um of wire at 0.17 fF/um a leaf carries 17 fF, which a
BUFx12 drives in about 36 ps with a transition of about 27 ps at SS in the
estimate. With the 20 ps that routing added in release 1.2 that stays under
the ECO's 50 ps, and well under the sign-off limit of 60 ps at a clock pin at
TT. The leaf buffer is sized for equal delay: BUFx4
up to 6 fF, BUFx8 up to 12 fF, and BUFx12 above.

A gate drives at most four leaf buffers within 40 um of half perimeter. A
group in one region that needs more leaves gets another clone of its gate for
each further four, placed among its own leaves. A gate loaded with eight
leaves spread over a region gave a 78 ps transition and 56 ps of delay at SS
in the first tree run, against 20 ps for a gate with one leaf, and that
difference was most of the skew. The original gate keeps the largest part of
its group, where the synthesized enable logic was placed.

A region's gates are split the same way into groups of at most 16 within
60 um of half perimeter, each driven by one tap buffer: 16 gate clock pins of
2.1 fF and about 100 um of wire give 52 fF, which a BUFx16f drives in 44 ps
with a 48 ps transition at SS. Gates are LVT clock gates sized for equal
delay (ICGx1 up to 2 fF, ICGx2 up to 5 fF, ICGx3 up to 8 fF, ICGx4 up to
12 fF, ICGx5 above), apart from the four gates whose enable comes from an
input port, which are SLVT. The enable nets of cloned gates reach every
region of their group, so the tree stage buffers them for transition and
capacitance (repair_design) before it repairs timing.

Each line and grid macro is clocked by its own gate, which is not cloned and
drives one leaf buffer (BUFx12) beside the macro's clock pin of 25 fF. The
macro therefore sits at the same depth as the registers around it, which its
read and write paths assume.

Insertion and skew budget
~~~~~~~~~~~~~~~~~~~~~~~~~

The budget is taken from the kit's Liberty tables at SS (LVT), each cell at
the transition that the stage above gives it, with M6's 11.9 ohm/um and
0.176 fF/um for the trunk and binary levels. The router may put those levels
on M4, whose 20 ohm/um costs about 8 ps more on each 82.7 um segment. Times
are in ps, for the largest load of each stage.

===================== ======================================= ===== ====
Stage                 Load                                    Cell  Wire
===================== ======================================= ===== ====
port buffer           82.7 um and one BUFx16f, 17 fF          28    9
trunk repeater        82.7 um and one BUFx16f, 17 fF          29    9
centre buffer         2 x 82.7 um and two BUFx16f, 34 fF      36    9
half buffer           2 x 41.4 um and two BUFx16f, 19 fF      33    3
quarter buffer        2 x 20.7 um, up to 86 um to the taps    34    9
                      and up to six BUFx16f, 34 fF
tap buffer            16 gates and 100 um, 52 fF              44    8
clock gate            up to four leaf buffers and 40 um,      43    5
                      15 fF
leaf buffer           20 clock pins and 48 um, 17 fF          36    4
total                                                         283   56
===================== ======================================= ===== ====

The path with the largest load at every stage therefore takes about 339 ps
at SS, or 356 ps with the 5% late derate that sign-off applies, and about
380 ps if the trunk and binary levels run on M4. The mean is lower, because
most stages drive less than their largest load, and the budget of 380 ps
holds for the mean. The delay buffers below come out of the difference. At
FF the cells are about 0.6 times as fast.

The skew comes from the loads that differ between paths of the same
structure. With the sizing above, each stage stays within a band from its
smallest to its largest load: the quarter buffers 6 ps, the tap buffers
15 ps, the gates 20 ps (ICGx1 at 1 fF against ICGx5 at 15 fF) and the leaf
buffers 12 ps. The wires, which are not
equal, add up to 30 ps (the quarter buffer to its farthest tap, the tap net,
the gate net and the leaf net). The worst case is the sum, 83 ps, or 87 ps
derated, against the flop skew budget of 100 ps at SS. A split leaf would add
about 25 ps to its registers, which is why the leaf bound keeps every leaf
below the split threshold.

The tree's first split falls at the middle of the centre gap. Two registers
on either side of it share the tree down to the centre buffer, and the 5%
derate on the rest of both paths (about 200 ps) costs a setup check across
the split about 20 ps at SS. Inside one quarter it costs about 13 ps, and
inside one clone about 4 ps. In release 1.0 two registers under different
gates shared only the root, and the loss was over 30 ps.

A gate's clock pin is two levels above the flops, about 90 ps before them,
where the tree builder's gates sat about 150 ps before. Each enable path
therefore gains about 60 ps over release 1.0, less about 16 ps of derate on
the longer part of the path that the enable and the registers do not share.
That pays for the longer enable nets of the clones.

Completion and balance
~~~~~~~~~~~~~~~~~~~~~~

After the tree is built, ``flow/clock_balance.tcl`` measures it at the slow
corner with the placement estimate and adds delay buffers where a sink must
meet a rule that the structure does not give by itself. They are the only
delay buffers, and there are no dummy loads.

* Registers on port paths must lie within 5% of the period of the mean
  register arrival, because the port budgets count from it. One that arrives
  more than 15 ps early gets a delay buffer on its own clock pin. One that
  arrives more than 30 ps late is moved to the input of its leaf buffer.
* A macro whose clock pin arrives more than 15 ps before the mean register
  arrival gets a delay buffer ahead of its gate's clock pin.
* A leaf whose clock pins see more than 45 ps in the placement estimate is
  split by 20 um squares. The leaf bound keeps a full leaf at about 30 ps, so
  a split marks a leaf that broke the bound.

Wiring
~~~~~~

The nets from the ``clk`` pin down to the gates' clock pins (the trunk, the
binary levels and the tap nets) carry a non-default rule with twice the LEF
spacing on M3 to M7. On M1 and M2, which hold the cells' pins and the
followpin rails, the rule keeps the LEF spacing. In release 1.0 clock nets
under double spacing on every layer left 924 spacing violations beside the M1
and M2 rails after the ECO's reroute. The leaf nets keep the LEF's rules. The
ECO keeps the rule on the same nets, because the rule belongs to the net and
the ECO reroutes only from the global route's guides. Sign-off times every
clock net with the coupling capacitance of its extracted neighbours counted
as load. ``scripts/check_clock_rule.py`` measures every net that carries the
rule on the final layout, layer by layer, edge to edge from the net's own
wires, patches and via pads to every shape of another net, rail, pin or
obstruction, and fails on any place closer than the rule (``make checks``).
Sign-off's routing check holds rule nets to the LEF spacing only, so this
check is the one that holds the rule. On the final layout of release 1.2 it
found no place closer than the rule on M1 to M7. The 32 places on M3 that
the release 1.2 record gave came from a one-off measurement whose pattern
took six wrong nets for rule nets, and are withdrawn.

Crosstalk is not analysed by any tool here, so it is bounded
(``make crosstalk``). Setup at SS is timed with every coupling capacitance
counted twice and hold at FF with none, both modes, from sign-off's
extraction. The bounds and the nets that dominate them are in the release
record.

Hold is repaired at FF with a 10 ps margin after the tree and again at global
routing, and the ECO repairs what is left with the parasitics extracted from
the routed layout. ASAP7 has one set of extraction rules, so the slow and fast
corners read the same parasitics, each corner on its own as sign-off reads
them.

``scripts/clock_tree.py`` measures the tree on the final layout in ``make
checks``, each corner in a session of its own with its sign-off extraction and
each mode with its own constraints. Insertion delay is the latest arrival of
the rising edge of ``clk`` at a sink, counted from the ``clk`` pin with the
late derate of 5%. Skew is the spread from the earliest to the latest sink.
It also gives the worst and mean transition at the clock pins of each leaf.
On the final layout of release 1.4 (runs/release_1.4.rst) the mean insertion
is 335.6 ps at SS and 216.4 ps at FF, the flop skew 77.4 ps at SS and 45.5 ps
at FF, and the worst leaf transition 36.0 ps at SS, so the ECO split no leaf.
In release 1.2 the ECO split two leaves whose routed transition exceeded
50 ps, which put their registers one level deeper and the flop skew at
104.6 ps. Each mode is measured with its own sign-off constraints as they
stand. The script also counts the tree's cells by role: trunk buffers (levels 1 to 6), clock gates, gate-level buffers,
leaf buffers, dummy loads and delay buffers.

Modes and resets
~~~~~~~~~~~~~~~~

In shift mode every gate and every clone is open through ``scan_en`` on its
test enable, so the tree is the same in both modes, at 10 ns in shift. Each
clone receives the same enable as its original, including the region's reset
copy that the RTL ORs into it, so a reset acts through every clone as through
the original gate.

``rst_n`` is synchronized by two flops at the west edge (``cac_sync``) and
distributed through registered copies, one for each region that holds reset
flops (centre, east and south). The copies and the regional ``pipe_en``
registers are kept apart in synthesis, which would otherwise merge equal
registers. Internal reset
is synchronous, because ASAP7 scan flops have no reset pin, and only control
state is reset. Each region's reset copy is ORed into the enable of every
clock gate whose group holds reset flops, so that a reset acts through closed
gates. ``pi_ready`` and ``po_valid`` are cleared from the synchronizer's
output, the earliest copy, and released only after the last copy has
released.

The minimum reset length is 2 synchronizer cycles, 1 cycle of the copy tree,
1 edge through a clock gate and 1 cycle for the last copy to reach the port
registers, 5 cycles in all. The interface asks for 8, which leaves 3 cycles
for the asynchronous assertion and margin.

Scan uses eight chains stitched by placement, with the flops swapped to SDFH
cells by script. In the ``shift`` mode the clock runs at 10 ns and every clock
gate is open through ``scan_en``. The scan ports stand in the RTL from the
start, with ``scan_out`` tied low until scan insertion, so the port list does
not change.

The chains are stitched after global placement in horizontal bands of
equal flop count, east along the upper half of each band and back west
along the lower half, so that each chain starts and ends at the west edge.
Each chain held 1,237 or 1,238 flops in the release run of commit 4888200
(runs/release_1.0.rst). Once the tree is built, the tree stage orders each
half chain again by the tree (``flow/scan_order.tcl``): the flops of one tap
buffer follow each other, inside them those of one gate, then those of one
leaf, each group by its mean x. A shift path between flops on different taps
shares only the trunk and binary levels, and on the first tree's final layout
such paths took 463 of the 637 shift paths that needed hold buffers. Each
chain keeps its flops, its ends and its two halves, and the first stage of
the reset synchronizer never ends a chain.

The sign-off constraints hold ``scan_en`` low by case analysis in ``func``,
where it never changes. In ``shift`` it is left free, with the tester's
budget of 4 ns before and 0 ns after the 10 ns clock edge, as the other
tester inputs have. The clock then reaches every gated register through its
gate, as in functional mode, and every ``SE`` pin of a flop, gate and clone
is a timed endpoint, so the changes of ``scan_en`` into and out of shift are
checked for setup and hold at SS, TT and FF. So are the scan paths from each
``scan_in`` through its chain to ``scan_out``, and the functional paths,
which hold at 10 ns. A capture edge follows the last shift edge by at least
one 10 ns period, because the tester drives ``scan_en`` against that clock.
Holding ``scan_en`` at 1 instead would leave the gated registers untimed in a
plain OpenSTA session, because OpenSTA drops the gates' rising clock arc once
their test enable is constant 1.

The flow reads its own constraints (``flow.sdc``), which are the functional
ones with ``scan_en`` left free, so that placement and repair also see the
shift paths. There ``scan_en`` has a multicycle of 11 for setup, with its
hold check kept at the launch edge. The reason is that ``scan_en`` changes
only in the ``shift`` mode, whose 10 ns clock is 11.25 periods of 889 ps.
The sign-off ``shift`` constraints time the same paths at 10 ns without a
multicycle.

The block is flat, so flat timing across a hierarchy does not apply to it.

Floorplan
---------

The outline is a 4:1 strip, long axis east-west, between the demosaic stage on
the north and color correction on the south. Input pins sit on the north
edge, output pins on the south edge, and clock, reset and scan on the west
edge.

The core area is the synthesized cell area plus the macro area, divided by
the starting utilization of 53%. The macros take 9 x 16.72 x 42 + 8.36 x 42 =
6,671 um². The first estimate of 6,500 um² of cells gave a core of about
316 by 79 um. Synthesis at ``RANGE`` = 3 gives 50,987 standard cells of
7,054 um². The scan flops are swapped in before the core is sized, which
brings the cells to 7,911 um², so the core is (7,911 + 6,671) / 0.53, about
27,513 um², and ``flow/floorplan.py`` makes it 330.9 by 83.2 um inside a die
of 334.7 by 86.9 um (29,098 um²). The count is 2% above the
planned 50,000 cells. ``RANGE`` = 2 was not synthesized. It stays at 3, the
planned offset range, because the count is already near the plan.

The macros are 42 um tall and stay unrotated, because their supply rails are
on M4 and must be crossed by M5 straps. They stand in one row against the
north edge in two groups: five line macros west of a centre gap of about
30 um, and four line macros and the grid macro east of it. Every macro's pin
edge faces the centre (the west group is mirrored), with a channel of about
8 um at each pin edge for the staging registers and the hold buffers that the
macro pins need. The input pins and cac_input sit in the centre gap. Below the
gap, in the band under the macros, lies the window and gather cluster, with
the resampler and detail units around it and cac_output at the south edge
under it. The placer keeps the cluster together without a region. An
inclusive region is ignored by the global and detailed placers, and a fence
around the cluster cost 143 ps of slack at global placement and failed
detailed placement, so no region is set. The output pins are centred on the
south edge. The grid interpolator and configuration sit at the east end by
the grid macro, and the reset synchronizer and scan ends at the west end by
their pins.

Pins on the north and south edges are on M5, and on the west edge on M4.
Signals route on M1 to M7. The supply grid has M1 and M2 followpins, M5, M6
and M7 straps, and a mesh on M8 and M9 whose M9 straps are the block's supply
pins. Static drop is at most 2% on each rail. Sign-off adds 2.0 mW to each
line macro's Liberty power and 0.3 mW to the grid macro's, and the grid is
sized for that sum.

Spare cells
~~~~~~~~~~~

Spare cells let a later change of function be made in metal only. A typical
late change in one unit is a register of a few bits with its load enable and
synchronous reset, and a little decode: per bit a flop, an AND-OR gate as the
enable's recirculation mux and a NAND or NOR gate for the reset, with
inverters for the enable and reset polarities, an XOR for a compare, buffers
for a longer net and delay cells for hold. One cluster holds that change at
four bits.

=========== ===== ======================================================
Cell        Count Use
=========== ===== ======================================================
SDFHx1      4     register bits, the design's scan flop
AO22x2      4     enable recirculation, AND-OR logic
OA22x2      2     OR-AND logic
NAND2x2     3     reset and decode
NOR2x2      3     reset and decode
INVx2       4     enable and reset polarity
XOR2x2      2     compare, parity
BUFx2       2     short nets
BUFx4       1     longer nets, or the spare flops' own leaf buffer
HB4xp67     2     hold delay, about 30 ps at FF each
TIEHIx1     1     a constant 1
TIELOx1     1     a constant 0
=========== ===== ======================================================

All are LVT, the flavour of the flops and clock buffers, 29 cells and
4.30 um² a cluster. Their 65 inputs are tied low by five TIELOx1 tie drivers
of the cluster (at most 16 pins each, 0.22 um²), and their outputs are open.
Every spare, tie driver and tie net is ``dont_touch``, so repair never sizes,
buffers or removes them. The spare flops are ``dont_touch`` too, which the
stock tree builder would refuse, but the tree stage is the project's own and
never edits them.

The clusters follow the logic along the strip. The strip is divided into the
eight regions of the clock tree, 41.4 um each. A unit gets clusters in every
region that holds at least 100 of its registers, one for every 700 of them
there, rounded to the nearest and at least one. A unit with fewer than 100
registers in every region gets one cluster. The registers of the unit in the
region, sorted by x, are split into that many groups of equal count, and each
group's centroid is the seed of a cluster. The cluster sits at the spot within
10 um of its seed, outside the macros and their halos, where the global
placement has the fewest pins in a 5 by 5 um bin. There is no congestion map
at that stage, and the pin density is its stand-in. A seed among the line
macros' channels may have no room within 10 um, and its cluster then takes
the nearest spot with room within 20 um. Registers in the channels on both
sides of a macro can put the seed on the macro itself. Such a seed is first
moved straight south to the edge of the macro's halo, into the rows below
the macro row, so that the channels stay free for the staging registers and
hold buffers. With the global placement of release 1.4 this gives 25
clusters: window 5, gather 5, resampler 4, line buffer 4, grid interpolator
2, detail 2, and one each for the configuration, input and output units. The line buffer's registers stand in the channels of
six regions, so it gets clusters in the west group as well as the east. A
change may use the cluster of another unit when that is nearer. The count and
places are measured on each run, and ``scripts/spare_cells.py`` reports the
distance from every register to its nearest cluster.

``flow/spare_cells.tcl`` inserts the cells by query after global placement,
before the chains are stitched. The placement stage legalizes them with the
other cells, and the tree stage then fixes them in place (``FIRM``), so that
no later placement moves them. Each cell's name gives its unit, cluster and
type (``spare_gather_2_NAND2x2_1``).

A spare flop's clock, data, scan input and scan enable are tied low in the
base layers. A change that uses spare flops clocks them from the cluster's
BUFx4 as their own leaf buffer, driven from the output net of the clock gate
whose enable already covers every cycle in which the new register loads. The
flops then sit at the same depth as the gate's other registers, and no
existing leaf takes more load, because a leaf buffer sized for its own load
cannot take four more pins and a spur within its transition. The gate's net
takes one more buffer input and its spur, which delays its other leaves by a
few picoseconds. A finer enable uses an AO22 as recirculation mux. Hold on
the new register's data path is met with the HB4 delay cells, and its setup
and hold are signed off like any other register's.

Spare flops are left out of the scan chains, because their clocks are tied.
A change may splice a used spare flop into a chain by metal between two flops
of the same gate: its ``SI`` from the first flop's ``QN``, its ``QN`` to the
second flop's ``SI``, and its ``SE`` joined to ``scan_en``. The chain is then
one flop longer. If it is not spliced, its bit is not covered by scan. The
unused spares are untestable by scan, which costs no coverage of the
function.

Spares count in every figure of the layout. At 25 clusters they add
113 um² of cells (0.41% of the core) to the starting utilization, their 100
flops count as ungated flops and their cells as non-SLVT cells, and they are
on no chain. ``scripts/spare_cells.py`` reports them on the final layout by
type and cluster and fails if one is missing, moved from its cluster,
resized, not ``dont_touch``, or has an input that is not tied. The
utilization, the share of gated flops, the SLVT share and the chain lengths
are reported with and without spares.

Timing models
-------------

The chip top times the macro from Liberty models at SS and FF, and reads them
with the abstract. ``flow/views.tcl`` measures the block's own timing at each
port on the final layout, one corner a session with that corner's
extraction, and ``scripts/timing_model.py`` writes the models from those
tables. OpenSTA's ``write_timing_model`` is not used. Its models of release
1.0 were optimistic against the block's sign-off timing in four ways
(runs/views_readback.rst): they left out the 5% and 10% derates, served early
and late paths from one table, gave each output pin the capacitance of the
port wire that the delay tables already held, and took the reset
synchronizer's clock latency off the ``rst_n`` arc.

Every figure is taken from the clock edge at the ``clk`` pin, with the derates
of the functional constraints and with no uncertainty and no outside delay,
since the top applies its own. Each edge at each port has a path group of its
own, so one search gives the worst path of every port. Each corner has a late
and an early model, and the top reads the late one for late paths and the
early one for early paths.

=============================== ========================================= =====================
Arc                             Figure                                    Table index
=============================== ========================================= =====================
input setup                     latest arrival from the pin plus the      clock transition,
                                capture register's setup, less the        data transition
                                earliest capture clock
input hold                      latest capture clock plus the register's  clock transition,
                                hold, less the earliest arrival from the  data transition
                                pin
clock to output, late model     latest arrival at the pin                 clock transition,
                                                                          output load
clock to output, early model    earliest arrival at the pin               clock transition,
                                                                          output load
``clk`` insertion               earliest and latest arrival at the        clock transition
                                register clock pins (clock tree path
                                arcs)
=============================== ========================================= =====================

Setup, hold and insertion are equal in the two models. The transitions run
from 5 to 160 ps and the load from 1 to 40 fF, and each pin's limit is the
end of its range. An output pin has no capacitance of its own, because its
tables already hold the port wire. An input pin has the capacitance of its
port net, wire and gates, in the late model. A top lumps the pin's
capacitance at the pin, which delays its driver more than the distributed
port wire does, so the early arrival comes out late and hold optimistic, by
more than the wire's share as the wire grows. With the whole wire in the early
model the read-back of the first build found hold up to 3.4 ps optimistic at
SS on ``po_ready`` (8.3 fF of port wire), and with a fixed four fifths the
release 1.3 run found 3.1 ps on ``scan_in[7]`` (13.6 fF). The early
capacitance of an input with a hold arc is therefore fitted. The views
session times each input's hold once more behind the driving cell of the
functional constraints, on the extracted port wire, and the model takes the
largest capacitance, between the gates alone and the whole net in steps of
0.01 fF, whose hold requirement behind that cell, computed from the cell's
Liberty tables, is at least the block's at every clock transition of the
tables. An input without a hold arc (``clk``, ``rst_n``) counts the gates and
four fifths of the wire.

``rst_n`` has a setup arc only, the delay from the pin to the first
synchronizer stage plus that flop's setup time, without the clock latency.
It is the figure that the functional constraints bound by ``set_max_delay
-ignore_clock_latency``, and a top applies it in the same form (Chert-CAC
integration notes, section Clock and reset). ``scan_en`` is measured with no
case analysis, so its arcs to every scan flop and clock gate are in the
models. The other arcs are the same whichever value ``scan_en`` holds, so one
pair of models serves both modes.

``make readback`` holds every arc to the block. It links two instances from
the abstract and the models at SS and FF, in both modes, with the top's clock
propagated, a 20 ps transition at ``clk``, a BUFx4 driver at each input and a
5 fF load at each output, and times the block flat under the same conditions
with its mode's constraints and budgets counted from the clock edge. Each
setup and hold requirement, clock-to-output time and insertion of the models
must be within 3 ps of the block's own, or pessimistic by at most 10 ps. The
same target compares the abstract with the GDS (outline, pin names, layers
and shapes) and reads the hand-off constraints in a plain OpenSTA session.
The hand-off constraints name the register nearest the mean clock arrival at
both corners, from which the port budgets count, where the flow's own
constraints find it with the sign-off installation's helper.

Metal-only changes
------------------

A change of function after this release starts from its final layout and
alters only wiring. The frozen RTL and scripts stay as they are, so that
``make`` rebuilds that layout. The RTL change is a patch in ``eco/``, which
``make`` applies to a copy of the RTL and synthesizes with the flow's own
script, and the registers of both netlists are matched by name. The fan-in
cones of the changed registers, back to nets that exist in the layout, are
the patch. They are mapped by function, not gate by gate: ABC maps each cone
against a Liberty that holds only the spare types, and a script assigns the
mapped gates to the nearest unused spares, first of the unit's own clusters,
then of the nearest cluster of any unit. On the final layout of release 1.4
every register lies within 45.0 um of a cluster and within 133.9 um of one of
its own unit. Before any edit, the script reports how
much of each cluster the patch uses and where it would reach farther. A cone
whose inner nets are lost in synthesis is rebuilt from spares, so a change
that rebuilds a wide decode may not fit one cluster and then takes two.

The edit runs on the start database. The script clears ``dont_touch`` on the
spares that it uses and on their tie nets, disconnects those inputs from the
ties, connects the patch, and sets ``dont_touch`` again. No cell moves. The
new wiring is routed in a scratch session from the DEF, in which every net
that the patch does not touch is a special net with its shapes held, and a
touched net keeps its wires and gets only its new branches. Those branches
are routed on M1 to M4 and spliced into the patched DEF. A change whose
connection can only be made above M4 is more than a metal change for this
release. The tree and the other nets therefore keep their wires, and the
tree is measured again in the variant's checks.

A change may alter M1 to M4 and the vias V1 to V3. Every spare pin is on M1,
and M2 and M3 carry a connection in both directions between a cluster and the
cells of its region. M4 adds a second horizontal layer for the longer reach
along the strip. A touched net that already has wires on M5 or above keeps
them, since only its new branches are routed. M5 and above, which hold the
straps, the tree's trunk and most of the clock rule's wiring, stay frozen.

The variant has a sign-off configuration of its own with the same limits, its
own files and a ``[frozen]`` table against this release's final layout. The
start database is the final layout that ``make`` builds from this release's
commit, and the variant's layout is written beside it as a flow variant of its
own:

.. code-block:: toml

   [frozen]
   start = "build/flow/results/asap7/chert_cac/eco/6_final.odb"
   keep = ["base_layers", "pins", "pin_order", "outline"]
   layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
   reason = "metal-only change on the spare cells of release 1.3"

``base_layers`` holds every cell, spares and fill included, in the same place
with the same master, so a used spare is the same cell with new connections.
``layers`` lists the layers whose wires, vias and fill must be unchanged.
``files.synth`` is the netlist synthesized from the patched RTL, so equiv
compares the patched layout with it. The variant's spare check is given the
list of spares that the patch uses, whose inputs are no longer tied.

RTL freeze
----------

The RTL is frozen at commit 806968a. At the starting utilization of 53% it
gives a core of 330.912 by 83.160 um and a die of 334.692 by 86.940 um
(29,098 um²), with the macros placed as above. Later RTL changes need a
reason from a report, a review finding or a failing test.

One change followed, at commit f191252, from the rtl check of the first
sign-off run. That check could not match 624 registers of the final netlist
with the RTL, because synthesis merged equal registers and named the bits of
an unpacked array after its first word. ``tag_word`` is packed, the detail
unit holds the centre sample once per stage, the gather registers its green
column limits instead of 25 selects, and the input unit's state keeps its
encoding. Function and cycle timing are unchanged, and the synthesized netlist
grew from 50,997 to 51,153 cells (runs/rtl_names.rst). The outline is kept.

Sizes and budgets
-----------------

================================ ============================================
Item                             Value
================================ ============================================
latency                          (R+2)·512 + (R+2) window lag + 15 stages =
                                 2580 cycles at ``RANGE`` = 3, limit 2584
flush                            2565 advances after the last line
line macros                      2R+3 = 9
window                           (2R+4) x (2R+4) = 10 x 10 pixels
output buffer                    3 entries behind the port register
minimum reset length             8 cycles (5 needed)
================================ ============================================
