Layout of commit 0dd890f: the global-route stage with met1 at 0.35
==================================================================

``THREADS=14 SIGNOFF_RECORD=1 make signoff THREADS=14`` in a clean clone of commit 0dd890f beside
the locked limits, started 2026-12-25 02:05 UTC. The build folder was a copy of that of the run
of 40e0d6a (runs/layout-flow-control-mends.rst): synthesis to the clock tree have the same inputs
and were reused by content hash, and the global-route stage ran at 0dd890f. The run was stopped
when its global-route stage failed (below), 8,194 s into its flow step, so neither the detailed
route, the ECO, the sign-off run nor the own checks ran, and nothing of this layout is signed
off.

The global-route stage
----------------------

Each whole route of the stage, from its log (usage of the routing resources, total overflow,
wire length); the first four equal those of trial E1 (runs/layout-placement-density.rst), which
ran the same script on the same database at 5 threads:

.. list-table::
   :header-rows: 1

   * - route
     - usage
     - overflow
     - wire (um)
   * - first whole route
     - 41.54%
     - 0
     - 3,155,535
   * - after the first wire repair (705 slew pins, 137 buffers in 183 nets)
     - 42.98%
     - 0
     - 3,267,177
   * - after the setup repair (45 endpoints, 7 cells resized, +0.302 ns) and hold repair (416
       endpoints, +0.043 ns at the end; 404 cells more at the legalisation that follows, though the
       repair's own message says 1 hold buffer)
     - 43.41%
     - 0
     - 3,296,564
   * - after five antenna rounds (574, 101, 50, 20 and 9 violations; 2,157 diodes, 101 jumpers);
       570 pins over the slew limit
     - 44.30%
     - 0
     - 3,363,515
   * - after the second wire repair (239 slew pins, 150 buffers in 78 nets)
     - 44.87%
     - 0
     - 3,403,314
   * - after the second setup repair (35 endpoints, 9 cells resized, +0.376 ns) and hold repair
       (257 endpoints, -0.101 ns at the end, RSZ-0064; 240 cells more) and their legalisation
       (22,339 um of displacement in all, at most 75 um)
     - 47.00%
     - 742 after 50 extra iterations
     - 3,532,737
   * - after three more antenna rounds (363, 92 and 72 violations; 1,295 diodes) on the route with
       the overflow allowed
     - 49.62%
     - 4,855 after 50 extra iterations
     - 3,717,457

1,231 pins were over the slew limit after the second repair. The last wire repair then found 176
slew violations and inserted 442 buffers in 192 nets, and its legalisation failed on 22 of them,
as in the run of 40e0d6a::

   [INFO DPL-0035]  u_corr_seq/g_row\[1\].u_row/wire15619
   ...
   [INFO DPL-0035]  u_band_ram1/macro_input13500
   ...
   [ERROR DPL-0036] Detailed placement failed.
   Error: global_route.tcl, 326 DPL-0036

Eight of the 22 are in ``u_corr_seq/g_row[0]`` or ``g_row[1]``, one is ``u_band_ram1``'s input
buffer, and the other 13 are top-level wire buffers; where they were put was not read, since the
stage saves no database when it fails. The overflow of the route after
the second hold repair lies as that of 40e0d6a: 556 of the 601 units in the overflow report (``scripts/probes/overflow_squares.py``) fall
in the 250 um square at the west edge between y = 250 and 500 um, 278 of them in gcells of
capacity 0 over ``u_band_ram1``; in the gcells over the strip between x = 0 and 300 um and
y = 400 and 520 um the overflowing nets are mostly of ``u_corr_seq/g_row[1]`` (4,203 mentions in
the report) and ``g_row[0]`` (1,728), then clock nets (945).

What the stage shows
--------------------

- The same placement routes with no overflow or with several hundred units of it after a change
  of a few cells: the route after the second repair changed 9 cells' sizes and the hold repair's
  cells, and its usage rose by 2.1 points with 742 overflow. The west end of the central band is
  at the router's limit whatever the capacity adjustment (trial X1, met2 at 0.25 as well, left
  799 after the antenna rounds; runs/layout-placement-density.rst).
