Searches dropped at a fall of the row offset
============================================

At six lanes the block lost full rate and the 2,100-cycle latency once after a fall of the row
offset by seven or eight lines at one frame marker, or by eight over two markers 32 lines apart.
Commit 88c4361 adds the failing input to the bench, and commits ac51b5f and 56ad22e mend it by
dropping the search of the last patch before such a marker.

Cause
-----

The bench's ``rowstep`` run on the RTL of 56f5bbf, with the case ``rowfall`` (automatic
registration, 32-line frames of noise content whose band lies 0, 0, +4, -4, 0 and 0 lines from the
swath, so frame 4 latches +4 lines and frame 5, at line 160, -4):

::

   next case rowfall: 194560 swath beats, 12288 band beats, 188410 stitched beats
   swath beat 178178 (line 174, column 2) of case rowfall was held at cycle 309870 with the
   sources always valid and stitch_ready high
   BENCH FAIL

A probe copy of the same bench, which counts held cycles instead of failing and prints the search
requests, shows the chain (cycles from the start of the case, swath line and column when each event
came):

::

   151705 begin last 143 sw_line 148 col 75
   166310 done bank 0 sw_line 162 col 344
   166476 begin last 159 sw_line 162 col 510
   180086 band line 176 sw_line 174 col 0
   181081 done bank 1 sw_line 174 col 926
   PROBE held 1901 first_at_line 174 late_beats 2056 swath_latency_max 3983

The search of patch 143 (its last band line) started at line 148, paced by +4 lines, and its array
was busy until line 162. Band line 159 arrived at line 160 under the next frame's pace, so the
search of patch 159 waited 2.5 lines for the array. A search takes 14,605 cycles from its start to
the end of its last pass at six lanes, and the peak unit's tail 165 more, so the last pass of patch
159 began at line 174. Band line 176, position 0 of the next patch but one in the same bank, is read
by output line 172 under -4 lines and had to be in before swath line 174 started. Rule 3 held the
band until the last pass had read position 0, and rule 1 held the swath for 1,901 cycles.

This is a limit of the array, not of the schedule. The two searches before the marker need 14.4
lines and 13.3 lines (to the last read of position 0) after band line 143 arrives at line 148, and
the new offset needs the bank at line 174, 26 lines later. Band line 143 cannot come earlier without
holding band pixels longer than the latency bound. An earlier first pass and a pass beside the peak
unit's tail would gain about 1.1 lines together by estimate, short of the 1.8 lines missing. Seven
lanes keep full rate (the flow-control record) but do not fit the frozen outline.

Fix
---

At the marker of line ``F``, the search of the patch whose last band line is ``F - 1`` is dropped
when the row part latched there lies at least 7 lines below that of the marker before, or 8 lines
below that of the marker two before and at least 4 below that of the marker before, which lies at
most 32 lines before ``F``. Both need a row offset of zero or above before ``F``, and under such an
offset a search now also waits for pixel 0 of swath line ``B + 1``, so the marker always decides
before the search could start. At full rate that line has started before band line ``B`` is in, so
the wait costs nothing there. The dropped search is requested as a skipped one: it gives no result,
is not counted in COUNTS, and frees its bank as soon as the peak unit has finished the patch before.
The rule uses line numbers and latched row parts only, so the model (``model/dss_model.py``,
``latch_frame``) drops the same searches and the stitched output stays a function of the input
pixels.

In ``dss_stream_ctrl`` the rule adds the row parts of the last two markers, a six-bit count of the
lines since the last marker, the dropped patch's last line, and two registered flags for each bank,
37 flip-flops in the RTL. The specification states the rule in Search, the wait in Passes, and the
bound in Sizes and margins: the bank is free in time while the fall at a marker plus the lag of the
patch before it stays below 6.2 lines.

The bench's ``rowstep`` run goes on to ``rowfall`` and to ``rowfalls``, which has a fall from +3 to
-4 lines at line 96 and falls over +4, 0 and -4 lines at lines 128, 160 and 192. In ``rowfalls``
the two dropped patches show the swath one column further on, so a search of either that ran would
change the column offset of 16 output lines. The existing case ``extremes`` already had a manual
fall from +4 to -4 lines at line 96, which was not judged for full rate. Its search of patch 95 is
now dropped, and its expected COUNTS falls from 6 to 5 searched. No other case changed.

Results
-------

