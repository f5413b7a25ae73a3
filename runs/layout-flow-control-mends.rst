Layout of the flow-control mends: stopped in the global-route stage
=================================================================

``THREADS=14 SIGNOFF_RECORD=1 make signoff THREADS=14`` in a clean clone of commit 40e0d6a beside
the locked limits, from an empty build folder, started 2026-12-24 22:29 UTC. The flow step failed
in the global-route stage after 6,061 s, so neither the sign-off run nor the own checks ran, and
nothing of this layout is signed off. An earlier attempt on commit 7c178b3 was stopped in the
same stage on the band limit of ``dss_stream_ctrl`` (runs/flow-control-mends.rst).

What ran
--------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures from the stage logs
   * - synthesis to power grid
     - 118 s
     -
   * - global placement
     - 603 s
     - worst setup slack +1.09 ns
   * - detailed placement
     - 131 s
     - setup +2.01 ns, hold +0.10 ns, 2,468,248 um2 with the macros
   * - clock tree
     - 357 s
     - setup +1.41 ns and hold -0.03 ns before its repair, +1.54 and +0.04 after
   * - global route
     - failed
     - first whole route 3,196,797 um with no overflow, setup +0.55 ns; setup repair ended at
       +0.293 ns against the 0.3 ns margin; antenna rounds from 630 violations to 32 after five
       rounds; the whole route after them left overflow 969 (met1 263, met2 255, met3 265, met4
       186; 3,643,234 um) and was routed again with the overflow allowed; 1,163 pins over the
       slew limit after the antenna repair

The stage stopped at the legalisation after its second wire repair::

   [INFO DPL-0034] Detailed placement failed on the following 9 instances:
   [INFO DPL-0035]  wire15032
   ...
   [INFO DPL-0035]  u_corr_seq/g_row\[1\].u_row/wire15129
   [ERROR DPL-0036] Detailed placement failed.
   Error: global_route.tcl, 301 DPL-0036

The overflow report of the route with the overflow allowed (``6_grt_overflow.rpt``, summed by a
short script over 250 um squares) puts 784 of its 829 overflow units within 250 um of the west
edge between y = 250 and 500 um, on nets of ``u_band_ram1``'s port 0, ``band1_p0_rdata`` and
``u_corr_seq/g_row[1]``, many in gcells of capacity 0.

Not read
--------

Where the nine wire-repair buffers were put, and why the antenna rounds left a route with
overflow where the whole routes before them had none. The run of fb98bf2, on the RTL before the
mends with the same channel rows, ended its global-route stage with 178 pins over the slew limit;
that stage log was lost with its machine, so its antenna figures cannot be set beside these. The
global-route database was not saved, since the stage stopped before its end.
