Release 3.0.1: hand-off run from a clean checkout
=================================================

Release 3.0.1 signs off the layouts of release 3.0 (eng-21, unit-23) at both
grades with the benches corrected to each grade's ``rst_n`` minimum
(``tests/bench_grade/reset_minimum.patch`` applied in ``tb/``, which equals the
lock; no ``tb/pending``). No RTL, constraint, flow or layout changed from 3.0.

``make signoff`` was run once in a fresh clone of commit a82b88b, with an empty
build folder and an environment holding only ``PATH`` and an empty ``HOME``.
It built both levels once at the 1.25 GHz grade, signed off each level at both
grades, and ran the project's scripts. It took 100 minutes 42 seconds (6,042 s)
and ended with exit status 0::

  SIGNOFF PASS fme_engine: 29 passed; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF PASS fme_engine_1250: 29 passed; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF PASS fme_unit: 30 passed; not applicable: frozen, antenna, faults, record
  SIGNOFF PASS fme_unit_1250: 30 passed; not applicable: frozen, antenna, faults, record

``make handoff`` in the same clone then wrote ``build/handoff/release-3.0.1``
in 137 s, exit status 0.

What moved against release 3.0
------------------------------

Every figure of the four reports (182 figures each at 1.125 GHz, 174 at
1.25 GHz, compared value for value with the reports of release 3.0's run) is
equal, except:

* the 1.25 GHz configurations now have figures for coverage (lines and
  branches 100% at both levels) and mutants (engine 27 of 30 and 20 of 20,
  unit 28 of 30 and 19 of 20, the survivors of 1.125 GHz: engine 5, 16, 29,
  unit 21, 30, 109), which were open in release 3.0;
* power at 1.25 GHz: engine 77.8252 to 77.8275 mW, unit 314.612 to 314.622 mW
  (``runs/signoff.csv``). Its activity comes from the benches' workload runs
  at 800 ps, whose resets the correction changes (the first reset of a run is
  drawn from 36 cycles up). The README's 77.83 and 314.6 mW stay;
* the simulators' wall times.

The final DEFs of both levels equal release 3.0's byte for byte, and so do the
flat timing reports of both grades.

Hand-off
--------

Of the 40 files of ``release-3.0.1``, 37 equal those of ``release-3.0`` byte
for byte: abstracts, netlists, parasitics, the engine's timing views, the
constraint files of both grades and modes, the flat timing and clock reports
and the scan chain files. The other three differ:

* ``fme_engine.gds`` and ``fme_unit.gds``, in 1,020 and 1,182 bytes of the
  same length: the dates in the GDS records. ``strmcmp`` finds the two
  layouts of each level equal (exit 0; it exits 1 on the engine's GDS against
  the unit's);
* ``MANIFEST.txt``: the release name and the checksums of the two GDS files.

The hand-off carries no bench, so the corrected benches are not among its
files; they are in ``tb/`` of the release commit.

Project scripts
---------------

The project's scripts on the release layouts printed what release 3.0's did
(run record release-3.0: insertion 478.1 and 309.4 ps, derated skew 75.9 and
52.4 ps, four-state, scan shift of 8 and 36 chains, gated shares 0.981 and
0.975, SLVT 9.7% and 5.4%, spare reach, the removed-group trial failing, 1,494
and 1,026 hold buffers, the fill latency in all twelve runs), and besides:

* the reset bench at each grade's minimum (run record reset-both), equal line
  for line to the runs recorded there::

    reset_grade fme_engine: pass, 1600 resets, 1600 reads, 2304 both-reset checks    (800 ps, 36)
    reset_grade fme_unit: pass, 3200 resets, 6400 reads, 16879 both-reset checks     (800 ps, 36)
    reset_grade fme_engine: pass, 1600 resets, 1600 reads, 2327 both-reset checks    (888.8 ps, 32)
    reset_grade fme_unit: pass, 3200 resets, 6400 reads, 17027 both-reset checks     (888.8 ps, 32)
    reset_grade fme_engine, engine_short: failed as expected
    reset_grade fme_unit, unit_short: failed as expected
    reset_grade fme_engine, engine_two_sends: failed as expected
    reset_grade fme_engine, engine_two_sends_1125: failed as expected
    listed miss, fme_engine engine_ring_late: 32 jobs started on the word from before the reset
    listed miss, fme_engine engine_ring_late_1125: 47 jobs started on the word from before the reset
    listed miss, fme_unit unit_ring_late: 122 jobs started on the word from before the reset

  and the table of ``reset-grade-sweep``, equal to run record reset-both's;
* the bench-grade checks::

    tb/fme_engine_tb.sv: OK                    (release 3.0's benches by the reversed patch)
    tb/fme_unit_tb.sv: OK
    fme_engine: all 108 run logs equal line for line
    fme_unit: all 108 run logs equal line for line
    bench-grade: pass
    fme_engine_1250 forced to 32: all 12 run logs equal line for line
    fme_unit_1250 forced to 32: all 12 run logs equal line for line
    bench-grade-short: the two runs fail as before the correction

  At 888.8 ps every log of the bench and of both netlists of release 3.0's
  benches equals the release run's own (12 bench and 96 netlist logs a
  level). At 800 ps the benches forced to 32 cycles and release 3.0's benches
  fail test=reset_both (seed 11) of the engine and test=reset_weights (seed
  10) of the unit on the lines of ``tests/bench_grade/short_failures.txt``,
  pass every other run, and their logs are equal.

Every sign-off recorded its figures; ``runs/signoff.csv`` is the file that
this run wrote.
