Trial floorplan with turned macros
==================================

Before the full RTL was integrated, the flow was brought up on a trial netlist with the block's
fixed ports, the eight SRAM wrappers under their instance names and 328,621 um2 of cells, less
than the plan's estimate. The floorplan stage computed the outline from it as usual, and the run
decided how the plan's turning rule and the power grid of a turned macro are built.

Outline and rows
----------------

With 51,675 um2 more for the scan twins of 8,260 flops and 1.6% for taps, 45% starting utilization
gave a core of 2,373.1 by 1,188.6 um. The rows with 30 um channels and 20 um outer gaps did not
fit::

   rows: north 2431.3 um, south 2406.8 um against a core width of 2373.1 um
   rows: 58.2 um over the core width, turning u_band_ram0 and u_ref_ram

The plan's rule turns one 2 KB macro in each row opposite a short macro. Only a macro with port 1
tied can stand at the core edge, so only those leave enough central band opposite a turned
macro (683.1 um tall). Turning the fit RAM over line RAM 2 left about 20 um of band, and turning
both band RAMs put them opposite each other. The stage therefore turns ``u_band_ram0`` (R90, over
``u_band_ram1``) and ``u_ref_ram`` (MYR90, under ``u_psum_ram``, which the north row shifts to
cover it). Both keep port 0 control facing the band and port 0 data facing east. The narrowest
band was then 82.8 um, between the two band RAMs.

Power grid of a turned macro
----------------------------

The SRAM supply pins are a ring with met4 on its upright sides. Turned, those sides are
horizontal and parallel to the met5 straps, and pdngen joins only crossing shapes::

   [WARNING PDN-0232] The grid "macro_u_band_ram0_u_macro - u_band_ram0/u_macro" (Instance) does not contain any shapes or vias.
   [WARNING PSM-0039] Unconnected instance u_band_ram0/u_macro/vccd1 at location (222.990um, 846.050um).

Fix: the floorplan places every turned macro at one offset to the 27.6 um strap pitch, the grid
stage takes the met5 strap offset and the VPWR to VGND distance from the turned macro's ring (its
near VPWR side and far VGND side each under a strap), and it lays the via4 array between strap and
side itself, one via every 3.2 um::

   grid: met5 offset 9.35 um, VPWR to VGND spacing 11.24 um
   grid: 127 vias from VPWR to vccd1 of u_band_ram0/u_macro
   grid: 129 vias from VGND to vssd1 of u_band_ram0/u_macro
   [INFO PSM-0040] All shapes on net VPWR are connected.

Rows left between a turned macro and the core edge (3.7 and 5.0 um strips) are cut, since no
strap reaches them.

Fanout buffering
----------------

The first placement of this trial reached -9.87 ns at ss. The worst path was ``scan_en`` into
8,260 scan enable pins through a daisy chain of 40 ``buf_12`` that repair_design had built, and
the port buffers were ``clkdlybuf4s25_1`` delay cells::

   13    0.091    1.429    1.499    7.539 ^ input5902/X (sky130_fd_sc_hd__clkdlybuf4s25_1)
   ...
   24    0.127    0.236    0.410   22.451 ^ load_slew1003/X (sky130_fd_sc_hd__buf_12)
                                    -9.869   slack (VIOLATED)

Fix: the global placement stage sets a fanout limit of 16 and runs ``repair_design
-pre_placement`` before placing, so the enable and reset nets get buffer trees, ports get
``buf_4``, and the delay cells stay out of every repair until hold repair (a list of their own in
the set-up). With the fanout limit alone, delay cells still in use, the reset tree took
``clkdlybuf4s25_1`` and the trial reached -6.48 ns. The whole fix was next run on the full RTL
(see the first placement record); this trial was not placed again.

Not checked
-----------

Routing of the turned arrangement, and the via array against the kit's DRC deck.
