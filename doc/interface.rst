Dunkeld-SSE interface
=====================

This document specifies what is seen at the ports and registers of ``dunkeld_sse``, fully enough to
verify the block from. The arithmetic behind the stitched pixels is in the specification.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 8 52

   * - port
     - dir
     - bits
     - clock
     - edge
     - function
   * - ``swath_valid``
     - in
     - 1
     - ``clk``
     - west
     - a swath beat is offered
   * - ``swath_ready``
     - out
     - 1
     - ``clk``
     - west
     - the block takes the beat (registered)
   * - ``swath_data``
     - in
     - 8
     - ``clk``
     - west
     - swath pixel
   * - ``swath_sof``
     - in
     - 1
     - ``clk``
     - west
     - first pixel of a frame
   * - ``swath_eol``
     - in
     - 1
     - ``clk``
     - west
     - last pixel of a line (column 1023)
   * - ``swath_frame``
     - in
     - 2
     - ``clk``
     - west
     - frame number, valid with ``swath_sof``
   * - ``band_valid``, ``band_ready``, ``band_data``, ``band_sof``, ``band_eol``, ``band_frame``
     - 
     - 
     - ``clk``
     - west
     - the overlap band of the previous swath, with the same fields; lines are 64 pixels
   * - ``stitch_valid``
     - out
     - 1
     - ``clk``
     - east
     - a stitched beat is offered (registered)
   * - ``stitch_ready``
     - in
     - 1
     - ``clk``
     - east
     - the detection block takes the beat
   * - ``stitch_data``, ``stitch_sof``, ``stitch_eol``
     - out
     - 8, 1, 1
     - ``clk``
     - east
     - stitched pixel, output frame marker, last pixel of a line (registered)
   * - ``ring_clk``
     - in
     - 1
     - 
     - north
     - register ring clock, 25 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - north
     - ring reset, active low
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ``ring_clk``
     - north
     - ring bytes from the previous slice
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ``ring_clk``
     - north
     - ring bytes to the next slice (registered)
   * - ``clk``
     - in
     - 1
     - 
     - south
     - core clock, 75 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``scan_en``
     - in
     - 1
     - 
     - south
     - scan shift enable; also forces every clock gate open and every SRAM chip select off
   * - ``test_mode``
     - in
     - 1
     - 
     - south
     - bypasses the reset synchronizers so that scan controls the resets
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - ``clk``, ``ring_clk``
     - south
     - scan chains 0 to 7; chains 0 to 6 on ``clk`` and chain 7 on ``ring_clk``

Port timing budgets in ``func``, counted from the mean clock arrival at the port registers: west
inputs 6.0 ns, ``stitch_ready`` and every core output 6.7 ns, ring inputs and outputs 20 ns against
``ring_clk``, minimum delays 0 ns. Inputs are driven by sky130_fd_sc_hd__buf_2, outputs carry 20 fF
on the west, north and south edges and 50 fF on the east edge. Scan ports are budgeted at 4 ns
against ``clk``.

Streams
-------

All three streams use the AXI4-Stream handshake: a beat moves on a rising edge of ``clk`` where
valid and ready are both high, valid never waits for ready, and a source keeps its beat unchanged
while valid is high and ready is low. Each ready is driven from a register, so a source sees the
effect of a stall one cycle late, and the block keeps a two-beat skid buffer at each input.

A swath line is 1,024 beats and a band line 64. The block counts columns itself: ``*_eol`` and a
``*_sof`` away from column 0 only set error flags. A frame is a whole number of 16-line patches,
at least 32 lines, and frames follow each other without gaps. ``*_frame`` counts frames modulo 4 and
is read only with ``*_sof``.

The stitched stream carries one beat for every swath pixel, two lines and six columns later, from
the first output frame marker after a core reset. The output marker is placed ``4 + iy`` lines after
the swath line that carried ``swath_sof``, where ``iy`` is the whole-line part of the frame's row
offset (-4 to 4), so a stitched frame starts up to eight lines after its swath frame. Lines before
the first output marker after a core reset are not emitted.

With the swath and band always valid and ``stitch_ready`` always high, the block takes one swath
pixel every cycle and emits one stitched pixel every cycle, and a swath pixel leaves as the
stitched pixel of the same position at most 2,100 cycles after it was taken.

Stalls
~~~~~~

A stream waits only for the reasons below. None of them changes a stitched pixel, so the stitched
stream is the same for every pattern of stalls.

.. list-table::
   :header-rows: 1

   * - stream
     - waits while
   * - swath
     - the band line needed by the output line that the next swath line computes has not arrived
       (at a line start only)
   * - swath
     - the column fit has not finished the previous output line (at a line start only)
   * - swath
     - the search result of a patch is not known at the line from which its offset applies
       (``B + 28``, at a line start only, which the budgets keep from happening)
   * - swath
     - the output buffer is full because ``stitch_ready`` is low
   * - band
     - it is more than one line ahead of the output line that needs it
   * - band
     - the reference bank of its next patch still holds a patch whose search has not ended or whose
       last line is still needed (at a patch start only)
   * - both
     - after a core reset, until the ring side has sent the control set, and while the streams are
       aligned on a common frame

A band that arrives late stalls the swath at the next line start, and a swath that stops holds the
band back once it is a line ahead. Neither can hold the other for ever: the rules are free of
circular waits for every row offset from -4 to 4.

Alignment after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each stream is taken and discarded up to its next marker, which is then held until both streams
hold a marker. Equal frame numbers start the streams. Otherwise the stream that is behind (band
behind when ``swath_frame - band_frame`` is 1 or 2 modulo 4, swath behind when it is 3) discards its
frame and the comparison is made again at its next marker. A discarded frame sets the frame-skipped
flag.

Shared resources
----------------

Requests that meet on one resource are served in the order below. The order never changes a
stitched pixel, a register value or a flag; it changes only when a beat moves.

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - reference RAM, port 0
     - blend reads of the paired band line, search reads of the reference patch, band writes
     - blend first, then search, then writes through a four-word buffer; the band waits when the
       buffer is nearly full
   * - band RAMs, port 0
     - search window reads, swath writes of columns 0 to 71
     - search first, then writes through a small buffer
   * - partial-sum RAM, port 0
     - lane sums shifted out at the end of a pass, peak unit reads and score writes
     - the shift-out first; the peak unit waits
   * - fit RAM
     - pair stores and sum updates on port 0, gain reads on port 1
     - separate ports; gain reads never meet a write of the same word because the pending and the
       active gain sets lie in different halves
   * - line RAMs
     - the live pixel's write on port 0, the three tap reads on port 1
     - the write is one column behind the read, so they never select one word
