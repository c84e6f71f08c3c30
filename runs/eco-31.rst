eco-31: release 3.1 from the spare cells of release 3.0
=======================================================

Release 3.1 gives each engine a job gate behind a synchronizer of the ring
domain's reset, so that no round starts on a weight word from before a reset
(design review E3), and changes the spine's ``ID`` to 0xF3E7. Both changes are
made in the metal layers alone on the routed databases of release 3.0 (eng-21
and unit-23, rebuilt by ``make signoff`` on main). The stage is ``make eco``:
it takes three spare flops and maps the rest of each change onto the spare
cell types, routes the changed nets on M2 to M4 in a session of their own,
splices their wiring into the patched DEF and runs the final stages of
release 3.0 on the result. The figures below come from ``make eco``, ``make
eco-paths`` and ``make eco-scripts`` on those databases in the release run of
3.1 (run record release), which repeated the development runs line for line,
and from the sign-off of the four ECO configurations in that run.

The change's logic
------------------

In the base layout one net carries ``weights_valid`` from an inverter on the
register's output to the round start of both slots and back into the
register's own next state. It is wired on M1 to M6, since the round start lies
30 um away. A first run moved the round start's two pins onto a new net and
rerouted the old one; the sign-off's frozen check then failed on the held
layers::

  fail layer/M5: 1 changes: _012709_ (VIA45 gone from 111.804 142.092)
  fail layer/M6: 1 changes: _012709_ (VIA56 gone from 111.804 134.352)

The stage now keeps that net and its wiring whole and moves the inverter's
input from ``weights_valid`` onto the job gate's output, so the net carries the
gate. ``weights_valid`` takes its next state from a new cone of spare gates,
and the OA21 that drove it before is left with no load.

At the spine, release 2.1's cone ORed the ``ID`` term into the D net of the
hop's output register. In release 3.0 that net of ``ring_out[2]`` has an M5
jog, and the first run failed the frozen check on it in the same way
(``VIA45 gone from 159.516 111.18``). The net keeps its wiring, and the term
enters at the read data input (A3) of the AO32 that drives it, whose other
inputs already carry the hop's read condition and the ring reset, so only
``address == 0`` is added there. Synthesis maps the cones onto the spare types
alone::

  engine: 11 cells: 5 INVx1, 4 NAND2x1, 1 NOR2x1, 1 XOR2x1
  spine:   5 cells: 2 NAND2x1, 2 NOR2x1, 1 INVx1

The flops are taken first, each from the group nearest its logic: the gate
beside ``weights_valid``, the synchronizer's second stage beside the gate, and
its first stage between the ring domain's reset flop and the second stage. The
gates follow from the output back, each from the nearest complete group with a
free cell of its type:

=======  =========  ============  ========  ==============================
Level    Cell       Type          Group     Distance from its logic (um)
=======  =========  ============  ========  ==============================
engine   job gate   SDFHx1        spare_23  5.9
engine   stage 2    SDFHx1        spare_22  18.5
engine   stage 1    SDFHx1        spare_19  19.0
engine   _18_       INV (D)       spare_23  5.9
engine   _17_       NAND2         spare_23  7.5
engine   _16_       NAND2         spare_23  3.5
engine   _15_       NOR2 (D)      spare_23  0.6
engine   _14_       NAND2         spare_22  10.2
engine   _13_       INV           spare_23  1.0
engine   _12_       NAND2         spare_22  18.3
engine   _11_       INV           spare_22  8.8
engine   _10_       XOR2          spare_23  8.5
engine   _09_       INV (D)       spare_19  11.0
engine   _08_       INV (D)       spare_19  18.9
spine    _09_       INV (A3)      spare_08  3.8
spine    _08_       NOR2          spare_08  1.9
spine    _07_       NOR2          spare_08  0.6
spine    _06_       NAND2         spare_08  2.0
spine    _05_       NAND2         spare_08  1.5
=======  =========  ============  ========  ==============================

(D) drives a flop's D input: ``_18_`` that of ``weights_valid``, ``_15_`` the
gate's, ``_09_`` the first stage's and ``_08_``, the hop, the second stage's.
(A3) drives the read data input of ``ring_out[2]``'s gate.
Each taken flop keeps its clock gate, with the enable tied high, and its place
on its scan chain. With the stage's reach set to 10 um the second stage finds
no flop (``no free spare flop for stage2 within reach``), and the stage stops.

Synchronizer hop
----------------

The two stages stand in groups 23 um apart, each behind its own spare clock
gate. At the fast corner the first stage's clock arrives at 124.1 ps and the
second's at 117.5 ps, so the second stage is 6.6 ps early, which adds to the
hop's hold margin, and the hop runs through one inverter::

  eco_stage2_d into spare_22_flop, hold at fast (placement estimate): slack 49.3 ps
  eco_stage2_d into spare_22_flop, hold at fast (routed): slack 44.3 ps

