bench-grade: the benches at each grade's reset minimum, tried on a copy
=======================================================================

Release 3.0 is signed off at 1.125 GHz, and its 1.25 GHz configurations end in
SIGNOFF OPEN because the benches hold ``rst_n`` for 32 ``clk`` cycles at every
period, 25.6 ns at 800 ps, against that grade's minimum of 36 cycles (28.8 ns,
Specification document, section Minimum lengths). This record shows the cause
of each failing run from a trace, gives the correction of the benches as a
patch, ``tests/bench_grade/reset_minimum.patch``, and the results of the patch
on a copy of the project (design review E1). ``tb/`` on main still equals the
lock, so the 1.25 GHz grade stays open on main until the lock holds the
corrected benches. No RTL, constraint, flow or layout changed; the layouts are
those of release 3.0 (eng-21, unit-23).

Release 3.0.1 applied the patch in ``tb/`` (run record release-3.0.1). The targets
of this record were reworked then: ``bench-grade`` and ``bench-grade-short``
now take release 3.0's benches by reversing the patch on a copy, and
``bench-grade-trace`` with ``tests/bench_grade/node_trace.sv`` was retired
(Tests page, section Benches at each grade's reset minimum). The commands
below are those of commit 7ef64ce, where they still stand.

The runs were made in the build folder of the release run of 3.0 (a clean
clone of 54f038e, whose design files are those of main), with ``make
bench-grade-trace``, ``make bench-grade-rtl``, ``make bench-grade-short`` and
``make bench-grade``. The unpatched benches' sign-off folders of that release
run are the base of every comparison below.

The failing runs of the release run
-----------------------------------

At 800 ps the release run's bench, gate-level, coverage and mutant checks failed
on these lines alone, on the RTL and on both netlists from every start::

  fme_engine_1250, test=reset_both (seed 11):
    ERROR reset_both clk 3206 ring 320 t=2564.612 ns: both resets in mid-traffic:
      no STATUS read showed an update pending
  fme_unit_1250, test=reset_weights (seed 10):
    BENCH FAIL: cycle 27440: rst_n from an even request, 4 ns into the ring cycle:
      E0 STATUS 0000 in the first ring cycle after rst_n, expected update pending
    BENCH FAIL: cycle 29970: rst_n from an even request, 5 ns into the ring cycle:
      E1 STATUS 0000 in the first ring cycle after rst_n, expected update pending

The rows of ``tb/pending`` gave the pulse length but not these checks; they now
name them.

Traces
------

``make bench-grade-trace`` builds both benches with Verilator as the sign-off
command builds them (two states, ``--x-initial unique``, the same run options),
binds ``tests/bench_grade/node_trace.sv`` into each engine, and runs the two
failing runs at 800 ps, once with the benches of ``tb/`` (32 cycles) and once
with the patched copy's (36 cycles). Both unpatched runs end with exactly the
failing lines above, so the traces are of the failing runs. The excerpts below
are the trace lines with their columns reformatted: ``core`` and ``ring_core``
are the two controllers' ``core_reset``, ``pend``, ``req``, ``ack``,
``loaded`` and ``start`` the node's ``send_pending``, ``request``,
``acknowledge_synced``, ``loaded_synced`` and ``start_send``, ``req_sync``,
``seen`` and ``valid`` the ``clk`` side's ``request_synced``, ``request_seen``
and ``weights_valid``, and ``bit1`` the value of ``STATUS`` bit 1. A ``STATUS
read`` line is a read whose data word the node takes on that ring edge, which
returns the register as it stood before the edge. Edges are counted as the
benches count them.

Engine, test=reset_both, 32 cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both pins fall at 941.803 ns, 2.81 ns before ring edge 118; ``rst_n`` rises
25.6 ns later and ``ring_rst_n`` 32 ns later::

    t (ns)    clk  ring  rst_n ring_rst_n core ring_core  pend req ack loaded start  req_sync seen valid  bit1
   941.803   1177   117    0      0        0      0       0    0   0    1     0       0       0     1     0
   944.400   1181   117    0      0        1      0       0    0   0    1     0       0       0     0     0
   952.612   1191   119    0      0        1      0       0    0   0    0     1       0       0     0     0
   960.612   1201   120    0      0        1      1       1    1   0    0     0       0       0     0     1
   962.000   1203   120    0      0        1      1       1    1   0    0     0       1       0     0     1
   967.403   1209   120    1      0        1      1       1    1   0    0     0       1       0     0     1
   968.612   1211   121    1      0        1      1       1    0   0    0     1       1       0     0     1
   969.200   1212   121    1      0        0      1       1    0   0    0     1       1       0     0     1
   970.000   1213   121    1      0        0      1       1    0   0    0     1       0       1     1     1
   970.800   1214   121    1      0        0      1       1    0   0    0     1       0       0     1     1
   973.803   1217   121    1      1        0      1       1    0   0    0     1       0       0     1     1
   984.612   1231   123    1      1        0      1       1    0   0    1     1       0       0     1     1
  1000.612   1251   125    1      1        0      0       0    1   0    1     0       0       0     1     1
  1002.800   1254   125    1      1        0      0       0    1   0    1     0       1       1     1     1
  1016.612   1271   127    STATUS read taken on this edge, bit 1 = 1
  1016.612   1271   127    1      1        0      0       0    1   1    1     0       1       1     1     0
  1032.612   1291   129    STATUS read taken on this edge, bit 1 = 0

The ``clk`` side clears ``weights_valid`` on its edge 4 of the fall (944.4 ns),
``loaded_synced`` falls on ring edge 119, and on ring edge 120, the last before
the ring domain's ``core_reset`` acts, the node starts a send: ``request`` goes
to 1. The ring reset returns ``request`` to 0 on ring edge 121 (968.612 ns), but
the ``clk`` side left reset 1.4 ns later on edge 1213 (970.0 ns), when the
return had passed only the first synchronizer flop: ``request_synced`` still
read 1, so it took the step as a toggle, set ``request_seen`` and
``weights_valid`` and loaded the held word. It took the return to 0 on the
next edge. The ring domain therefore came out of its reset with
``loaded_synced`` at 1 and sent once (ring edge 125), not twice, and bit 1 fell
on ring edge 127, seven edges after ``ring_core_reset`` rose and the sixth
counted from the edge on which the bench sees ``ring_rst_n`` high (122). This
confirms the inferred cause: ``rst_n`` rises 6.4 ns before ``ring_rst_n``, the
``clk`` side leaves reset before the ring domain's return of its request to 0
has crossed, and takes it as a toggle.

One read of the poll did land on edge 127 and read bit 1 as 1, but the bench
does not count it. A copy of the bench with three ``$display`` lines added (in
``ring_command``, ``ring_drive`` and ``ring_check``, run once in the build
folder and not kept) showed why: the poll's command took its ring slot at the
falling ``ring_clk`` edge before ring edge 118, on which the bench marks every
open slot lost as the ring reset begins, and queued its words at the next
falling edge, after that. It returned at once as lost, but its words stayed in
the queue and went out when the ring ran again (header on edge 126, data word
on 127), and the reply, 0x0003, came back on edge 128 to a slot that nobody
read. The next command's read landed on edge 129, after bit 1 had fallen. The
function is right in this sequence: the word loaded at 970.0 ns is replaced by
the reset weights from the send of edge 125.

Engine, test=reset_both, 36 cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same fall, with ``rst_n`` rising 28.8 ns later (970.603 ns)::

    t (ns)    clk  ring  rst_n ring_rst_n core ring_core  pend req ack loaded start  req_sync seen valid  bit1
   968.612   1211   121    0      0        1      1       1    0   0    0     1       1       0     0     1
   970.000   1213   121    0      0        1      1       1    0   0    0     1       0       0     0     1
   970.603   1213   121    1      0        1      1       1    0   0    0     1       0       0     0     1
   972.400   1216   121    1      0        0      1       1    0   0    0     1       0       0     0     1
  1000.612   1251   125    1      1        0      0       1    1   0    0     0       0       0     0     1
  1002.800   1254   125    1      1        0      0       1    1   0    0     0       1       1     1     1
  1016.612   1271   127    STATUS read taken on this edge, bit 1 = 1
  1024.612   1281   128    1      1        0      0       0    0   1    1     0       1       1     1     1
  1032.612   1291   129    STATUS read taken on this edge, bit 1 = 1
  1040.612   1301   130    1      1        0      0       0    0   0    1     0       0       0     1     0

``request_synced`` is back at 0 (970.0 ns) before the ``clk`` side runs
(973.2 ns), so nothing is loaded during the resets, the node sends twice after
the ring reset (edges 125 and 128), bit 1 reads 1 up to edge 129, and the
poll's counted read on edge 129 finds it. The run passes.

Unit, test=reset_weights, 32 cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

E0, ``rst_n`` alone from an even request, falling at 21885.320 ns (fall 11 of
the run) and rising 25.6 ns later::

    t (ns)    clk   ring  rst_n ring_rst_n core ring_core  pend req ack loaded start  req_sync seen valid  bit1
  21885.320  27357  2735    0      1        0      0       0    0   0    1     0       0       0     1     0
  21888.400  27361  2736    0      1        1      0       0    0   0    1     0       0       0     0     0
  21904.060  27380  2738    0      1        1      0       0    0   0    0     1       0       0     0     0
  21910.920  27389  2738    1      1        1      0       0    0   0    0     1       0       0     0     0
  21912.060  27390  2739    STATUS read taken on this edge, bit 1 = 0
  21912.060  27390  2739    1      1        1      0       1    1   0    0     0       0       0     0     1

E1, falling at 23918.120 ns (fall 13) and rising at 23943.720 ns::

  23918.120  29898  2989    0      1        0      0       0    0   0    1     0       0       0     1     0
  23921.200  29902  2990    0      1        1      0       0    0   0    1     0       0       0     0     0
  23936.060  29920  2992    0      1        1      0       0    0   0    0     1       0       0     0     0
  23943.720  29930  2992    1      1        1      0       0    0   0    0     1       0       0     0     0
  23944.060  29930  2993    STATUS read taken on this edge, bit 1 = 0
  23944.060  29930  2993    1      1        1      0       1    1   0    0     0       0       0     0     1

In both cases the request toggle is even, so bit 1 rises through
``send_pending`` on the ring edge after ``loaded_synced`` falls: 26.74 ns after
the fall for E0 and 25.94 ns for E1, both under the bound of 27.2 ns and both
after the 25.6 ns pulse has ended. The read in the first ring cycle after the
rise is taken on that same edge and returns the register as it stood before
it, 0. This is the case that the Specification's table of the 1.25 GHz minimum
describes.

With 36 cycles the same falls (at 21901.320 and 23950.120 ns, since the longer
pulses before them move the run) give bit 1 on ring edges 2741 and 2997,
26.74 and 25.94 ns after the fall, before ``rst_n`` rises (28.8 ns), and the
first reads after the rise, on edges 2742 and 2998, return bit 1 as 1::

  21928.060  27410  2741    0      1        1      0       1    1   0    0     0       0       0     0     1
  21930.120  27413  2741    1      1        1      0       1    1   0    0     0       1       0     0     1
  21936.060  27420  2742    STATUS read taken on this edge, bit 1 = 1
  23976.060  29970  2997    0      1        1      0       1    1   0    0     0       0       0     0     1
  23978.920  29974  2997    1      1        1      0       1    1   0    0     0       1       0     0     1
  23984.060  29980  2998    STATUS read taken on this edge, bit 1 = 1

The patch
---------

``tests/bench_grade/reset_minimum.patch`` changes ``tb/fme_engine_tb.sv`` and
``tb/fme_unit_tb.sv`` alone (``tb/fme_ref_pkg.sv`` and ``tests/cases/`` stay).
Each bench takes the minimum from its period by the Specification's table:
32 cycles at 888.8 ps, 36 at 800.0 ps, and a bench error at any other period.
It uses that minimum wherever it used 32 as the minimum:

=================================================  ========  ======  ==================================
Kind                                               Engine    Unit    Why
=================================================  ========  ======  ==================================
pulses of exactly the minimum                      9         9       each reset tested at the minimum
random lengths at or above the minimum             3         1       drawn from the minimum upward
both resets together                               2         5       ``rst_n`` at its grade's minimum
the sender model's rule of a pulse under the       1         1       a pulse at the minimum is not in
minimum                                                              doubt
=================================================  ========  ======  ==================================

Counts of 32 that are not the reset minimum stay: beats of a job (33), the
workload's limit of 32 cycles per candidate, the polls of 32 reads and the
falls before beat 0 to 32 of the unit. Every random draw is made as before, so
at 888.8 ps every run makes the same stimulus.

The first trial of the patch set the unit bench's minimum with one more
statement in its ``initial`` block. Its design, bench and mutant checks passed
at 888.8 ps, but its coverage and netlist builds did not compile: Verilator
split the longer block so that the synchronization of its ``fork`` lost its
declaration (``'__Vfork_1__sync' was not declared in this scope``). The unit
bench now takes the minimum on first use from a function, with its ``initial``
block as it was, and both builds compile.

Results on the copy
-------------------

``make bench-grade`` copied the project into ``build/bench_grade/copy``,
applied the patch, left the copy's ``tb/pending`` without rows (it had only the
1.25 GHz rows) and ran ``signoff run --only design,bench,coverage,mutants,gatesim``
for each configuration, in 26 minutes in all (8 threads):

