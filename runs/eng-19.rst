eng-19 and unit-16: the release 2.1 netlists placed at 800 ps
================================================================

The first runs of release 3.0 placed the netlists of both levels as release
2.1 synthesizes them, at 888.8 ps (``GRADE=1125`` for synthesis), with the
constraints of the 1.25 GHz grade (``GRADE=1250``) from the floorplan on:
scan flops, clock gates, 5% OCV and the 27 ps setup uncertainty in, the
engine's link ports at the first set of the grade (400 ps on each). The
engine went on through its clock tree, and the top was placed with views of
the placed engine. Nothing in the RTL or the flow was changed for these runs.

Endpoints were sorted by ``scripts/path_sort.tcl``, which lists every setup
endpoint below a slack margin by unit (the first level of hierarchy) and by
the kinds of its start and end.

Engine
------

Placed, with ideal clocks and the placement's estimated wires, the worst
setup slack was -13.1 ps and the total -110.3 ps. All 19 failing endpoints
lie in the SATD unit. With a 30 ps margin the sort gave::

  unit       class          endpoints  worst_ps  tns_ps
  u_satd     flop to flop         298     -13.1  -110.3
  u_cost     flop to flop          16       2.5     0.0
  u_hfilter  flop to flop           7      13.5     0.0
  u_vfilter  flop to flop          22      17.4     0.0

The worst path runs from ``u_satd.s2_coef[2][0][0]`` to
``u_satd.s3_max[2][0][1][6]`` through a ripple carry of thirteen MAJx2 cells
(28 ps each) and the compare behind it, 762.8 ps of arrival against 749.7 ps
required. Synthesis at 888.8 ps had chosen the ripple carry, and the cells of
this path were still mostly SLVT from synthesis (8.3% SLVT in the netlist,
13.7% after placement).

After the clock tree and its repair at both corners (the flow's clock tree
stage, propagated clocks, slow corner) the engine met 800 ps with +21.5 ps and
hold +5.2 ps, at 11.5% SLVT and 51,191 cells. The sort with a 40 ps margin
then showed no failing endpoint::

  unit       class          endpoints  worst_ps
  u_satd     flop to flop         168      21.5
  u_cost     flop to flop          17      27.9
  u_vfilter  flop to flop          11      31.5
  u_hfilter  flop to flop           5      36.9

Top
---

The spine was placed with the engine views of eng-19's placement. Its worst
setup slack was -25.7 ps, with no SLVT cell in the spine (the top's flow then
barred SLVT from repair)::

  unit    class             endpoints  worst_ps  tns_ps
  u_fill  flop to flop              7     -25.7   -63.7
  ports   engine to output          6     -18.3   -46.1
  ports   flop to output            6      12.4     0.0

The fill unit's worst path runs from ``u_fill.beat_data[244]`` to
``u_fill.newest_ahead[5]``: the compare of the beat's row number against the
newest row uses two FAx1 cells (41, 41 and 32 ps on their carry and sum
outputs), which the engine's synthesis already bars and the spine's did not.
The failing port endpoints are ``scan_out`` ports of the top, which in func are
bounded to one main period from the last flop of an engine's chain, across
the spine. The result outputs kept +12.4 ps with ideal clocks.

Proposed fixes and their cost
-----------------------------

Each fix is costed from these placements, as the plan asks before any stage
is added (design review D2). The flop counts are the registers of the stage
boundary that a cut would duplicate, counted in the netlist.

=========================================  ===================  =====================================
Fix                                        Class                Cost
=========================================  ===================  =====================================
Synthesis at the grade's period            SATD carry chains    none in flops; about 1% more cells
                                                                (46,464 against 45,705 from synthesis)
SLVT by slack in every repair              all paths            none in flops; SLVT share under 25%
Bar FAx1 in the spine's synthesis          fill compare         none in flops
SLVT in the top's repair                   fill, scan outputs   none in flops; SLVT share under 25%
Cut in the SATD between s2 and s3          SATD                 about 320 flops (the s3 registers) and
                                                                their hold and scan cells, a cycle of
                                                                candidate latency
Cut in the horizontal filter sums          filters              about 206 flops, a cycle of latency
Cut in the vertical filter sums            filters              about 131 flops, a cycle of latency
=========================================  ===================  =====================================

With 51,191 cells after the tree against the ceiling of 52,000, a cut of
about 320 flops and its repair would leave little room, and each cut adds a
cycle between the window read and the cost. The first four fixes cost no
flop and were taken first. They closed both levels (eng-20, eng-21, unit-17
and unit-18), so no stage was added and the RTL is that of release 2.1.

Not run: the top's clock tree and routing on this placement, since the engine
views it read came from the placed engine.
