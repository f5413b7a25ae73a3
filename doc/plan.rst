Dunkeld-SSE specification
=========================

Dunkeld-SSE is the swath overlap stitching engine for one sensor seam. It registers the incoming
swath against the overlap band of the previous swath, resamples the incoming swath by the measured
subpixel offset, matches the gain and offset of each overlap column to the previous swath, and
feathers the two swaths together. It is one flat hard block, ``dunkeld_sse``, on sky130hd
(sky130_fd_sc_hd) with eight SRAM macros from sky130_sram_macros, built for 75 MHz at the slow
corner. The requirements are the document "Dunkeld-SSE requirements". The ports and registers
are specified in the interface document, and the review of this plan in the design review
document.

All arithmetic below is fixed to the bit. The reference model in ``model/`` follows it exactly,
and the testbench compares the design with the model pixel for pixel.


Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period in ``func``
     - period in ``shift``
     - drives
   * - ``clk``
     - 13.333 ns
     - 40 ns
     - every stream, unit and macro
   * - ``ring_clk``
     - 40 ns
     - 40 ns
     - the register ring slice

The two clocks are asynchronous. Each has its own active-low reset, ``rst_n`` for ``clk`` and
``ring_rst_n`` for ``ring_clk``, asserted asynchronously and released through a two-flop reset
synchronizer (``dss_reset_sync``) in its own domain, so the logic leaves reset on the second rising
clock edge after the port rises. With ``test_mode`` high the synchronizers are bypassed and scan
controls the resets directly.

The sign-off modes are ``func`` (``scan_en`` = 0, ``test_mode`` = 0) and ``shift`` (``scan_en`` = 1,
``test_mode`` = 1, both clocks at 25 MHz). Uncertainty is 0.4 ns for setup and 0.05 ns for hold in
both modes.


Stream geometry
---------------

Swath lines are 1,024 pixels (columns 0 to 1023) and band lines 64 pixels. Frames are a whole
number of 16-line patches high and follow each other without blanking. The
band covers swath columns 4 to 67 at zero offset, so band column ``c`` lies over swath column
``c + 4``. Columns 4 to 67 are the overlap columns, and ``c`` (0 to 63) is the overlap column
number.

Line indices
~~~~~~~~~~~~

After a core reset both streams are aligned on a common frame (see Alignment). From then on every
accepted swath line has a global index ``S``, counted from 0 at the aligned frame marker, and every
accepted band line a global index ``k`` counted the same way, so that swath line ``S`` and band line
``k = S`` belong to the same line of the same frame. All rules below use global indices. The block
counts columns itself: a line is always 1,024 (swath) or 64 (band) accepted pixels. ``*_eol`` is
checked only (see Errors) and ``*_sof`` is taken only on the first pixel of a line.

Offsets
~~~~~~~

An offset ``(DX, DY)`` is held in 1/16 pixel, each from -64 to +64 (plus or minus 4 pixels). It
states that band pixel ``(c, k)`` lies over swath position ``(c + 4 + DX/16, k + DY/16)``. Each
axis is split into a whole part and a phase::

   ix = DX >> 4        (arithmetic shift, -4 to 4)
   fx = DX & 15        (0 to 15)
   iy = DY >> 4
   fy = DY & 15

The stitched pixel at output column ``X`` of output line ``G`` is the swath resampled at column
``X + ix + fx/16`` and line ``G + fy/16``. The whole-line part ``iy`` moves no pixels. It moves
the output frame marker and chooses the band line that each output line is paired with:
output line ``G`` is paired with band line ``G - iy``.

Output lines
~~~~~~~~~~~~

Output line ``G`` is computed while swath line ``G + 2`` is accepted, because the vertical filter
reads lines ``G - 1`` to ``G + 2``. Every swath line ``S >= 2`` therefore yields output line
``S - 2`` (the last six columns of an output line leave while the first pixels of the next swath
line are accepted). The output frame marker for the frame whose marker the swath carried on line
``F`` is placed on output line ``M = F + 4 + iy_F``, where ``iy_F`` is the row part latched for that
frame (see Offset timing). Output lines before the first marker after a core reset are computed
and discarded, and every output line from that marker on is emitted. ``stitch_sof`` is high on
column 0 of each marker line and ``stitch_eol`` on column 1023 of every line.

A frame is superseded when a later frame's output marker line is at or before its own. It then
has no output lines and no output marker; only a frame of at most eight lines, at a fall of the
row offset, can be superseded. The row offset in force for output line ``G`` is that of the last
frame, not superseded, whose marker line is ``M <= G``. Output lines before the first marker use
the first frame's row offset.

Alignment and frame numbers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both input streams carry a two-bit frame number (``swath_frame``, ``band_frame``), valid with
``*_sof``. After a core reset each stream is accepted and discarded up to its first pixel with
``*_sof`` high, which is then held (not accepted) until the other stream also holds a marker. The
frame numbers are then compared. If they are equal, both markers start line 0 of their streams
(band line 0 is then taken under the flow-control rules). If
``(swath_frame - band_frame) mod 4`` is 1 or 2 the band is behind: the band frame is accepted and
discarded up to its next marker on column 0, counting columns from the marker that it held, and the
comparison is repeated. A ``band_sof`` elsewhere in the discarded frame is ignored. If it is 3 the
swath is behind and its frame is discarded the same way. Only the first marker after a core reset
is taken on any beat, since no column count exists before it. This keeps a core reset near a frame boundary from
pairing the swath with the wrong band frame. After alignment the frame numbers are not compared
again.

