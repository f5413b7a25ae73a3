Trial synthesis and the lane count
==================================

The size parameter LANES was set from trial synthesis of the full RTL (commit 92cafdb, with a
64-beat output buffer) through the OpenROAD-flow-scripts synthesis step with
the project's settings: hierarchical synthesis, ``ABC_AREA = 1``, an empty ``ADDER_MAP_FILE`` and
``SYNTH_ARGS = -noabc``. Each size was synthesized in its own work folder with
``VERILOG_TOP_PARAMS = "LANES n"``. Counts are all cells of the synthesized netlist, the eight
SRAM macros included, and the area column includes the macros' 1,938,686 um2.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - area (um2, with macros)
     - standard-cell area (um2)
   * - 6
     - 66,864
     - 2,379,769
     - 441,083
   * - 9
     - 73,636
     - about 2,420,000
     - about 481,000
   * - 12
     - 81,509
     - 2,466,288
     - 527,602

Every size is above the planned 37,000 placed cells before buffering, scan and the clock tree are
added, so the smallest size is the nearest, and LANES is 6. The lane array grows by about 2,400
cells a lane with these settings. The bench passes at 6 and 12 lanes (``make lanes``) and all
twelve runs at 6 lanes, with one pixel a cycle and 2,082 cycles of latency.

With the output buffer cut to 32 beats (commit 95cc7fe) the 6-lane netlist has 64,478 cells with
the project's settings, and 44,280 cells (379,407 um2 of standard cells) with the kit's adder map
and default ``SYNTH_ARGS`` (``ABC_AREA = 1``), 31% fewer; that netlist
needed the ``signed`` keyword stripped before OpenSTA could read it, which the flow does. Which
setting the flow keeps is decided by placed timing, recorded in the placement run.

The plan's estimate of about 27,000 synthesized cells at nine lanes is short by a factor of 2.7
with the project's settings. The largest differences are the lane (2,230 cells against 1,000),
the peak unit (about 9,700 mapped, against 4,500; its 24 x 24 multiplier alone is 4,300 generic
cells), the column fit and blend (about 9,100 against 4,300) and stream control with its output
buffer (about 7,700 at 32 beats, against 2,000). The locked cells figure of 74,000 still holds the
6-lane netlist within its bound.
