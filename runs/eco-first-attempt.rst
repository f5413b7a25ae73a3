First ECO attempt on the routed block
=====================================

``flow/eco.tcl`` (``make eco``) was run outside the flow at 6 threads on the detailed-route database of
the same flow as commit a3b5de8 (``build/flow/7_drt.odb`` of a 6-thread run, the same outline
and netlist). It was meant to clear the antenna and electrical misses of the first full sign-off
run. It did not finish and was stopped; no database was saved.

The first try extracted the parasitics in the ECO session itself. The router then stopped on
the wires that extraction leaves in memory::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(29.9, 388.29) end=(27.14, 388.62), layer met3 on net u_band_ram1/_02_

Extraction now runs in a session of its own (``flow/extract.tcl``) and the ECO reads its SPEF
files per corner. With those parasitics the ECO session read::

   eco: routed
   worst slack max -0.26
   worst slack min 0.01
   eco: 30 pins over their slew limit

It then gave each of the 62 tied macro pins a tie cell beside its macro, and the repairs added 3
buffers in 9 nets, 2 hold buffers and 4 resized cells::

   eco: 71 cells new or resized, 471 nets of 290 cells routed again

The incremental detailed route stopped three times on the reset pins of flops, each time after
about 15 minutes of pin access::

   [ERROR DRT-1231] Pin u_corr_seq/u_fetch/ahead_position\[11\]$_DFFE_PN0P_/RESET_B does not have access point
   [ERROR DRT-1231] Pin u_corr_seq/u_reference/words_left\[10\]$_DFFE_PN0P_/RESET_B does not have access point
   [ERROR DRT-1231] Pin u_column_fit/step\[0\]$_DFFE_PN0P_/RESET_B does not have access point

The script routes the net of such a pin again and retries, but each retry found another pin, and
the run was stopped before its fourth route. All three pins are on the reset distribution; why
their access points were lost is not traced yet. The antenna, slew and capacitance misses stay
open in signoff/pending.

Second attempt
--------------

