eng-02: first placement of the engine RTL
=========================================

The engine RTL was synthesized at the slow corner with LVT as the base flavour
and SLVT allowed, taken through the floorplan, the scan flop swap and placement,
and timed at the slow corner in func mode with ideal clocks, the 5% and 10%
derates, the uncertainty and placement parasitics.

Floorplan
---------

The outline follows from the netlist: 16,196.5 um2 of cells and SRAMs at 54%
gives a core of 146.394 x 204.930 um and a die of 148.608 x 207.096 um, larger
than the 136 x 190 um of the plan because the netlist holds 44,490 cells
against the estimate of 26,000.

==========================  ==================================================
Even banks                  x 1.080 um, MY, pins facing east
Odd banks                   x 59.400 um, R0, channel of 25.07 um
Source SRAM                 beside the odd Y bank, MY, at the height of the job pins
Pins                        443 on the east edge, 0.288 um apart below clk and
                            0.864 um above, clk on the middle M4 track
Scan chains                 7 x 1,304 or 1,305 flops on clk, 112 on ring_clk
==========================  ==================================================

Results
-------

========================  ================
Placed cells              46,193
Cell and SRAM area        17,127.6 um2
WNS / TNS                 -12.6 / -23.9 ps
Worst hold                -7.2 ps
SLVT                      8.5%
========================  ================

Every failing endpoint is a bit of ``u_satd.s4_sum``, the sum of the sixteen
column maxima of one component::

  u_satd.s3_max[0][0][1][3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)     71.5
  _053332_/CON (FAx1_ASAP7_75t_L)                               107.5
  ...
  _053444_/SN (FAx1_ASAP7_75t_L)                                837.2
  data required time                                            824.6

The checks of both modes, the floorplan check and the equivalence check
passed. Clock tree, routing and hold at the fast corner were not run.