Probes (``scripts/probes/row_offsets.py``): a copy of the bench built by Verilator at LANES 6, the
built size, on cases that the model's case generator writes, 32-line frames of noise content whose
band is shifted by whole lines per frame. The band of the first three frames lies ``a`` lines away,
so frames 2 to 4 latch ``a``, and the later frames latch the next offsets in turn. The cases for
56f5bbf come from its own model, without drops. Held cycles are the swath's cycles with
``swath_valid`` high and ``swath_ready`` low after its first line, latency the largest of a swath
pixel, and the margin the least time between the last read of a bank position 0 by a search and the
start of the swath line that needs the band line written there.

.. list-table::
   :header-rows: 1

   * - input
     - 56f5bbf: held, latency
     - 56ad22e: held, latency
   * - ``rowfall`` (+4 to -4 lines, automatic)
     - 1,901, 3,983 (2,056 beats over 2,100)
     - 0, 2,082
   * - +3 to -4 lines
     - 872, 2,954
     - 0, 2,082
   * - +4 to -3 lines
     - 877, 2,959
     - 0, 2,082
   * - +4 to -4 lines
     - 1,896, 3,978
     - 0, 2,082
   * - +4, 0, -4 lines over two 32-line frames
     - 282, 2,364
     - 0, 2,082
   * - ``rowfalls`` (+3 to -4, then +4, 0, -4)
     - 1,154, 2,954
     - 0, 2,082
   * - the other 78 of the 81 pairs of row offsets
     - 0, 2,082
     - 0, 2,082 (least margin 152 cycles, falls of six lines)
   * - sequences of three row offsets, each at most the one before, over two 32-line frames
     - the 25 that fall by seven lines or more: 11 held, 278 to 1,896 cycles
     - all 165: none held, 2,082, least margin 152 cycles; 11 drop a search

The bench itself, on 56ad22e: ``signoff run signoff/dunkeld_sse.toml -j 2 --only lock,design,bench
--out build/signoff/bench`` ends ``PASS bench 16 of 16 items passed``, with the run ``rowstep`` at
554,148 cycles (131,177 before, since it now plays three cases) and ``extremes`` at 168,792
(170,472). The other ten runs end on the same cycle as before, so the new wait of a search costs
them nothing. The twelve runs took 28.6 s of simulation. The bench built with LANES 9 and 12 passes
``rowstep``, ``workload``, ``flat``, ``extremes``, ``iydrop`` and ``oddframe``. On 56f5bbf the run
``rowstep`` fails at line 174 of ``rowfall``, and with ``rowfalls`` alone at line 110, as the commit
of the test records. The same pairs and sequences on ac51b5f, before the change of 56ad22e, gave the
same figures. The model check passes. Generic synthesis of ``dss_stream_ctrl`` by Yosys gives 4,831
cells against 4,383 before, with 33 more flip-flops.

A line-time model of the searches (``scripts/probes/search_lag.py``), fitted to the probes (14,771
cycles from one search start to the next, 13,629 to the release of position 0 with its new line
written), reproduces the holds above and the least margin within 50 cycles. Over every sequence of
five row offsets in 32-line frames (59,049), and of four in frames of 32 and 48 lines (104,976), it
finds no hold with the drops, no drop that a sequence did without, and a least margin of 0.19 lines
(a single fall of six).

Coverage and mutants
--------------------

``signoff run signoff/dunkeld_sse.toml -j 2 --only lock,design,bench,coverage,mutants --out
build/signoff/function`` on 56ad22e passes every check: lines 98.772% and branches 97.261%, with
nothing of the new logic uncovered; 29 of 30 mutants caught and 18 of 20 in control logic, with
the three survivors of the test plan (``dss_corr_fetch`` twice, ``dss_peak`` once). A mutant of the
new marker count (``frame_count``) is caught by ``rowstep``. The four-state simulation (``make
fourstate``) passes.

Not checked
-----------

Gate-level simulation was not run on this commit, nor synthesis by the flow, placement or timing of
the added logic. Of frames longer than 32 lines the RTL probes ran six inputs only (falls from +4 to
-4, -3 and -2 lines and over +4, 0 or +2 and -4 in 48-line frames, and +4 to -4 in 64-line frames,
none held); the rest rests on the line-time model. No run was made to hold the swath at the start of
line ``B + 1`` while band line ``B`` is in, where the new wait delays a search; whether the random
gaps of the ``stalls`` run reach it was not read. The rule was not given to an independent review.

Searches kept at seven lanes or more
------------------------------------

