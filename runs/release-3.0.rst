Release 3.0: hand-off run from a clean checkout
===============================================

``make signoff`` was run once in a fresh clone of commit 54f038e, with an
empty build folder and an environment holding only ``PATH`` and an empty
``HOME``. It built both levels once at the 1.25 GHz grade (engine from
synthesis to GDS and its views, the snapshot of its views, the top to GDS),
signed off each level at both grades, and ran the project's scripts, with the
flat timing of both grades. It took 88 minutes 10 seconds and ended with exit
status 0::

  SIGNOFF PASS fme_engine: 29 passed; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF OPEN fme_engine_1250 (not signed off): 25 passed; open: bench, coverage, mutants,
  gatesim; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF PASS fme_unit: 30 passed; not applicable: frozen, antenna, faults, record
  SIGNOFF OPEN fme_unit_1250 (not signed off): 25 passed; open: bench, coverage, mutants,
  gatesim, levels; not applicable: frozen, antenna, faults, record

The open items of the 1.25 GHz grade are the rows of ``tb/pending``: the
engine bench's run test=reset_both (seed 11) and the unit bench's run
test=reset_weights (seed 10) hold ``rst_n`` for 32 cycles, 25.6 ns at 800 ps,
below the grade's minimum of 36 cycles, and the coverage, mutant and
gate-level checks need every run to pass. The top's ``levels`` check is open
because the engine's run at the same grade is (design review D1). Every other
check passed at both grades, among them the two rebuilt checks: each level's
abstract equals the committed one in ``views/``. The run was started once
before on the same commit and stopped in the top's first sign-off when the
disk of the machine filled with the scratch folders of earlier runs. Those
were removed, and the run was started again from an empty build folder.

Every sign-off recorded its figures. ``runs/signoff.csv`` came out with the
rows of the four configurations, and the ECO configurations' rows of release
2.1 were taken out of it afterwards. The layouts (DEF), abstracts and flat
timing reports equal those of the runs on main (eng-21 and unit-23), and so do
the figures of the README.

Sign-off figures
----------------

=================================  ======================  ======================
Figure                             1.125 GHz               1.25 GHz
=================================  ======================  ======================
Engine setup, func at SS           +111.0 ps               +22.2 ps
Engine setup, shift at SS          +483.7 ps               +394.9 ps
Engine hold, FF (both modes)       +4.6 ps                 +4.6 ps
Engine power, workload at TT       70.27 mW                77.83 mW
Engine static drop, worst rail     0.49%                   0.54%
Top setup, func at SS              +131.2 ps               +42.4 ps
Top setup, shift at SS             +130.6 ps               +41.8 ps
Top hold, FF (both modes)          +6.4 ps                 +6.4 ps
Unit power, throughput at TT       284.1 mW                314.6 mW
Top static drop, worst rail        1.52% (VDD 1.32%)       1.68% (VDD 1.46%)
Mutants, all and control           engine 27/30, 20/20;    (open, see above)
                                   unit 28/30, 19/20
Coverage, lines and branches       100%, 100% both levels  (open, see above)
=================================  ======================  ======================

Flat timing of both levels, per instance (worst of the four engines), from
the release run's reports:

=============================  =========  =========  =========  =========
Figure (ps)                    SS 1.125   SS 1.25    FF 1.125   FF 1.25
=============================  =========  =========  =========  =========
Inside the engines, setup      +105.8     +17.0      +398.1     +309.3
Inside the engines, hold       +16.2      +16.2      +5.2       +5.2
Engine inputs, setup           +408.1     +319.3     +633.8     +545.0
Engine outputs, setup          +294.5     +205.7     +546.9     +458.1
Spine, setup                   +130.9     +42.1      +269.9     +181.1
Spine, hold                    +22.7      +22.7      +5.4       +5.4
Top inputs, setup / hold       +136.2     +47.4      +264.7     +175.8
                               / +30.9    / +30.9    / +5.4     / +5.4
Top outputs, setup / hold      +150.6     +61.8      +273.2     +184.4
                               / +149.9   / +149.9   / +56.7    / +56.7
=============================  =========  =========  =========  =========

These are func mode figures. In shift mode the worst flat hold at the top's
outputs is +35.2 ps at FF and at the engines' outputs +9.6 ps.

Project scripts
---------------