Patches and banks
~~~~~~~~~~~~~~~~~

A patch is 16 consecutive band lines of one frame, starting at each frame marker and every 16 lines
after it. Patches are numbered from 0 after alignment, ``P``, and line ``j`` of patch ``P`` goes to
position ``j`` of reference bank ``P mod 2``. The last band line of a patch is ``B``. A frame whose height is not a multiple of
16 ends in a partial patch, which is not searched (its bank is released by the same rule as any
other patch) and sets the frame-height error flag.


Flow control
------------

Every beat follows the valid/ready handshake, and every ready is registered. With both inputs
always valid and the output always ready, the block accepts one swath pixel and emits one stitched
pixel each cycle. The rules below decide when a stream waits. They are stated on line boundaries
and never depend on cycle counts, so the stitched output is a function of the input pixels alone.

1. Swath line ``S`` is not started (its pixel 0 is not accepted) until band line ``S - 2 - iy`` is
   complete in the reference RAM, where ``iy`` is the row offset in force for output line
   ``S - 2``. This applies only where output line ``S - 2`` is emitted.
2. Band line ``k`` is accepted only while ``k`` is at most a limit that rises to ``S - 1 - iy``
   whenever that is larger and never falls once the first swath line after alignment has
   started. ``S`` is the swath line being accepted (the next line, at a line boundary) and ``iy``
   is the row offset in force for output line ``S - 1``. A band line therefore arrives during the
   swath line before the one that needs it, and a band line once admitted stays admitted, so it
   is taken whole. Once the marker of a frame whose output marker line ``M`` is later than ``S - 1``
   has been accepted, band line ``k`` is also accepted while ``M - iy <= k <= S - 1 - iy'``, for
   the first such frame that is not superseded, ``iy'`` being its row offset. No output line before
   ``M`` reads these lines, so they follow that frame's pace.
3. Band line ``k`` at position ``j`` of patch ``P`` replaces line ``L``, position ``j`` of patch
   ``P - 2`` in bank ``P mod 2`` (where a partial patch ``P - 2`` ends before position ``j``,
   ``L`` is still its first line plus ``j``). It is accepted only when no output line can read
   line ``L`` any more, or when rule 1 holds swath line ``S`` for band line ``k`` or a later one,
   and the search of ``P - 2`` has ended, was skipped or was dropped, or is in its last pass and
   has read position ``j``. Output line ``G`` reads its band line in the overlap
   columns of swath line ``G + 2``, so once swath lines up to ``C - 1`` are complete (their last
   pixels accepted), only output lines from ``C - 2`` on read band lines. Under the row offset
   ``iy`` in force for output line ``C - 2`` they read lines from ``C - 2 - iy`` on, and the output
   lines of a frame whose marker the swath carried on line ``F`` read lines from ``F + 4`` on,
   whatever its row offset. Line ``L`` is therefore free when ``L < C - 2 - iy`` and, once the
   marker of a frame whose output marker line is later than ``C - 2`` has been accepted, also
   ``L < F + 4``, ``F`` being the marker line of the first such frame that is not superseded.
4. Swath line ``B + 28`` of a searched patch ``P`` is not started until the search result of
   ``P`` is known, so that the offset applied at that line (see Offset timing) never depends on
   how fast the search ran. The budgets below keep this stall from happening at the planned
   sizes.
5. A swath pixel is accepted only while the output buffer has room for every stitched beat still
   on its way (see Sizes and margins), so a stall of the output stalls the swath.
6. Swath line ``S`` is not started until the column fit has finished output line ``S - 3``.

If rule 1 holds swath line ``S`` for a band line of patch ``P`` that waits under rule 3 for the
search of ``P - 2``, and ``S`` is no later than ``B + 4`` of ``P - 2``, that search is dropped,
because it reads line ``S``. A dropped search leaves the offset unchanged, sets no flag and is not
counted in COUNTS. It still runs to its end, for which rule 4 waits. Only a partial patch
``P - 1`` of at most ``1 - iy`` lines leads to it.

Rule 1 waits for a band line that rule 2 admitted during the swath line before, and an admitted
line stays admitted. When rule 1 holds swath line ``S`` for band line ``k`` or a later one, swath
lines up to ``S - 1`` are complete and ``k <= S - 2 - iy``, and ``L <= k - 2``, because patches
``P - 2`` and ``P - 1`` hold at least one line each. So ``L < C - 2 - iy`` holds with ``C = S``,
and only for a frame whose output marker line ``M`` is later than ``S - 2`` can line ``L`` still
be read, with ``L >= F + 4``. The output lines before ``M`` read band lines up to
``M - 1 - iy = F + 3 + g``, where ``g`` is the growth of the row offset at ``M``, so this needs
``F + 4 <= L <= k - 2 <= F + 1 + g``. It takes a growth of three lines or more at the marker of a
frame shorter than a patch (an error, see below), with patches ``P - 2`` and ``P - 1`` of at most
``g - 1`` lines together. There the output lines that read ``L`` come after the one that needs
``k``, so rule 3 admits ``k`` for rule 1, and the output lines from ``M`` on that pair with line
``L`` read band line ``k`` in its place, the line at the bank position of ``L`` when they are
computed. Rule 3 also waits for the search of ``P - 2``, which needs swath lines up to ``B + 4``
only, and a search that waits for a band line of ``P`` is dropped. Rule 4 waits for a search that needs no swath line beyond ``B + 4``. Rule 6 waits for work
that needs no further input.

