eng-09: routed engine and sign-off
==================================

This run took the RTL of this revision (48,592 cells from synthesis), the
fixes of eng-08 (input buffers, SRAM clock level, consensus gates rebuilt as
OA22, finer M5 straps over the source SRAM) and the stages from the clock tree
to the GDS.

Flow figures
------------

============================  ==========  ==========  ==========  ==========
Stage                         WNS (ps)    Hold (ps)   Overflow    Cells
============================  ==========  ==========  ==========  ==========
Placement                     +35.4       +6.6        0.0992      50,438
Clock tree, repaired          +27.8       +5.2                    53,945
Global route, before repair   +27.9       -0.7        0
Global route, repaired        +8.2        +8.1        0           55,192
Routed, extracted             +9.8        +5.3        0           55,192
============================  ==========  ==========  ==========  ==========

Placement and clock tree figures rest on estimated wires, the others on global
routes or extracted parasitics, at SS and FF together. TNS is 0 at every stage.
Detailed routing ended with 0 violations, and the ECO stage found nothing to
repair. The hold figure keeps the margin of 5 ps that the flat run needs.

Clock tree
----------

``make engine-clock-check`` reads the routed database with its SPEF, one
corner a session:

==============================  ==========  ==========
Figure                          SS          FF
==============================  ==========  ==========
Insertion, latest sink (ps)     191.5       126.6
Insertion with 5% derate (ps)   201.1       132.9
Skew, nominal (ps)              18.9        14.5
Skew with 5% derate (ps)        35.0        25.0
Worst clock slew (ps)           60.8        46.7
==============================  ==========  ==========

The derated skew counts the derate on the whole engine path below the split
point, so it belongs to the derate line of the flat budget and not to the
engine's 25 ps. The worst slew at SS is the input of the buffer of the
``cr_odd`` bank, whose nearest tree net lies 39 um away. The SDC sets no
clock-path slew limit, and sign-off's clock slew at TT is 25.1 ps.

The script was seen to fail on a bad input. Given the placed database, which
has no tree, with the routed SPEF it reports::

  clock tree SS: insertion 248.1 ps nominal, 260.5 ps derated (limit 250)
  clock tree SS: FAIL insertion 260.5 ps over 250
  clock tree SS: FAIL skew 248.1 ps over 25

With an SDC that holds ``set_max_transition 45 -clock_path`` it failed on the
routed database (``FAIL slew 55.5 ps ... over 45``, layout of eng-07), and with
a missing SPEF it stopped with ``no file``.

Sign-off
--------

``signoff run signoff/fme_engine.toml -j 8 --record`` ended::

  SIGNOFF FAIL fme_engine (not signed off): 24 passed; failed: coverage,
  gatesim; open: bench, mutants

Every check of the layout, timing and logic groups passed: setup slack
16.5 ps (func, SS), hold slack 6.9 ps (FF), clock latency 197 ps and skew
17.3 ps at SS, port skew 8.5 ps, drop 0.645%, DRC and LVS clean, equivalence
and the RTL comparison passed (105 of 31,639 points rest on random cycles).
DRC ran on 71 of the die's 352 windows. The SRAMs are black boxes in DRC and
LVS, since the kit has no layout for them, and all figures that touch SRAM
timing are estimates from typical-only views.

The misses are all of the function group and come from one testbench run::

  fail run/test=weights,seed=7: BENCH FAIL (1 errors), after: ERROR weights
  clk 13851 ring 1537 t=12299.244 ns: job 14 result dc0e11ee002d9f88 ...,
  expected dc0e11ee003614e8

The same run failed on the RTL, on the synthesized netlist and on the final
netlist, so coverage and mutants could not be measured. The ring node's RTL
was corrected after this run, and the bench then passed on it. The layout was
rebuilt from that RTL in eng-10, so no pending row was kept for these misses.