The project's scripts on the release layouts printed::

  insertion_ps 478.1 limit 595.0
  skew_derated_ps 75.9 limit 100.0 (common to 140.1 ps late, 123.7 early)
  insertion_ps 309.4 limit 595.0
  skew_derated_ps 52.4 limit 100.0 (common to 84.6 ps late, 74.2 early)
  four_state fme_engine: pass, 878 clk and 97 ring_clk samples without X
  four_state fme_unit: pass, 878 clk and 97 ring_clk samples without X
  reset_grade fme_engine: pass, 1440 resets, 1440 reads
  reset_grade fme_unit: pass, 2880 resets, 5760 reads
  reset_grade fme_engine: fail, 64 of 1440 reads wrong, 0 bench errors
  reset_grade fme_engine, 33 cycles: failed as expected
  reset_grade fme_unit: fail, 256 of 5760 reads wrong, 0 bench errors
  reset_grade fme_unit, 33 cycles: failed as expected
  scan: pass, 8 chains, 9921 flops, 1658 shift cycles at 10 ns
  scan: pass, 36 chains, 42233 flops, 1658 shift cycles at 10 ns
  fme_engine: with the spare flops as ungated, gated flops 9737 of 9921, share 0.981
  fme_unit: with its blocks and every spare flop as ungated, gated flops 41195 of 42233, share 0.975
  fme_engine: SLVT 9.7% against at most 25%
  fme_unit: SLVT 5.4% against at most 25%
  spares: 42 groups, 42 complete, 589 cells, worst reach 25.8 um (...), 0 of 9878 registers over 30 um, PASS
  spares: 36 groups, 36 complete, 505 cells, worst reach 20.8 um (...), 0 of 2512 registers over 30 um, PASS
  hold buffers: 1494 in total, report build/fme_engine/reports/hold_buffers.rpt
  hold buffers: 1026 in total, report build/fme_unit/reports/hold_buffers.rpt

The fill latency check passed in all twelve runs of the unit bench: every one
of 43,971 beats was written on edge 4 in all four engines. The removed-group
trial of the spare report failed as it must (34.3 um with spare_00 removed).

``make handoff`` in the same clone then wrote ``build/handoff/release-3.0``
with the constraints of both grades and their comparison against the
project's constraints, and ended with exit status 0.

Compared with the README
------------------------

Each row of the README's table of targets and measured results against the
output of this run that gives it. Every value is equal.

=================================  ==============================================  =========
README row                         Output of the release run                       Equal
=================================  ==============================================  =========
Main clock, setup at SS            signoff/*/report.json setup_slack_func_SS,      yes
                                   flat_func_SS_*.txt
Hold at FF                         report.json hold_slack_ns, flat_func_FF_*.txt   yes
Ring clock                         report.json slack and crossings checks          yes
Modes                              report.json setup_slack_shift_SS                yes
Full scan                          scan: pass lines, scan_chains_final.txt         yes
Clock gating throughout            scripts/clock_gates.py lines                    yes
Top I/O budgets                    flat_func_SS_*.txt, flat_func_FF_*.txt          yes
                                   (top_ports)
Fill latency                       fill_latency: pass lines of twelve runs         yes
Minimum ``rst_n``                  reset_grade lines                               yes
Insertion, skew                    clock_skew_SS.txt, clock_skew_FF.txt            yes
Layers                             report.json routing check                       yes
SLVT share                         scripts/vt_cells.py lines                       yes
Throughput                         report.json bench figures (30.12, 120.6)        yes
Static IR drop                     report.json ir items                            yes
Power                              report.json power items                         yes
Outlines, abstracts                report.json goals and rebuilt checks            yes
Cells                              scripts/vt_cells.py lines (51,483 and 11,903)   yes
Spare groups, reach                spares: lines                                   yes
Hold buffers by class              hold buffers: lines of both levels              yes
DRC, LVS, router markers           report.json drc, lvs and routing checks         yes
Coverage, mutants                  report.json of fme_engine and fme_unit          yes
=================================  ==============================================  =========

The engine's, spine's and unit's cell counts are those of the final netlists
(51,483, 11,903 and 217,835 as placed). Not part of this run: the pictures in
``runs/`` and the sort of the first placement, which come from the runs on
main (eng-19, eng-21, unit-23).
