Global route at the west end of the central band: cause and trials
==================================================================

The layout of commit 40e0d6a failed in its global-route stage (runs/layout-flow-control-mends.rst):
the whole route after the five antenna rounds left an overflow of 969 within 250 um of the west
edge, and nine wire-repair buffers could not be legalised. This record reads the cause from the
databases of that run and of the 8-thread repeat of commit fb98bf2 (the flow before the
flow-control mends, the same floorplan and channel rows), and gives the trials run on them.

What the databases show
-----------------------

Cell area over placement area in 50 um squares, 30 to 400 um from the west edge, in the row of
squares just above ``u_band_ram1``'s pin face (y = 450 to 500 um; the macro ends at 428.1 um), by a
``scripts/probes/density_west.tcl`` over each stage database:

.. list-table::
   :header-rows: 1

   * - database
     - after detailed placement
     - after the clock tree
     - after the global-route stage
   * - fb98bf2, 8 threads (routability mode's density 0.70)
     - 0.60 to 0.77
     - 0.60 to 0.94
     - 0.63 to 1.00
   * - 40e0d6a, 14 threads (density 0.73)
     - 0.64 to 0.80
     - 0.65 to 0.98
     - stage failed, no database

The squares west of 400 um hold the correlator array (``scripts/probes/units.tcl``: 6,706 of its 13,779 cells lie within
300 um of the west edge in the central band after the clock tree of 40e0d6a) and the read rows
of both band RAMs, ``u_corr_seq/g_row[0]`` and ``g_row[1]`` (about 720 cells each there). Between
x = 30 and 400 um and y = 428 and 500 um, the clock tree of 40e0d6a added 92 clock buffers
(1,903 um2), 34 delay cells and 3 clock gates to 1,916 cells from detailed placement, which
covered 0.65 of the area.

The placer's routability mode chose its target density at its least estimated congestion: 0.73
in 40e0d6a and 0.70 in fb98bf2, against the 0.64 that the flow sets. The antenna rounds of the
two global-route stages:

.. list-table::
   :header-rows: 1

   * - run
     - violations before each round
     - diodes inserted in the five rounds
     - whole route after the rounds
   * - fb98bf2, 8 threads
     - 530, 81, 39, 18, 4
     - 1,912
     - no overflow, 44.33% of the resources
   * - 40e0d6a, 14 threads
     - 630, 139, 61, 33, 37
     - 2,458
     - overflow 969 after 50 extra iterations, 51.06%

Diodes after the global-route stage of fb98bf2, by 250 um square: 277 and 141 in the two
westernmost squares of the central band, the most of any square but one (346).

The cause, as read: the west end of the central band is packed to a cell density of 0.9 to 1.0
by the clock tree and the repairs, at the pin face of ``u_band_ram1``; the diodes of the antenna
rounds land there in the largest numbers, and the route after them cannot find the tracks. The
run of fb98bf2 passed with the same packing and fewer diodes. The nine buffers that could not be
legalised were not read further.

Trials
------

Each trial ran a copy of the global-route stage, up to the whole route after its antenna rounds
or, where the row says so, the whole stage, with the setup of the run of 40e0d6a (``FLOW_BUILD`` and ``SETUP_DIR`` in a scratch folder). The
columns give the first whole route, the wire repair after it and the whole route that follows.

.. list-table::
   :header-rows: 1

   * - trial
     - start
     - change
     - first whole route
     - first wire repair
     - whole route after it
     - whole route after the antenna rounds
   * - run of 40e0d6a, 14 threads (for comparison)
     - its clock-tree database
     - none
     - 44.22% of the resources, 3,196,797 um
     - 787 slew pins, 166 buffers
     - 46.06%, no overflow
     - overflow 969 (51.06%)
   * - E1, 5 threads
     - clock-tree database of 40e0d6a
     - global-route capacity adjustment of met1 0.35 in place of 0.45
     - 41.54%, 3,155,535 um
     - 705 slew pins, 137 buffers
     - 42.98%, no overflow
     - no overflow (44.30%, 3,363,515 um); antenna violations 574, 101, 50, 20, 9 before the
       rounds; 2,157 diodes; 570 pins over the slew limit after them
   * - X1, 4 threads, the whole stage
     - clock-tree database of 40e0d6a
     - met1 0.35 and met2 0.25
     - 39.49%, 3,146,703 um
     - 683 slew pins, 133 buffers
     - 40.95%, no overflow
     - overflow 799 (45.30%) after 50 extra iterations; antenna violations 542, 121, 65, 43, 39;
       2,223 diodes; stopped there
   * - E3, 4 threads
     - power-grid database of 40e0d6a
     - global placement with ``-routability_max_density 0.68``
     - stopped once the full run of e5ca199 below had reached its global-route stage with the
       same figures (target density 0.6646, worst setup slack +1.32 ns after global placement and
       +2.05 ns after detailed placement in both)
     -
     -
     -
   * - E4, 4 threads
     - power-grid database of 40e0d6a
     - global placement with the router's capacity adjustments and ``-routability_use_grt``
     - stopped in global placement: the mode raised the target density to 0.95
     -
     -
     -
   * - X3, 4 threads, the whole stage
     - clock-tree database of the run of e5ca199 (the cap of E3)
     - met1 0.35
     - 42.25%, 3,184,984 um
     - 915 slew pins, 284 buffers
     - 44.88%, no overflow; the whole route after the first setup and hold repair left 89
       (47.97%), in the report along the south row's pin faces between x = 1,250 and 2,500 um,
       none at the west end
     - not reached when stopped
   * - F1, 4 threads, from the floorplan
     - netlist of 40e0d6a
     - ``u_band_ram1`` R180 and ``u_band_ram0`` MY in place of MX and R0, so that their port-0
       pins lie at the east end of the faces that face the central band (x = 183 to 712 um in
       place of 30 to 560); met1 0.35. The routability mode chose 0.77; worst setup slack +2.05 ns
       after detailed placement, +1.60 ns after the clock tree
     - 40.97%, 3,128,825 um
     - 757 slew pins, 126 buffers
     - 42.27%, no overflow; 42.66% after the setup and hold repair
     - overflow 275 (48.13%) after 50 extra iterations; antenna violations 546, 108, 87, 48, 35;
       2,207 diodes. In the report, 202 of 215 units lie between x = 1,250 and 1,750 um along the
       south row (``u_ref_ram`` and ``u_line_ram1``), 2 at the west end; the cells there still
       covered 0.81 to 0.99 of the area above the west end of ``u_band_ram1`` after the clock
       tree
   * - run of commit e5ca199 (the cap of E3), 14 threads, ``make signoff`` in a clean clone whose
       build folder was a copy of that of 40e0d6a (synthesis to power grid unchanged)
     - its own placement and clock tree
     - as E3
     - 45.05%, 3,238,211 um
     - 1,024 slew pins, 315 buffers
     - overflow 88 after 50 extra iterations (49.92%, 3,534,069 um); stopped while routed again
       with the overflow allowed
     - not reached

With the density cap, the squares above ``u_band_ram1`` held 0.54 to 0.72 after detailed
placement, but the clock tree brought them to 0.54 to 1.00 again (104 clock buffers between
x = 30 and 400 um there), and the cells spread over more area gave longer wires: more slew
violations, more buffers, and overflow one route earlier than without the cap. The cap is
taken back (commit 0dd890f), and the global route keeps 0.35 of met1 in place of 0.45, as in E1.
The full run of 0dd890f then failed in its global-route stage later than E1 reached (after its
second hold repair; runs/layout-global-route-met1.rst), and X1 with met2 at 0.25 as well
overflowed after its antenna rounds: one whole route with no overflow at the west end of the
central band did not carry over to the routes after the next repairs. Where the west end was
relieved, by the density cap (X3) or by the band RAMs' port 0 moved east (F1), the overflow
came at the south row's pin faces further east instead: the pin faces of the south row are at
the router's limit along much of their length, the west end most.
