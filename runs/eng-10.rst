eng-10: engine sign-off
=======================

The ring node's RTL changed after eng-09, and the flow rebuilt the engine from
synthesis with the settings of eng-09 (48,611 cells from synthesis, 55,296
after routing). This is the layout of the hand-off views and of
``eng-10_route.png``.

``signoff run signoff/fme_engine.toml -j 8 --record`` ended::

  SIGNOFF PASS fme_engine: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

==================================  ==========  ==========
Figure                              eng-09      eng-10
==================================  ==========  ==========
Setup slack, func SS (ps)           16.5        18.7
Hold slack, FF (ps)                 6.9         5.7
Clock latency at SS (ps)            197.2       196.0
Clock skew at SS (ps)               17.3        19.1
Port register skew (ps)             8.5         9.0
Clock slew at TT (ps)               25.1        24.4
Static drop                         0.645%      0.596%
DRC markers judged                  0           0
Power (mW)                          73.6        73.6
Bench, coverage, gatesim, mutants   fail        pass
==================================  ==========  ==========

The flow's own figures, extracted at SS and FF together, were WNS +10.6 ps
and hold +5.2 ps, with no overflow at global route and 0 violations after
detailed routing. ``make engine-clock-check`` measured 189.1 ps of insertion
(198.6 ps with the 5% derate) and 23.5 ps of nominal skew at SS, and 123.0 ps
and 15.6 ps at FF. The derated skew was 38.8 ps at SS and 25.3 ps at FF.

The ECO stage found nothing to repair on this layout. Its repair branch was
tried once on a copy of the routed database with the hold margin raised to
8 ps: 3,302 nets were rewired, detailed routing ended with 0 violations, and
extracted hold rose from +5.2 to +10.9 ps with WNS unchanged at +10.6 ps.

What the run did not judge is in its notes: DRC ran on 71 of 352 windows, the
SRAMs are black boxes in DRC and LVS, SRAM timing and power rest on typical
views and the given figures, the shift mode was not searched for crossings,
and 88 of 31,639 compare points of the RTL check rest on random cycles. Three
mutants survived within the bars. Flat timing across both levels has not been
run.
