Bench tests for the parabola limit and the gain limits
======================================================

Two one-line faults, each applied by hand to a copy of the RTL of commit 59e77da, passed all
twelve runs of its bench (``scripts/lanes.sh 6``, assertions on):

- ``dss_peak_divider``: the load no longer starts the first step (``first <= 1'b1`` removed), so
  a quotient that needs more bits than the steps give is not saturated.
- ``dss_fit_solver``: the choice to divide is ``den_positive & gnum_positive | ~saturate`` in
  place of ``den_positive & gnum_positive & ~saturate``.

No case reached the limits that these faults change. The coverage check of 59e77da lists the
gain choices of 0 and 1023 and the magnitude 8 of a parabola as never taken. A
score's quotient cannot saturate for 8-bit pixels (``N * N <= V * VR`` keeps ``A * A / Vh``
below 2.14 * 10^9), so the first fault shows only in a parabola whose peak ties with its
neighbour at ``dx + 1`` or ``dy + 1``, where ``|sr - sl| = -d``.

Tests
-----

Both cases are written by ``model/make_cases.py`` and played after the last case of an existing
run, because sign-off allows twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - run (case)
     - stimulus
     - with the fault, commit ec4abcf
   * - ``flat`` (``halfpixel``)
     - band of one-pixel dots, swath of two-by-two dots half a pixel further on both axes, away
       from every search window's edges; patches 1 and 2 give (+8/16, +8/16)
     - ``stitched beat 56391 (line 55, column 71): expected data 0x5c sof 0 eol 0, got data
       0x53 sof 0 eol 0``
   * - ``extremes`` (``fitlimits``)
     - CONTROL written back to its default, 52 lines of dark flat columns, a faint swath under a
       strong band, full-scale line pairs in reversed contrast and band contrast about four times
       the swath's, then 12 lines of varied content
     - ``stitched beat 49157 (line 48, column 5): expected data 0x7f sof 0 eol 0, got data 0x7c
       sof 0 eol 0`` (assertions off); with assertions on, ``dss_fit_divider.v:65: Assertion
       failed``

Each fault fails at the same beat at 12 lanes, and the RTL of ec4abcf passes both runs at 6 and
12 lanes. Copies of ``fitlimits`` that keep one group of columns each, with the others left to
the scene, show the solver fault in the dark flat columns (beat 49,157) and in the
reversed-contrast columns (beat 49,188, column 36) alone. The faint-swath columns and those about
the gain limit alone pass with the fault, so a saturated gain that is divided changes no beat
there.

The first form of ``fitlimits`` (48 lines, 36 of them held) did not reach the gain limit in its
faint-swath columns at level 120: the fit's sums start from zero after a core reset, and their
truncation gives a flat column at level 120 a ``den`` of 79,656 at emitted line 28, so the gain
there was 331. The held content moved to levels 8 to 24 and lasts 52 lines. The first chained
form also failed on the RTL at beat 4, because ``ctrlsweep`` leaves CONTROL at 0x02 (correct and
feather clear) across the core reset; the case now writes CONTROL at line 0.

Run time and sign-off
---------------------

``flat`` grows from 164,566 to 230,643 ``clk`` cycles and ``extremes`` from 168,792 to 235,083.
``signoff run signoff/dunkeld_sse.toml --only design,bench,coverage,mutants -j 2`` on 59e77da,
and with ``lock`` on ec4abcf:

.. list-table::
   :header-rows: 1

   * - figure
     - 59e77da
     - ec4abcf
   * - simulation of the twelve runs
     - 30.3 s
     - 31.9 s
   * - lines covered
     - 98.892% (2,409 of 2,436)
     - 99.056% (2,413 of 2,436)
   * - branches covered
     - 97.544% (1,152 of 1,181)
     - 97.883% (1,156 of 1,181)
   * - mutants caught (all, control logic)
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - survivors
     - 0, 94, 99
     - 0, 94, 99

The lines newly covered are the gain choices for 0 and 1023 in ``dss_fit_solver``, the magnitude
8 of a parabola and the saturated value of ``quotient_limited`` in ``dss_peak``. The last is
reached through the parabola, which shares the divider, and not by a score. Still never taken:
the offset clamp of the column fit and the limit of ``A`` in the peak unit. ``A`` stays below
2^24 for 8-bit pixels. Only the lower end of the offset clamp can be reached, by a gain above 2
on a bright swath over a dark band, which no case gives. The RTL is the same on both commits,
and so is the mutant draw.
