First ECO attempt on the routed block
=====================================

``flow/eco.tcl`` (``make eco``) was run by hand at 6 threads on the detailed-route database of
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

``flow/eco.tcl`` of commit afc16d7 was run by hand at 4 threads on the same detailed-route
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
