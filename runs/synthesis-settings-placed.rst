Synthesis settings judged by placed timing
==========================================

The trial synthesis record left open whether the flow keeps its synthesis settings (an empty
``ADDER_MAP_FILE`` and ``SYNTH_ARGS = -noabc``) or the kit's adder map with the default
``SYNTH_ARGS``, which gives 31% fewer cells. Both netlists of commit 177540c went through the same
flow to detailed placement, the second in its own build folder::

   make detail-place FLOW_BUILD=build/flow_stock ADDER_MAP_FILE=$FLOW_HOME/platforms/sky130hd/cells_adders_hd.v SYNTH_ARGS=

Both runs used ``ABC_AREA = 1``, hierarchical synthesis and the provisional constraints of the
first placement record.

.. list-table::
   :header-rows: 1

   * - settings
     - cells
     - cell area (um2)
     - core (um)
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
   * - empty adder map, ``-noabc`` (kept)
     - 64,510
     - 426,453
     - 2,464.2 x 1,232.2
     - +0.76
     - 0
     - +0.07
   * - kit adder map, default ``SYNTH_ARGS``
     - 44,319
     - 379,853
     - 2,421.0 x 1,210.4
     - -3.11
     - -19.40
     - +0.08

With the adder map, the worst path of the stream control runs through a ripple carry chain of 16
``ha_4`` and 5 ``fa_2`` cells::

   Startpoint: u_stream/sw_col[1]$_DFFE_PN0P_
   Endpoint: u_stream/step_band_line[14]$_DFF_P_
                                       -3.110   slack (VIOLATED)

The flow keeps the empty adder map and ``-noabc``. Its cell count stays within the locked
74,000.

The smaller netlist also gave a narrower core (2,421.0 um), over which the rows were 11.9 um too
long, so that run turned ``u_band_ram0`` and ``u_ref_ram``. Its power grid joined both turned
macros (127 and 129 vias a supply) and check_power_grid passed, the first use of the turned
arrangement on the full RTL.