The drop above was built at every size, although only six lanes need it. At 9 or 12 lanes it
dropped searches that the array had time for, so those sizes lost a registration at each such fall.
Commit 0ce4c4d builds the drop, and the wait of a search for the swath line after its patch, only
where a search takes 14 passes or more. Within the accepted range that is six lanes alone.

The threshold comes from the line-time model (``scripts/probes/search_lag.py``, which now takes the
lane count and sets a pass to 1,025 + 3 LANES cycles). Without any drop its least margin over the
164,025 sequences of row offsets is:

.. list-table::
   :header-rows: 1

   * - size
     - search, to the release of position 0 (lines)
     - least margin without drops (lines)
   * - 6 lanes, 14 passes
     - 14.43, 13.31
     - -1.808 (+4 to -4); 0.192 with the drops
   * - 13 passes (no lane count in the range)
     - 13.44, 12.33
     - 0.156
   * - 7 lanes, 12 passes
     - 12.42, 11.31
     - 2.199
   * - 8 lanes, 11 passes
     - 11.43, 10.31
     - 3.614
   * - 9 lanes, 9 passes
     - 9.41, 8.29
     - 5.640
   * - 12 lanes, 7 passes
     - 7.42, 6.29
     - 7.642

Each pass fewer adds about two lines, one because the last read of position 0 comes earlier and
one because the search of the patch before ends earlier. A search of 13 passes would keep full rate
by 0.16 lines in the model, so the drop is built from 14 passes. ``dss_stream_ctrl`` takes
``LANES`` and puts the rule in a generate block, so that from seven lanes on it and its 37
flip-flops are absent. The model drops the same searches at the same sizes
(``FALL_DROP_PASSES``).

The expected outputs of the cases that drop a search now depend on the size. ``make cases``
writes the outcome at six lanes as before and, where the model at seven lanes or more gives
another status or stream, a folder ``kept`` with ``case.hex`` and, for a different stream,
``expect.hex``. The bench reads the lane count from ``+lanes`` (6 when absent) and reads ``kept``
below 14 passes. ``scripts/lanes.sh`` passes the count and ``make lanes`` runs ``rowstep`` and
``extremes`` too. Three cases have ``kept``:

.. list-table::
   :header-rows: 1

   * - case
     - COUNTS searched, 6 lanes
     - 7 to 12 lanes
     - stitched stream
   * - ``extremes``
     - 5
     - 6
     - same
   * - ``rowfall``
     - 9
     - 10
     - same (the kept search finds the offset in force)
   * - ``rowfalls``
     - 10
     - 12
     - differs, since both kept searches find the swath a column further on

Before commit 0ce4c4d every size gave the six-lane figures, and the bench at 9 and 12 lanes passed
against them.

Results at each size
~~~~~~~~~~~~~~~~~~~~

Bench probes (``scripts/probes/row_offsets.py``) on commit 0ce4c4d, on the four falls that drop a
search at six lanes. Each cell gives the searches dropped, the swath's held cycles and the least
margin between the last read of a bank position 0 and the start of the swath line that needs its
new line. Every run held nothing, kept the latency at 2,082 cycles and ended ``BENCH PASS``
against the model's outcome for its size, COUNTS included.

.. list-table::
   :header-rows: 1

   * - latched row offsets
     - 6 lanes
     - 7 lanes
     - 8 lanes
     - 9 lanes
     - 12 lanes
   * - +4 to -4
     - patch 159, 0, 587
     - none, 0, 2,166
     - none, 0, 3,390
     - none, 0, 5,462
     - none, 0, 7,510
   * - +3 to -4
     - patch 159, 0, 1,611
     - none, 0, 2,440
     - none, 0, 3,455
     - none, 0, 5,527
     - none, 0, 7,575
   * - +4 to -3
     - patch 159, 0, 1,611
     - none, 0, 2,440
     - none, 0, 3,455
     - none, 0, 5,527
     - none, 0, 7,575
   * - +4, 0, -4
     - patch 191, 0, 587
     - none, 0, 2,638
     - none, 0, 3,653
     - none, 0, 5,725
     - none, 0, 7,773

At six lanes the searches dropped are those of the table above (patches 159 and 191), and the
bench on commit 0ce4c4d is unchanged: ``signoff run signoff/dunkeld_sse.toml -j 2 --only
lock,design,bench --out build/signoff/bench`` ends ``PASS bench 16 of 16 items passed``, with
``rowstep`` at 554,148 cycles and ``extremes`` at 168,792, as on 56ad22e. With coverage and mutants
(``--out build/signoff/function``) every check passes: lines 98.772% and branches 97.261%, 29 of 30
mutants caught and 18 of 20 in control logic, with the same three survivors (``dss_corr_fetch``
twice, ``dss_peak`` once).

