Flow-control mends: band pace, bank positions, dropped searches, alignment, control sets
======================================================================================

Five faults of ``dss_stream_ctrl`` were driven at the block's ports and mended in commit a4e8bc7.
Each was first reproduced with probe cases written by the reference model's case generator
(``model/make_cases.py`` functions, frames of 32 lines unless stated) into a scratch folder
outside the repository, and run with the project's bench built by Verilator from the RTL of
commit 959b4e7 (before) and a4e8bc7 (after). The bench's own tests for these cases are separate
(test plan); the figures below come from the probes.

Causes and mends
----------------

Band limit falling at a growing row offset. Rule 2's limit ``S - 1 - iy`` was recomputed every
cycle, so when the row offset grew at an output marker it fell below a band line that rule 1 was
already waiting for. With a manual offset of -4 lines changed to 0 at swath line 12 and band line
39 held until swath line 36 had been taken, the run of 959b4e7 stopped (watchdog, no transfer for
60,000 cycles); a4e8bc7 passes. The limit now never falls once the first line has started.

Bank held for a whole patch. A bank was released once output line ``B + 4`` of its old patch had
left. After a partial patch of at most ``4 - iy`` lines that output line is paired with a line of
the next frame's patch, which waited for the same bank. Each bank position is now released by
itself (output line ``L + 4`` of the line ``L`` that it held, and the old patch's search ended or
past that position in its last pass). Where the search of the full patch before a partial patch
of at most ``1 - iy`` lines still needs a swath line that rule 1 holds for the next patch, the
search is dropped. Frames of 32, h, 32 and 32 lines at a constant manual row offset, h from 33
to 47 and iy from -4 to 4: 135 probe runs, all pass on a4e8bc7 (36 lines at -1, 33 lines at 0 and 37
lines at -4 failed on 959b4e7, and on a4e8bc7 the last two drop one search each).

Stray marker in a discarded frame. After a comparison found a stream behind, the discard ended at
any ``*_sof``. A ``band_sof`` with frame number 2 on column 20 of line 5 of a discarded band frame
failed on 959b4e7, and so did the swath case. Both pass on a4e8bc7,
where the discard counts columns from the held marker.

Full rate at a falling row offset. At six lanes a search takes about 14.3 lines. The band line
``B`` that starts it arrives during swath line ``B + 1 + iy`` of the old offset, and the bank is
needed again for band line ``B + 17`` before swath line ``B + 19 + iy'`` of the new one. With the
release by position (position 0 is free once the last pass has read it, about one pass before the
search ends) and band lines that no output line of the old frame reads taken at the new frame's
pace, the probe below keeps full rate for falls up to six lines.

Control set split over a line. The column offset and the frame row offset were registered into
the line plan one cycle before the line start, while correct, feather and enable were taken at
the line start. All are now taken in the plan cycle.

Row-offset changes at six lanes
-------------------------------

Frames of 32 lines, CONTROL 0xD, MANUAL_OFFSET dy = 16 a from the start and 16 b written at swath
line 80 (so frame 3 latches b), both sources always valid, ``stitch_ready`` high; the latency is
that of swath pixels (the bench's band-pixel latency left out in the probe build). Every run
includes the bench's pause of the swath for the write (64 ``ring_clk`` cycles), which sets the
common 2,294 cycles.

.. list-table::
   :header-rows: 1

   * - change of iy (a to b)
     - 959b4e7 latency, throughput
     - a4e8bc7 latency, throughput
   * - any growth, no change, falls of 1 to 3
     - not run
     - 2,294, 0.999
   * - 4 to 0, 0 to -4
     - 2,494, 0.996
     - 2,294, 0.999
   * - 3 to -3, 2 to -4
     - 3,582, 0.989
     - 2,294, 0.999
   * - 4 to -2
     - 3,582, 0.989
     - 2,294, 0.999
   * - 4 to -3, 3 to -4
     - 3,953, 0.987
     - 2,955, 0.993
   * - 4 to -4
     - 4,308, 0.980
     - 3,979, 0.986

All 81 pairs were run on a4e8bc7; on 959b4e7 only the pairs in the table. With automatic
registration and band content 0, 0, +4, 0, 0, 0 lines from the swath (six frames, the workload
scene) a4e8bc7 keeps 2,082 cycles and one pixel a cycle (959b4e7: 3,517 and 0.993); with content
0, 0, +4, -4, 0, 0, a fall from 4 to -4, it reaches 3,978 (959b4e7: 4,308).

Falls over consecutive frames. With the same set-up and the offset written 16 lines before each
marker (a write in every frame, so 2,296 cycles is the common figure), every sequence a, a, b, c,
c with a > b > c and a fall a - c of at least five (50 sequences) was run on a4e8bc7. Only four
exceed 2,296: 4, 0, -4 and 4, 1, -4 and 4, 2, -4 reach 2,365 (a hold of about 70 cycles), and
4, 3, -4 and 4, -3, -4, which contain a fall of seven at one marker, reach 3,166. The sequence
4, 2, 0, -2, -4 keeps 2,296.

Registered band limit (commit 40e0d6a). The first layout of a4e8bc7 (a clean clone of 7c178b3 at
14 threads) reached the clock tree with setup repaired to -0.053 ns against its 1.5 ns margin and
started the global-route repair at -1.345 ns against 0.3 ns, on 43 endpoints, all at
``u_stream/band_limit_q``; it was stopped there. The limit now takes three registered steps and
the rule-3 check of a bank position one. On 40e0d6a the twelve runs and the 135 partial-frame
probes pass, and the row-offset probes move by 3 to 6 cycles: 4 to -4 manual 3,982, 4 to -3 and 3
to -4 2,958, 4 to -2 and 4 to 0 2,294, the sequences 4, 0, -4 2,371 and 4, 3, -4 3,172 (common
figure 2,296), and 4 to -4 automatic 3,983.

What is left
------------

A fall of seven or eight lines at one marker, or of eight over two consecutive frames, still holds
the swath once. The searches of the two patches before
the marker run back to back, the first started late under the high offset, so the second reaches
its last pass about two lines after the new offset needs its bank. The same probes at seven lanes
(12 passes) keep 2,082 cycles for the fall from 4 to -4 and 2,294 for every manual pair tried (4
to -4, 4 to -3, 4 to 0), but seven lanes add about 2,400 cells and 1.4 points of starting
utilization to the frozen outline (45% with a tolerance of one point), so they were not taken.
An earlier start of each search (its first pass before the patch's last band line is in, and
beside the peak unit's tail) gains about 1.4 lines by estimate, not enough for a fall of eight.
