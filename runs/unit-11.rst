unit-11: the top with clock gating, four eng-15 engines
=======================================================

The spine's RTL now gates its registers like the engine's, and the top was
rebuilt from synthesis around the views of eng-15 on the fixed outline. Three
changes to the clock tree and shift repair came out of this run.

Clock tree from the port
------------------------

The first build kept the old structure: a hand trunk from the corner to the
spine's centre, with the tree builder given the spine's root net as a list.
Given a list, the builder does not buffer the nets behind clock gates, and the
spine's 74 inferred gates each drove up to 32 registers unbuffered::

  Latency 473.5 - 505.9 ps, skew 32.5 ps, largest slew at a register 1140.1 ps
  balance: spine 841.8 ps, engine sinks 658.8 659.0 658.1 658.3 ps, gap -183.3 ps

The balance loop then delayed the engines by 12 buffers. The builder now
builds the spine's tree from the ``clk`` port while the engines' clock pins are
off the net, and the engines keep their own trunk from the same port. One
delay buffer balanced the two at SS::

  balance: spine 515.7 ps, engine sinks 514.5 514.5 513.8 513.8 ps, gap -1.6 ps

A trial with SLVT clock buffers at the top, meant to make the spine's tree
scale like the engines' between the corners, balanced worse (147.9 ps of
derated skew at SS) and was dropped.

Ring clock and scan ports
-------------------------

``ring_clk`` is balanced the same way against the engines' views (gap
-4.3 ps, no buffer needed). Flat timing then showed one hold miss in shift at
FF that the flow did not::

  SPINE -0.431320 {u_ring.ring_in_registered[7]$_DFF_P_/SI}
  Startpoint: scan_in[35] (input port clocked by ring_clk)

The top's port budgets count from the register nearest the mean clock
arrival, which flat timing finds among the engines' registers and the flow
among the spine's. On eng-14's views a wider shift repair margin cost cells:
at 20 ps the path read +9.7 ps flat for 3,046 more cells than at 5 ps, while
10 ps left it at -0.5 ps. A guard band of 15 ps on the scan ports' minimum
delays, seen by shift repair alone, mended it for 720 cells.

Results
-------

``signoff run signoff/fme_unit.toml -j 8`` passed every check of the top
itself. It failed ``levels``, because the engine's report of eng-15 says FAIL
for its record alone, and ``record``, whose figures are those of unit-10::

  SIGNOFF FAIL fme_unit (not signed off): 28 passed; failed: levels, record;
  not applicable: frozen, antenna, rebuilt, faults
  fail setup_slack_ns 0.04581, recorded as 0.097191 (within 0.0178)
  fail power_mw 284.14, recorded as 304.7 (within 6.09)

Setup slack is +45.8 ps and hold +7.0 ps, the static drop 1.74% on VSS and
1.42% on VDD, and the unit takes 284.1 mW on the throughput run against 304.7
mW in unit-10 (the top's own clock network 0.88 mW against 1.76). The mutant
check caught 28 of 30 and 18 of 20 in control logic. Of the survivors, 21 and
109 are those of unit-10, and 30 and 93 are new (Tests document, section
Surviving mutants).

====================================  ==========  ==========
Figure                                unit-10     unit-11
====================================  ==========  ==========
Insertion, late at SS (ps)            560.4       456.1
Skew at SS, nominal / derated (ps)    26.5 / 65.2 22.9 / 82.1
Skew at FF, nominal / derated (ps)    not run     42.2 / 74.6
Flat setup inside engines, SS (ps)    8.5         9.0
Flat hold inside engines, FF (ps)     7.3         8.7
Flat spine setup SS / hold FF (ps)    see record  42.1 / 7.3
Flat spine hold, shift at FF (ps)     see record  7.1
Top cells, routed                     12,113      13,771
Spine flops behind a gate             0%          89.5%
Unit flops behind a gate              27.8%       98.0%
====================================  ==========  ==========

Worst setup slack in ps over the link ports of each instance, func at SS,
from the flat runs, beside those of unit-07 (first budget set) and unit-10
(rebudgeted set, eng-13):

=========  ========  ========  ========  =========  =========  =========
Instance   In 07     In 10     In 11     Out 07     Out 10     Out 11
=========  ========  ========  ========  =========  =========  =========
u_engine0  549.3     540.0     459.1     364.5      248.1      353.8
u_engine1  398.9     378.0     386.7     242.9      146.4      186.8
u_engine2  545.5     549.4     482.1     272.2      188.1      308.9
u_engine3  388.2     381.7     341.7     294.3      218.3      166.5
=========  ========  ========  ========  =========  =========  =========

The scan shift through all 36 chains with the engine netlist in each instance,
the four-state checks and the gated share (``scripts/clock_gates.py``) passed on
the final netlists.

.. image:: unit-11_final.png
