eco-21: release 2.1 from the spare cells of release 2.0
=======================================================

Release 2.1 adds the update-pending bit to each engine's ``STATUS`` and
changes the spine's ``ID`` to 0xF3E3, in the metal layers alone, on the routed
databases of release 2.0 (eng-18 and unit-14, rebuilt by ``make signoff`` on
main). The stage is ``make eco``: it maps each change onto the spare cell types,
takes the cells from the spare groups, routes the changed nets on M2 to M4 in a
session of their own, splices their wiring into the patched DEF and runs the
final stages of release 2.0 on the result. The figures below come from
``make eco-signoff`` on those databases (SIGNOFF PASS at both levels).

The change's logic
------------------

Synthesis maps each cone onto the spare types alone::

  engine: 14 cells: 6 NAND2x1, 4 NOR2x1, 3 INVx1, 1 XOR2x1
  spine:   9 cells: 4 NAND2x1, 4 NOR2x1, 1 INVx1

The stage takes the gates from the one that drives the register back to the
inputs, each from the nearest complete group with a free cell of its type:

=======  =====  ============  ========  ==================================
Level    Gate   Cell          Group     Distance from its logic (um)
=======  =====  ============  ========  ==================================
engine   _27_   NAND2 (D)     spare_23  11.4
engine   _26_   NAND2         spare_23  1.1
engine   _25_   NAND2         spare_22  22.2
engine   _24_   NOR2          spare_23  3.9
engine   _23_   NAND2         spare_22  18.2
engine   _22_   NOR2          spare_23  5.8
engine   _21_   NAND2         spare_19  24.4
engine   _20_   NOR2          spare_22  0.8
engine   _19_   INV           spare_23  7.1
engine   _18_   XOR2          spare_23  10.9
engine   _17_   INV           spare_23  3.5
engine   _16_   NAND2         spare_29  27.5
engine   _15_   NOR2          spare_29  20.8
engine   _14_   INV           spare_22  21.7
spine    _17_   INV           spare_08  8.0
spine    _16_   NOR2          spare_08  2.4
spine    _15_   NOR2          spare_08  0.5
spine    _14_   NAND2 (D)     spare_08  0.3
spine    _13_   NOR2          spare_09  19.5
spine    _12_   NAND2         spare_08  6.3
spine    _11_   NOR2          spare_09  19.0
spine    _10_   NAND2         spare_09  10.8
spine    _09_   NAND2         spare_09  11.5
=======  =====  ============  ========  ==================================

(D) drives the register's D input. The engine's ring node has two groups
within reach (spare_23 at 6 um and spare_22 at 25 um), and their four NAND2
are taken first, so the last two NAND2 come from spare_19 and spare_29, on
either side of the ring node.

Routing
-------

A first session kept the nets that only gain an input (the register outputs
that feed the cones) as routed nets with their wiring, beside the held
special nets. The router rerouted them whole, and took the M5 jogs of the
reset's and the acknowledge's outputs with it::

  _005500_ 22 statements: kept 10, removed 12, added 21
    removed: M5 ( 140460 134316 ) ( * 134412 ), M4 ( 140460 134412 ) VIA45, ...

With their wiring held as fixed shapes of their own and all their pins still
connected, the router stopped: it found no access point on three pins that
this wiring shuts in (the B input of an OR3 and the B3 inputs of an AO33 and an
OA331 on the address nets; the router's message is in the Tools page,
section Log excerpts).

The stage now keeps only the driver and the new inputs of such a net
connected in the session, so the router adds a branch from the driver, and
cuts the other pins for that session alone (design review C5). The markers
between the held wiring and its cut pins are the only ones left::

  eco route: 51847 nets held with 955976 shapes
  eco route: 95 router markers, 95 of them between branch wiring and its own cut pins
  splice: 30 nets rerouted, 19 wired anew and 11 with a branch added, all on M2-M4

  eco route: 12978 nets held with 230088 shapes
  eco route: 67 router markers, 67 of them between branch wiring and its own cut pins
  splice: 20 nets rerouted, 12 wired anew and 8 with a branch added, all on M2-M4

The first load of the spliced DEF made the supply pins first, and the
engine's abstract differed from the committed one in pin order only::

  build/eco/fme_engine/fme_engine.lef views/fme_engine.lef differ: byte 241, line 13

The load step now makes the supply pins again after the signal pins (design
review C6), and both abstracts equal the committed ones.

The stage's own checks were seen to fail on bad inputs: with a reach of
10 um the engine's first gate has no group (``the nearest free NAND2x1 for
_27_ is in spare_23, 11.4 um from its logic``); routed on M2 and M3 only, 3 of
98 markers lie on the change's wiring and the stage stops; the splice held to
M2 and M3 stops at the first M4 segment; the spare report without the ECO
setting fails on the 2.1 engine (4 groups incomplete, reach 49.4 um).

