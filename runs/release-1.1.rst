Release 1.1: hand-off run from a clean checkout
===============================================

``make signoff`` was run once in a fresh clone of commit 0ca4b8d, with an
empty build folder and an environment holding only ``PATH`` and an empty
``HOME``. It rebuilt release 1.0 at both levels from synthesis to GDS and ran
each level's whole sign-off and the project's scripts, as for release 1.0
(``runs/release-1.0.rst``), with the benches that count the fill credits and
place the one-edge resets by the ports. It then made the patched copy,
synthesized it with the settings of release 1.0, ran the ECO stage on the
routed engine, the engine's final stage, GDS, views and clock measure, and the
engine ECO's whole sign-off; took the snapshot of the ECO engine's views, ran
the ECO stage on the routed top and the top's final stage and GDS, and the top
ECO's whole sign-off; and last the project's scripts on the ECO. It took 100
minutes and ended with exit status 0::

  SIGNOFF PASS fme_engine: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record
  SIGNOFF PASS fme_unit: 29 passed; not applicable: frozen, antenna,
  rebuilt, faults, record
  SIGNOFF PASS fme_engine-eco: 29 passed; not applicable: antenna, rebuilt,
  levels, faults, record
  SIGNOFF PASS fme_unit-eco: 30 passed; not applicable: antenna, rebuilt,
  faults, record

The project's scripts printed the same lines for release 1.0 and for the ECO,
except for the cell counts::

  insertion_ps 456.1 limit 595.0
  skew_derated_ps 82.1 limit 100.0 (common to 0.0 ps late, 0.0 early)
  four_state fme_engine: pass, 878 clk and 97 ring_clk samples without X
  four_state fme_unit: pass, 878 clk and 97 ring_clk samples without X
  scan: pass, 8 chains, 9878 flops, 1652 shift cycles at 10 ns
  scan: pass, 36 chains, 42024 flops, 1652 shift cycles at 10 ns
  fme_engine: gated flops 9737 of 9878, share 0.986
  fme_unit: with its blocks, gated flops 41195 of 42024, share 0.980
  fme_engine: SLVT 5.8% against at most 25%
  fme_unit: SLVT 0.1% against at most 25%

The fill latency check passed all twelve runs of the unit bench for each
release. Every sign-off run recorded its figures, and ``runs/signoff.csv``
came out unchanged. ``make handoff`` (release 1.1) and ``make handoff-1.0``
were then run in the same clone (1 minute 26 seconds and 1 minute 13 seconds),
and each comparison of the written constraints with the project's ended
``result: pass, every pair within 0.1 ps``. The flat timing and clock files of
the two hand-offs differ by 0.1 ps at most. The layout stages of release 1.0
gave the figures of eng-15 and unit-11, and the ECO stages those of eco-01 and
eco-02.

Commits after 0ca4b8d change the ECO's make rules (the views check of each top
and the copy's key) and documents only.

Against the README
------------------

==================================  ==============================  ==============================
README row                          README figure                   Release run
==================================  ==============================  ==============================
Setup at SS, engine / top           +15.3 / +45.8 ps                ECO +15.334 / +45.832 ps;
                                                                    1.0 +15.334 / +45.81 ps
Flat setup inside each engine       +9.0 ps                         +9.0 ps (all four)
Hold at FF, engine / top            +8.6 / +7.0 ps                  ECO +8.615 / +6.975 ps;
                                                                    1.0 +8.615 / +6.986 ps
Flat hold inside each engine        +8.7 ps                         +8.7 ps (all four)
Shift setup, engine / top           +479.9 / +151.6 ps              +479.91 / +151.6 ps, both
                                                                    releases
Scan chains                         8 and 36, all flops             8 chains 9,878 flops; 36
                                                                    chains 42,024 flops; pass
Gated share                         98.6%, 98.0%, spine 89.5%       0.986, 0.980, 0.895
Top ports, flat                     +58.2 ps setup SS, +4.4 ps      +58.2 ps (func SS), +4.4 ps
                                    hold FF                         (shift FF)
Fill latency                        exactly 4 edges, 42,675 beats   12 of 12 runs pass, 42,675
                                                                    beats (below)
Insertion                           456.1 ps at SS                  456.1 ps
Skew, nominal / derated             22.9 / 82.1 ps SS, 74.6 ps FF   22.9 / 82.1 ps, 74.6 ps
SLVT share                          5.8%, 0.1%                      5.8%, 0.1%
Throughput                          30.12, 120.6                    30.12, 120.6
Static drop, engine / top           0.55%; VSS 1.74%, VDD 1.42%     0.545%; 1.742%, 1.416%
Cells, engine / top                 51,496 / 13,777                 ECO 51,496 / 13,777; 1.0
                                                                    51,491 / 13,771
Cells from synthesis                45,842 / 6,691                  45,842 / 6,691 (1.0); the
                                                                    patched RTL 45,708 / 6,604
ECO frozen figures, engine          5, 0, 0, 0, 10                  5, 0, 0, 0, 10
ECO frozen figures, top             6, 0, 0, 0, 16                  6, 0, 0, 0, 16
Power, engine / unit                70.36 / 284.1 mW                70.364 / 284.13 mW (ECO),
                                                                    70.365 / 284.14 mW (1.0)
Coverage, engine / unit             100%, 100% / 100%, 100%         743/743, 458/458; 1039/1039,
                                                                    588/588
Mutants, engine / unit              27, 20 / 28, 19                 27 of 30, 20 of 20; 28 of 30,
                                                                    19 of 20 (both releases)
DRC, LVS                            clean                           clean at all four levels
==================================  ==============================  ==============================

The fill latency check counted 42,675 beats over the twelve runs, where the
README of release 1.0 gave 42,099: ``reset_mid_traffic`` now ends with a reset
taken in test mode and sends 2,400 beats where it sent 1,824, and ``reset_job``
and the other runs are unchanged.
