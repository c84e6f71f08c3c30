unit-04: first placement of the spine
=====================================

The spine RTL was synthesized with the engine kept as a hardened block (6,942
cells and 2,524 registers in the netlist, the four engine instances included)
and placed between the stand-in engine views of unit-03. Timing is at the slow
corner, func mode, with ideal clocks and placement parasitics.

Floorplan
---------

======================  ===========================================
Die                     316.278 x 392.580 um
Engines                 E0 R0 at (2.052, 1.092), E1 MX at (2.052, 201.156),
                        E2 MY at (178.146, 1.092), E3 R180 at (178.146, 201.156)
Spine                   40.014 um wide, 1,446 rows, 2,892 endcaps, 724 taps
Channel of each pair    9.984 um, without rows
Pins                    434 on the bottom edge under the spine (M5, M7),
                        66 results on the top edge, clk at (1.02, 0.04) on M5
Bumps                   48 VDD and 42 VSS on M9, 50 um apart on each rail
======================  ===========================================

Placement
---------

All 1,580 engine-facing registers ended within 5.04 um of their engine pins
(u_fill.engine_fill_data[513] is the farthest). Port buffering added 370 input
and 116 output buffers, and repair added 28 buffers and resized 32 cells.

=========================  ===========
Spine cells (taps aside)   9,953
Cell area                  1,242.0 um2 (8.9% of the spine rows)
SLVT share                 0.0%
WNS / TNS                  +13.6 ps / 0.0 ps
Worst hold (ideal clocks)  +6.1 ps
=========================  ===========

The worst setup path runs from an engine output to the result arbiter::

  u_engine2/res_valid (fme_engine)                      466.2   466.2 v
  rebuffer2622/Y (INVx2_ASAP7_75t_L)                     33.4   499.6 ^
  load_slew5589/Y (BUFx3_ASAP7_75t_L)                    59.6   559.2 ^
  _09486_/Y (AO32x1_ASAP7_75t_L)                        131.1   690.3 ^
  _09487_/Y (AND2x2_ASAP7_75t_L)                         90.9   781.2 ^
  u_result_arbiter.engine_res_ready[2]$_DFF_P_/D         37.7   818.9 ^
                                                         13.6   slack (MET)

Its first 466 ps are the stand-in's clock-to-output, so the margin of this path
rests on the engine view and will move with the engine's own timing views.

The early sign-off run on the placed DEF, with the stand-in views, gave SIGNOFF
PARTIAL with lock, placement (taps), constrained, exceptions and sdc passing in
both modes. Its constrained check notes that rst_n and ring_rst_n are bounded by
their maximum delay alone. The timer's own check_setup lists the same ports and
the scan ports of func among inputs without a delay.

Not done or not checked
-----------------------

* The engine views are stand-ins, so every path to or from an engine pin is an
  estimate.
* The spine's scan chains (32 to 35) are not stitched, and scan_out[35:32] is
  tied low.
* No clock tree, routing, hold at the fast corner or shift-mode timing report
  was run.
* The static drop (VDD 0.52%, VSS 0.55%, bumps as 16 um sources) covers the
  spine's own 4.7 mW alone, because the engine views carry no power.
* The sign-off design check fails while the design description lacks
  fme_engine among its macros.

Pictures: unit-04_floorplan.png and unit-04_place.png.
