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
and frames follow each other without gaps. ``*_frame`` counts frames modulo 4 and is read only
with ``*_sof``.

The stitched stream carries one beat for every swath pixel, two lines and six columns later, from
the first output frame marker after a core reset. The output marker is placed ``4 + iy`` lines after
the swath line that carried ``swath_sof``, where ``iy`` is the whole-line part of the frame's row
offset (-4 to 4), so a stitched frame starts up to eight lines after its swath frame. Lines before
the first output marker after a core reset are not emitted.

With the swath and band always valid and ``stitch_ready`` always high, the block takes one swath
pixel every cycle and emits one stitched pixel every cycle, and a swath pixel leaves as the
stitched pixel of the same position at most 2,100 cycles after it was taken. This holds for every
sequence of row offsets and every frame height. At six lanes it needs some searches to be dropped
after a fall of the row offset, and larger sizes keep every search. A dropped search gives no
offset and is not counted in COUNTS, and the specification (Search) gives the rule.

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
     - the reference bank position of its next line still holds a line that an output line may
       still read, or that the search of its patch has still to read (at a line start only)
   * - both
     - after a core reset, until the ring side has sent the control set (each input takes at most
       the two beats that its buffer holds), and while the streams are aligned on a common frame

A band that arrives late stalls the swath at the next line start, and a swath that stops holds the
band back once it is a line ahead. Neither can hold the other for ever, for every row offset
from -4 to 4 and every frame height. Where the row offset grows by three lines or more at the
marker of a frame shorter than a patch (a frame-height error), a band line that the swath waits for
takes the reference bank position of a line that a later output line still reads, and that output
line reads it in its place (the specification, Flow control).

Alignment after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each stream is taken and discarded up to its next marker, which is then held until both streams
hold a marker. Equal frame numbers start the streams. Otherwise the stream that is behind (band
behind when ``swath_frame - band_frame`` is 1 or 2 modulo 4, swath behind when it is 3) discards its
frame and the comparison is made again at its next marker on column 0, counted from the marker
that it held. A discarded frame sets the frame-skipped
flag.

Register ring
-------------

Dunkeld-SSE holds one slice of the daisy-chained register ring of the chip. The
slice sits on the north edge and runs on ``ring_clk`` (25 MHz), which is
asynchronous to the core clock ``clk``. It forwards every ring cycle to the
next slice with a fixed latency of two ``ring_clk`` cycles. A packet whose hop
count has reached zero is served by this slice, which then reads or writes one
of the block's registers. Control registers are passed to the core, and the
core's status is passed back, through request and acknowledge handshakes
between the two clocks.

The ring ports are listed under Ports. Every ring port is sampled or driven on
the rising edge of ``ring_clk``. Both outputs are driven from registers and are
low while the ring side is in reset.

Packets
~~~~~~~

A packet is six bytes on consecutive ``ring_clk`` cycles with
``ring_in_valid`` high. The ring leaves at least one idle cycle between
packets.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - byte
     - bits
     - content
   * - 0
     - 7
     - Served. Set by the slice that performed the access.
   * - 0
     - 6:0
     - Hop count. The number of slices still to pass before the target.
   * - 1
     - 7
     - Write (1) or read (0).
   * - 1
     - 6:0
     - Register address.
   * - 2
     - 7:0
     - Data bits 31:24.
   * - 3
     - 7:0
     - Data bits 23:16.
   * - 4
     - 7:0
     - Data bits 15:8.
   * - 5
     - 7:0
     - Data bits 7:0.

Forwarding
^^^^^^^^^^

Every input cycle, idle or not, appears on ``ring_out_valid`` and
``ring_out_data`` exactly two ``ring_clk`` cycles later. The slice changes a
byte only in the cases below. It does not add, drop or delay a cycle.

The slice acts on byte 0 of each framed packet as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 14 40 34

   * - served
     - hop count
     - action
     - byte 0 forwarded
   * - 0
     - 0
     - The slice serves the packet.
     - 0x80 (served set, hop count 0)
   * - 0
     - 1 to 127
     - Passed on.
     - Hop count minus one, served clear
   * - 1
     - any
     - Passed on.
     - Unchanged

In a served read, data bytes 2 to 5 are replaced by the register value, most
significant byte first. The whole 32-bit value is taken in the cycle in which
the command byte is taken, so a status transfer that lands during the data
bytes cannot split it. A read of an unmapped address returns 0.

In a served write, every byte is forwarded unchanged. The register is written
when byte 5 has been taken. A write to a read-only or unmapped address is
ignored.

The command byte is always forwarded unchanged, and bytes of packets that the
slice does not serve pass unchanged apart from the hop count.

Framing
^^^^^^^

A packet starts in a cycle with ``ring_in_valid`` high whose previous cycle had
``ring_in_valid`` low, where both cycles are taken after the slice's ring reset
has ended. The bytes are counted 0 to 5 while ``ring_in_valid`` stays high.

- A byte in the first cycle after the ring reset does not start a packet. Neither does a packet that is already under way
  when the reset ends. Such bytes pass unchanged and are not served, and the
  slice frames again from the next rise of ``ring_in_valid``.
- Bytes beyond byte 5 while ``ring_in_valid`` stays high pass unchanged.
- A packet cut short, with ``ring_in_valid`` low before byte 5, performs no
  write. A read already under way simply ends.

Registers
~~~~~~~~~