The other new flop inputs hold at the fast corner after routing with 25.2 ps
(the gate, from the second stage) and 40.2 ps (``weights_valid``, from
itself). The first stage takes the ring domain's reset, which the constraints
bound by one ``clk`` period and do not time for hold. At the spine,
``ring_out[2]`` holds with 40.7 ps at FF and has 7,169.9 ps of setup slack in
its 8 ns ring cycle. The sign-off finds hold met at FF in all four
configurations (engine +4.6 ps, top +6.4 ps, both as in release 3.0.1).

Round start
-----------

The gate's output replaces ``weights_valid`` in the round start. Its worst
setup path at the slow corner, beside release 3.0's from ``weights_valid``
through the same two pins (``make eco-paths``):

=========  ===============================================  ===============================================
Period     Release 3.0                                      Release 3.1
=========  ===============================================  ===============================================
800.0 ps   267.3 ps, to ``u_sequencer.run_quarter``          205.2 ps, to ``u_sequencer.phase[0][1]``
888.8 ps   356.1 ps, to ``u_sequencer.run_quarter``          294.0 ps, to ``u_sequencer.phase[0][1]``
=========  ===============================================  ===============================================

The gate's output takes 105.4 ps from the clock (rising) against 67.2 ps for
``weights_valid``'s (falling): its net also runs to the cone's NAND2 in
spare_22, 18 um away, and to the next flop of its scan chain.

Routing
-------

Every net that the change leaves alone is held as special wiring, and a net
that only gains inputs keeps its wiring and gains a branch. The only router
markers lie between such wiring and its own pins, cut for the session::

  eco route: 53004 nets held with 973209 shapes
  eco route: 29 router markers, 29 of them between branch wiring and its own cut pins
  splice: 23 nets rerouted, 15 wired anew, 7 with a branch added, all on M2-M4, and 1 left with its driver alone and no wiring

  eco route: 12278 nets held with 217795 shapes
  eco route: 31 router markers, 31 of them between branch wiring and its own cut pins
  splice: 11 nets rerouted, 7 wired anew, 4 with a branch added, all on M2-M4, and 0 left with its driver alone and no wiring

The count made from the mapped cones before the sign-off was 23 at the engine
(11 new nets: the D inputs of the three flops and of ``weights_valid`` and 7
inside the cone; ``weights_valid``'s old D net and its output net, wired anew;
4 register outputs and 3 spare flop outputs that gain an input; the low ties of
the 3 groups) and 11 at the spine (5 new nets, the old read data net, 4 address
register outputs and the group's low tie). Both are the ``nets_rerouted``
goals of the ECO configurations.

Sign-off and scripts
--------------------

All four ECO configurations ended in SIGNOFF PASS in the release run::

  SIGNOFF PASS fme_engine-eco: 30 passed; not applicable: antenna, levels, faults, record
  SIGNOFF PASS fme_engine_1250-eco: 30 passed; not applicable: antenna, levels, faults, record
  SIGNOFF PASS fme_unit-eco: 31 passed; not applicable: antenna, faults, record
  SIGNOFF PASS fme_unit_1250-eco: 31 passed; not applicable: antenna, faults, record

Their frozen checks pass 17 of 17 items on release 3.0's routed DEF (base
layers, clock tree, ports, pins, pin order, outline and M5 to M9 with V4 to
V9), with cells added, removed, resized and moved all 0 and 23 and 11 nets
rerouted against goals of 23 and 11. Equivalence with the resynthesized
patched RTL passes, the crossings check takes the new synchronizer, and both
abstracts equal release 1.1's. Setup and hold slack, IR drop and power equal
release 3.0.1's to the figures that the README gives (setup in func at SS,
engine +111.0 / +22.2 ps and top +131.2 / +42.4 ps; hold at FF +4.6 and
+6.4 ps; engine power 77.828 mW at 1.25 GHz in both, unit 314.623 against
314.622 mW).

Flat timing on the 3.1 top gives every instance's worst slack within 0.1 ps of
release 3.0's in both modes, at both corners and both grades (for example
``u_engine0`` 17.0 ps setup and 16.2 ps hold at 800 ps and SS in both).

The spare report on the stepped layouts marks 14 cells used in spare_19,
spare_22 and spare_23 at the engine and 5 in spare_08 at the spine. With those
groups no longer complete, the worst reach of the complete groups is 43.8 um
at the engine (``u_reset_ring.request_d1`` to spare_18; 167 of 9,878 registers
over 30 um) and 28.7 um at the top (none over 30 um). The 30 um bar is a bar
of the base layout and is not applied after a change.

The four-state check of the patched RTL and of the synthesized and final
engine netlists, the fill latency check, scan shift of all chains, the gated
share (engine 98.6%, 98.1% with every spare flop as ungated; unit 97.5%) and
the SLVT share (9.7% and 5.4%) passed on the stepped layouts with release
3.0's figures, and the hold buffers are those of release 3.0 (1,494 and
1,026).

.. image:: eco-31_engine.png
   :alt: the engine's change: the three spare groups used, with the rerouted nets drawn whole

.. image:: eco-31_unit.png
   :alt: the spine's change: the two spare groups used, with the rerouted nets drawn whole