- The hold repairs put delay cells on scan-data pins there. On the database of trial E1 after its
  first hold repair, 424 of the 544 hold cells drive an ``SCD`` pin, and 151 of the 544 stand
  within 500 um of the west edge between y = 250 and 750 um (``scripts/probes/hold_cells.tcl``). 422 of those 424 sit on
  a scan hop between flops of different clock branches (``scripts/probes/scan_hops.tcl``; each flop's clock traced back through
  buffers, inverters and delay cells to a clock gate or the ``clk`` root): a gate and the free
  tree, or two gates, as ``u_corr_seq/g_row[1]``'s stream entry gates 2 and 1 (13 cells) or its
  chain gate and the free tree (15). Of all 7,861 scan hops there, 2,262 cross between branches;
  the chains are stitched by location, whatever the branch.
- The clock tree puts about 100 clock buffers into the strip above ``u_band_ram1`` between
  x = 30 and 400 um, most of them ``clkbuf_16`` leaves of the gated branches of ``g_row[0]`` and
  ``g_row[1]`` (``chain_clk``, ``g_stream[*].entry_clk``, ``g_ahead[*].word_clk``; 4 to 6 buffers
  on each; ``scripts/probes/clock_buffers_west.tcl`` on the clock-tree database of 40e0d6a).

Trial H1: hold repair without margin
------------------------------------

A copy of the stage (6 threads) on the same clock-tree database, with both hold repairs of the
stage taken to a margin of 0.0 ns in place of 0.05 (the constraints carry 0.05 ns of hold
uncertainty either way, and the ECO stage repairs hold with its 0.05 ns margin on the extracted
routed block). Every whole route of the stage had no overflow, and the stage saved its database:

.. list-table::
   :header-rows: 1

   * - route
     - usage
   * - first whole route, after the first wire repair (as above)
     - 41.54%, 42.98%
   * - after the setup repair (as above) and hold repair (118 endpoints, -0.152 ns before it,
       0.000 after; 115 cells)
     - 43.07%
   * - after five antenna rounds (581, 96, 30, 16 and 11 violations; 2,082 diodes); 260 pins
       over the slew limit
     - 43.63%
   * - after the second wire repair (199 slew pins, 105 buffers in 56 nets)
     - 43.77%
   * - after the second setup repair (21 endpoints, 2 cells resized, +0.311 ns) and hold repair
       (95 endpoints, -0.150 ns before it, 0.000 after; 94 cells)
     - 43.93%
   * - after three more antenna rounds (287, 31 and 18 violations; 696 diodes); 261 pins over the
       slew limit
     - 44.15%
   * - after the last wire repair (28 slew pins, 43 buffers in 38 nets)
     - 44.22%

At the stage's end on its estimate: 125 pins over the slew limit, worst setup slack +0.31 ns at
ss, worst hold slack -0.06 ns at ff (total -0.73 ns), 2,521,872 um2 with the macros. The stage
with hold repaired to no margin is in the flow from commit 9352461.


Run of commit 2637d9a: the global-route stage completed
--------------------------------------------------------

``THREADS=14 SIGNOFF_RECORD=1 make signoff THREADS=14`` in a clean clone of commit 2637d9a (the
flow of 9352461) beside the locked limits, started 2026-12-25 05:17 UTC, with the build folder a
copy of that of the run of 40e0d6a (synthesis to the clock tree reused by content hash). Its
global-route stage completed in 3,038 s with every repair, antenna round and whole route of trial
H1, line for line (the stage logs compared by ``diff`` on those lines): no overflow in any whole
route, setup +0.31 ns, hold -0.06 ns, 125 pins over the slew limit, and it saved its database.
This is the first layout of the mended RTL past global route. The run was stopped at 06:13 UTC,
five minutes into its detailed route, to leave the cores to the trial below; no detailed route,
ECO, sign-off run or own check of it exists.

Trial detailed route of H1's database (``flow/detail_route.tcl`` at 14 threads, started 05:15
UTC): violations after the router's iterations 0 to 3 were 50,777, 35,605, 33,818 and 10,308,
then 2,513, 882, 437, 166, 122, 104, 35, 12, 4 and 4, and none after iteration 14 ("Complete
detail routing", about 75 minutes in). The antenna check then found 134 nets (156 pins) over the
rule, and the first of the stage's antenna rounds was running when this was written (06:33 UTC);
the trial had not saved a database.
The 8-thread repeat of the run of fb98bf2 (met1 at 0.45, the RTL before the mends) read 39,461,
25,049, 23,503 and 6,336 at the same iterations; the detailed route of that run itself ended
with no violations (runs/flow-channel-rows.rst).
