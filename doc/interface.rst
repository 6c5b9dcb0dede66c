Chert-CAC interface
===================

Chert-CAC has one clock, one reset, an input stream on the north edge, an
output stream on the south edge and eight scan chains on the west edge. Both
streams use a valid/ready handshake. A word is transferred on a rising edge of
``clk`` at which both valid and ready are high.

Ports
-----

========== === ===== ===== ================================================
Port       Dir Width Edge  Function
========== === ===== ===== ================================================
clk        in  1     west  clock, 889 ps in ``func``, 10 ns in ``shift``
rst_n      in  1     west  reset, active low, asynchronous at the pin
scan_en    in  1     west  scan shift enable and clock-gate test enable
scan_in    in  8     west  scan chain inputs
scan_out   out 8     west  scan chain outputs, low until scan insertion
pi_valid   in  1     north input word valid
pi_ready   out 1     north input word accepted (registered)
pi_data    in  30    north R in [29:20], G in [19:10], B in [9:0], or payload
pi_sof     in  1     north first pixel of a frame
pi_eol     in  1     north last pixel of a line, or last word of a packet
pi_eof     in  1     north last pixel of a frame
po_valid   out 1     south output pixel valid (registered)
po_ready   in  1     south output pixel accepted downstream
po_data    out 30    south corrected R, G, B in the order of ``pi_data``
po_sof     out 1     south first pixel of a frame
po_eol     out 1     south last pixel of a line (column 511)
po_eof     out 1     south last pixel of a frame
========== === ===== ===== ================================================

``scan_en`` must be low in functional operation. Every output is driven by a
register. ``po_data`` and the output markers hold their values while
``po_valid`` is high and ``po_ready`` is low.

Input words
-----------

The input unit reads the markers of every accepted word as follows.

============== ============== ===============================================
``pi_sof``     ``pi_eof``     Meaning
============== ============== ===============================================
1              1              packet header
1              0              first pixel of a frame, at row 0, column 0
0              any            pixel, or packet payload inside a packet
============== ============== ===============================================

Outside a frame and outside a packet, every word that is neither a header nor
a first pixel is accepted and discarded. After reset the input is in this
state, so a reset in mid-stream never turns pixels into configuration.

Frames
------

A frame is a sequence of lines of exactly 512 pixels, the stripe width. Pixel
columns are counted from 0 by the input unit. The frame height is set by the
markers alone and is at most 8191 lines. Taller frames are not supported. The output frame has the same
geometry as the input frame, and output pixel (r, c) is computed from input
pixels around (r, c).

A frame is closed by the first of these events:

* a pixel with ``pi_eof``, which is the last pixel of the frame;
* a word with ``pi_sof`` (a first pixel or a header), which closes the open
  frame as if the previous pixel had carried ``pi_eof``. The word itself is
  held, and is taken as the start of a new frame or packet once the closed
  frame has drained.

Input lines that do not have 512 pixels are corrected as follows.

* Short line: a pixel with ``pi_eol`` at a column below 511 ends its line. The
  line is completed by repeating that pixel up to column 511. ``pi_ready`` is
  low from the transfer of that pixel until the repetition ends, also while
  the pixel waits in the input buffer, so after a line that ends at column c
  the next word is transferred at the earliest 512 - c edges after it.
* Long line: a pixel at column 511 without ``pi_eol`` ends its line anyway.
  The words after it are discarded up to and including the next word with
  ``pi_eol``. A discarded word with ``pi_eof`` closes the frame, and a word
  with ``pi_sof`` closes it as above.
* A frame closed in mid-line (by ``pi_eof`` or ``pi_sof`` at a column below
  511) has its last line completed by repetition in the same way, so that
  the last output line also has 512 pixels and ends with ``po_eof``.

``pi_eol`` on a pixel at column 511 is expected and has no further effect.

Once a frame is closed, ``pi_ready`` stays low until every pixel of that frame
has been computed and the last one has entered the output buffer. The next
frame or packet therefore never meets a frame in flight.

Output markers
--------------

``po_sof`` is set on output (0, 0), ``po_eol`` on every output at column 511
and ``po_eof`` on output (H-1, 511) of a frame of H lines. A frame that is cut
by a reset ends without ``po_eof``.

Packets
-------

A packet is a header word followed by payload words. It ends at the first
payload word that carries ``pi_eol``. The header fields are:

=========== ======= =========================================================
Field       Bits    Meaning
=========== ======= =========================================================
type        [29:26] 1 configuration, 2 grid, other values reserved
count       [8:0]   number of payload words stated by the sender
=========== ======= =========================================================

