Flow correlation, first record
==============================

``make correlation`` (4 threads) was run on the databases of the clean ``make signoff`` run of
commit a3b5de8, after that run, since the commit had no such target yet. It extracts the routed
block (``7_drt``) with the OpenRCX rules for the slow corner, fits per-layer unit R and C to the
extraction, and times the 100 worst setup endpoints of mode ``func`` at ss on every stage
database with that stage's own estimate.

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
