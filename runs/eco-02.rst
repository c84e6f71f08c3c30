eco-02: the ID of release 1.1 in the routed top, with the eco-01 engine
=======================================================================

Release 1.1 reads 0xF3E2 in the spine's ``ID`` register, where release 1.0
reads 0xF3E1, and places the engine of eco-01 in all four instances. In the
RTL only the constant that the spine node returns for address 0 changes.

The cone
--------

The spine node sends the register's value in the ring word that follows a read
of address 0, through its output register ``u_ring.u_hop.ring_out``. Bits 0
and 1 of that word change: bit 0 now clears and bit 1 sets while such a read is
under way. The ECO keeps the two next-state cones and adds one gate after
each, driven by a decode of the read from the node's own registers: the data
word flag (``data_next``), the node's select (``selected``), the read command
(``write_command`` low) and the four address bits at 0. The reset of the
output register already clears bit 0, and bit 1 takes the ring reset's inverse
so that it stays clear in reset.

====================================  ==========================================
New cell                              Function
====================================  ==========================================
``eco_id_address_and`` AND4x1         address bits 3:0 all 0 (from their QN)
``eco_id_read_nor`` NOR2x1            data word and node selected
``eco_id_read_nand`` NAND3x1          ID read, inverted (with the read command)
``eco_id_read_inv`` INVx1             ID read
``eco_id_bit0`` AND2x2                bit 0 cone and not ID read
``eco_id_bit1`` AO21x1                bit 1 cone, or ID read out of reset
====================================  ==========================================

The goals were set from this cone before the stage ran: six cells added and
none removed, resized or moved; sixteen nets rerouted (the seven register
outputs of the decode, the ring reset register's output, the two old and two
new D nets and the four decode nets).

The stage
---------

``flow/eco/unit.tcl`` reads the routed 1.0 top, which already names the
engine's abstract (equal to eco-01's), and makes the edits as eco-01 does.
The engines' views, netlist, parasitics and GDS in the top's snapshot are
eco-01's. The gates stand within 1.4 um of their targets, in filler sites::

  eco: eco_id_bit0 AND2x2_ASAP7_75t_L at (156.276, 108.810), 0.54 um from its target
  eco: eco_id_bit1 AO21x1_ASAP7_75t_L at (156.600, 108.810), 1.40 um from its target
  eco: eco_id_read_nand NAND3x1_ASAP7_75t_L at (156.546, 108.000), 0.92 um from its target
  eco: eco_id_read_inv INVx1_ASAP7_75t_L at (156.924, 108.810), 0.49 um from its target
  eco: eco_id_address_and AND4x1_ASAP7_75t_L at (164.052, 110.700), 0.32 um from its target
  eco: eco_id_read_nor NOR2x1_ASAP7_75t_L at (161.028, 110.160), 0.20 um from its target
  eco: 6 cells added, 4 fillers removed, 16 nets rewired
  eco: 0 router markers

The first run of the sign-off failed at once in rtl, structure, crossings,
power, equiv and frozen: the new gates and the nets that they drive had the same
names (``eco_id_address_zero`` and three more), which the netlist reader
refuses. The gates were renamed and the stage run again.

Release 1.0 has no spare cells, so a metal-only change was not possible. It
would have needed six spare gates (AND4, NOR2, NAND3, inverter, AND2 and AO21,
or cells that make them) within a few micrometres of the spine node's
registers near x = 156 to 165 um, y = 108 to 111 um.

Sign-off
--------

``signoff run signoff/fme_unit_eco.toml`` (``make eco-unit-signoff``) ended in
SIGNOFF PASS: 30 passed, with antenna, rebuilt and faults not applicable and
the record written. Its levels check read the engine's eco-01 sign-off, which
had passed on the same GDS and RTL. The benches were those of the patched copy
before the credit and reset test changes of the same release; the release
run repeated the sign-off with the final ones and passed with the same figures
(``runs/release-1.1.rst``).

====================  ========  ===========================
Frozen figure         Goal      eco-02
====================  ========  ===========================
cells_added           <= 6      6
cells_removed         0         0
cells_resized         0         0
cells_moved           0         0
nets_rerouted         <= 16     16
====================  ========  ===========================

Before and after
----------------

The changed endpoints are in ``ring_clk`` (8 ns). Their slacks are the worst
of SS and FF, read in one session of the final databases with their SPEF.

===================================  =================  =================
Figure                               release 1.0        eco-02
===================================  =================  =================
Setup slack, sign-off                +45.81 ps          +45.83 ps
Hold slack, sign-off                 +6.986 ps          +6.975 ps
``ring_out[0]`` D, setup / hold      +7122.9 / +44.8    +7093.8 / +39.6
``ring_out[1]`` D, setup / hold      +7149.9 / +44.3    +7120.5 / +37.6
Cells (final stage count)            13,771             13,777
Cell area, sign-off                  1,761.56 um2       1,762.12 um2
Wire length, sign-off                252,737 um         252,807 um
Power, workload at TT                284.136 mW         284.133 mW
Insertion / derated skew, flat, SS   456.1 / 82.1 ps    456.1 / 82.1 ps
Derated skew, flat, FF               74.6 ps            74.6 ps
===================================  =================  =================

Each instance's worst port slack from the flat run of both levels, the worse
of its inputs and outputs on ``clk``, is within 0.1 ps of release 1.0, since
neither the engine's ports nor the spine's paths to them changed. Both columns
come from the release run (``runs/release-1.1.rst``), release 1.0 from ``make
unit-flat-timing`` and the ECO from ``make eco-scripts``:

==========  ======================  ======================  ======================  ======================
Instance    func setup at SS        func hold at FF         shift setup at SS       shift hold at FF
            1.0 / eco-02            1.0 / eco-02            1.0 / eco-02            1.0 / eco-02
==========  ======================  ======================  ======================  ======================
u_engine0   +353.8 / +353.8         +31.6 / +31.6           +581.1 / +581.1         +31.6 / +31.6
u_engine1   +186.8 / +186.8         +33.5 / +33.5           +397.2 / +397.1         +33.5 / +33.5
u_engine2   +308.9 / +308.9         +32.2 / +32.2           +580.7 / +580.6         +32.2 / +32.2
u_engine3   +166.5 / +166.5         +30.3 / +30.3           +396.7 / +396.7         +30.3 / +30.3
==========  ======================  ======================  ======================  ======================

The top's own ports read +58.2 ps setup at SS (func) and +4.4 ps hold at FF
(shift), as in release 1.0. The project's other scripts passed on the ECO top
and engine: both four-state checks on the patched RTL, the synthesized and the
ECO netlists; the fill latency check on all twelve runs of the patched unit
bench; scan shift through the engine's 8 chains and the top's 36 chains
(42,024 flops); the gated share (engine 0.986, unit 0.980 with its blocks,
spine alone 0.895); and the SLVT share (engine 5.8%, top 0.1%).
