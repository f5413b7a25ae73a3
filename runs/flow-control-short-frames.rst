Flow-control mend: bank positions after frames shorter than a patch
===================================================================

Two consecutive frames shorter than a patch stopped both streams for good. The bench reproduces
it in the ``shortframes`` case, which the ``oddframe`` run plays after a core reset: CONTROL 0xD
and a manual row offset of -4 lines before the streams start, frames of 32, 4, 4, 32 and 32
lines with both sources always valid, then pairs of 3 and 4 lines at -3, 4 and 5 at -4 and 2 and
2 at -4, each followed by frames of 32 lines. On the RTL of commit 56f5bbf the run stopped in the
first pair, at LANES 6 and 12 alike::

   watchdog: no transfer for 60000 cycles at cycle 233360 while the swath source stopping
   before line 88 for a control write (swath 38914 of 256000, band 2562 of 16128, ...)

Cause
-----

Band line 40 is position 0 of patch 4 in bank 0 and replaces line 32, position 0 of patch 2 (the
first four-line frame). Rule 3 released a position only once output line ``L + 4`` was complete,
when swath line ``L + 7`` started, a bound that covers any row offset a later frame might latch.
Swath line 38 computes output line 36, which is paired with band line 40 at ``iy = -4``, so rule 1
held line 38 for the band line that waited for swath line 39. Whenever patches ``P - 2`` and
``P - 1`` together hold at most ``5 - iy`` lines the band line of ``P`` is needed before that
bound.

Fix
---

Output line ``G`` reads its band line in the overlap columns of swath line ``G + 2`` (the blend
fetches it from the line start, at most four words ahead, with the first claim on the reference
RAM). The output lines of a frame whose marker came on swath line ``F`` are paired from band line
``F + 4`` on, whatever row offset it latches, since its marker line is ``F + 4 + iy``. A position
is now free once no output line can read its line: with swath lines up to ``C - 1`` complete, the
line lies below ``C - 2 - iy`` (``iy`` in force for output line ``C - 2``) and, while a next frame
is known whose marker line is later than ``C - 2``, below its ``F + 4`` (specification, Flow
control, rule 3).

Commit b84a640 built this bound from the last swath line started and kept output line ``G``
complete at the start of swath line ``G + 3``. That still hung frames of 2 and 2 lines after a
fall of the row offset from -1 to -4 lines, because output line ``M - 1`` reads the line that the
band line for output line ``M`` replaces, and the swath line that completes ``M - 1`` is the one
that waits. Commit de1b2e5 counts output line ``G`` done with its band line once swath line
``G + 2`` is complete. The deadlock argument of Flow control then holds for every frame height
except a growth of the row offset by three lines or more at the marker of a frame shorter than a
patch, where the output lines that read line ``L`` follow the one that needs band line ``k``.
The model applies the same rule (with the earliest frame whose marker is to come, commit
9ca74eb), and ``make cases`` rewrote none of the existing cases.

The bounds are formed from the count of complete swath lines (``sw_line``), the row offset in force
and the pending frame, registered, and compared in 8 bits, since the line that a position holds lies
within 64 lines of each. The rule-3 check stays registered for one cycle. In an isolated synthesis
of ``dss_stream_ctrl`` (Yosys and abc with the ss library at 1.60 V and 100 C, no buffering or
sizing, ideal clock) the data of the check's register arrives at 10.92 ns against 18.22 ns on the
RTL of 56f5bbf, the new bound registers at 9.55 ns at most, and the module's cell area falls from
43,631 to 42,419 um2. These are estimates until a layout of the mended RTL.

The search drop stays. It serves a search of ``P - 2`` that still needs swath line ``S`` at most
``B + 4``, which the release of bank positions does not change. With ``drop_now`` held low in a
copy of the RTL the ``oddframe`` run stopped for good at swath line 111 (watchdog), in the third
frame, whose partial patch of 5 lines follows a full one at ``iy = -4``.

Results
-------

Bench figures are from Verilator builds of the project's bench (``scripts/probes/bench_build.sh``)
with both RTLs, and from ``signoff run signoff/dunkeld_sse.toml -j 2 --only lock,design,bench``.
The probe cases are frames of 32, h1, h2 and 32 lines at a constant manual row offset
(``scripts/probes/short_frames.py``), run at LANES 6 with the bench built to report a wrong
``stitch_sof`` instead of failing on it.

