eng-20 and eng-21: the engine of release 3.0
=============================================

The engine was synthesized and laid out at 800 ps (``GRADE=1250``) on its
fixed outline, with the function of release 2.1 and no change to the RTL.
eng-20 is closed against the first link budgets of the grade, eng-21 against
the rebudgeted set, and eng-21 is the engine of release 3.0. Figures without a
run name below are those of the flow's own reports at SS and FF; the sign-off
figures are those of ``signoff/fme_engine.toml`` (1.125 GHz) and
``signoff/fme_engine_1250.toml`` (1.25 GHz) on the same layout.

eng-20: synthesis and repair at 800 ps
--------------------------------------

Synthesis at 800 ps chose faster adders than at 888.8 ps and estimated the
clock met with 9 ps to spare, at 8.8% SLVT and 46,464 cells (45,705 at
888.8 ps, eng-19). Repair took SLVT by slack at each stage and the share never
passed 10.9%::

  clock tree: wns 24.5 ps, tns 0.0 ps, hold 5.1 ps
  global route: wns 20.1 ps, tns 0.0 ps, hold -4.2 ps
  repaired: wns 10.9 ps, tns 0.0 ps, hold 5.1 ps
  routed: wns 11.2 ps, tns 0.0 ps, hold 2.0 ps
  wns_ps 11.2, hold_ps 5.8, cells 51132, slvt_pct 9.0

The sign-off at 1.25 GHz passed every check but the listed misses of the
grade's reset (tb/pending, design review D1) and ``record``: setup +13.0 ps,
hold +2.1 ps, 78.08 mW on the workload at 800 ps, static drop 0.54%. The flat
run of both levels with unit-17 gave the link-port figures of the rebudget.

Rebudget at 1.25 GHz
--------------------

``scripts/rebudget.py`` read the flat run of unit-17 with eng-20 (func, SS,
800 ps), the rule being that of the 1.125 GHz grade::

  fill       u_engine2 spine 146.2 ps, flat slack 380.3 ps, need 336.4 ps, budget 400.0 ps
  job        u_engine0 spine 198.4 ps, flat slack 437.6 ps, need 417.2 ps, budget 420.0 ps
  res_ready  u_engine2 spine 174.5 ps, flat slack 451.4 ps, need 400.2 ps, budget 405.0 ps
  job_ready  u_engine1 spine 73.5 ps, flat slack 542.8 ps, need 344.9 ps, budget 400.0 ps
  res        u_engine2 spine 499.8 ps, flat slack 125.5 ps, need 562.5 ps, budget 565.0 ps

The set went into the engine's constraints as the grade's rebudgeted set. The
script stops on a report of another mode or corner, and was seen doing so on
the FF report.

eng-21: the rebudgeted set and a late clock gate
------------------------------------------------

Against the rebudgeted set the engine routed with +19.1 ps, but the project's
clock check failed: the nominal skew at SS was 26.7 ps against the engine's
budget of 25 ps. The trim of the ECO stage had found the sinks from 210.7 to
245.3 ps and sped up two gates, yet the latest sinks hung below
``clockgate$_130`` through two SLVT leaf buffers, which the trim could not
make faster. The trim now makes the gate above such a leaf faster::

  clock trim: 9815 sinks from 210.7 to 245.3 ps, skew 34.6 ps
  clock trim: clockgate$_130 to ICGx4_ASAP7_75t_SL, sinks up to 245.3 ps
  clock trim: 3 gate leaves made faster, sinks from 210.7 to 242.4 ps
  clock trim: 208 leaf buffers slowed, sinks from 217.1 to 242.4 ps, skew 25.3 ps
  clock tree SS: insertion 207.1 ps nominal, 217.5 ps derated (limit 250)
  clock tree SS: earliest sink 183.1 ps, skew 24.1 ps nominal (limit 25)
  clock tree FF: insertion 136.5 ps nominal, 143.4 ps derated (limit 250)

=============================  ==============  ==============  ==============
Figure                         eng-18          eng-20          eng-21
=============================  ==============  ==============  ==============
Grade closed at                1.125 GHz       1.25 GHz        1.25 GHz
Link budgets                   1.125 rebudg.   1.25 first      1.25 rebudg.
Flow setup, SS                 +16.1 ps        +11.2 ps        +17.0 ps
Flow hold, FF                  +3.8 ps         +5.8 ps         +5.2 ps
Cells with spares              50,330          51,132          51,483
SLVT share                     4.1%            9.0%            9.7%
=============================  ==============  ==============  ==============

Sign-off of eng-21 at both grades, before the release run (the release run's
figures are in ``runs/release-3.0.rst``):

=============================  =====================  =====================
Figure                         1.125 GHz              1.25 GHz
=============================  =====================  =====================
Setup, worst of both modes     +111.0 ps              +22.2 ps
Hold                           +4.6 ps                +4.6 ps
Power, workload at TT          70.27 mW               77.83 mW
Static drop, worst rail        0.49%                  0.54%
Verdict                        all checks passed but  open only on the rows
                               record                 of tb/pending, and
                                                      record
=============================  =====================  =====================

Hold buffers by class
---------------------

=============================  ==============  ==============
Class                          eng-18          eng-21
=============================  ==============  ==============
Scan                           64              76
Ports (first class)            1,006           1,051
Functional (first class)       355             367
Total                          1,425           1,494
=============================  ==============  ==============

The 69 more buffers come with the netlist synthesized at 800 ps: 9.7% of the
cells are SLVT against 4.1%, and SLVT shortens the short paths as well as the
long ones. The port class keeps its cause from release 2.0 (Specification
document, section Hold repair in the engine).

Also checked on eng-21: every register within 30 um of a complete spare group
(worst 25.8 um, 42 groups complete), the removed-group trial failing as it
must (34.3 um), 98.1% of the flops gated with the spare flops as ungated, the
scan shift through all eight chains (9,921 flops, longest ``clk`` chain 1,402),
and an abstract equal to the committed one.