Errors
~~~~~~

Each error sets a sticky flag that only a core reset clears, and the block carries on. Beats that
alignment discards set no flag but frame skipped.

.. list-table::
   :header-rows: 1

   * - bit
     - flag
     - set when
   * - 0
     - flat reference
     - a searched patch has a zero reference variance term, so it is not registered
   * - 1
     - no peak
     - the peak score of a searched patch is not positive, so it is not registered
   * - 2
     - swath line length
     - ``swath_eol`` is high on a pixel other than column 1023, or low on column 1023
   * - 3
     - band line length
     - ``band_eol`` is high on a pixel other than column 63, or low on column 63
   * - 4
     - frame height
     - a swath marker arrives a number of lines after the previous one that is not a multiple
       of 16, or ``swath_sof`` or ``band_sof`` is high on a pixel other than column 0 (such a
       marker is ignored)
   * - 5
     - frame skipped
     - alignment discarded a frame of either stream


Offset timing
-------------

The offset in force comes from the automatic registration when control bit ``auto`` is set, and
from the manual offset register otherwise. The manual offset is clamped to -64..64 on each axis
when it is applied.

Registered offsets. The search of patch ``P`` gives a result (see Peak unit). If the patch is
registered, its offset is in force from output line ``B + 28`` on, where ``B`` is the patch's last
band line, until the next registered offset takes over. Before the first registered offset after
a core reset the offset is zero.

Every control bit and the manual offset that apply to output line ``G`` are taken together from
the control set in force in the ``clk`` cycle before pixel 0 of swath line ``G + 2`` is accepted,
under manual and automatic registration alike. This is the set taken for swath line ``G + 2``.

Column part. ``ix`` and ``fx`` for output line ``G`` are those of the offset in force for output
line ``G``.

Row part. ``iy`` and ``fy`` are latched once for each frame, when the swath marker of line ``F`` is
accepted, from the offset in force for output line ``F`` as the set taken for swath line ``F``
gives it: the registered offset when its ``auto`` bit is set, and its manual offset otherwise. They
apply to output lines from that frame's marker line ``M = F + 4 + iy`` until the marker line of the
next frame that is not superseded (see Output lines). Rule 4 of Flow control makes the registered offset for output
line ``F`` known by then.


Correlation
-----------

Search
~~~~~~

The search of patch ``P`` compares the reference pixels ``R(x, y)``, band pixel ``(x, B - 15 + y)``
for ``x`` 0..63 and ``y`` 0..15, with the swath at each of 81 offsets
``o = 9 (dy + 4) + (dx + 4)``, ``dx`` and ``dy`` from -4 to 4. For offset ``o`` the search pixel is
``I(x, y) = swath (x + 4 + dx, B - 15 + y + dy)``. Each offset yields three sums over the 1,024
reference pixels::

   SIR = sum I * R      26 bits, unsigned
   SI  = sum I          18 bits
   SII = sum I * I      26 bits

The reference capture forms, for each patch as its band pixels are written::

   SR  = sum R          18 bits
   SRR = sum R * R      26 bits

The search of patch ``P`` is skipped, and leaves the offset unchanged, when ``P`` is the first
patch after alignment (its margin lines above were never accepted), when ``P`` is a partial patch,
or when control bit ``enable`` was clear in the set taken for swath line ``B - 3``. A search never starts before that pixel is accepted, which is also the earliest start
that its first pass allows at ``dy = -4``.

At sizes whose search takes 14 passes or more, which within the accepted range is six lanes
alone, a search is also dropped when at full rate it would still hold bank position 0 when the
band line that replaces it is needed (see Sizes and margins). Only a fall of the row offset makes
a search that late, so these are called searches dropped at a fall. The decision rests on an
estimate of every search as if the streams ran at full rate, made from line numbers and latched
row offsets only. It is kept in 1/16 line, a line being 1,024 cycles, and visits the patches of
band lines ``16 n`` to ``16 n + 15`` in turn from ``n = 1``, with ``B = 16 n + 15``:

1. The arrival is ``S + 2/16``, where ``S`` is the first swath line at which rule 2 of Flow
   control admits band line ``B``, judged on line numbers as the rule states it.
2. The start ``T`` is the later of the arrival and the end ``E`` of the last search that the
   estimate kept (there is none at first).
3. If ``T < B + 1`` the search is kept and ``E`` becomes ``T + Ts``.
4. Otherwise the search waits for swath line ``B + 1`` (see Passes). Once pixel 0 of that line has
   been accepted, and with ``iy`` the row part latched at the last frame marker up to then, the
   search is dropped when ``T + Tr + 2/16 > B + 19 + min(iy, 0)``, and otherwise kept with ``E``
   becoming ``T + Ts``.