``make lanes`` (``scripts/lanes.sh`` at 6 and at 12 lanes with ``rowstep``, ``extremes``,
``workload`` and ``flat``) passes all eight runs, with ``rowstep`` at 554,148 cycles and
``extremes`` at 168,792 at both sizes. The searches that 12 lanes keep show in the status: the
12-lane copy run against the six-lane files (``+lanes=6``) fails on it,

::

   status at the end of the case: OFFSET 0x00004040 SCORE 0x03fb577f COUNTS 0x00040006
   FLAGS 0x00000000, expected 0x00004040 0x03fb577f 0x00040005 0x00000000
   status at the end of case rowfall: OFFSET 0x00000000 SCORE 0x0e1166c5 COUNTS 0x0006000a
   FLAGS 0x00000000, expected 0x00000000 0x0e1166c5 0x00060009 0x00000000

and the six-lane copy run against ``kept`` (``+lanes=12``) fails on ``extremes`` the other way
(COUNTS 0x00040005, expected 0x00040006).

Generic synthesis of ``dss_stream_ctrl`` by Yosys (``synth``, ``chparam -set LANES``) gives 4,826
cells with 980 flip-flops at six lanes and 4,385 cells with 947 at twelve, so the rule's logic is
absent there (4,383 cells before the drop was added). The model check (``make model-check``) and the
four-state simulation (``make fourstate``) pass.

Not checked
~~~~~~~~~~~

The threshold rests on the line-time model and on the probes of the table. No size in the range has
13 passes, and the model's 0.16 lines for it was not probed. Only 6 and 12 lanes ran the whole
of ``rowstep`` and ``extremes``; 7, 8 and 9 lanes ran the four probes alone, and no run at 10 or 11
lanes was made. Gate-level simulation, synthesis by the flow and timing were not run on this
commit, and the stall runs at 12 lanes (``stalls``, ``band_timing``) were not made.

Falls over 16-line frames
-------------------------

The rule above was derived for frames of 32 lines or more. Frames of 16 lines are legal, and
there two falls at markers 16 lines apart add up to seven or eight lines without a fall of eight
over two markers 32 lines apart. Over every sequence of five row offsets in 16-line frames (the
last frame 16 or 32 lines) after two 32-line frames at zero, the line-time model found a negative
margin in 3,726 of 118,098 sequences, the least -0.81 lines at offsets 0, 0, -4, -4, +3, -1, -4
and -4 in frames of 32, 32, 16, 16, 16, 16, 16 and 32 lines, where the rule dropped nothing.
Commit a7c68dd adds that input to the bench as the case ``shortfalls``, which ``rowstep`` plays
after ``rowfalls``. On the RTL of cf6ba3e:

::

   next case shortfalls: 178176 swath beats, 11264 band beats, 172026 stitched beats
   swath beat 145410 (line 142, column 2) of case shortfalls was held at cycle 700073 with the
   sources always valid and stitch_ready high
   BENCH FAIL

The probe gives 872 held cycles from line 142 and a largest swath latency of 2,954 cycles. The
search of patch 111 starts at line 115 under +3 lines, and that of patch 127 waits for the array
until line 129.5 (line-time model). Its last read of position 0 then comes 0.8 lines after swath
line 142 has to start for band line 144 under -4 lines.

Fix
~~~

Commit a6a4b39 replaces the rule by an estimate of every search at full rate, on line numbers and
latched row offsets in 1/16 line (specification, Search). It follows the recurrence of the
line-time model. For each patch of lines ``16 n`` to ``16 n + 15`` it takes the swath line at which
rule 2 admits band line ``B``, the end of the last search that it kept, and the search and
release times at the built size, rounded up. A search that it starts after line ``B + 1`` waits
for that line and is dropped there when position 0 would come free less than 1/8 line before the
earliest line that can need band line ``B + 17``. That line assumes that a marker on line
``B + 17``, which comes after the search has started, latches -4, so the estimate needs no case
analysis of frame heights. The model (``estimate_searches``) and ``scripts/probes/search_lag.py``
make the same estimate.

