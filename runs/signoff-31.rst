signoff-31: clean sign-off of releases 3.0.1 and 3.1 with the failing flat timing and the reset hops
=====================================================================================================

``make signoff`` was run once in a fresh clone of commit 8539a04, with an
empty build folder and an environment holding only ``PATH`` and an empty
``HOME``. Against the release run of 3.1 (run record release) it adds the
flat timing that fails on any negative slack, the reset hops of the ``rst_n``
minimum at both grades on both releases, and ``make flat-negative``; no RTL,
constraint or layout stage changed. It took 252 minutes 16 seconds
(15,136 s, against 12,218 s on the machine of the release run) and ended with
exit status 0::

  SIGNOFF PASS fme_engine: 29 passed; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF PASS fme_engine_1250: 29 passed; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF PASS fme_unit: 30 passed; not applicable: frozen, antenna, faults, record
  SIGNOFF PASS fme_unit_1250: 30 passed; not applicable: frozen, antenna, faults, record
  SIGNOFF PASS fme_engine-eco: 30 passed; not applicable: antenna, levels, faults, record
  SIGNOFF PASS fme_engine_1250-eco: 30 passed; not applicable: antenna, levels, faults, record
  SIGNOFF PASS fme_unit-eco: 31 passed; not applicable: antenna, faults, record
  SIGNOFF PASS fme_unit_1250-eco: 31 passed; not applicable: antenna, faults, record

The ``SIGNOFF FAIL`` lines in the log belong to ``bench-grade-short``, which
must see the two benches of the 1.25 GHz configurations fail with the
minimum forced back to 32 cycles, and did.

``runs/signoff.csv``, which the run rewrote, equals the file of the release
run of 3.1 line for line (112 figures), so every figure of the eight
configurations repeated.

Flat timing
-----------

All 16 flat reports (two releases, two modes, two corners, two grades) passed
the new rule of no negative slack. The worst figures, equal to those of the
release run of 3.1 to 0.1 ps:

==========================  ====================  ====================
Figure                      Release 3.0.1         Release 3.1
==========================  ====================  ====================
setup in each engine, SS    +105.8 / +17.0 ps     +105.8 / +17.0 ps
hold in each engine, FF     +5.2 ps               +5.2 ps
spine setup, SS             +130.9 / +42.1 ps     as 3.0.1
top's ports, hold at FF     +5.4 ps               as 3.0.1
==========================  ====================  ====================

(1.125 / 1.25 GHz where the grade matters.)

Reset hops
----------

Worst instance ``u_engine3`` in both releases (columns as in run record
checks-31)::

  release 3.0.1, 1.125 GHz  u_engine3 399.7 53.0 60.3 82.0 51.8 34.7 681.5 204.9
  release 3.0.1, 1.25 GHz   u_engine3 399.7 53.0 60.3 82.0 51.8 34.7 681.5 918.5
  release 3.1,   1.125 GHz  u_engine3 399.7 53.0 60.3 91.2 52.2 34.7 691.1 195.3
  release 3.1,   1.25 GHz   u_engine3 399.7 53.0 60.3 91.2 52.2 34.7 691.1 908.9

Margins 886.4 ps (32 cycles of 888.8 ps) and 1600.0 ps (36 of 800 ps) above
27,555.2 and 27,200.0 ps of edges.

Negative tests
--------------

``make flat-negative`` ran after the flat timing of release 3.0.1 and passed:
the flat timing on the copy with the 1.125 GHz period cut to 768.8 ps failed
with ``4 negative slack figures, first: u_engine0 setup -14.2 ps``, and the
reset hops at 31 cycles failed with ``u_engine3 needs 681.5 ps above the edges,
683.9 ps over the margin of -2.4 ps at 31 cycles``.

Hand-off
--------

``make handoff`` in the same clone wrote ``build/handoff/release-3.0.1`` and
``build/handoff/release-3.1`` in 7 minutes 2 seconds, exit status 0. Its
flat reports run the same script, so they too would have failed on a negative
slack.
