Hand-off run from a clean checkout
==================================

``make signoff`` was run once in a fresh clone of commit a50ad9e, with an
empty build folder and an environment holding only ``PATH`` and an empty
``HOME``. It rebuilt the engine from synthesis to GDS and views, ran the
engine's whole sign-off, took the snapshot of the engine views, rebuilt the
top from synthesis to GDS, ran the top's whole sign-off, and then the flat
timing, the clock measure, the four-state checks, both scan shift checks and
the SLVT and cell counts. It ended with exit status 0::

  SIGNOFF PASS fme_engine: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record
  SIGNOFF PASS fme_unit: 29 passed; not applicable: frozen, antenna,
  rebuilt, faults, record
  insertion_ps 560.4 limit 595.0
  skew_derated_ps 65.2 limit 100.0 (common to 250.0 ps late, 218.8 early)
  four_state fme_engine: pass, 878 clk and 97 ring_clk samples without X
  scan: pass, 8 chains, 9878 flops, 1652 shift cycles at 10 ns
  scan: pass, 36 chains, 42024 flops, 1652 shift cycles at 10 ns
  fme_engine: SLVT 3.0% against at most 25%
  fme_unit: SLVT 0.0% against at most 25%

Every stage gave the figures of eng-13 and unit-10 (flow WNS +8.5 ps in the
engine and +85.3 ps at the top, 56,090 and 12,113 cells), and the figures
that both sign-off runs recorded equal those in ``runs/signoff.csv``. The
engine's bench in this run already held the one-edge reset pulses of
``reset_main``, so its mutant check listed two survivors (4 and 29), both
shown to change no output (``tests/README.rst``, section Surviving mutants).

At that commit the unit's mutant check listed five survivors (21, 28, 29, 90
and 109). The unit bench was then extended (``held_job`` and ``reset_job``),
and the whole sign-off of unit-10 was run again with it (``runs/unit-10.rst``,
section Sign-off with the extended bench).
