unit-08 to unit-10: bump grid, rebudgeted engine and sign-off of the top
========================================================================

The top was rebuilt three times from synthesis: unit-08 with the bump grid
centred on the die and the views of eng-11, unit-09 with those of eng-12, and
unit-10 with those of eng-13, the engine of the hand-off. unit-10 is the
layout of the hand-off.

Static drop
-----------

In unit-07, VSS had 48 bumps against 63 on VDD, because its columns and rows
started half a pitch after those of VDD, and it read 2.07% against the top's
2.0% share. The bump grid is now centred on the die. Both rails get seven
columns, VDD nine rows and VSS eight, and the outer columns stand 11.6 um from
the die edges instead of 25 and 50 um. ``flow/top/bump_sources.py`` writes the
sign-off's feed points from the floorplan's bump list.

=========  =======  =======  ========  ========
Run        VDD      VSS      VDD drop  VSS drop
           bumps    bumps
=========  =======  =======  ========  ========
unit-07    63       48       1.07%     2.07%
unit-08    63       56       1.47%     1.81%
unit-10    63       56       1.48%     1.82%
=========  =======  =======  ========  ========

The unit-08 figures come from ``signoff run --only power,ir`` and the unit-10
figures from the whole run. VDD rose because its columns moved in from the
die edges by 13.4 um. The engine's own drop (0.59% in eng-13) comes on top,
so the worst rail reads about 2.4% of the 3% per rail.

Clock tree
----------

The engine views of eng-12 and eng-13 carry about 20 ps more latency than
those of eng-10. In unit-09 the balance step then swung between delaying the
spine and delaying the engine branches, one BUFx2 of about 18.5 ps at a time,
and gave up::

  balance: spine 645.0 ps, engine sinks 632.7 633.1 632.0 632.4 ps, gap -12.5 ps
  Error: cts.tcl, 134 the spine and the engines stay -11.8 ps apart after 40 delay buffers

The loop now stops once one more buffer would not bring the gap nearer to
zero. unit-10 took four delay buffers and ended 8.4 ps apart by the placement
estimate.

Sign-off
--------

``signoff run signoff/fme_unit.toml -j 8 --record`` on unit-10, with the
views and GDS of eng-13, ended::

  SIGNOFF PASS fme_unit: 29 passed; not applicable: frozen, antenna,
  rebuilt, faults, record

==================  ==========================================================
Check               Result
==================  ==========================================================
slack               setup +97.2 ps (func, SS), shift +133.5 ps,
                    hold +7.1 ps (FF)
clocks              top latency 503.5 ps at SS, skew 9.3 ps, port skew 5.6 ps,
                    clock-pin slew 24.9 ps at TT
power               304.7 mW, of which 294.0 mW in the four engines
ir                  VSS 1.82% (12.8 mV), VDD 1.48%, limit 2.0%
drc                 308 of 1,540 windows, no marker outside the rules that
                    stock blocks break
lvs, routing        clean, 0 router markers
==================  ==========================================================

The flow's own figures for unit-10 were WNS +85.3 ps and hold +8.1 ps (FF)
after extraction, 12,113 cells and no SLVT cell.

Sign-off with the extended bench
--------------------------------

After the unit bench gained its checks of result timing against the fill port
and its one-edge reset pulses, the whole sign-off of the same layout was run
again (``signoff run signoff/fme_unit.toml -j 8 --record``). It ended in
SIGNOFF PASS with the same timing, clock, power and drop figures. Its mutant
check caught 28 of 30 mutants and 19 of 20 of the control draw, and listed
21, 28 and 109 as survivors (``tests/README.rst``, section Surviving mutants).

Flat timing and clock
---------------------

``make unit-flat-timing unit-clock-skew`` on unit-10 with eng-13. Slacks are
in ps, the clock arrivals at the engine clock pins late and early.

=========  ======  =====  ========  =======  =========  ========  ============
SS, func   Setup   Hold   In setup  In hold  Out setup  Out hold  clk arrival
=========  ======  =====  ========  =======  =========  ========  ============
u_engine0  8.5     18.7   540.0     105.5    248.1      52.6      342.8/298.9
u_engine1  8.5     18.7   378.0     108.9    146.4      66.6      341.5/297.8
u_engine2  8.5     18.7   549.4     107.5    188.1      51.7      342.5/298.7
u_engine3  8.5     18.7   381.7     107.2    218.3      60.8      341.2/297.5
spine      85.3    24.2
=========  ======  =====  ========  =======  =========  ========  ============

=========  ======  =====  ========  =======  =========  ========  ============
FF, func   Setup   Hold   In setup  In hold  Out setup  Out hold  clk arrival
=========  ======  =====  ========  =======  =========  ========  ============
u_engine0  381.1   7.3    704.6     35.8     530.5      34.1      201.7/176.3
u_engine1  381.1   7.3    617.5     38.1     462.2      42.0      200.8/175.6
u_engine2  381.1   7.3    710.5     38.7     497.0      35.3      201.3/176.0
u_engine3  381.1   7.3    623.8     36.8     499.6      31.4      200.5/175.3
spine      247.2   8.1
=========  ======  =====  ========  =======  =========  ========  ============

In shift mode the worst slacks are setup 115.1 ps (spine, SS) and hold 7.3 ps
(inside the engines, FF). The arrival at the four engine clock pins spreads
by 1.5 ps late and 1.4 ps early at SS.

=============================  =========  =========  =======
Figure                         SS         FF         Limit
=============================  =========  =========  =======
insertion, late (ps)           560.4      343.9      595
skew, nominal (ps)             26.5       33.6
skew, derated (ps)             65.2       56.3       100
clock-pin slew (ps)            37.0       22.8
=============================  =========  =========  =======

Insertion grew by 48.5 ps from unit-07, 20 ps of it inside the engine, whose
tree of eng-13 is one level deeper, and the rest at the top, where the
balance follows the engine. It leaves 34.6 ps of the 595 ps.

Port slack before and after the rebudget
----------------------------------------

Worst setup slack in ps over the link ports of each instance, func at SS,
from the flat runs. Before: unit-07 with eng-10 and the first set. After:
unit-10 with eng-13 and the rebudgeted set. The input figures include the
scan and ring inputs, whose budgets did not change.

=========  =========  ========  ==========  =========
Instance   In before  In after  Out before  Out after
=========  =========  ========  ==========  =========
u_engine0  549.3      540.0     364.5       248.1
u_engine1  398.9      378.0     242.9       146.4
u_engine2  545.5      549.4     272.2       188.1
u_engine3  388.2      381.7     294.3       218.3
=========  =========  ========  ==========  =========

The result outputs lost slack because the top of unit-10, closed against the
new views, left the spine's result path longer: at u_engine1 the spine took
585.6 ps of it (888.8 - 27 - 129.8 - 146.4), against 480.9 ps in unit-07,
within the rebudgeted 605 ps. The engine's own share at the result outputs was
121 to 164 ps against the 256.8 ps that the new budget leaves it.

Scan
----

``make scan-shift-unit`` on the final netlists of unit-10 and eng-13::

  scan: pass, 36 chains, 42024 flops, 1652 shift cycles at 10 ns

Pictures
--------

``unit-10_final.png`` is the routed top as the open viewer draws it from the
final DEF, supply wires hidden, with the engines as their abstracts.
``eng-13_route.png`` is the routed engine (also the picture of the README).
