Flow-control mend: frames shorter than a patch at a growth of the row offset
============================================================================

Where the row offset grew by three lines or more at the marker of a frame shorter than a patch,
both streams stopped for good. The input: CONTROL 0xD and a manual row offset of -4 lines before
the streams start, frames of 32, 5, 2, 32 and 32 lines with both sources always valid, and a row
offset of +4 lines written at swath line 12, so that the frames after the first latch +4 (output
marker lines 40, 45, 47 and 79). On the RTL of commit 845ebe9 the swath took two pixels of line
48 and the band two beats of line 50, and no beat moved again, at LANES 6 and 12. Frames of 6 and
1 lines, and frames of 1 and 1 lines at 0 then +3, stopped the same way.

Cause
-----

Two faults, the second in the specification's own rules.

- The stream control held one frame whose output marker was still to come. The swath marker of
  frame 2 (line 37) came before frame 1's output marker line 40 and overwrote it, and frame 3's
  (line 39) overwrote frame 2. Output lines 40 to 46 kept frame 0's row offset and no marker came
  for frames 1 and 2. Output line 46 was then paired with band line 50, whose bank position rule 3
  held for a line that frame 3's output line 47 reads, while swath line 48, which frame 3's line
  needs, waited for band line 50.
- With frame 1 kept, output line 39 (frame 0, ``iy = -4``) needs band line 43 before swath line 41
  starts. Band line 43 is position 4 of patch 4 and replaces band line 36, position 4 of the
  5-line patch 2 in the same bank, and output line 40 (frame 1, ``iy = +4``) reads line 36. Rule 1
  held swath line 41 for band line 43 and rule 3 held band line 43 until output line 40 had read
  line 36, so neither could go on. The specification stated this case as the one place where the
  streams could stop.

Fix
---

Commit c9a305f, with the model's timing of the replaced position in 679cdfa:

- The frames whose output marker lines are still to come wait in a queue of up to ten, in order,
  with rising marker lines. A frame whose output marker line is at or before that of an earlier
  queued frame supersedes it: the earlier frame gets no output lines and no marker
  (specification, Output lines). Ten frames are queued only for 1-line frames at a row offset of
  +4.
- Rule 2's next-frame pace and rule 3's bound for the next frame read the first queued frame whose
  marker line is still to come.
- Rule 3 admits a band line that rule 1 holds the next swath line for, or an earlier one, whoever
  still reads the line at its bank position. The output lines that pair with the replaced line
  read the line that took its place (output line 40 above reads band line 43 in the overlap
  columns).
- The bank position of the paired band line comes from a 16-entry record of the position that
  each band line took, so a replaced line is read at its own position. An output line reads band
  lines at most nine lines before the newest.

The frame queue and the position record added 25,173 um2 to synthesis (2,379,065 um2 at commit
4e8e664, 2,404,238 um2 at c9a305f, the layout runs' synthesis), and the starting utilization of
the frozen outline rose from 46.24% to 48.71%, at which the layout's global-route stage
overflowed (runs/layout-short-growth.rst). Since commit 3bba1f5 the queue keeps the five low bits
of each marker line, which lies within 16 lines of the swath line, and rebuilds the first three
in full: 2,390,333 um2 and 47.37%. All twelve runs pass on that RTL at 6 and 12 lanes.

Tests
-----

``shortgrow`` (in the ``oddframe`` run, after ``shortframes``) plays the input above and the two
others, then runs of 1-line frames that keep eight and nine frames queued with differing row
offsets and phases, and 1-line frames at a fall that supersede those before them. On the RTL of
commit 845ebe9 it fails at the first short frame's missing marker::

   stitched beat 40960 (line 40, column 0): expected data 0x9f sof 1 eol 0, got data 0x9f sof 0 eol 0
   BENCH FAIL

On the RTL of commit c9a305f it passes at LANES 6 and 12 (``scripts/lanes.sh``), and so do the
other runs of the bench. No other case's expectation changed (``make cases``).

The short-frame probe (``scripts/probes/short_frames.py``, ``offsets`` sweep) plays frames of 32,
``h1``, ``h2`` and 32 lines at row offsets ``iy0``, ``iy`` and ``iy2`` (the second frame on and the
third frame on) of -4, -2, 0, 2 and 4 lines. For frames of 1 to 6 lines (4,500 cases, LANES 6, RTL
of commit c9a305f, model of 679cdfa) it gave 4,440 PASS and 60 FAIL, each of the 60 on the status
read at the end of the case alone (the script calls these STATUS since commit 44e1795), and no
HANG, MARKERS or MODEL. For frames of 1 to 4 lines on the RTL of commit 3bba1f5 (2,000 cases) it
gave 1,960 PASS and 40 such cases. The sweep of the model and RTL before the mend (runs/flow-control-short-frames.rst) could
not be repeated on these cases, since that model stops or refuses a superseded frame.

A STATUS case has every stitched beat right, and the status read at the end of the case counts
one search fewer than the model. All 60 have a first short frame of 2 or 4 lines and a fall to
``iy2`` of -2 or -4, and all 60 pass at LANES 12 (``PROBE_LANES=12``). At six lanes the estimate of
the searches dropped at a fall visits the patches of band lines ``16 n`` to ``16 n + 15`` only, and
a bank's search waits until the estimate has passed its last line. After a frame whose height is
not a multiple of 16 the patches lie off that grid, so each search starts up to 15 lines late, and
the last one has not ended when the case does (frames of 32, 2, 1 and 32 lines at +2 then -4: patch
35 to 50 counted by the model, not yet by the RTL; with one more 32-line frame the same holds for
the next). This timing was built with the estimate (commit a6a4b39) and is not changed here; the
stitched beats do not depend on it, and rule 4 stalls the swath for a late result.

The first offsets sweep, on the model of commit c9a305f, failed where the model read the bank
position of an output line's band line after taking the band lines of the whole swath line
(frames of 1 and 1 lines at +2 then 0: output line 28 differed from the RTL). The model of
679cdfa reads it before; on 720 cases of frames of 1 to 6 lines its stitched beats equal those of
the model before c9a305f wherever that model ran to the end.

Mutants: ``signoff run --only lock,design,bench,coverage,mutants`` on commit c9a305f (the bench
with ``shortgrow`` as a thirteenth run, which the design check refused) left survivor 109, the
shift of the queue's seventh row offset held; ``shortgrow`` then gained the runs of 1-line frames.
On commit 9dff4ed all five checks pass: bench 16 of 16 items, lines 98.89%, branches 97.54%, 29 of
30 mutants caught (1 proved equivalent), 18 of 20 in control logic. The survivors are 0, 94 and 99,
which the test plan answers (two equivalent, one that moves only the cycle of a search result).
On commit 3bba1f5 (five-bit marker lines in the queue) the same five checks pass with the same
figures but lines at 98.89%, and the same survivors.

What was not checked
--------------------

The sweep ran at LANES 6, for frames of up to 6 lines; at LANES 12 only its 60 STATUS cases ran. The queue's tenth entry holds frames
only at a row offset of +4 with phase 0, like the ninth, so no input makes the shift between them
visible. Growths at a frame shorter than a patch with a late band (rather than both sources always
valid) were not probed.
