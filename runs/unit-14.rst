unit-12 to unit-15: the top of release 2.0
===========================================

The top was laid out again around the eng-18 engine (eng-16 for unit-12) with
the sources of release 1.1, spare groups in two columns over the spine, and
hold repair without padding. unit-14 is the top of release 2.0.

unit-12: the pins moved
-----------------------

The first build placed the spares and met timing, but its abstract differed
from release 1.1's from the first pin on::

  build/r2u/fme_unit.lef views/fme_unit.lef differ: byte 459, line 26

The pin placer places the top's pins from the netlist, and the netlist of
release 2.0 differs in the ``ID`` constant. Run again on that netlist, the
placer moved 430 of the 501 signal pins. The floorplan now places every signal
pin with the layer and shape that the committed abstract of release 1.1 gives
it::

  pins: 501 placed as in views/fme_unit.lef

From unit-13 on, the rebuilt abstract equals release 1.1's byte for byte.

unit-13: a delay buffer too many
--------------------------------

The clock balance compares the spine's mean sink arrival with the engines'
pins plus their views' latency, on placement estimates at SS. It read a gap of
-19.5 ps and added one delay buffer (about 22 ps)::

  balance: spine 517.5 ps, engine sinks 498.4 498.4 497.6 497.6 ps, gap -19.5 ps
  balance: spine 517.5 ps, engine sinks 520.4 520.4 519.7 519.7 ps, gap 2.5 ps

Routed, the engines' sinks then came about 20 ps after the spine's at SS and
40 ps at FF (derated skew 91.9 ps at SS), and a scan output missed hold in the
flat run of shift mode at FF::

  Endpoint: scan_out[32] (output port clocked by clk)
  -10.2   slack (VIOLATED)

The flat run counts the top's port budgets from an engine register, the flow
from a spine register, and the 15 ps guard band of the shift repair did not
cover 40 ps. Two trials to make the balance read closer to the routed gap
failed: a clock wire estimate on M5 changed nothing, since the router's
estimator prices clock trunks by their layers, and global-route parasitics read
the same gap (-26.1 ps) and sent the ring balance into a loop of 20 delay
steps.

unit-14: the balance within a step
----------------------------------

Without the buffer the routed gap is -5.7 ps at SS, so the placed estimate was
14 ps off, and one buffer moves the gap by about 22 ps. The balance now adds a
buffer only beyond 20 ps::

  balance: spine 517.5 ps, engine sinks 498.4 498.4 497.6 497.6 ps, gap -19.5 ps
  balance: 0 delay buffers

unit-15: the top's chains by gate, dropped
------------------------------------------

The top's hold report of unit-14 puts 20 shift buffers on hops between sibling
gates' trees and none of its functional buffers. A trial restitched the top's
chains gate by gate, as the engine's are. The scan buffers fell from 147 to
50, but the functional ones rose from 481 to 645, the total from 1,327 to
1,381, and a scan output missed hold by 7.1 ps in the flat run of shift at FF,
since the chains ended on other flops. The top keeps its chains in placement
order, and the 20 buffers between sibling gates stay.

Results
-------

Figures of unit-14 from its flow, the project's scripts (flat timing, clock
measure, hold and spare reports) and ``make signoff`` on main, beside release
1.1 (eco-02 on unit-11, from the release run of 0ca4b8d; its cell area is
unit-11's). The clean release run is compared in ``runs/release-2.0.rst``.

=====================================  ===============  ===============
Figure                                 1.1 (eco-02)     unit-14
=====================================  ===============  ===============
Top cells, routed, with spares         13,777           12,598
Spare cells (36 groups)                0                505
Top cells of the function              13,777           12,093
Cell area, sign-off (um2)              1,761.6          1,735.9
Utilization of the spine's rows        11.3%            11.2%
Hold buffers                           2,958            1,327
Scan / ports / functional (first)      135 / 838 /      147 / 699 /
                                       1,985            481
Insertion, late at SS (ps)             456.1            462.1
Skew at SS, nominal / derated (ps)     22.9 / 82.1      24.5 / 85.0
Skew at FF, derated (ps)               74.6             76.7
Flat setup inside engines, SS (ps)     9.0              10.6
Flat hold inside engines, FF (ps)      8.7              5.1
Flat spine setup SS / hold FF (ps)     42.1 / 7.3       44.7 / 7.0
Top ports, hold at FF, func / shift    see record /     10.7 / 1.7
(ps)                                   4.4
Spine flops behind a gate              89.5%            89.5%, 88.2% with
                                                        spares as ungated
Unit flops behind a gate               98.0%            97.5% with spares
                                                        as ungated
Spare reach, worst (um)                -                20.5
Setup at SS / hold at FF, sign-off     +45.8 / +7.0     +47.9 / +4.5
(ps)
Power, unit workload at TT (mW)        284.1            283.3
=====================================  ===============  ===============

Worst port slack of each instance from the flat runs, the worse of its inputs
and outputs on ``clk``, beside release 1.1:

==========  =================  =================  =================  =================
Instance    func setup at SS   func hold at FF    shift setup at SS  shift hold at FF
            1.1 / unit-14      1.1 / unit-14      1.1 / unit-14      1.1 / unit-14
==========  =================  =================  =================  =================
u_engine0   +353.8 / +286.4    +31.6 / +7.0       +581.1 / +528.8    +31.6 / +7.0
u_engine1   +186.8 / +254.6    +33.5 / +11.9      +397.2 / +245.3    +33.5 / +11.9
u_engine2   +308.9 / +206.3    +32.2 / +9.1       +580.7 / +528.7    +32.2 / +9.1
u_engine3   +166.5 / +214.3    +30.3 / +11.5      +396.7 / +244.9    +30.3 / +11.5
==========  =================  =================  =================  =================

Port hold in flat timing fell by about 20 ps, because hold repair now pads
only what misses its margin, in the engine's port logic as in the spine. Every
figure stays above 0. The trial table of the spare report shows that the
release 1.1 change of the top (eco-02) could have been made from two groups
beside the ring hop, the farthest gate 26.4 um from its register::

  trial: 6 gates, 6 made from spares in 2 groups (spare_08, spare_09), farthest 26.4 um
  spares: 36 groups, 36 complete, 505 cells, worst reach 20.5 um (u_dispatch.slot_brow[5]$_DFFE_PP_ to spare_10), 0 of 2512 registers over 30 um, PASS

.. image:: unit-14_spares.png