In ``dss_stream_ctrl`` the estimate replaces the rule in the generate block built from 14 passes:
a two-bit state, the patch number, start and end times of 12 bits (eight bits of line number and
four of fraction), registered rule-2 bounds of eight bits, the latched row part, and the drop flag
and line as before. Every comparison is a difference of eight, twelve or sixteen bits between
registers. The rule-2 bounds leave out the band's own progress, which the band limit reads, so
that the arrival is a line number. A bank's search now waits until the estimate has passed its
patch, which replaces the wait for line ``B + 1`` under a row offset of zero or above. Commit
e077789 reuses the registered pace limits of rule 2, with no change of function. Commit 6f4cf61
clears the drop flag also when the estimate keeps a patch early. Before it, a drop could stay set
under a negative row offset, where every search is kept early, until the 16-bit line numbers
wrapped and a later patch with the same last line matched it.

Generic synthesis of ``dss_stream_ctrl`` by Yosys (``synth``, ``chparam -set LANES``):

.. list-table::
   :header-rows: 1

   * - RTL
     - 6 lanes: cells, flip-flops
     - 12 lanes: cells, flip-flops
   * - cf6ba3e (rule on falls)
     - 4,840, 973
     - 4,373, 924
   * - a6a4b39 (estimate)
     - 5,065, 1,021
     - 4,374, 924
   * - e077789
     - 5,071, 1,021
     - 4,369, 924
   * - 6f4cf61
     - 5,106, 1,021
     - 4,369, 924

At twelve lanes ``equiv_make``, ``equiv_simple`` and ``equiv_induct`` in Yosys prove the stream
control of a6a4b39, e077789 and 6f4cf61 equivalent to that of cf6ba3e (1,617 of 1,617 points),
so nothing changes there.

Results
~~~~~~~

The line-time model, at six lanes with the estimate and without any drop, and at 7 and 12 lanes
and 13 passes, where nothing is dropped (least margin in lines, after two 32-line frames at zero):

.. list-table::
   :header-rows: 1

   * - sequences
     - 6 lanes
     - 6 lanes, no drop
     - 13 passes
     - 7 lanes
     - 12 lanes
   * - five offsets in 32-line frames (59,049)
     - 0.192; 9,216 drop 9,477 searches
     - -1.808
     - 0.229
     - 2.199
     - 7.642
   * - four offsets in frames of 32 and 48 lines (104,976)
     - 0.192; 11,952 drop 12,096
     - -1.808
     - 0.229
     - 2.199
     - 7.642
   * - five offsets in 16-line frames, the last 16 or 32 lines (118,098)
     - 0.192; 8,640 drop 8,640
     - -1.808
     - 0.229
     - 2.199
     - 7.642
   * - four offsets in frames of 16, 32, 48 and 64 lines, three frames of any of these
       heights then two of 32 (419,904)
     - 0.192; 40,668 drop 40,992
     - -1.808
     - 0.229
     - 2.199
     - 7.642

No sequence holds at any size. A drop that could have run is one whose search, kept alone, leaves
the sequence's margin at zero or above. There are none in the sets with a 32-line last frame. In
the 16-line set there are 1,512, all the search of patch 127 where the sequence ends at line 144,
so that the need of band line 144 is not measured. With one more frame at the last offset each of
them is needed. The margin at 13 passes is higher than the 0.16 lines of the run above, since
without the estimate no search waits for line ``B + 1``.

Probes (``scripts/probes/row_offsets.py``, which now takes the row offset that each frame latches
and the frame heights and shifts the band of the patch that each marker latches) at six lanes, on
the failing input, four more that the earlier rule held, the closest inputs of the sweeps and the
falls of the table above. Each cell gives the searches dropped, the held cycles, the largest swath
latency and the margin in cycles. The figures for cf6ba3e come with the cases of its own model.