.. list-table::
   :header-rows: 1

   * - check
     - 56f5bbf
     - de1b2e5
   * - twelve bench runs, LANES 6 and 12
     - eleven pass; ``oddframe`` stops at swath line 38 of ``shortframes`` (watchdog)
     - all pass, every cycle count but ``oddframe`` unchanged (391,082 at LANES 6, 380,388 at
       LANES 12)
   * - sign-off ``lock,design,bench``
     - not run
     - lock, design and bench PASS (``SIGNOFF PARTIAL``), 27.7 s of simulation
   * - ``make model-check``, ``make fourstate``
     - not run
     - all model checks passed, ``FOURSTATE PASS``
   * - 4 and 4 at -4, 3 and 4 at -3, 4 and 5 at -4
     - HANG
     - PASS
   * - 2 and 2 at 0 and at +1
     - HANG
     - every pixel right, both output markers of the short frames missing
   * - 5 and 5 at -4, 4 and 4 at -2
     - PASS
     - PASS
   * - sweep, h1 and h2 from 1 to 15, iy from -4 to 4 (2,025 cases)
     - 120 HANG, 972 MARKERS, 933 PASS
     - 1,065 MARKERS, 960 PASS, no HANG or FAIL

On 56f5bbf a case hangs exactly when ``h1 + h2 <= 5 - iy`` (120 cases). On de1b2e5 no case hangs or
fails: 27 of those 120 pass, and 93 end with every pixel right but output markers missing. Markers
are missing, on both RTLs, exactly where ``h1`` or ``h2`` is less than ``6 + iy``. The stream
control holds one frame whose output marker is still to come, and the next frame's marker replaces
it, so that frame's output marker is never placed; this is not mended here (README, Status). The
model stops in none of the 2,025 cases. A further 288 cases with a fall of the row offset at the
first short frame (``h1`` and ``h2`` of 2, 3, 4, 5, 6 and 8 lines, from ``iy0`` of -3 to 4 down to
-4) all pass on de1b2e5. At LANES 12 the sweep of ``h1`` and ``h2`` from 1 to 8 (576 cases) gives
140 PASS and 436 MARKERS on de1b2e5, by the same rule, and no HANG or FAIL.

With a change of the row offset at the first short frame (``iy0`` in the first frame, ``iy`` from
the second on) the lost output marker decides most outcomes on the mended RTL. Where the
specification's rules stop the streams (a growth of seven or eight lines), the model stops and no
case can be written.

.. list-table::
   :header-rows: 1

   * - frames, ``iy0`` to ``iy``
     - 56f5bbf
     - de1b2e5
   * - 2 and 2, from -1, -2 or -3 to -4
     - HANG
     - PASS
   * - 4 and 4 or 2 and 2, -4 to 0; 2 and 2 or 3 and 3, -4 to -2; 4 and 4, -4 to 4
     - HANG
     - FAIL at the first short frame's marker line, paired under the old row offset
   * - 8 and 8, -4 to 4
     - FAIL the same way
     - FAIL the same way
   * - 12 and 2, -4 to 4
     - one output marker missing
     - one output marker missing
   * - 10 and 10, 16 and 16, -4 to 4
     - PASS
     - PASS
   * - 5 and 2, 6 and 1, -4 to 4
     - not run
     - the model stops at swath line 41

What was not checked
--------------------

No synthesis or layout of the whole block was run on the mended RTL, and neither were the
coverage, mutant and gate-level checks of sign-off. The sweep before the mend ran at LANES 6 only,
and at LANES 12 the mended RTL was swept for frames of up to 8 lines. The full-rate probes of
falls of the row offset (flow-control-mends) were not repeated; ``rowstep`` still judges a fall
of five lines at full rate. Growths of the row offset at short frames were probed in the few cases
above, and each ends at the lost output marker or, where the specification's rules stop, in the
model. A fall at a short frame can put the next frame's output marker before that of the short
frame, which the specification does not define and the model refuses; no probe tried it.
