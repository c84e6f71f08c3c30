Release 2.0: hand-off run from a clean checkout
===============================================

``make signoff`` was run once in a fresh clone of commit 1113d92, with an
empty build folder and an environment holding only ``PATH`` and an empty
``HOME``. It built the engine from synthesis to GDS, its views and clock
measure, ran its whole sign-off, took the snapshot of its views, built the top
to GDS and its abstract, ran the top's whole sign-off, and then the project's
scripts: flat timing and the clock measure across both levels, the four-state
checks, the fill latency, the scan shift through the engine's 8 chains and the
top's 36, the gated share, the SLVT share, the spare reports at both levels
with the failing case, and the hold reports. It took 43 minutes 56 seconds and
ended with exit status 0::

  SIGNOFF PASS fme_engine: 29 passed; not applicable: frozen, antenna, levels,
  faults, record
  SIGNOFF PASS fme_unit: 30 passed; not applicable: frozen, antenna, faults,
  record

Both rebuilt checks passed: each level's abstract equals release 1.1's in
``views/``. Every sign-off run recorded its figures, and ``runs/signoff.csv``
came out unchanged, since ``make signoff`` on main had given the same figures.
The project's scripts printed::

  insertion_ps 462.1 limit 595.0
  skew_derated_ps 85.0 limit 100.0 (common to 0.0 ps late, 0.0 early)
  insertion_ps 301.3 limit 595.0
  skew_derated_ps 76.7 limit 100.0 (common to 0.0 ps late, 0.0 early)
  four_state fme_engine: pass, 878 clk and 97 ring_clk samples without X
  four_state fme_unit: pass, 878 clk and 97 ring_clk samples without X
  scan: pass, 8 chains, 9921 flops, 1658 shift cycles at 10 ns
  scan: pass, 36 chains, 42233 flops, 1658 shift cycles at 10 ns
  fme_engine: with the spare flops as ungated, gated flops 9737 of 9921, share 0.981
  fme_unit: with its blocks and every spare flop as ungated, gated flops 41195 of 42233, share 0.975
  fme_engine: SLVT 4.1% against at most 25%
  fme_unit: SLVT 0.0% against at most 25%
  spares: 42 groups, 42 complete, 589 cells, worst reach 25.8 um (u_vfilter.history_y[1][38]$_DFFE_PP_ to spare_15), 0 of 9878 registers over 30 um, PASS
  spares: 36 groups, 36 complete, 505 cells, worst reach 20.5 um (u_dispatch.slot_brow[5]$_DFFE_PP_ to spare_10), 0 of 2512 registers over 30 um, PASS
  spare report: fails on the reach without the group, as it must
  hold buffers: 1425 in total, report build/fme_engine/reports/hold_buffers.rpt
  hold buffers: 1327 in total, report build/fme_unit/reports/hold_buffers.rpt

The fill latency check passed all twelve runs of the unit bench (42,675
beats). ``make handoff`` was then run in the same clone (1 minute 8 seconds),
and the comparison of the written constraints with the project's ended
``result: pass, every pair within 0.1 ps``. The layout stages gave the figures
of eng-18 and unit-14.

Commits after 1113d92 change documents and run records only.

Against the README
------------------

==================================  ==============================  ==============================
README row                          README figure                   Release run
==================================  ==============================  ==============================
Setup at SS, engine / top           +16.1 / +47.9 ps                +16.098 / +47.866 ps
Setup, flat inside each engine      +10.6 ps                        +10.6 ps (flat_func_SS)
Hold at FF, engine / top            +3.8 / +4.5 ps                  +3.841 / +4.548 ps
Hold, flat inside each engine       +5.1 ps                         +5.1 ps (flat_func_FF)
Shift setup, engine / top           +475.7 / +52.1 ps               +475.673 / +52.127 ps
Full scan                           9,921 and 42,233 flops          8 and 36 chains pass, 9,921
                                                                    and 42,233 flops
Gated share (spares as ungated)     98.1%, unit 97.5%, spine        0.981, 0.975, 0.882 (0.986,
                                    88.2%                           0.895 for functional flops)
Top ports, flat                     +38.0 ps setup SS, +1.7 ps      +38.0 (func SS out), +1.7
                                    hold FF (shift)                 (shift FF out)
Fill latency                        exactly 4 edges, 42,675 beats   12 of 12 runs pass, 42,675
Insertion                           462.1 ps at SS                  462.1 ps
Skew, nominal / derated             24.5 / 85.0 ps SS, 76.7 FF      24.5 / 85.0 ps, 76.7 ps
SLVT share                          4.1%, 0.0%                      4.1%, 0.0%
Throughput                          30.12, 120.6                    30.12, 120.6
IR drop, engine / top               0.49%, 1.74%                    0.486%, 1.735%
Engine utilization, routed          57.1%                           57.05%
Abstracts                           equal to release 1.1's          rebuilt 1 of 1 at each level
Cells, engine / spine               50,330 / 12,598                 50,330 / 12,598
Spare groups, reach                 42, 25.8 um; 36, 20.5 um        as the README
Engine hold buffers, scan and       419 (64 and 355)                64 and 355 first class
functional
Power, engine / unit                70.09 / 283.3 mW                70.093 / 283.310 mW
DRC, LVS, router markers            clean                           0 violations, LVS pass at both
Coverage                            100%, 100% at both levels       100%, 100% at both levels
Mutants, all and control            engine 27, 20; unit 28, 19      90.0% and 100% (27/30, 20/20);
                                                                    93.3% and 95.0% (28/30, 19/20)
==================================  ==============================  ==============================

Every README figure equals the release run's to the digits shown.