===================  ======  =====  =====================  ================================  ========
Configuration        Design  Bench  Coverage (lines,       Mutants (all, control)            Gatesim
                                    branches)
===================  ======  =====  =====================  ================================  ========
``fme_engine``       pass    pass   100%, 100%             27/30, 20/20                      pass
``fme_unit``         pass    pass   100%, 100%             28/30, 19/20                      pass
``fme_engine_1250``  pass    pass   100%, 100%             27/30, 20/20                      pass
``fme_unit_1250``    pass    pass   100%, 100%             28/30, 19/20                      pass
===================  ======  =====  =====================  ================================  ========

Each bench check passed its 12 runs, and each gate-level check its 12 runs on
the synthesized and the final netlist from three random starts and from all
ones. Coverage counts 743 lines and 458 branches in the engine and 1,039 and
588 in the unit. The mutant bars are 26 of 30 and 14 of 20; the survivors are
those of release 3.0 at both grades (engine 5, 16 and 29, unit 21, 30 and 109;
Tests page, section Surviving mutants). Every run of both benches passes at
both periods on the RTL and on both netlists, the coverage and mutant bars are
met at both grades, and no run fails at 36 cycles at 800 ps, so no fault of the
design within the grade's specification is left in the copy's list. These
results are not a sign-off: the copy's benches differ from the lock, and only
the function checks ran.