.. list-table::
   :header-rows: 1

   * - latched row offsets
     - frame heights
     - cf6ba3e: dropped, held, latency
     - 6f4cf61: dropped, held, latency, margin
   * - 0, 0, -4, -4, +3, -1, -4, -4 (``shortfalls``)
     - 32, 32, 16, 16, 16, 16, 16, 32
     - none, 872, 2,954
     - 127, 0, 2,082, 587
   * - 0, 0, -4, +1, +3, -1, -4
     - 32, 32, 16, 16, 16, 16, 32
     - none, 872, 2,954
     - 127, 0, 2,082, 587
   * - 0, 0, -4, +3, 0, -4, -1
     - 32, 32, 16, 16, 16, 16, 16
     - none, 877, 2,959
     - 111, 0, 2,082, 587
   * - 0, 0, -4, +4, +1, -3, -1
     - 32, 32, 16, 16, 16, 16, 16
     - none, 877, 2,959
     - 111, 0, 2,082, 587
   * - 0, 0, -3, +3, -1, -4, 0
     - 32, 32, 16, 16, 16, 16, 16
     - none, 877, 2,959
     - 111, 0, 2,082, 587
   * - 0, 0, -4, +4, 0, -4, -4
     - 32, 32, 16, 16, 16, 16, 16
     - 111, 0, 2,082
     - 111, 0, 2,082, 587
   * - 0, 0, -4, +4, 0, -4, -4
     - 32, 32, 16, 16, 16, 32, 32
     - 111, 0, 2,082
     - 111, 0, 2,082, 587
   * - 0, 0, -4, +2, -2, -4, -4
     - 32, 32, 16, 16, 16, 16, 16
     - none, 0, 2,082
     - none, 0, 2,082, 157
   * - 0, 0, -4, -4, +2, -2, -4
     - 32, 32, 16, 16, 16, 16, 32
     - none, 0, 2,082
     - none, 0, 2,082, 157
   * - 0, 0, -4, +2, -1, -4, -4
     - 32, 32, 16, 16, 16, 32, 32
     - none, 0, 2,082
     - none, 0, 2,082, 157
   * - 0, 0, -4, -4, -2, +2, -4
     - 32
     - none, 0, 2,082
     - none, 0, 2,082, 157
   * - 0, 0, 0, +4, -4, 0
     - 32
     - 127, 0, 2,082
     - 127, 0, 2,082, 587
   * - 0, 0, 0, +3, -4, 0
     - 32
     - 127, 0, 2,082
     - 127, 0, 2,082, 1,611
   * - 0, 0, 0, +4, 0, -4, 0
     - 32
     - 159, 0, 2,082
     - 159, 0, 2,082, 587
   * - 0, 0, +4, +4, -4, -4
     - 32, 32, 48, 48, 48, 48
     - 159, 0, 2,082
     - 159, 0, 2,082, 587
   * - 0, 0, +4, +4, -4, -4
     - 32, 32, 64, 64, 64, 64
     - 191, 0, 2,082
     - 191, 0, 2,082, 587

At twelve lanes (on e077789, whose stream control there is the same) the same inputs but the four
that the earlier rule held keep every search, hold nothing and keep the latency at 2,082 cycles,
with a least margin of 7,510 cycles.

The bench on 6f4cf61: ``signoff run signoff/dunkeld_sse.toml -j 3 --only
lock,design,bench,coverage,mutants --out build/signoff/function`` passes every check, ``PASS
bench 16 of 16 items passed``, with ``rowstep`` at 732,866 cycles (554,148 before, as it now
plays ``shortfalls``) and every other run on the same cycle as before. Lines are at 98.789% and
branches at 97.297%, with nothing of the estimate uncovered, and 29 of 30 mutants are caught and
18 of 20 in control logic, with the same three survivors (``dss_corr_fetch`` twice, ``dss_peak``
once). No mutant fell in the estimate. ``make lanes`` passes its eight runs, with ``rowstep`` at
732,866 cycles at 6 and 12 lanes, and ``make model-check`` and ``make fourstate`` pass. The same
checks gave the same results on a6a4b39 and on the tree of e077789 before its comments were
wrapped. ``make cases`` changes no case but ``shortfalls``, whose ``kept`` folder holds the outcome
at 7 to 12 lanes (COUNTS 9 searched against 8).

Not checked
~~~~~~~~~~~

The estimate's margin rests on the line-time model, whose constants were fitted to the probes at
six lanes. The sweeps cover sequences of four or five offsets after two frames at zero, not every
sequence of heights. Probes at 7, 8 and 9 lanes were not rerun, nor any at 10 or 11 lanes; at 12
lanes the stream control is proven unchanged. The bench of 6f4cf61 at six lanes, run by hand
with ``+test=stalls`` (seeds 1 and 2) and ``+test=band_timing`` on the cases ``shortfalls``,
``rowfalls`` and ``rowfall`` (``+case=``), passes all nine runs, so the drops and the stitched
stream did not move under random stalls of either stream there. These runs are not in the bench's
list, and no run was read for a stall that falls where the estimate's wait for line ``B + 1``
delays a search. Gate-level simulation, synthesis by the flow, placement and
timing of the added logic were not run. The rule was not given to an independent review.
