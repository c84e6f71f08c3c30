Release 2.1: hand-off run from a clean checkout
===============================================

``make signoff`` was run once in a fresh clone of commit 283c91b, with an
empty build folder and an environment holding only ``PATH`` and an empty
``HOME``. It rebuilt release 2.0 as its own release run did (engine from
synthesis to GDS, its whole sign-off, the snapshot of its views, the top to
GDS, the top's whole sign-off and the project's scripts), and then release 2.1
(``make eco-signoff``): the patched copy of the sources and its synthesis at
both levels, the ECO stage on the engine's routed database, the engine's final
stages, views and sign-off, the snapshot of the ECO engine's views, the ECO
stage on the top's routed database, the top's final stages and sign-off, and
the project's scripts on the ECO layouts. It took 89 minutes 20 seconds and
ended with exit status 0::

  SIGNOFF PASS fme_engine: 29 passed; not applicable: frozen, antenna, levels,
  faults, record
  SIGNOFF PASS fme_unit: 30 passed; not applicable: frozen, antenna, faults,
  record
  SIGNOFF PASS fme_engine-eco: 30 passed; not applicable: antenna, levels,
  faults, record
  SIGNOFF PASS fme_unit-eco: 31 passed; not applicable: antenna, faults,
  record

The four rebuilt checks passed: each level's abstract, of release 2.0 and of
release 2.1, equals the committed one in ``views/``. Every sign-off run
recorded its figures, and ``runs/signoff.csv`` came out unchanged. Each
configuration's figures equal those of the runs on main (eng-18, unit-14 and
eco-21) in every value but the simulation time, and the flat timing and clock
reports of release 2.1 are byte for byte those of eco-21.

The ECO stage printed::

  eco: 14 spare cells from 4 groups
  eco route: 95 router markers, 95 of them between branch wiring and its own cut pins
  splice: 30 nets rerouted, 19 wired anew and 11 with a branch added, all on M2-M4
  eco: 9 spare cells from 2 groups
  eco route: 67 router markers, 67 of them between branch wiring and its own cut pins
  splice: 20 nets rerouted, 12 wired anew and 8 with a branch added, all on M2-M4

The project's scripts on the release 2.1 layouts printed::

  insertion_ps 462.1 limit 595.0
  skew_derated_ps 84.8 limit 100.0 (common to 0.0 ps late, 0.0 early)
  insertion_ps 301.3 limit 595.0
  skew_derated_ps 76.8 limit 100.0 (common to 0.0 ps late, 0.0 early)
  four_state fme_engine: pass, 878 clk and 97 ring_clk samples without X
  four_state fme_unit: pass, 878 clk and 97 ring_clk samples without X
  scan: pass, 8 chains, 9921 flops, 1658 shift cycles at 10 ns
  scan: pass, 36 chains, 42233 flops, 1658 shift cycles at 10 ns
  fme_engine: with the spare flops as ungated, gated flops 9737 of 9921, share 0.981
  fme_unit: with its blocks and every spare flop as ungated, gated flops 41195 of 42233, share 0.975
  fme_engine: SLVT 4.1% against at most 25%
  fme_unit: SLVT 0.0% against at most 25%
  spares: 42 groups, 38 complete, 589 cells, worst reach 49.4 um (...), 437 of 9878
  registers over 30 um, 14 cells used in 4 groups (spare_19, spare_22, spare_23,
  spare_29), reach bar not applied after a change, PASS
  spares: 36 groups, 34 complete, 505 cells, worst reach 32.8 um (...), 20 of 2512
  registers over 30 um, 9 cells used in 2 groups (spare_08, spare_09), reach bar
  not applied after a change, PASS
  hold buffers: 1425 in total, report build/eco/fme_engine/reports/hold_buffers.rpt
  hold buffers: 1327 in total, report build/eco/fme_unit/reports/hold_buffers.rpt
  eco paths: setup at slow, from any: slack 4179.2 ps, ring_in[1] to u_ring_node.u_hop.ring_out[1]/D
  eco paths: hold at fast, from any: slack 41.6 ps, ring_in[1] to u_ring_node.u_hop.ring_out[1]/D
  eco paths: setup at slow, from any: slack 7129.0 ps, u_ring.u_jobs_done.u_sync.stage2[14]$_DFF_P_/QN to u_ring.u_hop.ring_out[0]/D
  eco paths: hold at fast, from any: slack 42.6 ps, u_ring.u_hop.write_command$_DFFE_PP_/QN to u_ring.u_hop.ring_out[0]/D

The release 2.0 part printed the lines of its own release run
(``runs/release-2.0.rst``), the spare report's failing case among them. The
fill latency check passed all twelve runs of the patched unit bench. ``make
handoff`` was then run in the same clone (2 minutes 22 seconds). It wrote
``build/handoff/release-2.0/`` and ``build/handoff/release-2.1/``, each with
its manifest, and both comparisons of the written constraints with the
project's ended ``result: pass, every pair within 0.1 ps``.

Commits after 283c91b change documents, run records and comments only.

Against the README
------------------

The README gives release 2.0's figures in its main table and release 2.1's
where they differ. Release 2.0's rows equal this run's as they equalled the
run of ``runs/release-2.0.rst``. Release 2.1's rows:

==================================  ==============================  ==============================
README row                          README figure                   Release run
==================================  ==============================  ==============================
``ID``, ``STATUS`` bit 1            0xF3E3, update pending          bench 12 of 12 runs at each
                                                                    level on the patched copy
Cells added, removed, resized,      0 at both levels                0, 0, 0, 0 at each level
moved                                                               (goals), frozen 17 of 17
Spare cells used                    engine 14 in 4 groups, spine    14 from 4 groups, 9 from 2
                                    9 in 2
Nets rerouted                       30 and 20, on M2 to M4          30 (at most 30), 20 (at most
                                                                    20)
Masks changed                       M1 to M4 and V1 to V3           layers M5 to M9 and V4 to V9:
                                                                    0 changes at each level
Hold at FF, top                     +4.5 ps (4.527)                 +4.527 ps
Flat port slack per instance        within 0.5 ps of release 2.0    reports equal to eco-21's
Skew, derated                       84.8 ps SS, 76.8 FF             84.8, 76.8 ps
Spare reach after the change        49.4 um, 32.8 um                49.4, 32.8 um
Wire length, engine and top         351,641 and 251,983 um          351,641.25 and 251,983.187 um
Change's paths                      4.18 ns setup, 41.6 ps hold     4179.2 ps, 41.6 ps
Setup at SS, engine / top           +16.1 / +47.9 ps                +16.099 / +47.865 ps
Hold at FF, engine                  +3.8 ps                         +3.837 ps
Power, engine / unit                70.09 / 283.31 mW               70.093 / 283.313 mW
IR drop, engine / top               0.49%, 1.74%                    0.486%, 1.735%
Abstracts                           equal                           rebuilt 1 of 1 at each level
Coverage, mutants                   as release 2.0                  100%, 100%; 27/30, 20/20 and
                                                                    28/30, 19/20
==================================  ==============================  ==============================

Every README figure equals the release run's to the digits shown.