At 888.8 ps every run log of the patched benches equals the unpatched one line
for line (``scripts/bench_grade_compare.py``): 12 bench logs, 48 logs of the
synthesized netlist and 48 of the final netlist at each level, 216 in all. Set
aside were only the simulator's lines of wall time, speed, processor time and
memory, and the ``$finish`` line's source line (1756 of the engine bench and
1592 of the unit bench in every run), which the patch moves by the 15 and 28
lines that it adds above it (to 1771 and 1620) and which the script maps from
the base to the patched bench.

The forced minimum
------------------

``make bench-grade-short`` applies ``tests/bench_grade/force_32.patch`` on top,
which sets the 800.0 ps minimum back to 32. On that copy ``design,bench`` of
the two 1.25 GHz configurations failed the same two runs on the same lines and
passed every other run, and every one of the 24 bench logs at 800 ps equals
the unpatched benches' log line for line::

  fme_engine_1250 test=reset_both,seed=11,verilator+rand+reset+2: fails as expected: BENCH FAIL (1 errors),
    after: ERROR reset_both clk 3206 ring 320 t=2564.612 ns: both resets in mid-traffic: no STATUS read
    showed an update pending
  fme_engine_1250 forced to 32: all 12 run logs equal line for line
  fme_unit_1250 test=reset_weights,seed=10: fails as expected: BENCH FAIL: cycle 27440: rst_n from an even
    request, 4 ns into the ring cycle: E0 STATUS 0000 in the first ring cycle after rst_n, expected update
    pending, ...
  fme_unit_1250 forced to 32: all 12 run logs equal line for line
  bench-grade-short: the two runs fail as before the correction

