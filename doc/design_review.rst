Design review
=============

The plan was worked through case by case against the requirements before the RTL was written.
Each row gives the failing case, its severity, the fix that the specification now carries (or the
reason for none), and the test or run that covers it. Test runs are those of the testbench
(``+test=NAME``, listed in the test plan), each of which passed on the RTL at 6 lanes (commit
c072ca7, ``signoff run --only lock,design,bench``). A row whose cover is "not yet run" has no
passing run behind it.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - The row offset applied ``iy`` at frame markers but ``fy`` on every line. A seam measured at
       ``dy = -1/16`` splits into ``iy = -1``, ``fy = 15``, and with the old ``iy`` still in force
       the image moved by 15/16 of a line instead of -1/16, pairing fit and blend a line apart.
     - high
     - The row part (``iy`` and ``fy`` together) is latched per frame at its swath marker and
       applies from that frame's output marker. The column part applies per line.
     - ``rowstep``
   * - R2
     - With the band always valid it ran up to 16 lines ahead and overwrote a patch that was not
       yet searched, or still read by the blend, most visibly after a core reset.
     - high
     - Band line ``k`` is accepted only up to a limit of ``S - 1 - iy`` that never falls, and a
       bank position takes a new line only after the old search has ended or read it and no
       output line can read its old line any more (Flow control, rules 2 and 3).
     - ``band_timing``, ``stalls``, ``reset_core``
   * - R3
     - The line RAM was read and written at one word in the same cycle on every column, which the
       macro leaves undefined.
     - high
     - The live pixel of column ``x - 1`` is written while column ``x`` is read. The wrapper
       asserts that the two ports never select one word in a cycle.
     - wrapper assertion in every run
   * - R4
     - At six lanes one window per row cost 8 cycles per reference line, so the search ran past
       the next patch and stalled the swath.
     - high at 6 lanes
     - A second window per row is filled ahead; a pass is 1,024 cycles plus at most 32 cycles of
       start-up and ``3 * LANES`` of shift-out.
     - unit bench of the correlation at 6 to 12 lanes (tb/unit/corr, 1,033 to 1,060 cycles a
       pass); ``workload`` at 6 lanes; ``make lanes`` (workload and flat at 6 and 12 lanes)
   * - R5
     - A flat reference gave every offset a zero numerator and the tie rule picked offset 0, a jump
       of four pixels. A flat search window gave 0/0.
     - high
     - A window with ``Vh = 0`` scores lowest without a division. A patch with ``VR = 0`` or a peak
       score of at most 0 is not registered and sets a sticky flag.
     - ``flat``
   * - R6
     - The fit RAM and the line RAMs were read after a core reset before being written, which gate
       simulation fills at random.
     - high
     - The column fit writes all its words after reset. The line above the first line reads the
       first line, and no RAM word is read before it is written.
     - ``reset_core``; four-state simulation (``make fourstate``) on RTL and on a synthesized
       netlist; gate simulation from random starts (not yet run)
   * - R7
     - After one domain's reset the two control copies disagreed, a write could meet a request in
       flight, and a packet in the first cycle after reset lost its header.
     - high
     - The ring side resends its whole control set after either reset, and the core waits for it
       after its own reset. A write during a request in flight waits in one pending register
       (last write wins). Packets are framed from a rising edge of ``ring_in_valid`` seen after
       reset.
     - ``reset_core``, ``reset_ring``, ``ringregs``
   * - R8
     - Port 0 of the fit RAM could not take the pair stores and the gain reads in the 64 overlap
       cycles of a line.
     - medium
     - The blend reads gains on port 1. The column fit stores pairs and updates sums on port 0
       outside the overlap columns, within 900 cycles a line.
     - ``workload`` against the model
   * - R9
     - The two macro rows did not fit a 2:1 core at 45% with gaps and channels unless the cell
       area reached about 0.44 mm2, and the core clock landed under the reference RAM.
     - high
     - Row budget in the floorplan section; trial floorplan and global route at the trial outline
       decide the arrangement; clock and test ports at the mouth of the channel between the
       reference RAM and line RAM 1.
     - trial floorplan runs (runs/flow-turned-macros.rst, runs/flow-first-placement.rst); the
       floorplan check in CI; global route not yet clean (overflow at SRAM pin edges)
   * - R10
     - The macros' 0.04 ns pin slew limit is met by no cell at ss, and repair stops on it.
     - medium
     - The flow reads a run-time copy of the macro Liberty without it, the pins are held to the
       block's 0.75 ns transition limit of the SDC (OpenSTA takes no limit on a pin), and they are
       listed as macro pins with that reason.
     - sign-off electrical check (not yet run)
   * - R11
     - The readies were budgeted at 6.0 ns, although the only output figure is 6.7 ns.
     - medium
     - Every core output, the readies included, is budgeted at 6.7 ns.
     - sign-off ``sdc`` check (not yet run)
   * - R12
     - Manual offsets reached -5 to +4 15/16, which needs a 13-sample window.
     - medium
     - Registered and manual offsets are limited to -64..64 in 1/16 pixel; 12 samples suffice.
     - ``extremes``
   * - R13
     - The blend weight used the output column and went negative at columns 65 to 67.
     - low
     - The weight uses the overlap column ``c`` from 0 to 63.
     - ``workload``
   * - R14
     - Band pixels pulled far ahead waited up to 27 lines for their output.
     - medium
     - The pacing of R2 brings each band line in one line before its output line.
     - ``FIGURE latency_cycles`` of ``workload``
   * - R15
     - The unit estimates pointed to 11 or 12 lanes, not 9, and the cells limit was read as the
       target.
     - medium
     - LANES is set from the placed cell count of trial runs; the cells limit is a ceiling.
     - trial synthesis counts in runs/trial-synthesis.rst and placed figures in
       runs/flow-first-placement.rst

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - S1
     - The correction stopped at column 67, so a swath 20% darker kept a full step at column 68
       (and at column 4), because both feather inputs had already been matched.
     - high
     - The correction fades with the band weight, ``x1 = x + w (z - x)``, and columns 0 to 3 take
       the full correction of overlap column 0.
     - ``workload`` against the model (gain about 1.15)
   * - S2
     - A core reset near a frame boundary paired swath frame ``N + 1`` with band frame ``N`` for
       good.
     - high
     - Both streams carry a two-bit frame number with their markers. After a core reset the stream
       that is behind discards whole frames until the numbers match.
     - ``misalign``
   * - S3
     - A frame height that is not a multiple of 16 could hold a bank for a partial patch's search
       that needs lines of the next frame, and deadlock.
     - high
     - A partial patch is not searched and its bank positions are released by the ordinary rule;
       the frame height flag is set. The search of the full patch before it is dropped where it
       needs a swath line that waits for the next frame's first patch (the third row group).
     - ``oddframe`` with ``shortframes``
   * - S4
     - A row offset falling by five or more lines skipped the last line of a patch, whose bank was
       then never released.
     - high
     - A bank position is released once no output line can read the line it held, whether that
       line was read or skipped.
     - ``iydrop``
   * - S5
     - The row offset had no sampling point, so a change while the marker was due could lose the
       output marker, and band pacing changed only at the marker.
     - high
     - The row part is latched once per frame when the swath marker is accepted, and band pacing
       uses the row offset of the output line that needs the band line.
     - ``iydrop``, ``rowstep``
   * - S6
     - The line from which a new offset or new gains applied depended on stalls and on LANES, so
       no model could predict the output.
     - high
     - A registered offset applies from output line ``B + 28`` and the swath waits at that line
       for a late result. Gains are solved on fixed lines and take effect together at lines
       ``16 m + 16``.
     - ``stalls`` (same expected output as ``workload``)