``Ts`` and ``Tr`` are a search's time from its start to its end and to its last read of position
0 at full rate, ``ceil((P C + 169) / 64)`` and ``ceil(((P - 1) C + 70) / 64)`` sixteenths for
``P`` passes of ``C = 1,025 + 3 * LANES`` cycles, so 231 and 213 at six lanes. ``B + 19 + min(iy,
0)`` is the earliest swath line at which rule 1 can need band line ``B + 17``, whatever row offset
a marker on line ``B + 17`` latches, and 2/16 line is kept as a guard for the estimate.

A search dropped at a fall is not run, leaves the offset unchanged, sets no flag and is not counted
in COUNTS. The estimate reads only line numbers and latched row offsets, so the stitched output
does not depend on when beats arrive. Searches of fewer passes (7 to 12 lanes) are never dropped
at a fall, and the estimate and its wait are left out of the logic. After such a fall the stitched
output and COUNTS at six lanes therefore differ from those at larger sizes.

Passes
~~~~~~

``LANES`` lanes work in parallel. The RTL is correct for every value from 6 to 12, and the block
is built with 6, the size whose synthesized cell count lies nearest the planned 37,000 placed
cells (the trial synthesis record in runs/). Pass ``n`` gives lane ``j`` offset
``o = n * LANES + j``, and lanes with ``o > 80`` are idle. A search takes ``ceil(81 / LANES)``
passes. A pass reads the 1,024 reference pixels in raster order, one per cycle, and broadcasts each
to every lane. The offsets of one pass span at most three values of ``dy``, and the sequencer keeps
a sliding window of nine swath pixels (columns ``x`` to ``x + 8``) for each of those rows, with a
second window per row filled ahead for the next reference line. Each lane selects its pixel from
the windows with a select that is fixed for the pass.

The search of patch ``P`` starts when band line ``B`` is in the reference RAM, pixel 0 of swath line
``B - 3`` has been accepted, the peak unit has finished patch ``P - 1``, and the swath lines of its
first pass are in the band RAMs. At sizes that drop searches at a fall, a search that the estimate
of Search starts at ``B + 1`` or later also waits for pixel 0 of swath line ``B + 1`` and for the
decision taken there. At full rate this costs at most the rounding of the estimate, since band
line ``B`` or the end of the search before comes no earlier. Passes run in order, and a pass
starts when the swath lines it reads, up to ``B + dy`` of its last offset, are in. A pass is 1,024
cycles of lane work plus the shift of the lane sums to the partial-sum RAM (``3 * LANES`` cycles)
and at most 32 cycles of window start-up.

The partial-sum RAM holds, for offset ``o``, ``SIR`` at word ``3 o``, ``SI`` at ``3 o + 1`` and
``SII`` at ``3 o + 2``. Once the peak unit has scored offset ``o`` it writes the score over word
``3 o``.


Peak unit
---------

The peak unit reads the sums of each pass while the next pass runs, so that after the last pass
only that pass's offsets, the peak pick and the two parabolas remain. It has one multiplier, an
unsigned 24 by 24 bit product in three pipeline stages, and one serial restoring divider.

For each patch it first forms the reference variance term, exactly::

   VR = 1024 * SRR - SR * SR

For each offset::

   N  = 1024 * SIR - SI * SR          signed, 38 bits
   V  = 1024 * SII - SI * SI          unsigned, 37 bits
   Nh = N >>> 12                      arithmetic shift, signed 26 bits
   Vh = V >> 20                       unsigned 17 bits
   A  = |Nh|                          at most 2^24 - 1 (larger values saturate to it)
   Q  = floor(A * A / Vh)             saturated to 2^31 - 1
   score = -2^31                      if Vh = 0
         = +Q, -Q or 0                by the sign of Nh, otherwise

The score is a 32-bit signed number. The peak is the offset with the greatest score, and ties go
to the lower offset number. Let the peak be at ``(dxp, dyp)``.

The patch is registered unless ``VR = 0`` (flag: flat reference) or the peak score is not greater
than 0 (flag: no peak). The two conditions are checked separately, so a flat reference, whose
scores are all 0 or lowest, sets both flags. A patch that is not registered leaves the offset in
force unchanged.

Parabolic refinement on the x axis uses ``s0``, the peak score, and ``sl`` and ``sr``, the scores at
``(dxp - 1, dyp)`` and ``(dxp + 1, dyp)``. With 35-bit signed arithmetic::

   d  = sl - 2 * s0 + sr
   fx = 0                                   if dxp = -4 or dxp = 4 or d >= 0
      = sign(sr - sl) * floor(8 * |sr - sl| / (-d))   otherwise, then limited to -8..8

The y axis is the same with the scores at ``(dxp, dyp - 1)`` and ``(dxp, dyp + 1)``. The
registered offset is::

   DX = 16 * dxp + fx
   DY = 16 * dyp + fy

which always lies within -64..64. When the result of a search is known, the status takes its
peak score and counts the patch, and a registered patch also sets the last registered offset.

The peak unit's tail after the last pass is at most 12 offsets, the pick and two parabolas, within
1,600 cycles.


Resampler
---------