So the correction, and not a loosened check, makes the difference.
``make bench-grade-rtl`` (design and bench of all four configurations, bench
logs compared) passed in 2.7 minutes and ``bench-grade-short`` in 1.3 minutes.

In make signoff
---------------

``make signoff`` from a clean clone of 7ef64ce, with an empty build folder and
``HOME``, ran for 121 minutes 37 seconds and exited with 0. The sign-offs of
main's unpatched benches ended as in release 3.0: ``fme_engine`` and
``fme_unit`` SIGNOFF PASS, ``fme_engine_1250`` and ``fme_unit_1250`` SIGNOFF
OPEN on the ``tb/pending`` rows alone, and every figure of the four reports
equal to that of the release run of 3.0. ``bench-grade`` then passed against
that run's own sign-off folders (all four configurations, 108 logs equal at
each level), ``bench-grade-short`` saw the two runs fail as before, and
``bench-grade-trace`` ended with the failing lines unpatched and ``BENCH PASS``
patched.

A period of neither grade
-------------------------

Built from the patched copy, both benches fail at once at 0.85 ns::

  ERROR reset_both clk 0 ring 0 t=0.000 ns: bench: a clk period of 0.8500 ns is neither speed grade's,
    so rst_n has no minimum
  BENCH FAIL (1 errors)
  BENCH FAIL: cycle 104: bench: a clk period of 0.8500 ns is neither speed grade's, so rst_n has no minimum
  BENCH FAIL: 1 errors