Masks
-----

The wiring that differs from release 2.0 lies on M1 (via landings), V1, M2,
V2, M3, V3 and M4, in the 30 and 20 rerouted nets. The new wiring is 469.5 um
in the engine (M2 6.6, M3 172.9, M4 290.0) and 187.5 um at the top (M2 40.2,
M3 19.9, M4 127.4). The sign-off's frozen check finds no change in the base
layers (every cell, filler included, in its place), the clock trees, ports,
pins, pin order, outline, or in M5 to M9 and V4 to V9, at both levels::

  PASS  frozen       17 of 17 items passed
  cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 30 (at most 30)
  cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 20 (at most 20)

.. image:: eco-21_engine.png
   :alt: the engine's change: the four spare groups used, with the rerouted nets drawn whole

.. image:: eco-21_unit.png
   :alt: the spine's change: the two spare groups used, with the rerouted nets drawn whole

The used spare cells are marked in one colour and the rerouted nets in
another. A net that gained an input is drawn whole, its release 2.0 wiring
included.

Figures
-------

Engine, release 2.0 (eng-18, sign-off on main) against release 2.1 (sign-off
of ``signoff/fme_engine_eco.toml``):

==================================  ==================  ==================
Figure                              2.0                 2.1
==================================  ==================  ==================
cells (spares among them)           50,330 (589)        50,330 (589)
spare cells used                    0                   14 in 4 groups
nets rerouted                       \-                  30
wire length                         351,198 um          351,641 um
wire on M2, M3, M4                  53,461, 91,974      53,450, 92,139
                                    and 81,591 um       and 81,880 um
wire on M5, M6                      72,480 and          72,480 and
                                    51,692 um           51,692 um
vias                                480,189             480,413
setup, func at SS, TT, FF           +16.1, +164.2,      +16.1, +164.7,
                                    +188.4 ps           +188.1 ps
hold, func at SS, TT, FF            +17.2, +10.1,       +17.2, +10.1,
                                    +3.8 ps             +3.8 ps
setup, shift at SS, TT, FF          +475.7, +589.6,     +475.3, +588.9,
                                    +650.2 ps           +650.5 ps
hold, shift at SS, TT, FF           +17.2, +10.1,       +17.2, +10.1,
                                    +3.8 ps             +3.8 ps
clock latency at SS (sign-off)      202.1 ps            202.1 ps
clock skew at SS (sign-off)         19.4 ps             19.3 ps
power, workload at TT               70.09 mW            70.09 mW
static drop, worst rail             0.49%               0.49%
hold buffers (scan, ports,          1,425 (64,          1,425 (64,
functional)                         1,006, 355)         1,006, 355)
gated share (spares as ungated)     98.1%               98.1%
SLVT share                          4.1%                4.1%
DRC, LVS, router markers            clean               clean
coverage, lines and branches        100%, 100%          100%, 100%
mutants, all and control            27/30, 20/20        27/30, 20/20
==================================  ==================  ==================


Top, release 2.0 (unit-14, sign-off on main) against release 2.1 (sign-off of
``signoff/fme_unit_eco.toml``, with the release 2.1 engine in all four
instances):

==================================  ==================  ==================
Figure                              2.0                 2.1
==================================  ==================  ==================
cells (spares among them)           12,598 (505)        12,598 (505)
spare cells used                    0                   9 in 2 groups
nets rerouted                       \-                  20
wire length                         251,817 um          251,983 um
wire on M2, M3, M4                  14,155, 63,557      14,188, 63,572
                                    and 36,748 um       and 36,865 um
wire on M5, M6, M7                  92,301, 6,863       92,301, 6,863
                                    and 38,194 um       and 38,194 um
vias                                114,202             114,326
setup, func at SS, TT, FF           +47.9, +183.3,      +47.9, +183.6,
                                    +236.3 ps           +236.3 ps
hold, func at SS, TT, FF            +20.6, +13.6,       +20.6, +13.6,
                                    +4.5 ps             +4.5 ps
setup, shift at SS, TT, FF          +52.1, +297.5,      +52.1, +297.5,
                                    +434.8 ps           +434.8 ps
hold, shift at SS, TT, FF           +20.6, +13.6,       +20.6, +13.6,
                                    +4.5 ps             +4.5 ps
insertion, flat at SS, derated      462.1 ps            462.1 ps
skew, flat, derated, SS and FF      85.0, 76.7 ps       84.8, 76.8 ps
power, workload at TT               283.31 mW           283.31 mW
static drop, worst rail             1.74%               1.74%
hold buffers                        1,327               1,327
gated share, unit with engines      97.5%               97.5%
(spares as ungated); spine alone    89.5%               89.5%
SLVT share                          0.0%                0.0%
scan shift, 36 chains               42,233 flops        42,233 flops
DRC, LVS, router markers            clean               clean
coverage, lines and branches        100%, 100%          100%, 100%
mutants, all and control            28/30, 19/20        28/30, 19/20
==================================  ==================  ==================

