Flow correlation
================

Method
------

``make correlation`` holds the flow's set-up against the final database, the one that sign-off
reads (``route/final.odb``, after the ECO and fill). It reads the timing that the sign-off run
wrote, so it runs after that run, and it rebuilds nothing. Each step writes a file, and the report
fails on any file that is missing or cut off.

The unit R and C come from an extraction of the final database with the kit's slow-corner OpenRCX
rules and the kit's via resistances, as sign-off extracts it. Each net's routed length per layer
is read from its wire, the resistance of its vias is taken off, and the unit R and C of each layer
are fitted to the extraction by least squares. Every layer with at least 5% of the routed length
must lie within 5% of the fit.

The reference for the margins is sign-off's own setup slack at every endpoint of mode ``func`` at
ss, as its timing session on the final database wrote it
(``build/signoff/dunkeld_sse/timing/func/ss_100C_1v60/sta.tsv``). The record fails when that file
is older than the final database, has no end row or holds fewer than 100 setup endpoints. Setup
and output-setup checks count; recovery and clock-gating checks do not. The 100 endpoints with the
least slack are timed on each stage's database with that stage's own estimate, ``func.sdc`` and
the slow library.

.. list-table::
   :header-rows: 1

   * - stage
     - database
     - parasitics
     - clocks
     - margin
   * - floorplan
     - ``2_1_floorplan``
     - none (pin loads only)
     - ideal
     - none
   * - placement
     - ``4_2_detail_place``
     - placement estimate
     - ideal
     - setup repair target
   * - clock tree
     - ``5_cts``
     - placement estimate
     - propagated
     - setup repair target
   * - global route
     - ``6_grt``
     - global-route estimate
     - propagated
     - setup repair target
   * - detailed route
     - ``7_drt``
     - extraction with the slow rules, as the stage extracts it
     - propagated
     - none
   * - ECO
     - ``7_eco_picked`` (the round that goes on to fill)
     - extraction with the slow rules, as the stage extracts it
     - propagated
     - setup repair target

A stage's loss at an endpoint is its slack there less sign-off's. Each margin, set in the flow's
set-up, must be at least the largest loss of its stage. The floorplan times nothing and the
detailed route repairs nothing (the ECO repairs the routed block), so these two stages have no
margin. Their losses are printed with a ``note`` line and not judged, and the record fails if the
set-up gives either of them a margin.

First record
------------

``make correlation`` (4 threads) was run on the databases of the clean ``make signoff`` run of
commit a3b5de8, after that run, since the commit had no such target yet. That version extracted
the routed block (``7_drt``) with the OpenRCX rules for the slow corner, fitted per-layer unit R
and C to that extraction, and timed the 100 worst setup endpoints of mode ``func`` at ss on every
stage database with that stage's own estimate, against its own timing of that extraction as the
sign-off reference (see Sign-off reference and the ECO stage).

.. list-table:: unit R and C, set-up against the fit (set-up over fit, less one)
   :header-rows: 1

   * - layer
     - share of the routed length
     - C fit (pF/um)
     - C set-up
     - C off
     - R fit (kohm/um)
     - R set-up
     - R off
   * - met1
     - 0.355
     - 1.816e-4
     - 2.192e-4
     - +20.7%
     - 1.710e-3
     - 1.665e-3
     - -2.6%
   * - met2
     - 0.302
     - 1.650e-4
     - 1.922e-4
     - +16.5%
     - 1.698e-3
     - 1.665e-3
     - -1.9%
   * - met3
     - 0.285
     - 2.269e-4
     - 2.543e-4
     - +12.1%
     - 2.431e-4
     - 2.322e-4
     - -4.5%
   * - met4
     - 0.058
     - 1.860e-4
     - 2.213e-4
     - +19.0%
     - 2.254e-4
     - 2.322e-4
     - +3.0%

The fit's residual (r.m.s. over r.m.s. value) is 0.097 for capacitance and 0.020 for resistance.
The set-up takes each layer's capacitance with neighbours on both sides at every other track,
which the routed block does not reach, so it is 12 to 21% high. Resistance is within 5% on every
layer.

.. list-table:: setup slack lost to sign-off on the 100 worst endpoints (ns); worst sign-off slack +1.542 ns
   :header-rows: 1

   * - stage
     - margin
     - largest loss
     - mean
     - 90th percentile
   * - floorplan
     - 1.000
     - 4.969
     - 2.979
     - 3.993
   * - placement
     - 0.600
     - 3.423
     - 0.459
     - 0.570
   * - clock tree
     - 0.350
     - 2.884
     - 0.148
     - 0.211
   * - global route
     - 0.200
     - -0.029
     - -0.913
     - -0.342
   * - detailed route
     - 0.100
     - 0.020
     - 0.002
     - 0.004

All 100 endpoints were found at every stage. The floorplan stage has no wire estimate, so most
of its loss is wire delay. Global route reads 0.9 ns worse than sign-off on average, which the
set-up's high capacitance explains in part. The largest placement and clock-tree losses are
single endpoints far above the mean, not yet traced.

