checks-31: flat timing that fails, and the hops of the rst_n minimum
=====================================================================

Two of the project's own checks of releases 3.0.1 and 3.1 are made able to
fail, and run on the layouts of both releases. No RTL, constraint or flow
stage changed, so the layouts are those of the release runs.

* ``scripts/flat_timing.tcl`` fails, once its report is written, on every
  negative setup or hold slack that it reports (per level, through the
  instance pins, at the top's ports and per link group), naming each figure.
  Before, it stopped only on a missing or unreadable input, so a negative
  figure would have left ``make signoff``, the ECO scripts and ``make
  handoff`` at exit status 0.
* ``scripts/reset_hops.tcl`` measures the two asynchronous hops that the
  minimum of ``rst_n`` rests on, in the flat top at SS and at each grade, and
  fails when their sum with the setup windows and the chain's clock skews
  exceeds the margin that the grade's minimum leaves above 4 ``clk`` and 3
  ``ring_clk`` cycles (Specification document, section Minimum lengths). The
  constraints bound each hop by one ``clk`` period only, which at 1.125 GHz is
  as large as the margin.

The layouts were built from 42a5f35 on this machine in a clone with an empty
build folder (``make engine-views engine-clock-check``, ``unit-engine-snapshot``,
``unit-gds unit-lef``, ``eco-engine eco-unit``, 8 threads for the engine and 4
for the top, as in every run). Every flat figure then equalled release 3.1's
release run: setup inside each engine +105.8 / +17.0 ps (1.125 / 1.25 GHz, func,
SS), hold +5.2 ps inside each engine and +5.4 ps at the top's ports (FF), spine
+130.9 / +42.1 ps. The scripts of 3f9255c ran on them with ``make
unit-flat-timing flat-negative`` and, for release 3.1, ``scripts/reset_hops.tcl``
on the ECO's netlists and SPEF at both grades. The clean sign-off of the same
scripts is run record signoff-31.

A first version of the reset hops check took each window as the bound less the
required time, on the belief that this held the clock uncertainty. The path
report showed only the library setup time (24.8 ps on hop 2 of
``u_engine3``): the check of a ``set_max_delay -ignore_clock_latency`` bound
leaves the uncertainty out. The script now reads the constraints' setup
uncertainty (27 ps) and adds it to each window, and fails when it finds none
(seen once, on a copy of the constraints without the line). The figures below
are those of the script as committed.

Reset hops
----------

Columns: hop 1 (``rst_n`` pin to the first flop of ``u_reset_main``'s
synchronizer) arrival and window, ``clk`` skew (latest at ``weights_valid``
less earliest at that flop), hop 2 (``weights_valid`` clock pin to the first
flop of ``u_sync_loaded``) arrival and window, ``ring_clk`` skew (latest at
the engine's ring registers less earliest at that flop), sum and margin left,
all in ps. The window is the flop's library setup time (the bound less the
required time) and the constraints' setup uncertainty of 27 ps. The spine's controller takes
``rst_n`` too and is listed, but bit 1 is an engine's.

Release 3.0.1, 1.125 GHz (``build/fme_unit/reports/reset_hops_1125.txt``)::

  mode func corner SS grade 1125 rst_n_cycles 32 period_ps 888.8 ring_period_ps 8000.0
  edges_ps 27555.2 (4 clk + 3 ring_clk) margin_ps 886.4 setup_uncertainty_ps 27.0
  level hop1_arrival_ps hop1_window_ps clk_skew_ps hop2_arrival_ps hop2_window_ps ring_skew_ps sum_ps left_ps
  spine 197.7 58.6 - - - - - -
  u_engine0 172.5 53.1 60.3 82.0 51.8 34.2 453.9 432.5
  u_engine1 399.3 53.0 60.3 82.0 51.8 34.7 681.1 205.3
  u_engine2 172.3 53.1 60.3 82.0 51.8 34.1 453.7 432.7
  u_engine3 399.7 53.0 60.3 82.0 51.8 34.7 681.5 204.9
  worst u_engine3 sum_ps 681.5 left_ps 204.9

At 1.25 GHz every term is the same (SS delays do not depend on the grade) and
the margin is 1600.0 ps: worst u_engine3, 681.5 ps, 918.5 ps left.

Release 3.1, 1.125 GHz (ECO netlists and SPEF)::

  u_engine0 172.5 53.1 60.3 91.2 52.2 34.2 463.5 422.9
  u_engine1 399.3 53.0 60.4 91.2 52.2 34.7 690.8 195.6
  u_engine2 172.3 53.1 60.3 91.2 52.2 34.1 463.3 423.1
  u_engine3 399.7 53.0 60.3 91.2 52.2 34.7 691.1 195.3
  worst u_engine3 sum_ps 691.1 left_ps 195.3

and at 1.25 GHz worst u_engine3, 691.1 ps, 908.9 ps left. Hop 2 is 9.6 ps
longer in 3.1 with its window: the load on ``weights_valid``'s output rises
from 2.0 to 3.2 fF with the ECO (fanout 3 in both), and its clock-to-output
from 67.2 to 75.2 ps (path report of ``u_engine3`` at 1.125 GHz).

``u_engine1`` and ``u_engine3`` take 227 ps more of hop 1 than ``u_engine0``
and ``u_engine2``, in the top's route of ``rst_n`` to their pins (not traced
further). With 195 ps left at 1.125 GHz the margin holds, but only the check
keeps it: a layout that pushed hop 1 to the one-period bound of the
constraints would pass the sign-off and fail here.

Negative tests
--------------

``make flat-negative`` (20 s)::

  flat timing: negative slack: u_engine0 setup -14.2 ps
  flat timing: negative slack: u_engine1 setup -14.2 ps
  flat timing: negative slack: u_engine2 setup -14.2 ps
  flat timing: negative slack: u_engine3 setup -14.2 ps
  Error: flat_timing.tcl, 251 flat timing: 4 negative slack figures, first: u_engine0 setup -14.2 ps
  ...
  edges_ps 27555.2 (4 clk + 3 ring_clk) margin_ps -2.4 setup_uncertainty_ps 27.0
  ...
  Error: reset_hops.tcl, 155 reset hops: u_engine3 needs 681.5 ps above the edges, 683.9 ps over the margin of -2.4 ps at 31 cycles

The first run reads a copy of the top's constraints with the 1.125 GHz period
cut from 888.8 to 768.8 ps: the engines' flat setup of +105.8 ps becomes
-14.2 ps and the script fails naming all four; the spine's +130.9 ps stays
positive. The second gives the reset hops 31 cycles in place of 32 at
1.125 GHz, which leaves -2.4 ps of margin. The rule passes only when each run
fails with its own message.

Not covered
-----------

* The hops are measured at SS with the late derate. The flops' metastability
  resolution is not modelled beyond the one edge that a miss costs.
* The check judges the layouts as built. The constraints still bound each hop
  by one period, so a new layout is held to the margin by this check, not by
  the layout flow's repair.