All registers are 32 bits wide. Bits not listed read as 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - CONTROL
     - rw
     - 0x0000000F
     - Bit 0 search enable, bit 1 automatic registration, bit 2 correction
       enable, bit 3 feather enable.
   * - 0x01
     - MANUAL_OFFSET
     - rw
     - 0x00000000
     - Bits 7:0 dx and bits 15:8 dy of the manual offset, signed, in 1/16
       pixel. The value is stored as written. The core clamps each axis to
       -64 to 64 when it applies the offset.
   * - 0x10
     - OFFSET
     - ro
     - 0x00000000
     - Bits 7:0 dx and bits 15:8 dy of the last registered offset, signed, in
       1/16 pixel.
   * - 0x11
     - SCORE
     - ro
     - 0x00000000
     - Bits 31:0 peak score of the last searched patch, registered or not.
   * - 0x12
     - COUNTS
     - ro
     - 0x00000000
     - Bits 15:0 patches searched, bits 31:16 swath frames taken since the core
       reset, the aligned frame included and frames discarded by alignment not.
   * - 0x13
     - FLAGS
     - ro
     - 0x00000000
     - Bits 7:0 sticky error flags. The core sets them, and only a core reset
       clears them.

Reads of CONTROL and MANUAL_OFFSET return the ring copy, which holds the last
value written since the ring reset. Reads of OFFSET, SCORE, COUNTS and FLAGS
return the ring copy of the core's status, which the core sends as a whole.
The status reset values above hold from a ring reset until the core's first
status transfer after it.

Transfers between the clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The control set is CONTROL bits 3:0 with MANUAL_OFFSET bits 15:0. After a write
to either register the ring side sends the whole set to the core. The core
applies the set in one ``clk`` cycle and acknowledges it. If a write arrives
while a transfer is in flight, the ring copy is updated at once and the set is
sent again when the handshake completes, with the ring copy as it stands then.
The last write therefore always reaches the core, and a write that is followed
by another before its turn may never reach it.

The core sends its status (OFFSET, SCORE, COUNTS and FLAGS together) on each
status update, by the same scheme in the other direction. Each transfer is a
snapshot of all four registers, so one read cannot mix values of two updates.
Two reads of different status registers can still return values of two
different updates.

With no transfer in flight, a control set reaches the core within four
``ring_clk`` cycles after the edge that takes byte 5 of the write, and a status
update is visible to a read whose command byte is taken four or more
``ring_clk`` cycles after the update. With a transfer in flight, both bounds
are 16 ``ring_clk`` cycles. For a flag or a new frame, the block updates FLAGS
and COUNTS, and makes a status update, within one ``clk`` cycle after it takes
the causing beat from its input buffer, which is before the port takes the
second beat after it.

Resets
~~~~~~

``ring_rst_n`` and the core reset ``rst_n`` are independent, and no port
accepts a transfer while the logic behind it is in reset. The ring side leaves
reset at the second rising edge of ``ring_clk`` after ``ring_rst_n`` rises.
The first cycle after the ring reset is the one taken at the third edge.

A ring reset alone returns CONTROL and MANUAL_OFFSET to their reset values and
clears the ring copy of status. Once it has ended, the ring side sends its
control set to the core, so the core also returns to the control reset values,
and the core sends its status again. Ring reads of status return 0 until that
status transfer lands, and they stay 0 for as long as the core remains in
reset.

A core reset alone returns the control set in force in the core to the reset
values for as long as the reset lasts. It does not change the ring copies, and
the ring side keeps framing, forwarding and serving packets throughout. Once
the core reset has ended, the ring side sends its control set again, so the
core returns to the values last written, and the core sends its status once,
so that the ring copy shows the status after the reset (FLAGS clear). Until the
set has arrived, each stream input takes at most the two beats that its buffer
holds, and the core starts processing them only once the set is in force.

A handshake that a reset of either side interrupts is either completed with
the set that it carried or abandoned. After a reset of either side, each
direction sends its current copy again. The receiving side takes a set whole
or not at all. Both copies agree again within 16 ``ring_clk`` cycles after the
later of the two resets ends, when no further write, update or reset
intervenes.

Meeting requests
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - Ring write against a status update
     - Independent. A status transfer does not change CONTROL or
       MANUAL_OFFSET, and a ring write to a status address is ignored. Both
       complete in either order, also in the same cycle.
   * - Ring read against a status update
     - The read returns the whole register either before or after the update,
       as the ring copy stood when the command byte was taken.
   * - Back-to-back writes (one idle cycle apart)
     - Each write updates the ring copy, and a read right after it returns the
       new value. At the nominal clocks a control handshake takes about six
       ``ring_clk`` cycles, less than the seven-cycle packet period, so each
       set normally reaches the core in order. Only the last set is certain
       to reach it.
   * - Write during a core reset
     - The ring copy is updated and reads return it. The core keeps the reset
       values until its reset ends. It may then receive the set from before
       the write, followed by the current set.
   * - Packet in the first cycle after the ring reset
     - Not framed. It passes unchanged and is not served.
   * - Packet in the first ring cycle after a core reset
     - Served normally. A write is sent to the core after, or merged into,
       the resend that follows the reset. A status read returns the ring copy
       from before the reset until the core's status transfer lands.
   * - Write or read during a ring reset
     - Ignored. The outputs stay low.
   * - Status update during a ring reset
     - Sent once the ring side is out of reset. After several updates during
       the reset, the ring copy ends with the last.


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
