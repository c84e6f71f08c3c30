eco-01: the reset weights of release 1.1 in the routed engine
==============================================================

Release 1.1 resets the engine's weights to luma 4, Cb 2 and Cr 2, where
release 1.0 has 4, 1 and 1. In the RTL only the reset values of
``weight_cb`` and ``weight_cr`` in the ring node change. The hold register and
the clock-domain shadow have no reset and take the word from these registers,
so the change reaches the word that the node resends after either reset and the
copy that each job takes without further logic.

The cone
--------

Four registers change their reset value: bits 0 and 1 of Cb and of Cr. In
the routed 1.0 database each of them is a scan flop whose D pin is driven by
its next-state cone (the ring data bit, gated or forced by the ring reset, and
for three of them a hold buffer after it). The ECO keeps these cones and adds one gate after each. Bit 0
now clears in reset, so an AND2 joins the cone with the reset's inverse, which
the reset register's QN gives. Bit 1 now sets in reset, so an OR2 joins the
cone with the reset itself, which one new inverter makes from the same QN.

=====================================  ===================  ===========================
Register                               Reset 1.0 / 1.1      Gate after its cone
=====================================  ===================  ===========================
``u_ring_node.weight_cb[0]``           1 / 0                ``eco_weight_cb_0`` AND2x2
``u_ring_node.weight_cb[1]``           0 / 1                ``eco_weight_cb_1`` OR2x2
``u_ring_node.weight_cr[0]``           1 / 0                ``eco_weight_cr_0`` AND2x2
``u_ring_node.weight_cr[1]``           0 / 1                ``eco_weight_cr_1`` OR2x2
``u_reset_ring.request_d1`` (QN)       (the ring reset)     ``eco_ring_reset_inv`` INVx1
=====================================  ===================  ===========================

The goals were set from this cone before the stage ran: five cells added and
none removed, resized or moved; ten nets rerouted (the four old and the four
new D nets, the inverter's output and the reset register's QN, which gains
three loads).

The stage
---------

``flow/eco/engine.tcl`` reads the routed 1.0 database, finds the registers by
their RTL names, cuts each D pin onto a new net and adds the gates. Each gate
is placed in the run of filler sites nearest to its register, and the inverter
between the two OR gates; 16 fillers were removed and the final stage refilled
the rest of their runs. Only the touched nets lost their wires, and the router
rebuilt them in under a second with no marker::

  eco: eco_weight_cb_0 AND2x2_ASAP7_75t_L at (145.800, 128.520), 0.49 um from its target
  eco: eco_weight_cb_1 OR2x2_ASAP7_75t_L at (149.094, 127.440), 1.08 um from its target
  eco: eco_weight_cr_0 AND2x2_ASAP7_75t_L at (143.154, 127.980), 0.70 um from its target
  eco: eco_weight_cr_1 OR2x2_ASAP7_75t_L at (142.236, 130.680), 0.49 um from its target
  eco: eco_ring_reset_inv INVx1_ASAP7_75t_L at (145.746, 129.060), 0.08 um from its target
  eco: 5 cells added, 16 fillers removed, 10 nets rewired
  eco: 0 router markers

Release 1.0 has no spare cells, so the change could not be made in metal
alone. A metal-only change would have needed five spare gates (two AND2, two
OR2 and one inverter, or cells that make them) within a few micrometres of the
ring node's weight registers, which stand between x = 142 and 150 um and y =
127 and 131 um, and a spare set of that kind near every register that a
future change might touch.

Sign-off
--------

``signoff run signoff/fme_engine_eco.toml`` (``make eco-engine-signoff``) ended
in SIGNOFF PASS: 29 passed, with antenna, rebuilt, levels and faults not
applicable and the record written. The bench of this run was the patched copy
of the benches in their state before the credit and reset test changes of the
same release; the release run repeated it with the final ones and passed with
the same figures (``runs/release-1.1.rst``).

====================  ========  ===========================
Frozen figure         Goal      eco-01
====================  ========  ===========================
cells_added           <= 5      5
cells_removed         0         0
cells_resized         0         0
cells_moved           0         0
nets_rerouted         <= 10     10
====================  ========  ===========================

Ports, pins, pin order, outline, clock tree and placement were unchanged.

Before and after
----------------

The design's worst paths lie in ``clk`` and do not pass the ECO. The changed
endpoints are in ``ring_clk`` (8 ns). Their slacks are the worst of SS and FF,
read in one session of the final databases with their SPEF.

===================================  =================  =================
Figure                               release 1.0        eco-01
===================================  =================  =================
Setup slack, sign-off                +15.334 ps         +15.334 ps
Hold slack, sign-off                 +8.615 ps          +8.615 ps
``weight_cb[0]`` D, setup / hold     +4256.6 / +15.7    +4232.4 / +26.3
``weight_cb[1]`` D, setup / hold     +4260.6 / +13.0    +4233.9 / +25.1
``weight_cr[0]`` D, setup / hold     +4246.1 / +20.2    +4223.7 / +30.9
``weight_cr[1]`` D, setup / hold     +4246.0 / +19.9    +4222.3 / +31.5
Cells (final stage count)            51,491             51,496
Cell area, sign-off                  8,246.71 um2       8,247.1 um2
Wire length, sign-off                348,711 um         348,727 um
Power, workload at TT                70.365 mW          70.364 mW
Clock insertion / skew at SS         198.8 / 22.4 ps    198.8 / 22.4 ps
===================================  =================  =================

The abstract written from the ECO database equals release 1.0's, so the top
places the ECO engine in the same sites with the same pins. The equivalence
check compares the ECO netlist with the patched RTL synthesized with the
settings of release 1.0 (45,708 cells), and the RTL check with the patched RTL.
