Release 3.1: hand-off run from a clean checkout
===============================================

Release 3.1 is the metal stepping of release 3.0 that closes the fault of both
resets together (design review E3): the job gate behind a synchronizer of the
ring domain's reset in each engine and ``ID`` 0xF3E7, made from the spare
cells of release 3.0's routed databases (run record eco-31). Main's sources
build release 3.0.1, which ``make signoff`` signs off first.

``make signoff`` was run once in a fresh clone of commit da81043, with an
empty build folder and an environment holding only ``PATH`` and an empty
``HOME``. It built both levels once at the 1.25 GHz grade, signed off each
level at both grades and ran the project's scripts (release 3.0.1), then
patched the copy, synthesized it, ran the ECO stage on the routed databases,
signed off both stepped levels at both grades and ran the same scripts on
them with the reset bench's 3.1 cases. It took 203 minutes 38 seconds
(12,218 s) and ended with exit status 0::

  SIGNOFF PASS fme_engine: 29 passed; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF PASS fme_engine_1250: 29 passed; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF PASS fme_unit: 30 passed; not applicable: frozen, antenna, faults, record
  SIGNOFF PASS fme_unit_1250: 30 passed; not applicable: frozen, antenna, faults, record
  SIGNOFF PASS fme_engine-eco: 30 passed; not applicable: antenna, levels, faults, record
  SIGNOFF PASS fme_engine_1250-eco: 30 passed; not applicable: antenna, levels, faults, record
  SIGNOFF PASS fme_unit-eco: 31 passed; not applicable: antenna, faults, record
  SIGNOFF PASS fme_unit_1250-eco: 31 passed; not applicable: antenna, faults, record

``make handoff`` in the same clone then wrote ``build/handoff/release-3.0.1``
and ``build/handoff/release-3.1`` in 5 minutes 6 seconds, exit status 0.

Release 3.0.1 in this run
-------------------------

Every figure of the four reports of release 3.0.1 (91 a report) equals the
figure of release 3.0.1's own release run (run record release-3.0.1), and so
do the final DEFs of both levels, byte for byte. Of the 39 files of
``release-3.0.1``, 36 equal those of that run; the two GDS files differ in the
dates of their records and ``MANIFEST.txt`` in their checksums.

Release 3.1 against 3.0.1
-------------------------

===============================  =============================  =============================
Figure                           Release 3.0.1                  Release 3.1
===============================  =============================  =============================
Setup at SS, func, 1.125 /       engine +111.0 / +22.2 ps,      the same
1.25 GHz                         top +131.2 / +42.4 ps
Hold at FF                       engine +4.6 ps, top +6.4 ps    the same
Round start from its flop,       +356.1 / +267.3 ps             +294.0 / +205.2 ps
setup at SS
Power at TT, 1.25 GHz            engine 77.8275, unit           engine 77.8278, unit
                                 314.622 mW                     314.623 mW
Static IR drop, 1.25 GHz         engine 0.54%, top 1.68%        the same
Cells added, removed, resized,   (base)                         0 at both levels
moved
Nets rerouted, M2 to M4          (base)                         engine 23, top 11 (goals 23
                                                                and 11)
Layers M5 to M9, vias V4 to V9   (base)                         unchanged at both levels
Spare cells used                 none                           engine 11 gates and 3 flops
                                                                in 3 groups, spine 5 gates
                                                                in 1 group
Crossings                        45 in the engine               46: the ring domain's reset
                                                                into ``clk``
Mutants, all and control         engine 27/30, 20/20; unit      engine 27/30, 19/20; unit
                                 28/30, 19/20                   28/30, 19/20
Coverage, lines and branches     100%, 100% at both levels      100%, 100% (engine 748 and
                                                                461 items, unit 1,044 and
                                                                591)
Abstracts                        equal release 1.1's            equal release 1.1's
===============================  =============================  =============================

The round start is the one path that the change lengthens (run record
eco-31). The engine's control mutant 95 of the 3.1 draw, the synchronized
ring reset stuck at 0, survives the locked bench; the reset bench's
``ring_reset_dropped`` makes the same change and is caught (Tests page,
section Surviving mutants).

Project scripts on release 3.1
------------------------------

* The change's paths (``make eco-paths``), at both grades::

    eco_stage2_d into spare_22_flop, hold at fast (placement estimate): slack 49.3 ps
    eco_stage2_d into spare_22_flop, hold at fast (routed): slack 44.3 ps
    eco_job_gate_d into spare_23_flop, hold at fast (routed): slack 25.2 ps
    round start from spare_23_flop, setup at slow (routed): slack 205.2 ps   (800 ps)
    ring_out[2], hold at fast (routed): slack 40.7 ps

* The reset bench's 3.1 cases on the patched RTL (``reset-grade-31``, 36 runs
  in 23 s) and their four mutants, each caught by its named run
  (``reset-grade-31-mutants``); figures as in run record reset-31.
* Both resets judged at the ports on the stepped final netlists
  (``reset-grade-31-netlist``), ``ring_rst_n`` held 16 ring cycles, at both
  grades::

    both resets at the ports: 320 results judged, the first 4 after each rise; 0 equal the model's
      with the weights from before the reset, 0 differ from both     (engine, each grade)
    both resets at the ports: 1280 results judged, the first 8 after each rise; 0 equal the model's
      with the weights from before the reset, 0 differ from both     (unit, each grade)

  and the same case on release 3.0's netlists failing as it must
  (``reset-grade-31-netlist-30``): 16 and 20 results of the engine and 59
  and 84 of the unit on the weights from before the reset.
* Flat timing per instance at both grades, within 0.1 ps of release 3.0's;
  the clock measure across both levels; four-state on the patched RTL and the
  synthesized and final engine netlists; fill latency; scan shift of the 8
  and 36 chains; gated shares 0.981 and 0.975; SLVT 9.7% and 5.4%; hold
  buffers 1,494 and 1,026; the spare report marking the cells used (worst
  reach of the groups left complete 43.8 um at the engine and 28.7 um at the
  top).
* On release 3.0.1 the reset checks repeated run record reset-both line for
  line, with the listed miss ``reset-grade-ring-late`` (32, 47 and 122 jobs on
  the word from before the reset), and the bench-grade checks passed as in
  run record release-3.0.1.

Hand-off
--------

Of the 38 files of ``release-3.1`` other than ``MANIFEST.txt``, four equal
those of ``release-3.0.1``: the two abstracts and the two scan chain files,
since no pin, cell or chain changes. The others differ:

* the GDS files, netlists and SPEF files of both levels, which carry the new
  wiring and connections;
* the engine's timing views, whose table indices and values move in their
  fifth significant digit with the changed nets' loads;
* the constraint files, whose port budgets are given against the register
  nearest to the mean clock arrival: with the three flops that the change
  takes now among the engine's ``clk`` registers, and the neighbours of the
  new wiring, that mean moved by less than 0.1 ps and another register is
  named (for example ``u_ring_node.weight_y[0]`` for ``weight_cb[6]``); the
  budgets themselves do not change;
* the flat timing and clock reports and ``sdc_comparison.txt``, by the same
  fractions of a picosecond, and ``MANIFEST.txt``.

Every sign-off recorded its figures; ``runs/signoff.csv`` is the file that
this run wrote, with rows for all eight configurations.

Not checked
-----------

The reset bench's netlist runs are four-state without delays and reset both
domains once more after power up (run record reset-31). The mutant draws are
those of the sign-off command; the engine's control survivor 95 rests on the
reset bench. Release 3.0.1's three ways round the fault were not run on 3.1,
which does not need them.