The resampler applies the separable Catmull-Rom kernel (a = -0.5) at 16 phases. Its coefficients
``C[p][i]`` for phase ``p`` and tap ``i`` are fixed integers summing to 128:

.. list-table::
   :header-rows: 1

   * - p
     - C0
     - C1
     - C2
     - C3
   * - 0
     - 0
     - 128
     - 0
     - 0
   * - 1
     - -4
     - 127
     - 5
     - 0
   * - 2
     - -6
     - 123
     - 12
     - -1
   * - 3
     - -8
     - 118
     - 20
     - -2
   * - 4
     - -9
     - 111
     - 29
     - -3
   * - 5
     - -9
     - 102
     - 39
     - -4
   * - 6
     - -9
     - 93
     - 50
     - -6
   * - 7
     - -9
     - 83
     - 61
     - -7
   * - 8
     - -8
     - 72
     - 72
     - -8
   * - 9
     - -7
     - 61
     - 83
     - -9
   * - 10
     - -6
     - 50
     - 93
     - -9
   * - 11
     - -4
     - 39
     - 102
     - -9
   * - 12
     - -3
     - 29
     - 111
     - -9
   * - 13
     - -2
     - 20
     - 118
     - -8
   * - 14
     - -1
     - 12
     - 123
     - -6
   * - 15
     - 0
     - 5
     - 127
     - -4

Phases 0 to 8 are ``round(128 w_i(p/16))`` of the kernel weights (halves away from zero) with
``C1`` set to make the sum 128, and phase ``p`` above 8 is phase ``16 - p`` reversed.

For output line ``G`` with row phase ``fy`` the column sample at swath column ``u`` is::

   V(u) = (sum over i of C[fy][i] * pix(G - 1 + i, u) + 64) >>> 7       signed, 10 bits

where ``pix(S, u)`` is the swath pixel of line ``S`` at column ``u`` clamped to 0..1023, and line -1
(above the first accepted line after alignment) reads line 0. The resampled pixel at output column
``X`` is::

   H(X) = clamp((sum over i of C[fx][i] * V(X + ix - 1 + i) + 64) >>> 7, 0, 255)

Output column ``X`` therefore needs swath columns up to ``X + 6`` of line ``G + 2``.

Three 1024x8 line RAMs hold swath lines ``S - 3``, ``S - 2`` and ``S - 1`` while line ``S`` is
accepted. Each cycle in which a pixel is accepted, the three RAMs are read at its column on port 1,
and the pixel of the previous column, held one cycle, is written to the RAM of line ``S - 3`` on
port 0, because the macro does not define a read and a write of one word in the same cycle.


Column fit
----------

For each overlap column ``c`` the column fit keeps five sums over the emitted output lines, with
``x`` the resampled pixel ``H(c + 4)`` and ``y`` the band pixel of the paired band line. After each
emitted output line every sum is updated as::

   S = S - (S >> 4) + (v << 4)

with ``v`` equal to 1, ``x``, ``y``, ``x * x`` and ``x * y`` for ``Sn``, ``Sx``, ``Sy``, ``Sxx`` and
``Sxy``. ``Sn`` settles at 256, ``Sx`` and ``Sy`` stay below 2^16 and ``Sxx`` and ``Sxy`` below 2^24.

Emitted output lines are numbered ``L`` from 0 at the first emitted line after a core reset. A
column is solved from its sums just after they are updated for line ``L``, where
``L mod 16 = 12 + (c >> 4)``, so that all 64 columns are solved from lines ``16 m + 12`` to
``16 m + 15``. The solution is::

   sx  = Sx >> 4        sy  = Sy >> 4
   sxx = Sxx >> 8       sxy = Sxy >> 8
   den  = Sn * sxx - sx * sx            signed
   gnum = Sn * sxy - sx * sy            signed
   gain = 256                           if den <= 0
        = 0                             if gnum <= 0 < den
        = min(floor(gnum * 256 / den), 1023)   otherwise
   inv  = floor(2^20 / Sn)
   mx   = (Sx * inv) >> 16              mean of x, in 1/16 level
   my   = (Sy * inv) >> 16
   off  = clamp(my - ((gain * mx) >> 8), -8192, 8191)    in 1/16 level

``gain`` is unsigned with 8 fractional bits and ``off`` signed with 4 fractional bits. Solutions
for lines ``16 m + 12`` to ``16 m + 15`` are held in a pending set and all 64 take effect together
from emitted line ``16 m + 16``. Until the first set takes effect every column has gain 256 and
offset 0. After a core reset the column fit writes zero sums and the unit gain and zero offset to
all its words before the first output line.


Correction and blend
--------------------

For output column ``X`` from 0 to 67, with resampled pixel ``x``, the correction uses the gain and
offset of overlap column ``c = max(X - 4, 0)`` and the band weight ``w``, which is ``64 - c`` for
``X >= 4`` and 64 for ``X < 4``::

   z  = ((gain * x) >> 4) + off                            in 1/16 level
   x1 = 16 x + ((w * (z - 16 x) + 32) >>> 6)              corrected, in 1/16 level

For the overlap columns, with band pixel ``b`` of the paired band line at column ``c``::

   out = clamp((16 w b + (64 - w) x1 + 512) >>> 10, 0, 255)