The record fails: capacitance on met1 to met4, and the floorplan, placement and clock-tree
margins. It is listed in signoff/pending.

Seen to fail on a bad input
---------------------------

The report step was run alone on the same extraction with two copies of the layer file. With the
fitted values, every layer passed (``PASS rc met1`` to ``met4``). With met2's capacitance 10%
above the fit, only met2 failed::

   FAIL rc met2: the set-up is more than 5% off the extraction (capacitance +10.0%)
   CORRELATION FAIL

Known weaknesses of this first version: the fit has no intercept and equal weights; via
resistance is taken as the cut resistance over the number of cuts; recovery and clock-gating
checks are not among the 100 endpoints; a layer under 5% of the routed length would be reported
but not judged (none is, here). The flow's set-up gives no via resistance, so its own estimates
leave vias out; the fit takes the kit's via values off each net before fitting the wires.

Set-up after the first record
-----------------------------

Capacitance. Each layer's unit capacitance is still read from the kit's slow-corner OpenRCX
rules (``rules.openrcx.sky130A.max.calibre``), at one stated condition: neighbours on both sides
at every other track, over the layer below, and under the layer above over a share of the wire's
length. The rules give two tables for that spacing, ``Metal N OVER N-1`` (nothing above) and
``Metal N OVER N-1 UNDER N+1`` (a full plane above). The set-up takes the first plus the share
times their difference. The first set-up took the full plane above, which the routed block does
not reach (its signal wires cover about 10% of met1 and met2 and 18% of met3 in the first run),
and so it read 12 to 21% high. The shares were set from this record's fit, so they are a
calibration to the first full run's extraction, not an independent derivation; the final run's
extraction was not used to set them.

.. list-table:: capacitance at every other track, pF/um
   :header-rows: 1

   * - layer
     - nothing above
     - full plane above
     - share above
     - set-up
     - first-run fit
   * - met1
     - 1.698e-4
     - 2.192e-4
     - 0.25
     - 1.822e-4
     - 1.816e-4
   * - met2
     - 1.690e-4
     - 1.922e-4
     - 0
     - 1.690e-4
     - 1.650e-4
   * - met3
     - 1.930e-4
     - 2.543e-4
     - 0.55
     - 2.268e-4
     - 2.269e-4
   * - met4
     - 1.847e-4
     - 2.213e-4
     - 0.05
     - 1.865e-4
     - 1.860e-4

Via resistance. The set-up now gives each cut layer a resistance per cut, from the contact
resistances in the extract section of the kit's Magic technology file (``sky130A.tech``, milliohm
per contact): mcon 9.3 ohm, via 4.5, via2 3.41, via3 3.41 and via4 0.38. Resistance per layer is
unchanged (first row of each RESOVER table).

Stage losses, traced. On the first run's 100 worst endpoints the large single losses fall into
four classes.

.. list-table::
   :header-rows: 1

   * - stage
     - endpoints
     - loss (ns)
     - class and cause
   * - floorplan, placement, clock tree
     - ``u_blend/part_gx1_5[11]``, ``[13]``
     - 4.97, 3.42, 2.88
     - clock gate: the registers sit on the ``u_blend/corr_gclk`` branch, whose leaf drivers read
       1.4 ns of slew at sign-off (1.6 ns at global route) on a routed wire that the placement
       estimate does not see; the loss vanishes at global route
   * - placement
     - ``u_band_skid/out_data[1..6]``
     - 1.58 to 1.61
     - port path before the tree: the loss vanishes once the tree is built. Before the tree
       every register has the same ideal clock and the input budget counts from it, so an early
       capturing branch cannot show (inferred from the stages, the path itself not traced)
   * - clock tree
     - ``u_fit_ram/g_read1.rdata_q[5]``, ``u_line_ram0/g_read1.rdata_q[7]``
     - 0.98, 0.54
     - macro pin: an SRAM output drives a long wire to a read register placed away from the
       macro (as ``u_fit_ram`` ``dout1[4]`` did, 67.5 fF at sign-off), which the estimate prices
       only once the wire is routed
   * - floorplan
     - ``u_stream/step_blocked``, ``step_band_line[*]``
     - 4.16 to 4.56
     - no wire estimate: the floorplan stage times the netlist without wires, tree or repair

The flow now removes the first and third causes (the clock-wire repair after global route and
the read registers moved to their data pins), so the placement and clock-tree estimates need not
see them. The second stays: the placement margin covers it. The floorplan stage keeps no wire
estimate, because it repairs nothing and only shows how much slack the netlist brings; its
margin is the first run's largest loss with 0.5 ns on top. The margins are now 5.5 (floorplan),
2.0 (placement), 1.0 (clock tree), 0.3 (global route) and 0.1 ns (detailed route), each above the
largest loss that remains from the first run once the mended causes are taken out.

