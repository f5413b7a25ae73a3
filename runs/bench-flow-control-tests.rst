Bench tests for the flow-control mends
======================================

The testbench carries one test for each of the five stream-control faults mended in commit
a4e8bc7 (see flow-control-mends). Each was run with the same bench and cases on the RTL of commit
959b4e7 and on the merged RTL, with ``signoff run signoff/dunkeld_sse.toml --only design,bench``.
The expected streams come from the reference model of a4e8bc7, and the bench includes the resets
in mid-traffic of commit 5e292a1.

Tests
-----

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - run (case)
     - stimulus
     - 959b4e7
   * - ``iydrop`` (``rowgrow``)
     - manual row offset -4, 0, +2 lines by frame, band lines 39 and 69 held 3,000 cycles
     - ``watchdog: no transfer for 60000 cycles ... (swath 37890 of 77824, band 2498 of 4736)``
   * - ``oddframe``
     - frames of 40, 36, 37 and 8 lines at row offsets 0, -1, -4 and -4, sources always valid
     - ``watchdog: no transfer for 60000 cycles ... (swath 78850 of 121856, band 4866 of 7744)``
   * - ``misalign``
     - stray ``band_sof`` in the band's discarded first frame, stray ``swath_sof`` in the swath's
       frame discarded after a core reset (the band file lacks a frame)
     - ``stitched beat 4 (line 0, column 4): expected data 0x57 ..., got data 0x95``
   * - ``rowstep``
     - registered row offset +4 lines, then -1/16, at full rate
     - ``swath beat 115714 (line 113, column 2) of case rowstep was held at cycle 115792``
   * - ``extremes`` (``ctrlsweep``)
     - CONTROL 0x08 to 0x02 timed from 8 ``clk`` cycles before byte 5 to 15 after it
     - ``stitched beat 13316 (line 13, column 4): ... matches neither expect.hex (data 0x7c
       here) nor alternate.hex (data 0x89 here)``

On the merged RTL all twelve runs pass (``PASS bench 16 of 16 items passed``). In ``ctrlsweep`` the
line released five cycles after the edge that takes byte 5 was made, on 959b4e7, with the manual
column offset of the old set and feather off from the new one (columns 0 to 3 equal the old set's
line, column 4 the model's line for CONTROL 0x00).

Scratch cases, not kept, showed that the later scenarios of three tests fail on 959b4e7 by
themselves: the growth of two lines alone (hang at swath line 71), the stray ``swath_sof`` alone
(first stitched beat after the core reset differs), and a partial patch of 5 lines at -4 lines
after full frames (hang at swath line 115, ``B + 4``). A first form of the full-rate test, a
separate case with a fall from +4 to 0 lines (118 lines), failed at swath line 114 on 959b4e7 and
passed on the merged RTL. It was folded into ``rowstep`` to save run time, where the fall is from
+4 to -1 lines.

Run time
--------

The tests add 103,393 ``clk`` cycles to the twelve runs, 1,592,469 against 1,489,076 for main at
commit 7c178b3: ``ctrlsweep`` 39,220, ``rowgrow`` 85,160 and ``oddframe`` 3,590, while
``misalign`` is 24,577 shorter. The run time depends on the load of the shared
machine. Run back to back, the twelve runs took 31.2 s against 27.1 s for 7c178b3, and in two
earlier pairs before that merge 43.3 s and 33.5 s against 37.6 s and 29.0 s for 959b4e7. Signoff
notes that more than 40 s makes gatesim and mutants slow.

Coverage and mutants
--------------------

``signoff run signoff/dunkeld_sse.toml --only design,bench,coverage,mutants -j 4`` on this branch
and, for comparison, on main at 7c178b3 (same mutant draw):

.. list-table::
   :header-rows: 1

   * - figure
     - main, 7c178b3
     - this branch
   * - lines, branches covered
     - 98.755%, 97.244%
     - 98.755%, 97.244%
   * - mutants caught (all, control logic)
     - 29 of 30, 16 of 20
     - 29 of 30, 17 of 20
   * - survivors
     - 0, 93, 97, 99, 100
     - 0, 93, 97, 99
   * - ``rtl_simulation_s``
     - 40.4
     - 30.3

The two runs were not back to back and the machine's load differed, so their times do not
compare (see Run time). The ``rowstep`` run catches mutant 100 (bit 4 of the reference reader's grant count stuck at 1)
through its full-rate judge. Survivor 97, the copy of the old patch's first line for reference
bank 1, is new with the bank release by position and is listed as equivalent in the test plan.

What is not covered
-------------------

The fall of the row offset in ``rowstep`` is five lines. Falls of seven and eight lines still hold
the swath at six lanes (flow-control-mends) and have no test. In ``rowstep`` the largest latency of
a band pixel is 6,116 cycles: after the row offset grows to +4 lines the band limit does not fall,
so a band line is taken about five swath lines before the line that computes its output line. The
bench judges the latency of swath pixels only, as the interface states it, and prints the other.