``flow/eco.tcl`` of commit afc16d7 was run outside the flow at 4 threads on the same detailed-route
database (started 03:15, saved 04:32). Two things had changed: only the nets on new, resized or
moved cells lose their wires (no longer their neighbours' nets), and after each stop every pin
that the attempt named without an access point has its net's wire destroyed before the next
attempt. The session read the same starting figures (``worst slack max 1.54``, ``min 0.01``,
30 pins over their slew limit), tied 51 macro pins beside their macros, and routed 68 nets again
for 58 new, resized or moved cells.

.. list-table::
   :header-rows: 1

   * - attempt
     - result
   * - 1
     - ``DRT-1231`` at ``u_corr_seq/u_fetch/ahead_position\[11\]$_DFFE_PN0P_/RESET_B`` (net
       ``net10898``, a reset-tree net that the ECO did not touch)
   * - 2
     - ``DRT-1231`` at ``words_left\[10\]`` and ``u_column_fit/step\[0\]`` (``net10899``,
       ``net10872``, reset-tree nets again)
   * - 3
     - ran to the end of the router's iterations; 61 violations from the third iteration on
       (41 shorts, 20 metal spacing), 12 of them on the new tie nets and 10 on old tie nets at
       macro pins

The repaired database then read ``worst slack max 1.54``, ``min 0.03`` and 20 pins over their
slew limit. Two conclusions went into the flow. The tied macro pins get their own tie cells at
placement, so the ECO has no ties to add near crowded macro pins. An ECO whose incremental route
stops or leaves violations is not kept: the stage copies the routed database forward and prints
``eco: NOT KEPT`` with the reason, and sign-off reads the block as routed.

Third attempt
-------------

To see whether the stop came from the ties, the same script was run on the same database with
the tie rule switched off (a scratch copy with an unbounded tie reach, 4 threads). Repair changed
7 cells and routed 17 nets again. The route stopped on exactly the same three reset pins, in the
same order, over two attempts; the third attempt ran on and stayed at 43 violations from its
fourth iteration to past its sixtieth, when it was stopped. So the stop does not depend on what
the ECO changed: on this routed database read back, the router cannot reach those reset pins
again, and routing their nets anew leaves violations. The ECO stage now makes one attempt and
keeps the routed database when it stops; the other way through (routing the changed nets in a
scratch session with every other net held as special wiring) is not written.

Fourth attempt: every wire routed again from the guides
-------------------------------------------------------

The ECO stage of every full run since stopped the same way (``eco: NOT KEPT``, ``DRT-1231``;
in the run of commit 7c54a8f at ``u_corr_seq/u_fetch/tag_wait\[1\]\[4\]$_DFF_PN0_/RESET_B``).
A copy of ``flow/eco.tcl`` of commit 68f1999 in which every signal and clock net loses its wires
before the incremental global route ends (the guides stay) was run outside the flow at 8 threads on the
detailed-route database of the run of commit 7c54a8f, in a scratch folder (03:11 to 05:13). The
session read ``worst slack max 0.53``, ``min 0.01`` and 30 pins over their slew limit, changed 9
cells on 17 nets, and then:

- pin access 7 min; the detailed route from the guides 62 min, violations 43,699, 26,537,
  24,840, 7,104, 1,640, 547, 234, 101, 39, 2 and 0; 2,369,418 um of wire (the run's own detailed
  route: 2,370,539 um at sign-off);
- three antenna rounds, 28, 2 and 1 nets before them, each round's route ending at 0
  violations, and 0 antenna nets after the third;
- ``check_placement -verbose`` then stopped the session (``DPL-0011`` padding check failed at
  ``macro_tie_52``, ``DPL-0033``), before the database was saved, so no repaired figures were read.

The flow's ECO stage (flow/eco.tcl) now routes every wire again from the guides, and runs its
placement check without the tie cells' padding, which serves legalisation only (npc.2 is judged
by sign-off's DRC). The changed stage has not been run as a whole yet.

Fifth attempt: the ECO stage of commit b97549c
----------------------------------------------

The stage as the flow runs it (``make signoff THREADS=14`` in a clean clone, stages up to the
detailed route reused by content hash from the run of commit 96290db) on that run's
detailed-route database. Its extraction read ``worst slack max 1.26``, ``min -0.29`` and 47 pins
over their slew limit; reading the SPEF files gave over 1,000 ``STA-1652`` warnings (``pin
u_line_ram0/macro_input12746:12 not found`` and the like). The repairs resized 6 cells, added 1
buffer and 56 hold buffers (hold margin 0.02 ns); 63 cells new, resized or moved on 128 nets;
every one of the 70,166 routed nets was routed again from the guides. Violations 40,729,
24,778, 23,397, 6,088, 1,372, 546, 376, 277, 116, 91, 7, 5, 5 and then 3 (``Short`` on li1)
from the 14th iteration to the 32nd, where the session ended and the run stopped with it.

Two faults were read from it:

- ``STA-1652``: the placement's tie cells and SRAM input buffers name their nets after
  themselves (``u_line_ram0/macro_input12746`` is an instance and a net). A SPEF names a net's
  inner nodes ``NET:INDEX``, and the timer reads ``u_line_ram0/macro_input12746:12`` as pin
  ``12`` of that instance, so those nets lost their inner nodes. The fill stage already renamed
  such nets (a netlist cannot hold both); commit 5dd17fd moves the rule to
  ``flow/net_names.tcl`` and the ECO applies it before its extraction (202 nets), after which
  no ``STA-1652`` was printed.
- The count of violations matched ``violation type:*`` against each line of the router's
  report, whose lines after the first start with blanks: it could count at most one. Commit
  5dd17fd matches ``*violation type:*``.

Sixth attempt: commit 5dd17fd
-----------------------------

Same database and clone. Besides the two fixes above, the new cells were legalised with a free
site on either side, the first route was capped at 24 iterations and followed by up to two
rip-up rounds of what the violation report names, and the hold margin was 0.05 ns (162 hold
buffers; 169 cells on 340 nets). Violations 41,457, 25,163, 23,285, 6,321, 1,428, 583, ...,
170, 69, 48, 48, ..., 5, 4, 4, 4, and 3 after the 24th iteration, all on li1 within 1.2 um of
one another::

   violation type: Short
   	srcs: net:u_corr_seq/g_row\[1\].u_row/_0518_ net:u_corr_seq/g_row\[1\].u_row/ahead_word\[78\]
   	bbox = (207.1450, 472.0050) - (207.3100, 472.1750) on Layer li1

(the other two against ``net12101`` and ``u_corr_seq/g_row\[1\].u_row/net8117``). The report
names nets only, so the rip-up round found no cell to move; the run was stopped in it.

The cause, read from the detailed-route database: ``ahead_word[78]`` ends at pin ``A2`` of
``u_corr_seq/g_row[1].u_row/_0736_``, an ``a22oi_1`` from x 203.78 to 206.54 um in that row,
whose neighbours are ``_0929_`` (``nand2_1`` from 206.54 um; output ``_0518_``, input
``net8117``) and ``place12100`` (``buf_4`` from 207.92 um; input ``net12101``): the three
nets of the three shorts. The ECO held every old cell ``LOCKED`` through its legalisation, the
resized ones too, and ``-match_cell_footprint`` keeps only the Liberty ``cell_footprint``,
which in the kit's ss Liberty is the cell family (``sky130_fd_sc_hd__a22oi`` for ``a22oi_1``,
``_2`` and ``_4``). A wider size held in place overlaps its neighbours, which no route can
repair. ``_0736_`` was on the list of pins over their slew limit at the start of the ECO
(``_0736_/Y``, 0.78 ns); whether it was one of the six resized cells is read in the seventh
attempt below.

Commit f237358 legalises the resized cells with the new ones, and the rip-up round also takes
the changed cells that lie under a violation's box.

