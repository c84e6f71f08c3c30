reset-31: the reset bench on the sources of release 3.1
========================================================

Release 3.1 gates the start of a job's half round behind a flop of the engine's
ring node (``job_gate``). A capture of a weight word sets it, and ``core_reset`` or
the ring domain's reset, brought into ``clk`` by its own two-flop synchronizer,
clears it. The project's reset bench (``tests/reset_grade``) gains the cases of
that rule and runs them on the patched copy that ``make eco-sources`` writes
from ``eco/release_3_1.patch``. With ``RELEASE_3_1`` defined the bench probes
``job_gate`` and expects the spine ``ID`` 0xF3E7; without it the bench runs on
the sources of 3.0.1 as before, and ``reset-grade-ring-late`` there keeps its
listed miss with the same counts (32, 47 and 122 jobs on the old word). No
RTL changed.

The runs were made with ``make eco-sources ECO_SRC=build/rb31/src``, then
``make reset-grade-31 reset-grade-31-mutants reset-grade-31-netlist-30
ECO_SRC=build/rb31/src CHECKS_BUILD=build/rb31/checks`` (Poppy, seed 1, 15
cores). ``reset-grade-31-netlist`` ran later on the stepped netlists of the
ECO stage, and in the release run of 3.1 (run record release), which repeated
every figure below.

Cases
-----

===================  ==========================================================================
Case                 Reset and checks
===================  ==========================================================================
``with_ring_rst_n``  both resets together, ``rst_n`` at the grade's minimum, ``ring_rst_n``
``both_in_traffic``  held 4, 8, 11, 12, 16 and 64 ring cycles, falls 0.05 to 7.95 ns after a
                     ring edge in 0.1 ns steps, from both request toggles. The checks of run
                     record reset-both, with every job after the rise on the reset word, and
                     the gate clear at the rise and reading 1 from the edge after the reset word
                     lands
``ring_alone``       ``ring_rst_n`` alone for 4 ring cycles (the minimum in the Specification
                     document, section Minimum lengths) and for 16, in mid-traffic, falls as
                     above. The gate must clear on the third ``clk`` edge that sees the node's
                     ring reset and read 1 from the edge after the resend lands. Jobs that start
                     on the edge of the clear or before must copy the old word, none may start
                     between, and every later job copies the reset word
``both_at_ports``    both resets, ``ring_rst_n`` held 16 ring cycles. The first results after
                     each rise (4 at the engine, 8 at the unit) must equal those of the
                     reference model (``tb/fme_ref_pkg.sv``) with the weights 4, 2, 2. It reads
                     nothing inside the design, so it also runs on netlists
===================  ==========================================================================

The stall is counted from the ``clk`` edge on which the gate clears to the
first edge on which a half round may start again, which is the edge after the
resend's capture.

Results on the patched RTL
--------------------------

All 36 runs of ``reset-grade-31`` passed (both levels, both grades, 22 s with 8
runs at a time on an idle machine, 3 min 10 s to 3 min 22 s of processor time)::

  alone/engine_0.8_36_4: reset_grade fme_engine: pass, 160 resets, 0 reads, 1368 both-reset checks
    ring_rst_n alone: 160 resets, 4 ring cycles; the gate cleared 22 to 32 clk cycles after the fall;
      stall from the gate's clear to the first edge on which a round may start, 51 to 51 clk cycles
  ports/unit_0.8_36_16: reset_grade fme_unit: pass, 320 resets, 640 reads, 2880 both-reset checks
    both resets at the ports: 2560 results judged, the first 8 after each rise; 0 equal the model's
      with the weights from before the reset, 0 differ from both

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - 1.25 GHz, ``rst_n`` 36 cycles
     - 1.125 GHz, ``rst_n`` 32 cycles
   * - stall, ``ring_rst_n`` 4 ring cycles
     - 51 ``clk`` cycles (40.8 ns)
     - 46 to 47 ``clk`` cycles
   * - stall, ``ring_rst_n`` 16 ring cycles
     - 171 ``clk`` cycles
     - 154 to 155 ``clk`` cycles
   * - gate's clear after the fall of ``ring_rst_n``
     - 22 to 32 ``clk`` cycles
     - 20 to 30 ``clk`` cycles
   * - ``ring_alone``: engine resets with a job held by the gate (4 and 16
       ring cycles)
     - engine 51 and 88 of 160, unit 68 and 197 of 1,280
     - engine 32 and 74 of 160, unit 47 and 128 of 1,280
   * - ``ring_alone``: jobs on the old word up to the clear, between the
       clear and the resend, after it (engine, 4 ring cycles)
     - 8, 0, 160
     - 5, 0, 160
   * - both resets: old word taken by the ``clk`` side (every length)
     - 32 of 160 engine resets, falls 0.05 to 1.55 ns
     - 42 to 45 of 160
   * - both resets in traffic: latest edge after the rise on which the gate
       opened, engine, 4 / 11 / 16 / 64 ring cycles
     - 47 / 117 / 167 / 647
     - 44 / 108 / 152 / 585
   * - both resets in traffic: jobs on a word other than the reset word
     - 0 at every length
     - 0 at every length