Other header bits are ignored and should be zero. The header's own ``pi_eol``
is ignored.

A packet is complete when its payload word number ``count`` (counting from 1)
carries ``pi_eol``. Only a complete packet of a known type with its type's
count takes effect. Configuration packets take effect at their last word,
through shadow registers. Other packets are discarded:

* Truncated: ``pi_eol`` arrives before word ``count``, or a word with
  ``pi_sof`` arrives inside the packet. The packet is discarded. A word with
  ``pi_sof`` is then taken as a header or first pixel.
* Overlong: word ``count`` arrives without ``pi_eol``. The packet is discarded,
  and further words are discarded up to and including the next word with
  ``pi_eol`` (or up to a word with ``pi_sof``, which is taken as above).
* Wrong count: a configuration header whose count is not 9, or a grid header
  whose count is not 320. The packet is discarded.
* Reserved type: the packet is discarded.

A header with count 0 is a wrong-count or reserved packet, and is discarded
at its first payload word with ``pi_eol``.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

Type 1, count 9. Payload word k sets:

===== ======= ============ ==================================================
Word  Bits    Register     Meaning
===== ======= ============ ==================================================
0     [12:0]  ``x0``       signed stripe origin: frame column of stripe
                           column 0, -4096 to 4095
1     [12:0]  ``width``    frame width in pixels, 1 to 8191; 0 acts as 8192
2..7  [7:0]   ``weight``   table entry 3(k-2)
2..7  [15:8]  ``weight``   table entry 3(k-2)+1
2..7  [23:16] ``weight``   table entry 3(k-2)+2
8     [3:0]   ``shift``    mismatch shift, 0 to 15
8     [13:4]  ``margin``   clamp margin, 0 to 1023
===== ======= ============ ==================================================

The table has 16 unsigned 8-bit entries in units of 1/128. Entries beyond
15 in word 7 and all other bits are ignored.

Register values after reset:

============ ===========
Register     Reset value
============ ===========
``x0``       0
``width``    512
``weight``   0 (all 16)
``shift``    0
``margin``   0
============ ===========

With these values and no grid, Chert-CAC passes every pixel through
unchanged.

Grid packet
~~~~~~~~~~~

Type 2, count 320. The payload carries the 160 grid nodes in address order,
node (i, j) at index n = 16·j + i for i in 0..15 and j in 0..9, two words a
node:

======== ======= ============================================================
Word     Bits    Field
======== ======= ============================================================
2n       [7:0]   red dx of node n, signed, in 1/16 pixel
2n       [15:8]  red dy of node n
2n+1     [7:0]   blue dx of node n
2n+1     [15:8]  blue dy of node n
======== ======= ============================================================

The grid has no shadow copy, so its payload is written into the grid memory
as it arrives. Every grid header clears the grid-valid flag. The flag is set
only when a grid packet is complete. While it is clear, every offset is
zero. After reset the flag is clear. A grid packet that is truncated,
overlong or of the wrong count therefore leaves all offsets at zero until a
complete grid packet arrives, whatever nodes it has already written.
Whether a discarded grid packet writes the memory cannot be seen at the
ports, and is left to the implementation.

Ordering and conflicts
----------------------

Packets and frames never overlap in time, because a word after a closed frame
is accepted only when that frame has drained. The grid interpolator reads the
grid only while a frame is open or in flight, so a grid packet never writes
the grid memory while it is read. A frame never sees a mixture of old and new
configuration or grid.

The output buffer and the port register hold at most four pixels. When the
word after a closed frame is accepted, at most four pixels of that frame are
therefore still to be transferred at ``po_*``.

Where two requests meet on one resource, the outcome is as follows.

============================== =============================================
Case                           Outcome
============================== =============================================
word offered in flush or drain A first pixel or header offered after a frame
                               closed by ``pi_eof`` is accepted only once the
                               closed frame has drained. A first pixel or
                               header that closed the frame itself is
                               accepted and held, and the word after it
                               waits in the same way.
``pi_sof`` in an open frame    The frame is closed as described under Frames,
                               and the word starts the next frame or packet
                               once the closed frame has drained.
grid packet after a frame      The header is read only after the frame has
                               drained, so the frame is computed with the old
                               grid to its last pixel. The next frame uses
                               the new grid if the packet is complete, and
                               zero offsets if it is not.
configuration while draining   A configuration packet after a frame may be
                               read while pixels of that frame wait in the
                               output buffer. Those pixels are final, and the
                               new values apply from the next frame's first
                               pixel.
