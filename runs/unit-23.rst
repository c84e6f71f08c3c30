unit-17 to unit-23: the top of release 3.0
==========================================

The top was synthesized and laid out at 800 ps (``GRADE=1250``) around the
engines of eng-20 (unit-17) and eng-21 (unit-18 on). unit-23 is the top of
release 3.0. Each run below changed one thing, named with its cause.

unit-17: synthesis at 800 ps, no FAx1, SLVT by slack
----------------------------------------------------

The first placement (unit-16, run record eng-19) had failed in the fill unit
through the carry chains of two FAx1 cells, and the top's repair could not
take SLVT. The spine's synthesis now bars FAx1 as the engine's does, and
repair may take SLVT by slack. Around eng-20 the top routed with +58.1 ps at
SS and hold +3.3 ps at FF, 12,325 cells at 3.0% SLVT, no delay buffer in the
clock balance, and 1,338 hold buffers. Its flat run gave the figures of the
rebudget (run record eng-21), with each engine's worst link-port slack at SS:

=============  ==================  ==================
Instance       Inputs, unit-17     Outputs, unit-17
=============  ==================  ==================
u_engine0      +416.3 ps           +217.2 ps
u_engine1      +376.6 ps           +267.4 ps
u_engine2      +380.3 ps           +125.5 ps
u_engine3      +316.9 ps           +251.3 ps
=============  ==================  ==================

unit-18 and unit-19: the M8 mesh again at 1.25 GHz
--------------------------------------------------

With eng-21 inside and each engine drawing its 77.83 mW of the 1.25 GHz
sign-off, the top's static drop was 1.93% on VSS against its share of 2.0%
(1.74% at 1.125 GHz, as in release 2.0). M8 carried 2 um straps every 6.25 um
per rail. Above 1 um of width the spacing table asks 1.0 um between straps,
and a pitch of 5.76 um left 149 spacing markers between the M8 straps. Below
0.5 um it asks 0.04 um, so straps of 0.48 um every 1.2 um per rail cover 40%
of the layer for each rail against 32%. The abstract did not change, since M8
stands in it only as an obstruction over the whole die::

  unit-18 (1.25 GHz): drop/VSS 1.9267 % (at most 2), 13.5 mV at u_engine2 (270.351, 105.297)
  unit-19 (1.25 GHz): drop/VSS 1.6831 % (at most 2), 11.8 mV at u_engine2 (270.351, 105.297)

================================  ==============  ==============
Static drop, worst rail           unit-18         unit-19
================================  ==============  ==============
1.125 GHz (284.1 mW)              1.74% VSS       1.52% VSS
1.25 GHz (314.6 mW)               1.93% VSS       1.68% VSS
================================  ==============  ==============

unit-19 to unit-23: the spine against the engines at both corners
-----------------------------------------------------------------

unit-19's spine tree came out faster than unit-17's, and the flat clock
measure failed: 106.6 ps of derated skew at SS against 100 ps, the spine 30 ps
ahead of the engines, and flat hold at the top's outputs missed by 6.5 ps in
func and 22.6 ps in shift at FF. The balance had read one delay buffer as a
91 ps step while it stood at the port, unplaced. Once placed it moved the gap
by about 20 ps, and the loop had stopped.

=====================================  ========  ========  ========  ========  ========
Figure                                 unit-19   unit-20   unit-21   unit-22   unit-23
=====================================  ========  ========  ========  ========  ========
Spine on                               port      port      port      trunk 2   trunk 1
Delay buffers                          1         2         2         0         1
Derated skew, SS                       106.6     88.7      \-        82.3      75.9
Derated skew, FF                       \-        85.3      \-        80.5      52.4
Nominal skew, FF                       \-        48.1      \-        50.2      25.5
Flat port output hold, shift, FF       -22.6     -13.1     \-        -14.3     +35.2
Hold buffers, total                    \-        2,293     2,240     2,110     1,026
=====================================  ========  ========  ========  ========  ========

unit-20 legalized each delay buffer before reading the gap again. Two buffers
balanced the spine at SS, but the spine then stood 40 ps ahead of the
engines at FF: cell delay shrinks more from SS to FF than the engines' path,
which is mostly wire in the top's trunk. The fill and job paths into the
engines took about 900 more hold buffers, and a spine scan output missed flat
hold at FF by 13.1 ps. unit-21 raised the scan ports' hold guard from 15 to
40 ps. unit-22 hung the spine's tree on the engines' trunk, one trunk buffer
up, in place of the delay buffers, which halved the gap at SS but left the FF
offset at 32 ps, since the spine's own LVT tree also sped up more than the
engines' SLVT trees. unit-23 builds the spine's trees from the engines' SLVT
clock buffers. The balance then moved the spine two trunk buffers up and
added one delay buffer::

  balance: spine on the output of clk_trunk_24171, gap 108.4 ps against 146.2 ps
  balance: spine on the output of clk_trunk_14170, gap 42.8 ps against 108.4 ps
  balance: spine 498.0 ps, engine sinks 514.2 514.2 513.7 513.5 ps, gap 15.9 ps
  balance: 1 delay buffers

The trunk now also carries the spine's clock up to its second buffer, so the
common path of the derated skew grew to 140.1 ps at SS. Not judged here: a
skew figure that leaves out the common path's derate, which the measure
subtracts by design.

unit-23: figures
----------------

=====================================  ===================  ===================
Figure                                 unit-14 (1.125 GHz)  unit-23
=====================================  ===================  ===================
Flow setup, SS, at the build grade     +44.7 ps             +42.1 ps (800 ps)
Flow hold, FF                          +6.2 ps              +4.5 ps
Spine cells with spares                12,598               11,903
SLVT share                             0.0%                 5.4%
Hold buffers, total                    1,327                1,026
Hold buffers, scan, ports, functional  147, -, -             151, 768, 107
Insertion, SS                          462.1 ps             478.1 ps
Derated skew, SS / FF                  85.0 / 76.7 ps       75.9 / 52.4 ps
=====================================  ===================  ===================

Each engine's worst link-port slack at SS, 1.25 GHz, against the rebudgeted
set (flat run of unit-23 with eng-21), beside unit-17's against the first:

=============  ===========  ===========  ===========  ===========
Instance       Inputs       Inputs       Outputs      Outputs
               unit-17      unit-23      unit-17      unit-23
=============  ===========  ===========  ===========  ===========
u_engine0      +416.3 ps    +452.8 ps    +217.2 ps    +205.7 ps
u_engine1      +376.6 ps    +352.6 ps    +267.4 ps    +272.4 ps
u_engine2      +380.3 ps    +418.1 ps    +125.5 ps    +238.0 ps
u_engine3      +316.9 ps    +319.3 ps    +251.3 ps    +272.8 ps
=============  ===========  ===========  ===========  ===========

The flat slack of a link port is that of the path through both levels, so the
budgets move no figure of this table. They move the split that each level's
own sign-off judges.

Not run on unit-20 to unit-22: the whole sign-off. Their figures come from
the flow's reports and the project's flat and clock scripts.