In every ``ring_alone`` reset from an odd toggle, the ring reset's return of
the request to 0 let the ``clk`` side take the old word once more during the
stall (80 of 160 at the engine), and the gate stayed clear through it. The
stall is the ring reset, the ring domain's release and its resend: 10 ``clk``
cycles per ring cycle of ``ring_rst_n`` at 800 ps, 9 at 888 ps.

Checks seen failing
-------------------

``reset-grade-31-mutants`` applies each patch of ``tests/reset_grade/mutants``
to its own copy of the patched RTL and passes only where the named run fails
on the line that shows the mutant's effect (16 s)::

  gate_bypass: caught by reset-grade-31 alone/engine_0.8_36_4 (... after the gate's clear ... and
    before the reset word landed; fail, 10 of 1380 both-reset checks wrong, 0 bench errors)
  ring_reset_dropped: caught by reset-grade-31 alone/engine_0.8_36_4 (the ring reset was seen at ...
    and the gate read clear from ...; fail, 160 of 1040 both-reset checks wrong, 2 bench errors)
  set_first: caught by reset-grade-31 alone/engine_0.8_36_4 (the gate read 1 again at ...;
    fail, 82 of 1370 both-reset checks wrong, 0 bench errors)
  spine_id: caught by reset-grade-31 alone/unit_0.8_36_4 (spine ID reads f3e3, expected f3e7;
    fail, 1 bench errors)

``set_first`` lets a capture set the gate while the synchronized ring reset
reads 1. Besides the early opening, it started 2 jobs inside the stall. On the
RTL of 3.0.1 (no define) the same ``both_at_ports`` case fails at 16 ring
cycles: 8 results of the engine at 800 ps and 29 of the unit equal the model
with the weights from before the reset.

``reset-grade-31-netlist-30`` runs ``both_at_ports`` on the final netlists of
release 3.0 (falls 0.2 ns apart), where it must fail with every wrong check a
result on the old weights::

  reset_grade fme_engine, engine_30: failed as expected, 16 results on the weights from before the reset       (12 s)
  reset_grade fme_engine, engine_30_1125: failed as expected, 20 results on the weights from before the reset  (11 s)
  reset_grade fme_unit, unit_30: failed as expected, 59 results on the weights from before the reset           (64 s)
  reset_grade fme_unit, unit_30_1125: failed as expected, 84 results on the weights from before the reset      (69 s)

The netlists run four-state with the kit's cell models and no delays. After
the reset from power-up the weight handshake of the netlist read unknown
(STATUS 000X for 24 polls), which the RTL never does, so in a netlist run the
bench resets both domains once more before its first check. The cause of that
X was not traced.

``reset-grade-31-netlist`` runs the same case on the stepped final netlists
of both levels (run record eco-31), ``ring_rst_n`` held 16 ring cycles, and
passes at both grades: 320 results of the engine and 1,280 of the unit judged
at each grade, none on the weights from before the reset (release run of 3.1).

Unchecked
---------

The figures come from a simulation without
delays, in which each synchronizer takes its input on the first edge; in
silicon either crossing can take one edge more, which moves the stall by up to
one ``clk`` cycle and the clear by up to one ring cycle. The RTL cases read the
node and the sequencer by hierarchy. ``ring_alone`` reads no ``STATUS``; bits
0 and 1 are checked only in the cases with both resets. The results of traffic
are checked only in ``both_at_ports``. The random start state that the
requirement sheet asks for is not used: every run starts from a reset.