Faults found at the ports after the RTL
---------------------------------------

These were driven at the block's ports on the RTL of commit 959b4e7 and mended in commit a4e8bc7
(runs/flow-control-mends.rst). Each test named fails on the RTL of 959b4e7 and passes on the
mended RTL (runs/bench-flow-control-tests.rst).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - P1
     - The band limit fell when the row offset grew at an output marker, so a late band line that
       rule 1 waited for was no longer admitted, and the block hung.
     - high
     - The limit of rule 2 never falls once the first line has started.
     - ``iydrop`` (case ``rowgrow``)
   * - P2
     - After a frame ending in a partial patch of at most ``4 - iy`` lines, the next frame's first
       band line waited for a bank that waited for an output line paired with that band line.
     - high
     - Bank positions are released one by one (rule 3), and a search that needs a swath line held
       for the next patch of its bank is dropped.
     - ``oddframe``
   * - P3
     - A ``*_sof`` off column 0 in a frame that alignment discards ended the discard, and the
       stream stayed misframed until the next core reset.
     - high
     - After a comparison, the discarded frame ends only at a marker on column 0, counted from
       the held marker.
     - ``misalign``
   * - P4
     - At six lanes a fall of the row offset by four lines or more between frames held the swath
       (412 to 2,894 cycles), because the search of the patch before the marker still held the
       bank of the next patch but one.
     - high
     - Bank positions are freed as the last pass reads them, and band lines that the current
       frame does not read follow the next frame's pace. At a fall of seven or eight lines at one
       marker, or of eight over a 32-line frame, which six lanes cannot search through in time,
       the search of the patch before the marker is dropped (Search, Sizes and margins). Only
       searches of 14 passes or more drop it, so 7 to 12 lanes keep every search.
     - ``rowstep`` (cases ``rowstep``, ``rowfall`` and ``rowfalls``, full-rate judge), and
       ``make lanes`` at 12 lanes
   * - P5
     - An output line started as a control write landed took its column offset from the old set
       and its correct and feather bits from the new one.
     - medium
     - Every setting of a line is taken in one cycle (Offset timing).
     - ``extremes`` (case ``ctrlsweep``)