The unit bench reports it on the first use of the minimum, at cycle 104 of its
random start.

Weaknesses
----------

* The race of the engine's run is not removed at the grades' minimums, only
  moved. With both pins falling together, the ``clk`` side takes the ring's
  return of a started send as a toggle when that return (ring edge 4 of the
  fall) comes after ``clk`` edge 2 of the rise. For a fall that precedes its
  first ring edge by e ns that holds for e above about 2.4 to 3.2 ns at 32
  cycles and 800 ps, 5.6 to 6.4 ns at 36 cycles and 800 ps and 5.3 to 6.2 ns at
  32 cycles and 888.8 ps (the range is the phase of ``clk`` at the rise), and
  the bench keeps falls 0.5 ns from a ring edge, so falls with e up to 7.5 ns
  occur. The node then sends once after the ring reset, which is correct, but
  bit 1 reads 1 for fewer ring edges, and the ``reset_both`` poll finds it
  only where one of its counted reads lands there. No run of the patched
  benches fails on it at either minimum; the project's own reset bench shows both
  sequences at 36 cycles (Tests page, section Reset check of the 1.25 GHz
  grade). The figures come from the edge counts of the traces above, not from
  a run of each phase.
* The ``reset_both`` poll counts a read as lost when its command takes its
  slot before the ring reset's first edge and queues its words after it, even
  though the node answers it; the patch leaves this as it is.
* The traces take the RTL with the kit's RVT cell models, not with the models
  that the sign-off command writes from Liberty; both unpatched runs ended with
  the sign-off's failing lines.
* The log comparison covers the bench and netlist runs, not the mutant runs,
  whose draws and bars the sign-off command judges on each side.