For columns 0 to 3 ``out = clamp((x1 + 8) >>> 4, 0, 255)``, and columns 68 to 1023 pass ``x``
unchanged. The correction fades out across the overlap with the band weight, so the stitched line
has no step at column 68, and columns 0 to 3 take the full correction of overlap column 0, so it
has none at column 4 either. With control bit ``correct`` clear, ``x1 = 16 x``. With control bit
``feather`` clear, the overlap columns use the same rule as columns 0 to 3 (with ``x1`` formed
with their band weight ``w = 64 - c``).


Resets
------

A core reset (``rst_n``) alone clears every ``clk`` register: the streams, line and patch counters,
the offset in force, the column fit, the status counts and the sticky flags. ``swath_ready``,
``band_ready`` and ``stitch_valid`` are low from the assertion until the reset has ended, so a beat
offered during reset is not taken, and a stitched beat that was waiting for ``stitch_ready`` is
lost. The core control copy returns to its defaults. Until the ring side has sent its control set
again, which it does as soon as it sees the core leave reset, each input takes at most the two beats
that its skid buffer holds, and the core starts processing them only once the set is in force.
The core therefore always starts with the settings that ring reads show. Streams then realign on
their next frame markers (see Alignment). Packets on the ring are not affected. The core sends its
status once its reset has ended, so ring reads of status show the cleared counts and flags.

A ring reset (``ring_rst_n``) alone clears the ring side: its control copy returns to the defaults,
``ring_out_valid`` is low, and a packet in flight is lost. After the reset the ring side sends its
control set (now the defaults) to the core, where it takes effect under the sampling rules of
Offset timing, and the core sends its status again. The pixel streams are not stopped. A packet is
framed only from a rising edge of ``ring_in_valid`` seen after the ring side's reset has ended, so
a packet that is already under way, or that starts in the first cycle after the reset ends, passes
unserved.

A handshake across the domains that is cut by either reset is completed or dropped without a
spurious transfer. The control set that the ring side sends after either reset makes the two
copies agree again.


Testbench cases
---------------

Each test case is a folder ``tests/cases/NAME`` written by the reference model. Every file is read
with ``$readmemh`` and holds one hexadecimal word per line.

.. list-table::
   :header-rows: 1

   * - file
     - word
   * - ``swath.hex``
     - one swath beat: bits 11:10 frame number, 9 eol, 8 sof, 7:0 pixel
   * - ``band.hex``
     - one band beat, the same fields
   * - ``expect.hex``
     - one stitched beat in order: bit 9 eol, 8 sof, 7:0 pixel
   * - ``map.hex``
     - for each emitted output line, two words: the index in ``swath.hex`` of the swath pixel at
       column 0 of the same line, and the index in ``band.hex`` of the paired band line's column 0
       (all ones where the line has no band line)
   * - ``case.hex``
     - the parameters below, one per line
   * - ``holds.hex``
     - the number of held band lines, then three words for each: the index in ``band.hex`` of the
       line's column 0, the index in ``swath.hex`` of a swath beat, and a count of ``clk`` cycles
   * - ``alternate.hex``
     - only in a case with timed writes: the stitched beats of ``expect.hex`` as they are with each
       timed write landing one line later

``case.hex`` holds, in order: the count of swath beats, of band beats, of stitched beats expected
before a core reset (or in all, without one), of stitched beats expected after it; the reset kind
(0 none, 1 core, 2 ring); the index in ``swath.hex`` of the swath beat after which the reset is
asserted; for a core reset the index in ``band.hex`` of the band frame marker on which the band
realigns after it (all ones otherwise); and then the count of control writes followed by three
words for each: the swath line index in ``swath.hex`` (counted from 0 at the first line of the
file) before whose first pixel the write is made, the register address (bits 6:0, with bit 31 set
for a timed write and its release, a signed count of ``clk`` cycles, in bits 23:16) and the 32-bit
value. Control writes before line 0 are made before the streams start. The last four words are the
values that the OFFSET, SCORE, COUNTS and FLAGS registers must read at the end of the case.

The files give the outcome at six lanes. A case in which a size of 7 to 12 lanes keeps a search that
six lanes drop at a fall (Search) also has a folder ``kept`` with that outcome: its own ``case.hex``,
and ``expect.hex`` (with ``alternate.hex`` where the case has timed writes) when the stitched stream
differs. Every other file is the same at every size.

Resets are asserted in mid-traffic, after the stated swath beat has been taken and while a swath
beat, a band beat and a stitched beat are each offered with ready high. The sources keep offering
throughout. A core reset must come
before the swath takes its next frame marker and before the band takes the stated band marker,
with no other band marker in between. The stitched beats before it must match a prefix of the
first expected segment, which the model computes up to those markers, and every beat after it must
match the second segment exactly. A ring reset must come in the line of the stated swath beat, and
pixel 0 of the next line must not be taken until more than 16 ``ring_clk`` cycles after the ring
side has left reset, so that the control defaults apply from that line on. A ring reset loses no
stitched beat, so the case holds a single segment. A control write is made with the swath source
stopped at the start of the stated line, and the bench waits 64 ``ring_clk`` cycles before it
resumes.

