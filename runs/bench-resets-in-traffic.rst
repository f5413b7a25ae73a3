Bench of commit 5e292a1: resets in mid-traffic and both release orders
=======================================================================

The top-level bench used to stop both sources before each case reset and always released the ring
side before the core. At commit 5e292a1 each case reset is asserted while the swath, band and
stitched streams all move, and six runs release the core first while the ring side stays in reset
for 40 ``clk`` cycles (test plan, Stimulus and checks). The expected segments after the core resets
and the final status of every case are unchanged. The segment before a core reset is now computed
up to the next frame markers, and ``reset_ring`` holds a single segment.

Both the branch point and this commit were checked with four threads on the RTL::

   signoff run signoff/dunkeld_sse.toml -j 4 --only design,bench,coverage,mutants -v --out DIR

The branch point ran in a clean export of commit 959b4e7. Both runs ended ``SIGNOFF PARTIAL
dunkeld_sse (not signed off): 4 passed``, with these lines at commit 5e292a1::

   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        16 of 16 items passed, 77 s
   PASS  coverage     3 of 3 items passed, 83 s
   PASS  mutants      2 of 2 items passed, 397 s

.. list-table::
   :header-rows: 1

   * - figure
     - commit 959b4e7
     - commit 5e292a1
   * - runs passing
     - 12 of 12
     - 12 of 12
   * - lines, branches covered
     - 98.767%, 97.354%
     - 98.767%, 97.354%
   * - mutants caught (all, control logic)
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - survivors
     - 0, 94, 99
     - 0, 94, 99
   * - ``rtl_simulation_s``
     - 32.9
     - 37.9

The mutant draw and every verdict are the same in both runs. The simulation time depends on the
load of the machine, which ran a flow with eight threads at the same time. The twelve runs one after
another took 37.8 and 39.0 s at the branch point and 38.4 and 36.9 s at commit 5e292a1, taken in
turn, so the change adds no measurable time.

``FIGURE cycles`` of each run (the ``clk`` cycle of the last stitched beat), and where each reset
fell as the bench printed it:

.. list-table::
   :header-rows: 1

   * - run
     - 959b4e7
     - 5e292a1
     - release order and resets at 5e292a1
   * - ``workload``
     - 131,241
     - 131,177
     - core first, 2 swath and 2 band beats taken before the ring side left reset
   * - ``stalls +seed=1``
     - 172,648
     - 172,648
     - ring first
   * - ``band_timing``
     - 99,282
     - 99,282
     - ring first
   * - ``flat``
     - 164,632
     - 164,566
     - core first, 2 and 2 beats
   * - ``extremes``
     - 132,311
     - 132,247
     - core first, 2 and 2 beats
   * - ``rowstep``
     - 131,241
     - 131,177
     - core first, 2 and 2 beats
   * - ``reset_core``
     - 98,842
     - 98,841
     - ring first; core reset at cycle 49,522 after swath beat 49,167 (line 48, pixel 15) and band
       beat 3,021 (line 47, column 13)
   * - ``reset_ring``
     - 99,019
     - 98,707
     - ring first; ring reset at cycle 57,744 after swath beat 57,368 (line 56, pixel 24) and band
       beat 3,798 (line 59, column 22); the swath took a beat on each of the 38 ``clk`` edges
       of the reset
   * - ``misalign``
     - 133,444
     - 133,381
     - core first, 2 and 2 beats; core reset at cycle 32,861 after swath beat 32,783 (line 32,
       pixel 15) and band beat 1,997 (line 31, column 13)
   * - ``iydrop``
     - 99,588
     - 99,588
     - ring first
   * - ``oddframe``
     - 132,064
     - 132,001
     - core first, 2 and 2 beats
   * - ``ringregs``
     - 99,203
     - 99,203
     - ring first

The core-first runs end 63 to 66 cycles earlier, because their streams start as soon as the
control set arrives after the ring release, instead of 40 ``ring_clk`` cycles after both releases. ``reset_ring``
ends 312 cycles earlier because the sources no longer stop for its ring reset.

Checks seen to fail
-------------------

Each new check failed on a bad input made in scratch folders outside the repository: a copy of
the RTL, a copy of the bench, or copies of ``case.hex`` run with ``+case=NAME``.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - what the bench printed before ``BENCH FAIL``
   * - beats before the control set
     - RTL with the stream controller's control-present flag reset to 1, ``+test=workload``
     - ``3 swath and 2 band beats taken at cycle 23 while the ring side is in reset after the core
       left reset, at most 2 each``
   * - swath in a ring reset
     - RTL whose swath accept also needs the core side's control-loaded flag, which falls while the
       ring side is in reset, ``+test=reset_ring``
     - ``the swath took 4 beats on the 38 clk edges of the ring reset, one on each expected``
   * - band marker of a core reset
     - ``misalign`` with the band marker at beat 4,096
     - ``band beat 2048 carries a frame marker before the case's band marker at beat 4096``
   * - core reset before the markers
     - ``reset_core`` with the reset after swath beat 63 x 1024 + 1019
     - ``no cycle with every stream moving before the next frame markers (swath beat 65536, band
       beat 4096) for the core reset: swath 65537, band 4034``
   * - ring reset in its line
     - ``reset_ring`` with the reset after swath beat 56 x 1024 + 1015, and after 56 x 1024 + 60
     - ``no cycle with every stream moving in swath line 56 for the ring reset``, and ``a stream
       stopped before the ring reset`` (the band line ends within the packet)
   * - control set before the next line
     - bench holding ``ring_rst_n`` low 320 ``ring_clk`` cycles instead of 8
     - ``the swath took line 57 before the control set after the ring reset was certain to be in
       force (swath beat 58414)``; with 300 cycles the run passes

Both RTL copies pass all twelve runs of the bench of commit 959b4e7 with its own cases.

Not checked
-----------

The runs that release the core first receive the control defaults, which the core also holds
after its own reset, so whether the two held beats are processed before or after the set arrives
does not show in the stitched stream. The cycle on which the set lands after a ring reset is not
seen either, only that the next line starts after the bound within which it must land. Gate-level
simulation of the changed bench was not run.