Review of the mended flow control
---------------------------------

The specification at commit 87bdf52 was read against the requirements in a review separate from
the mends, with the Flow control, Patches and banks, Alignment, Offset timing and Sizes and
margins sections in view.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - V1
     - Sizes and margins left out the peak unit's tail and the lag that a late search passes on,
       and so claimed full rate for more changes of the row offset than hold: row offsets 4, 0 and
       -4 over three 32-line frames hold the swath.
     - high
     - The margins are derived from the pass-time bounds with the tail, and the holds that remain
       are stated from bench probes (a hold of about 70 cycles for 4, 0, -4).
     - probes in runs/flow-control-mends.rst; not mended
   * - V2
     - Rule 2's clause for band lines that the current frame does not read could be read as
       raising the limit for every band line, admitting lines that the current frame still reads
       early.
     - medium
     - The clause states the range of lines it admits, ``M - iy`` to ``S - 1 - iy'``, as built.
     - specification text
   * - V3
     - The search-time slack and the bank margin did not follow from the stated bounds (1,600
       cycles left of the patch period instead of 1,348), and the column fit's 663 cycles are
       fewer than its 640 accesses and 32 pair stores on one port.
     - low
     - The search and bank figures are restated from the bounds. The column-fit figure is the
       unit bench's measurement and was not read again.
     - specification text
   * - V4
     - A ``band_sof`` on column 0 with no swath marker starts a patch and sets no flag, so two of
       them within 10 lines can stop the streams, by the specification's own argument.
     - medium
     - Rule 3 frees a bank position once no output line can read its line, so by the argument of
       Flow control these markers no longer stop the streams. The flag is still not set, an error
       input listed as open.
     - not run
   * - V5
     - Frames shorter than a patch at a growth of the row offset by three lines or more stopped
       both streams for good: the stream control held one frame whose output marker was to come,
       which the next swath marker overwrote (its marker and row offset lost), and under the rules
       themselves the band line that the next swath line needs takes the bank position of a line
       that a later output line still reads.
     - high
     - The frames whose output markers are to come are queued, a frame whose marker line is not
       before a later frame's is superseded (Output lines), and rule 3 admits the band line that
       rule 1 holds the swath for; the output lines that pair with the line it replaced read it in
       its place (Flow control).
     - ``shortgrow``

