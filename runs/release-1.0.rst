Release 1.0: hand-off run from a clean checkout
===============================================

``make signoff`` was run once in a fresh clone of commit 2b364c9, with an
empty build folder and an environment holding only ``PATH`` and an empty
``HOME``. It rebuilt the engine from synthesis to GDS and views, ran the
engine's whole sign-off, took the snapshot of the engine views, rebuilt the
top from synthesis to GDS, ran the top's whole sign-off, and then the flat
timing, the clock measure, the four-state checks, the fill latency check, both
scan checks, the gated share and the SLVT and cell counts. It took 59 minutes
and ended with exit status 0::

  SIGNOFF PASS fme_engine: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record
  SIGNOFF PASS fme_unit: 29 passed; not applicable: frozen, antenna,
  rebuilt, faults, record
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

The fill latency check passed all twelve runs of the unit bench. ``make
handoff`` was then run in the same clone (1 minute 19 seconds). It wrote every
view into ``build/handoff`` and its comparison of the written constraints with
the project's ended ``result: pass, every pair within 0.1 ps``. Both sign-off
runs recorded their figures in ``runs/signoff.csv``. Every layout stage gave
the figures of eng-15 and unit-11, the runs made before it from the same
sources.

Against the README
------------------

==================================  ==============================  ==============================
README row                          README figure                   Release run
==================================  ==============================  ==============================
Setup at SS, engine / top           +15.3 / +45.8 ps                +15.334 / +45.81 ps
Flat setup inside each engine       +9.0 ps                         +9.0 ps (all four)
Hold at FF, engine / top            +8.6 / +7.0 ps                  +8.615 / +6.986 ps
Flat hold inside each engine        +8.7 ps                         +8.7 ps (all four)
Shift setup, engine / top           +479.9 / +151.6 ps              +479.906 / +151.599 ps
Scan chains                         8 and 36, all flops             8 chains 9,878 flops; 36
                                                                    chains 42,024 flops; pass
Gated share                         98.6%, 98.0%, spine 89.5%       0.986, 0.980, 0.895
Top ports, flat                     +58.2 ps setup SS, +4.4 ps      +58.2 ps (func SS), +4.4 ps
                                    hold FF                         (shift FF)
Fill latency                        exactly 4 edges, 42,099 beats   12 of 12 runs pass
Insertion                           456.1 ps at SS                  456.1 ps
Skew, nominal / derated             22.9 / 82.1 ps SS, 74.6 ps FF   22.9 / 82.1 ps, 74.6 ps
SLVT share                          5.8%, 0.1%                      5.8%, 0.1%
Throughput                          30.12, 120.6                    30.12, 120.6
Static drop, engine / top           0.55%; VSS 1.74%, VDD 1.42%     0.545%; 1.742%, 1.416%
Utilization, engine routed          57.3%                           57.293%
Cells, engine / top                 51,491 / 13,771                 51,491 / 13,771
Cells from synthesis                45,842 / 6,691                  45,842 / 6,691
Power at TT                         70.36 / 284.1 mW                70.365 / 284.136 mW
DRC, LVS, router markers            clean                           0 violations, LVS pass
Coverage, unit branches             99.1%                           99.15%
Mutants, engine / unit              27 and 20 / 28 and 18           90.0% and 100% / 93.3% and
                                                                    90.0%
==================================  ==============================  ==============================

No figure differs. The release run's top used the engine views that its own
engine run wrote, as the snapshot's checksums in the hand-off manifest show.