A timed write is the last write of its line and is made once the others have landed. The swath
source offers pixel 0 of the line from the ``clk`` edge that lies the release count of cycles
after the ``ring_clk`` edge that takes byte 5 of the packet, so the line may start before or after
the write reaches the core. Each stitched line must then equal the same line of ``expect.hex``
or of ``alternate.hex`` in full. A held band line is not offered until the stated swath beat has
been taken and the stated number of cycles has passed since.


Sizes and margins
-----------------

Search time. A pass is 1,024 cycles of lane work plus at most 32 cycles of window start-up and
``3 * LANES`` cycles of shift-out. At the smallest size, six lanes, a search is 14 passes, at most
14 x (1,024 + 32 + 18) = 15,036 cycles, and the peak unit's tail is at most 12 offsets at about 40
cycles each plus two parabolas, within the 1,348 cycles left of the 16,384-cycle patch period.
The correlation unit bench measured 1,033 to 1,042 cycles a pass at six lanes and 1,052 at nine,
and the peak unit bench a tail of 388 to 499 cycles.

Search window. The earliest start of the search of a patch is swath line ``B - 3`` (at ``iy = -4``
the band line ``B`` arrives then, and the first pass needs line ``B - 4``), and the latest is swath
line ``B + 6`` (at ``iy = 4`` band line ``B`` arrives during swath line ``B + 5``). Sixteen lines
later the search has ended in every case, at swath line ``B + 22`` at the latest. The offset
therefore applies from output line ``B + 28``, which is computed during swath line ``B + 30``, and
rule 4 of Flow control never stalls at the planned sizes.

Band RAMs. A search reads swath lines ``B - 19`` to ``B + 4``. The band RAMs hold 56 lines, so line
``B - 19`` is overwritten by line ``B + 37``, which rule 4 keeps out until the search of ``B`` has
ended.

Reference banks. Patch ``P + 2`` starts at band line ``B + 17`` in the bank of patch ``P``, and
rule 1 needs that line before swath line ``B + 19 + iy'`` starts, ``iy'`` being the row offset of
the output lines that read it. The search of ``P`` reads position 0 for the last time at the start
of its last pass and leaves the array to the next search after the peak unit's tail. A pass takes
about ``1,025 + 3 * LANES`` cycles and the tail about 165 (bench probes), so at six lanes (14
passes) these come 13.3 and 14.4 lines after the search starts, at seven lanes (12 passes) 11.3 and
12.4, and at twelve lanes (7 passes) 6.3 and 7.4. The search starts once band line ``B`` is in and
the peak unit has finished patch ``P - 1``. Band line ``B`` arrives during swath line
``B + 1 + iy``, or during swath line ``B + 1`` when the row offset falls there by five lines or
more, since no output line then reads it. With a constant row offset the search therefore starts
at once, and the band never waits for a bank, with 4.6 lines of margin at six lanes.

A fall of the row offset at a frame marker brings the need forward by as many lines, and the search
of ``P`` can start late behind that of ``P - 1``, which ran under the higher offset. A search that
starts ``L`` lines late, relative to its patch, makes the next one start ``L + n - 16 + S`` lines
late, ``S`` being its own time in lines, if its band line ``B`` comes ``n`` lines earlier relative
to its own patch, and on time if that is not positive. A lag therefore comes only from a fall and
shrinks by ``16 - S`` lines a patch (1.6 at six lanes). For the patch before a marker at which the
row offset falls by ``d`` lines, position 0 is free in time while ``d`` plus the lag of that patch
stays below a bound, 6.2 lines at 14 passes. Each pass fewer raises the bound by about two lines,
since the last read of position 0 comes a pass earlier and the search of the patch before ends a
pass earlier, which takes a line off the lag: 8.2 lines at 13 passes and 10.2 at 12. At six lanes
a fall of seven or eight lines at one marker exceeds the bound, and so can falls that add up to
seven or eight over markers 16 or 32 lines apart. The sizes from 7 to 12 lanes (12 passes or
fewer) stay within it for every sequence of row offsets. No size in the accepted range has 13
passes.

The estimate of Search follows this recurrence on line numbers at six lanes, and drops a search
that it finds late. The array is then free for the next patch earlier, and the dropped patch's
bank waits only for the blend (rule 3). The estimate rounds every time up, and it assumes that a
marker on line ``B + 17``, which comes after the search has started, may latch -4 lines.

At full rate, at every size, for every sequence of row offsets and every frame height, each bank
position 0 comes free before the start of the swath line that needs the band line written there,
so the band never waits for a bank, and the block keeps one pixel a cycle and the latency bound.
At six lanes the margin is at least the estimate's guard of 1/8 line less the error of its full-rate
times, and at seven lanes or more, where no search is dropped, it is at least 2.2 lines.

A line-time model of the searches (the run record of the dropped searches in ``runs/``) makes the
same estimate. Over every sequence of five row offsets in 32-line frames and in 16-line frames and
of four in frames of 32 and 48 lines and in frames of 16, 32, 48 and 64 lines, each after two
frames at zero, it finds a least margin of 0.19 lines at six lanes with the drops (-1.8 without),
and without any drop 2.2 lines at seven lanes and 7.6 at twelve. The bench probes find no hold at
six lanes on the falls listed there, 16-line frames included, with at least 157 cycles between the
last read of a bank position 0 and the swath line that needs its new line, and no hold at 7, 8, 9
and 12 lanes on the falls in 32-line frames that drop a search at six lanes, nor at 12 lanes on
those in 16-line frames. Seven lanes need about 1.4 points more
starting utilization than the frozen outline allows, so the block is built with six.

