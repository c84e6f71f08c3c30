unit-07: clock tree, routing and flat timing of the top
=======================================================

The spine was taken from its synthesized netlist through scan, placement,
clock tree, global and detailed routing, filler and GDS, first between engine
views written from the placed engine and then between the routed engine's
views. The final figures below are for the spine RTL as it stood at the end of
the run (6,859 cells and 2,512 registers in the netlist) and for the routed
engine whose views were copied to ``build/fme_unit/engine_views/routed``.
The die is 348.246 x 435.240 um, with the engines at 152.064 x 211.416 um.

Clock tree
----------

The ``clk`` tree is built by hand down to the spine centre. The port net runs
from the lower-left corner along the bottom edge to the foot of the spine,
where the first of three BUFx16f buffers stands. The trunk climbs the spine to
(174.1, 217.5) um, between the four engine clock pins. The centre buffer feeds
one branch buffer between E0 and E2 and one between E1 and E3, each 20 um from
its two engine pins, and the root of the spine's own tree. The spine's 2,315
sinks get a tree of 164 buffers from the tree builder, and ``ring_clk`` gets a
tree of its own (47 buffers, 201 sinks).

The spine's root is then delayed until the mean arrival at its sinks equals
that of the engines' sinks, which lie behind the engine clock pins by the
clock-tree latency of the engine's timing view (189 ps at SS). Three BUFx2
cells were needed.
The constraints are then read again with ``clock_tree_built`` set, and setup
and hold are repaired at both corners, hold in shift mode as well.

Cause and fix
-------------

The first tree, with BUFx12f buffers every 70 um, put the engine clock pins
at 417 ps at the slow corner by the placement estimate, and with the engine
latency of the placed views (275 ps) the sinks at about 690 ps. The trunk was
rebuilt with BUFx16f buffers every 110 um, which cut a stage. Half of the
trunk's delay lies in the 175 um port net under E0, where no row can take a
buffer. The routed engine views carry 183 ps of latency in place of 275, and
flat timing of the extracted layout puts the worst sink at 512 ps.

The balance loop first compared the latest arrivals of either edge, so both
sides were timed on the falling edge. It now reads the rising edge alone.

Hold repair after the tree met 1,568 failing endpoints at the input ports
(fill, job and result data) and stopped at its buffer limit::

  [INFO RSZ-0046] Found 1568 endpoints with hold violations.
  [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 2782 buffers

The port budgets count from the mean arrival of the tree, and the 5% derates
on a 600 ps tree open about 60 ps of hold at every input register. The
delay cells HB1 to HB4, which the flow otherwise bars, are freed for hold
repair alone. With the shorter tree of the routed views, 589 hold buffers
were inserted and hold was met.

Shift-mode hold was left unrepaired by the functional repair, because func
holds ``scan_en`` at 0. A repair in shift mode now follows the functional one
(19 hold buffers). The first flat run had shown scan_in[32] into the first flop
of chain 32 at -47.4 ps in shift mode. Most of that came from the port budget
of the flat run, whose reference register was an engine flop that shares only
the trunk with the spine's capture flop. The flat shift-mode hold of the spine
is now +22.6 ps at SS and +8.9 ps at FF.

Synthesis builds the test-mode bypass ahead of ``request_d1`` in both reset
controllers as an OA222 whose third term repeats the other inputs. The
crossing check followed ``rst_n`` through that term to ``request_d1`` in func::

  fail reset/rst_n: rst_n to u_reset_main.request_d1: stage 1 of 2
  (u_reset_main.request_d1) must feed one flip-flop of its own clock and nothing else

The scan stage now rebuilds each such gate as the OA22 of its first two
terms, once it has confirmed that the two selects are complements. The engine
netlist holds the same OA222 (``_066882_`` in its 01:57 netlist), so its own
crossing check can meet the same failure.

The first whole sign-off passed the drop check at 1.55% of the supply, but
only because the engines drew nothing there before their own sign-off gave
their power. The engine's partial sign-off put one engine at 74 mW. With that
figure given to the top as the engine's power, the drop was 9.7% on VDD and
7.2% on VSS at the engines' centres, with the M8 straps 1.6 um wide every
25 um and the M9 straps 1.6 um wide::

  fail drop/VDD: 9.669 % (at most 2), 67.7 mV at u_engine0 (77.841, 105.681)

Both layers now have straps at their 2 um width limit, M8 has a pair every
6.25 um, and M7 a pair every 5.4 um in place of 10.8. An M8 pitch of 5.4 um
left 159 spacing markers between the M8 straps after detailed routing.

=======================================  ===========  ===========
Mesh and feed points                     VDD drop     VSS drop
=======================================  ===========  ===========
M8 1.6/25, M9 1.6, a point a bump        9.67%        7.22%
M8 2.0/6.25, M9 2.0, a point a bump      2.18%        3.48%
as above, three points a bump            1.80%        2.69%
as above, M7 every 5.4 um                1.07%        2.08%
=======================================  ===========  ===========

Three points along the strap under each 16 um pad replace the single point,
as the pad meets its strap over that length. The last row is the layout of
this record.

These figures rest on 74 mW per engine from a partial engine run. The final
sign-off, with 73.6 mW per engine from the engine's own run, agrees (VDD
1.07%, VSS 2.07%). VSS, with 48 bumps against 63 of VDD, stays over the top's
share of 2.0%.

Figures by stage
----------------

Slow corner (SS) for setup, fast corner (FF) for hold, func mode. Placement
is timed with ideal clocks and the later stages with propagated clocks.