Closure run
-----------

``make correlation`` ran as a step of the closure run's ``make signoff`` (4 threads), on that
run's databases (runs/signoff-closure.rst), with the set-up above::

   met1    0.356  1.8447e-04  1.8216e-04   -1.2%  1.7183e-03  1.6647e-03   -3.1%  yes
   met2    0.301  1.6819e-04  1.6901e-04   +0.5%  1.7001e-03  1.6647e-03   -2.1%  yes
   met3    0.285  2.2530e-04  2.2675e-04   +0.6%  2.4045e-04  2.3224e-04   -3.4%  yes
   met4    0.057  1.8835e-04  1.8650e-04   -1.0%  2.2830e-04  2.3224e-04   +1.7%  yes

   stage       margin  largest     mean      p90
   floorplan    5.500    7.025    3.995    6.235
   place        2.000    3.536    1.463    2.820
   cts          1.000    3.359    1.026    2.534
   grt          0.300    0.037   -0.343   -0.119
   route        0.100    0.000   -0.003    0.000
   CORRELATION FAIL

Resistance and capacitance now pass on every layer; vias are 54.8% of the extracted resistance.
The global-route and detailed-route margins hold. The floorplan, placement and clock-tree margins
do not: the worst sign-off slack fell to +0.969 ns, so the 100 worst endpoints are a different
set, and their losses are larger. The largest are ``u_resampler/u_vertical/product1_low[*]``
(3.54 ns at placement, 3.18 at the clock tree), not traced yet, and
``u_fit_ram/g_read1.rdata_q[12]`` (3.36 ns at the clock tree), whose SRAM data net took a detour
and ten antenna diodes at global route although its register stands at the pin. The record stays
in signoff/pending.

Sign-off reference and the ECO stage
------------------------------------

Up to commit 73428c8 the record took its sign-off reference from its own extraction and timing
of ``7_drt``, the detailed route before the ECO and fill, and timed its route stage on the same
database with the same rules, so the route stage's loss was 0 by construction and the ECO stage,
whose database sign-off reads, was compared by no stage. The set-up's floorplan and
detailed-route margins (7.5 and 0.1 ns) steered nothing, and the ECO repaired to a margin of 0.
The method above replaces that record, the ECO repairs to ``setup_margin(eco)``, and the two
margins that no stage applied are gone.

No routed database and no sign-off timing existed on the machine when this version was
written: the full run of commit 959b4e7 was stopped in its detailed route. The steps were
therefore run on that run's databases up to the global route (``/var/cache/clean4_build/flow``,
read only), with the set-up of commit 2b7e248 and, in place of sign-off's timing, a file in the
layout of sign-off's ``sta.tsv`` rows written from the global-route estimate of ``6_grt`` with
``func.sdc`` at ss (15,909 setup endpoints, worst +0.343 ns). The layout of those rows was read
from the installed sign-off's source, not from a sign-off run::

   correlation: sign-off worst setup slack 0.343 ns over 100 endpoints of 15909, from .../sta.tsv
   stage       margin  largest     mean      p90  matched  missing unconstrained
   floorplan     none    5.341   -2.601    4.776      100        0             0
   place        2.000    1.692    1.063    1.325      100        0             0
   cts          1.500    1.357    0.768    1.034      100        0             0
   grt          0.300    0.000    0.000    0.000      100        0             0
   note margin floorplan: no margin, the stage repairs no setup; largest loss 5.341 ns
   FAIL margin route: no stage timing (.../route.tsv)
   FAIL margin eco: no stage timing (.../eco.tsv)
   CORRELATION FAIL

The global-route stage, timed as the reference was made, loses exactly 0 on all 100 endpoints,
so the endpoint names of sign-off's rows are found in the stage databases. The extraction, the
detailed-route and ECO stages failed for want of a routed database, as they should. These
figures are a test of the steps, not a correlation: the reference is not sign-off's.

Seen to fail on a bad input:

- the report step with the set-up of commit 959b4e7 (``margins.tcl`` of that run, which still
  gives the floorplan 7.5 and the detailed route 0.1 ns and the ECO nothing)::

     FAIL margin floorplan: setup_margin(floorplan) is set in .../margins.tcl, but the stage applies no margin
     CORRELATION FAIL

  (exit 1; the route and ECO stages failed for their missing timing first);
- the sign-off step with the same timing file dated before the final database::

     FAIL correlation signoff: .../sta_stale.tsv is older than .../6_grt.odb, so not sign-off's timing of it

  and the report then ``FAIL margins: 0 sign-off endpoints read (0 unparsed), 100 wanted`` and
  ``CORRELATION FAIL``, exit 1.

Not run: the record on a final database with sign-off's own timing, so the ECO stage's loss, the
detailed route's loss against sign-off and whether the 0.1 ns ECO margin covers its loss are not
known; the first full run of this version measures them. The unit R and C of this version are
fitted to the final database, not to ``7_drt`` as before, and were not run either.