Hold at FF in the top's sign-off moved from 4.548 ps to 4.527 ps, and shift
setup from 52.13 to 52.08 ps: the top reads the timing views of the release
2.1 engine, whose ring paths and extraction changed.


The change's own paths, into the register that it feeds
(``reports/eco_paths.txt`` of each level)::

  engine: setup at slow, from any: slack 4179.2 ps, ring_in[1] to u_ring_node.u_hop.ring_out[1]/D
  engine: setup at slow, from registers: slack 7147.5 ps, u_ring_node.u_jobs_done.u_sync.stage2[15] to ring_out[1]/D
  engine: hold at fast, from any: slack 41.6 ps, ring_in[1] to u_ring_node.u_hop.ring_out[1]/D
  engine: hold at fast, from registers: slack 46.5 ps, u_ring_node.u_hop.selected to ring_out[1]/D
  spine: setup at slow: slack 7129.0 ps, u_ring.u_jobs_done.u_sync.stage2[14] to u_ring.u_hop.ring_out[0]/D
  spine: hold at fast: slack 42.6 ps, u_ring.u_hop.write_command to u_ring.u_hop.ring_out[0]/D

The ring input keeps its 3.6 ns budget: its path to ``ring_out[1]`` now runs
through two spare gates (the INV of the old D net and the NAND2 that drives
D), and has 4.18 ns to spare at SS.

Per-instance flat timing
------------------------

Flat timing of both levels (``make unit-flat-timing`` on the ECO's netlists
and parasitics), each instance's worst port slack in ps, release 2.0 / 2.1.
The port groups are the engine's link ports (fill, job, results), as in
unit-14:

==========  =================  =================  =================  =================
Instance    input setup, SS    input hold, FF     output setup, SS   output hold, FF
==========  =================  =================  =================  =================
u_engine0   483.9 / 484.0      7.0 / 6.9          286.4 / 286.2      34.9 / 35.0
u_engine1   389.0 / 389.0      11.9 / 11.9        254.6 / 254.4      51.4 / 51.5
u_engine2   478.0 / 478.0      9.1 / 9.1          206.3 / 206.1      33.4 / 33.4
u_engine3   346.2 / 346.2      11.5 / 11.5        214.3 / 214.1      31.5 / 31.5
top ports   107.0 / 106.9      10.7 / 10.7        38.0 / 38.0        122.0 / 122.0
==========  =================  =================  =================  =================

Every figure agrees within 0.5 ps, in both modes and at both corners (the
largest difference is u_engine1's input setup at FF, 632.4 against 631.9 ps).
The changed nets lie beside the ring node and the spine's ring registers, away
from the link ports; the small moves come from the engine's new extraction
and its timing views, whose clock arrival at the link registers moved by
0.1 ps (``clk_late`` 246.0 against 246.1 ps at u_engine0). Inside the engines
the flat setup and hold slacks are unchanged (+10.6 and +5.1 ps). The count of
nets without parasitics fell from 2,445 to 2,380: the 65 outputs of the used
spare cells (14 in each engine and 9 in the spine) now drive extracted nets.

Spare groups after the change
-----------------------------

``make spare-report-engine`` and ``spare-report-unit`` with ``SPARE_ECO=1`` on
the release 2.1 layouts::

  spares: 42 groups, 38 complete, 589 cells, worst reach 49.4 um
  (u_ring_node.u_hop.ring_out[14] to spare_21), 437 of 9878 registers over
  30 um, 14 cells used in 4 groups (spare_19, spare_22, spare_23, spare_29),
  reach bar not applied after a change, PASS
  spares: 36 groups, 34 complete, 505 cells, worst reach 32.8 um
  (u_fill.tag_errors[6] to spare_11), 20 of 2512 registers over 30 um,
  9 cells used in 2 groups (spare_08, spare_09), reach bar not applied after
  a change, PASS

The 30 um bar is a bar of the base layouts, where both levels keep 25.8 and
20.5 um. After the change the ring node's neighbourhood has no complete group
within 30 um (design review C7), though the used groups keep their other
cells. spare_23, beside the ring node, keeps its AOI22, OAI22, BUF, both flops
(the ``ring_clk`` flop among them) and its clock gate. spare_22 keeps an INV,
a NOR2 and its XOR2, and spare_19 and spare_29 each keep at least one cell of
every type.

Not run or open
---------------

The router's markers between held wiring and cut pins are judged by the stage
from their sources alone. The sign-off's routing, DRC and LVS checks of the
final layouts are what shows them to be absent once the pins are joined
again. No mutant of the sign-off's draws falls on the two changed RTL lines.
Hand-made mutants of the new expression in scratch copies were all caught by
both benches (``eco/README.rst``).