=================  ========  ========  ===========  ==========  ==========  =======
Stage              WNS (ps)  TNS (ps)  Hold SS/FF   Overflow    Markers     Cells
=================  ========  ========  ===========  ==========  ==========  =======
placement          +69.6     0.0       +12.3 (SS)                           9,320
clock tree         +48.9     0.0       +23.9/+6.8
global route       +61.7     0.0       +26.8/+7.7   0
detailed route                                                  0
final, extracted   +66.6     0.0       +26.9/+6.7                           11,944
=================  ========  ========  ===========  ==========  ==========  =======

The same stages on the placed engine views gave +72.1 ps and +6.6 ps of fast
hold after the tree (1,657 hold buffers), and +56.9 ps with no overflow at
global route.

Flat timing
-----------

``scripts/flat_timing.tcl`` links both final netlists, reads the top's SPEF
and the engine's SPEF once for each instance, and reads the top's constraints
together with the engine's own bound on the crossing from ``ring_clk`` to
``clk``. The 400 nets without parasitics are unused SRAM and adder outputs,
which nothing loads. Slacks are in ps, the clock arrivals at the engine clock
pins are late and early.

=========  ======  =====  =======  =======  ========  ========  ============
SS, func   Setup   Hold   In setup In hold  Out setup Out hold  clk arrival
=========  ======  =====  =======  =======  ========  ========  ============
u_engine0  10.6    21.2   549.3    92.1     364.5     77.7      309.5/270.6
u_engine1  10.6    21.2   398.9    85.3     242.9     80.9      311.9/272.9
u_engine2  10.6    21.2   545.5    87.2     272.2     74.3      309.2/270.3
u_engine3  10.6    21.2   388.2    84.8     294.3     64.5      311.5/272.6
spine      66.6    22.6
=========  ======  =====  =======  =======  ========  ========  ============

=========  ======  =====  =======  =======  ========  ========  ============
FF, func   Setup   Hold   In setup In hold  Out setup Out hold  clk arrival
=========  ======  =====  =======  =======  ========  ========  ============
u_engine0  379.1   5.2    703.9    30.2     576.4     46.5      187.6/164.1
u_engine1  379.1   5.2    629.3    25.9     500.9     48.9      189.0/165.3
u_engine2  379.1   5.2    702.1    26.6     532.6     45.3      187.3/163.8
u_engine3  379.1   5.2    627.1    27.6     545.9     37.9      188.7/165.0
spine      239.9   8.9
=========  ======  =====  =======  =======  ========  ========  ============

In shift mode the worst slacks are setup 201.6 ps (u_engine3, SS) and hold
5.2 ps (inside the engines, FF). The arrival at the four engine clock pins
spreads by 2.7 ps late and 2.5 ps early at SS, and by 1.7 and 1.5 ps at FF.

``scripts/clock_skew_levels.tcl`` measures every flop and SRAM clock pin of
both levels (41,407 sinks, 28 of them SRAMs). The derate cancels up to the
output of the centre buffer, which every sink shares.

=============================  =========  =========  =======
Figure                         SS         FF         Limit
=============================  =========  =========  =======
insertion, late (ps)           511.9      316.1      595
skew, nominal (ps)             28.4       29.1
skew, derated (ps)             64.8       50.7       100
clock-pin slew (ps)            32.5       21.5
=============================  =========  =========  =======

The spine's sinks arrive up to 17 ps before the engines' at SS (459 to 470 ps
nominal against 461 to 488 ps) and up to 17 ps before them at FF, because the
balance reads the placement estimate, which differs from extraction.

To see it fail, the script was given a copy of the top's SPEF in which the
capacitance of the low branch net was multiplied by 100::

  Error: clock_skew_levels.tcl, 121 clock skew: insertion 676.6 ps over 595.0, skew 300.5 ps over 100.0

Sign-off
--------

The whole sign-off (``signoff run signoff/fme_unit.toml -j 8 --record``) of
this layout, with the routed engine whose own whole sign-off had passed,
ended in SIGNOFF FAIL with 28 checks passing and one failing.

==================  ==========================================================
Check               Result
==================  ==========================================================
slack               setup +79.3 ps (func, SS), hold +7.0 ps (FF)
clocks              top latency 466 ps at SS, skew 12.0 ps, port skew 6.0 ps,
                    clock-pin slew 22.5 ps at TT
power               305.1 mW, of which 294.5 mW in the four engines
ir                  fail: VSS 2.07% (14.5 mV at u_engine0), VDD 1.07%,
                    limit 2.0%
drc                 no marker outside the rules that stock blocks break
                    (308 of 1,540 windows)
lvs, routing        pass
crossings           pass, after the bypass gates were rebuilt
levels              pass
==================  ==========================================================

The VSS drop stands in the list of open items. The list was written after
this run had started, so the run reports FAIL rather than OPEN. A later run of
power and ir alone reads the item as open.

Not done or not checked
-----------------------

* The top's part of the clock budget, port to engine pins, reads 312 ps at
  SS by extraction, 12 ps over its 300 ps. It rose from 244 ps when M7 took
  power straps every 5.4 um, which leaves the trunk fewer tracks on M7. The
  total of 512 ps is within 595 ps, because the engine's part (189 ps in the
  routed views) is under its 250 ps.
* The SS figures of the flat run rest on the SRAMs' typical view with a 10%
  derate, so they are estimates.
* Port budgets in the flat run count from the mean over both levels'
  registers, not the top's alone, so port slacks differ slightly from the
  top's own sign-off.
* The engine ports were not rebudgeted from these figures.