Column fit. The update of one output line takes 640 accesses to port 0 plus 32 pair stores, and
the solve of its 16 due columns runs beside the updates, 663 cycles in all (unit bench). At one
pixel a cycle the next overlap column 0 comes 960 cycles after the last overlap column, so rule 6
does not stall at full rate.

Latency. A swath pixel at column ``X`` of line ``S`` leaves as the stitched pixel of the same
position after the two lines that the vertical filter needs (2,048 cycles), the six columns that
the horizontal filter looks ahead, and the pipeline: two cycles in the input buffer and the
controller, 13 in the resampler, 11 in the blend and two in the output buffer. The workload run
measures 2,082 cycles against the bound of 2,100.

Output buffer. The stitched beats pass a 32-beat buffer. A swath pixel is accepted only while the
buffer's fill plus the pixels accepted in the last 28 cycles (the 26-cycle latency from acceptance
to the buffer, with margin) stays below 31, so the buffer never overflows when ``stitch_ready``
falls. At full rate the sum is 30, two beats in the buffer and 28 on their way.

Stage timing. At ss, 1.60 V, 100 C the 13.333 ns period leaves about 11.5 ns of logic after 0.4 ns
of uncertainty, 5% derate, clock skew and setup. A full adder or a 4:1 mux costs about 1.2 ns
there, so no stage has more than eight adder or mux levels: each 8 x 8 product takes two stages,
every accumulator and wide adder has a stage of its own, and the peak unit's 24 x 24 multiplier
is three stages. Paths to and from the macros rest on their typical-only timing with a 10% derate
and are estimates.


Test
----

Full scan with eight chains selected by ``scan_en``: chains 0 to 6 on ``clk`` and chain 7 on
``ring_clk``, so that no chain crosses clocks. The scan ports stand in the RTL with ``scan_out``
tied low, and the flow replaces the flops and stitches the chains by location after global
placement. No chain ends on the first stage of a synchronizer. Every clock gate is a
sky130_fd_sc_hd__sdlclkp whose SCE pin is ``scan_en``, so all gated registers shift. The SRAM chip
selects are held off while ``scan_en`` is high.


Floorplan and clocking
----------------------

The core is a rectangle twice as wide as it is high, with the pixel flow from west to east. Its
starting utilization is the standard-cell area at the start of placement (scan flops and taps
included) over the core area less the macro footprints, at 45%. The floorplan stage computes
the outline from the synthesized netlist on every run and prints it beside the frozen one. The
6-lane netlist at RTL freeze (commit 025be67) gave 426,453 um2 of cells, 48,499 um2 more for the
scan twins of 7,746 flops and 1,938,686 um2 of macros, so a core of 2,463.4 by 1,231.7 um at
45%. The outline was frozen at that core height and snapped to 453 rows and whole sites.

.. list-table::
   :header-rows: 1

   * - outline
     - width (um)
     - height (um)
     - area (um2)
   * - die
     - 2,484.46
     - 1,253.92
     - 3,115,314
   * - core
     - 2,464.22
     - 1,232.16
     - 3,036,313
   * - core less macro footprints
     -
     -
     - 1,097,627

The standard-cell area at the start of placement is 491,937 um2 with 13,575 taps, 44.8% of the
core less the macro footprints (check_floorplan.tcl on the globally placed database).

The macros stand in two rows flush with the north and south core edges, and the logic lies in the
central band between the rows (290 to 420 um high) and in the channels between macros.

.. list-table::
   :header-rows: 1

   * - row
     - west to east
     - orientation
   * - north
     - ``u_band_ram0``, ``u_psum_ram``, ``u_line_ram0``, ``u_fit_ram``
     - R0
   * - south
     - ``u_band_ram1``, ``u_ref_ram``, ``u_line_ram1``, ``u_line_ram2``
     - MX, so that port 0 data pins face the central band

The rows are 2,431 um (north) and 2,407 um (south) of macros, gaps and channels against a core
width of 2,464 um, so no macro needs turning at this outline. Macros whose port 1 is read (the
line RAMs and the fit RAM) keep a 20.9 um gap to the core edge, room for the routes and the read
registers of their port 1 pins on the north and east edges. The channels between macros have
rows only in a strip of 10 um beside each face, and only over the spans of that face's pins, so
they hold only the registers and drivers of their macros' pins. The west stream pins lie on the
central band, the stitched stream on the east edge, the ring on the north edge at a channel mouth,
and ``clk``, ``rst_n`` and the test ports on the south edge at the mouth of the channel between
``u_ref_ram`` and ``u_line_ram1``.

The power grid has met1 rails under the cell rows, met4 vertical straps and met5 horizontal
straps, with met5 straps over the macros joined to their met4 supply pins. Signals use met1 to
met4.

The core clock tree drives every ``clk`` register, clock gate and macro clock pin; the macros'
clock pins join the register tree, not a tree of their own. The ring clock has its own small tree
from the north edge.