Seventh attempt: commit f237358, kept
-------------------------------------

Same database and clone, ``make signoff THREADS=14`` (the ECO stage from 22:58 to 00:01 on
2026-12-22/23). The session read the same figures as the sixth attempt (``worst slack max
1.26``, ``min -0.29``, 47 pins over their slew limit), resized 6 cells, added 1 buffer and 162
hold buffers, and legalised the 169 new or resized cells; no other cell moved. The resized
``_0736_`` is an ``a22oi_2`` (4.6 um wide, against 2.76 for the ``a22oi_1``) in the saved
database, legalised into another row (y 486.88 um). The route from the guides: violations
41,106, 24,835, 23,335, 6,251, 1,577, 684, 317, 153, 110, 95, 45, 38, 38 and 0 at its 14th
iteration, so no rip-up round ran. One antenna round (32 nets, 102 diodes), its route 2,783 to 0
violations in 11 iterations, then 0 antenna nets. The stage kept its database
(``build/flow/7_eco.odb``) and read on its own extraction::

   eco: repaired
   worst slack max 1.26
   worst slack min 0.04
   tns max 0.00
   tns min 0.00
   eco: 48 pins over their slew limit

Hold went from -0.29 to +0.04 ns on the stage's extraction. The slew list changed: the
``u_blend/place9898`` net is off it, and new misses came with the new wires, the worst
``u_corr_seq/g_row[1].u_row/g_stream[1].value[30]`` (flop output to a hold buffer 52 um away
and one gate 18 um away, routed in 979.5 um of wire: 0.19 pF on a 0.10 pF pin limit, 2.72 ns)
and the net of ``u_corr_seq/g_row[1].u_row/_0726_`` with two of the round's diodes (1.61 ns).
The ECO has no wire repair after its route; the sign-off of this database is in
runs/signoff-eco.rst.

Eighth attempt: commit 674a6be, wire repair on the guides, stopped
------------------------------------------------------------------

Same clone and detailed-route database (of commit 96290db), ``SIGNOFF_RECORD=1 make signoff
THREADS=14`` on 2026-12-23 from 02:32. The change: after the ECO's incremental global route
(the step that gives the changed nets their guides), the placement and global-routing
estimates of every net, a wire repair (``repair_design``, delay cells held back) and a hold
repair inside a second incremental route, then the detailed route as before. The aim was the
class of the worst slew miss of the seventh attempt: a net that the ECO itself changes takes a
long guide where the block is full (the ``g_stream[1].value[30]`` net: 1,235 um of guides, read
in that database, for pins within 77.5 um), and the wire repair before the route had seen only
the extracted wires of the database before the ECO.

The stage stopped after 189 s, in the wire repair::

   eco: 105 pins over their slew limit on the guides before the guided wire repair
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_stream/_8919_/Y' and net 'u_stream/_4139_' at grid (1328250, 583050): found route to 1 pins, expected 2

``u_stream/_4139_`` is a net that the ECO had not changed: its global route, read back from the
guides saved in the database, does not reach both its pins, and the resizer stops on it. The
same ``make signoff`` went on to its sign-off step on the database of the seventh attempt and
was stopped there; no figures of it are used.

Ninth attempt: commit c1b0d95, whole global routes, stopped
-----------------------------------------------------------

Same clone and database, from 02:45. In place of the second incremental route, the whole design
is routed globally again after the ECO's changes (with the layer adjustments of the global-route
stage), then wire and hold repair on the global-routing parasitics, a legalisation of their
cells and a second whole route. From the stage's log (saved outside the build folder and read
there):

- first whole route: 0 overflow after its extra iterations, 3,458,838 um, 4 min 21 s; 80 pins
  over the slew limit on its estimate (the ECO's extraction of the detailed-route database had
  47). The worst were nets that the earlier route had not detoured: ``u_resampler/wire14961/A``
  2.13 ns, ``u_blend/place11560/A`` 2.08 ns, ``place10113/A`` 2.00 ns.
- wire repair: 13 nets, 9 cells resized, 14 buffers; hold repair 2 buffers; 76 cells legalised.
- second whole route: 129 overflows left after 50 extra iterations (met3 81, met4 48; GRT-0116),
  routed again with the overflow allowed (6 min 54 s); then 72 pins over the slew limit, the
  worst 4.13 ns (``u_blend/_7206_/A``), setup -0.34 ns and hold -0.13 ns on the estimate.

The run was stopped before its detailed route. Each whole route takes a different set of nets
the long way round: the global-route stage ends the same way (its log: 81 pins over the slew
limit on its own estimate after its last wire repair and whole route, from 161 and 137 after the
earlier repairs), so a wire repair followed by a new whole route does not converge on this
floorplan. The slew misses are a property of the congested regions (the pin edge of
``u_band_ram1`` under the ``u_corr_seq`` rows, the channels between the south-row macros and
the strips beside them), not of the ECO's own steps. ``flow/eco.tcl`` is back at its version of
commit f237358.