packet just before a frame     A complete packet applies to the frame whose
                               first pixel follows it, however few cycles
                               later.
configuration and grid packets Their order between two frames is free. The
                               last complete configuration packet applies.
                               The grid-valid flag follows the last grid
                               header, and is set only if that packet is
                               complete.
``po_ready`` low at last pixel The pixel and ``po_eof`` stay on the port with
                               ``po_valid`` high until ``po_ready`` rises.
                               The last pixel is already in the output
                               buffer, so the next packet or first pixel is
                               accepted meanwhile. The next frame's first
                               pixel follows the held one.
reset during a packet          The packet is discarded, whatever part of it
                               has arrived. Its remaining words are stray
                               words after reset and are discarded as well.
                               The configuration is at its reset values and
                               the grid-valid flag is clear.
reset during a flush or drain  The closed frame is cut. Its pixels not yet
                               transferred are lost, ``po_eof`` among them,
                               and a first pixel or header held after it is
                               discarded.
reset with the output stalled  ``po_valid`` falls within the time given under
                               Reset, without a transfer. The stalled pixel
                               is lost, and no pixel of the cut frame is
                               transferred once ``po_valid`` has fallen.
============================== =============================================

Function
--------

Chert-CAC computes for each output pixel (r, c) of a frame of height H:

* red, shifted by the red offset and sharpened with green detail;
* green, unchanged;
* blue, shifted by the blue offset and sharpened with green detail.

The exact arithmetic, the grid interpolation and the edge rules are given in
the Chert-CAC plan, section Function. The reference model in ``model/`` follows
it bit for bit.

Timing of the streams
---------------------

========================== ==================================================
Item                       Value
========================== ==================================================
throughput                 one input and one output pixel a cycle inside a
                           frame. A word with ``pi_sof`` that ends a packet
                           is read one cycle late, so ``pi_ready`` is low
                           for one cycle two words after it, and columns 0
                           and 1 of such a frame take 2581 cycles, column 0
                           2582 cycles where the word before it was read
                           late too. A header that cuts a packet is read one
                           cycle late in the same way.
other words                outside a repetition, flush and drain, every word
                           is accepted one a cycle, including packet words,
                           stray words and the words discarded after a long
                           line, apart from the one-cycle delay after a
                           word with ``pi_sof`` that ends a packet
pixel latency              2580 cycles from input transfer to output
                           transfer at full rate, limit 2584
pipeline hold-up           output pixel p is transferred at most 19 cycles
                           after the input at p + 2565 when ``po_ready`` is
                           high from that input until the transfer. The
                           k-th repeated or flush position counts as an
                           input k cycles after the word that ends its line
                           or closes the frame, when ``po_ready`` has been
                           high since that word.
gap between frames         the closed frame's flush and drain, about 2580
                           cycles, before the next word is accepted
grid interpolation lead    none visible at the ports
========================== ==================================================

``pi_ready`` can fall at any cycle. Upstream must hold ``pi_valid`` and the
word until it is accepted or ``rst_n`` falls. ``po_valid`` is never withdrawn
without a transfer, except by a reset.

Reset
-----

``rst_n`` may be asserted at any time, asynchronously to ``clk``. The clock
must run while it is low. ``rst_n`` must stay low for at least 8 cycles of
``clk``. Its effects are:

========================================= ===================================
Event                                     Cycles of ``clk``
========================================= ===================================
``rst_n`` falls to ``pi_ready`` and
``po_valid`` low                          at most 4 rising edges
``rst_n`` rises to ``pi_ready`` high      at least 4 and at most 8 rising
                                          edges
``rst_n`` falls to ``po_sof``, ``po_eol``
and ``po_eof`` low                        at most 4 rising edges; they stay
                                          low until the first output pixel
========================================= ===================================

Counts are of rising edges after the change of ``rst_n``, up to the edge after
which the output has its new value.

Until ``pi_ready`` and ``po_valid`` fall, the reset has not reached the logic
behind them: a pixel transferred then is a correct pixel of the cut frame,
and a word accepted then is cleared with the frame or packet in progress.
From then on no transfer takes place until the reset has ended.

Reset clears every frame and packet in progress, the pipeline, the output
buffer, the configuration (to the reset values above) and the grid-valid
flag. A word held after a closed frame (a first pixel or header
that closed it) is discarded with the frame. The grid memory keeps its contents, but they are not used
until a complete grid packet arrives. After reset the input discards words
until a header or a first pixel, as described above, so the first word
accepted after reset can be a header or a first pixel.
