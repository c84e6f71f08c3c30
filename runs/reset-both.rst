reset-both: both resets falling together, at each grade's minimum
==================================================================

With ``rst_n`` and ``ring_rst_n`` falling together early in a ``ring_clk``
cycle, the ``clk`` side can leave reset before the ring reset's return of a
request to 0 has crossed, and take the word that the node held before the ring
reset (run record bench-grade found this sequence in the trace of the engine
bench's ``reset_both`` run). This record gives what the project's reset bench
(``tests/reset_grade``; Tests page, section Reset check at each grade's
minimum) shows of that sequence at each grade's minimum, and the design fault
that it shows when ``ring_rst_n`` stays low longer (design review E3;
Interface document, section Both resets together). No RTL changed.

The runs were made with ``make reset-grade reset-grade-short
reset-grade-two-sends reset-grade-ring-late reset-grade-sweep
CHECKS_BUILD=build/rb`` from the files of commit b04e542 (Poppy, seed 1), and
are repeated in every ``make signoff`` and ``make check``. The release run of
3.0.1 (run record release-3.0.1, a clean clone of a82b88b) repeated every one of
them with the same lines and the same sweep table.

Method
------

Each reset of both domains is preceded by writes of ``WEIGHT_Y_CB`` and
``WEIGHT_CR`` to values other than the reset weights in every engine. Both
pins fall together 0.05 + 0.1k ns after a ring edge, k = 0 to 79, from each
value of the request toggle; ``rst_n`` stays low for the grade's minimum and
``ring_rst_n`` for 4 ring cycles. At 800 ps the ring edges lead a ``clk`` edge
by 30 ps; at 888.8 ps (run as 888 ps, the locked benches' 1 ps half period)
the ``clk`` phase drifts by 8 ps a ring cycle. Probes of each engine's node and
sequencer record every word that the ``clk`` side takes, every job start with
the word that it copies, and the ring edges on which a read returns bit 1 as
1. ``with_ring_rst_n`` runs without traffic; ``both_in_traffic`` falls in
mid-traffic and restarts the fill at full rate at once, with the area's first
job on rows 0 to 15, which gives the earliest job start.

Results at each grade's minimum
-------------------------------

Every read, every both-resets check and every bench check passed::

  reset_grade fme_engine: pass, 1600 resets, 1600 reads, 2304 both-reset checks   (800 ps, 36 cycles)
  reset_grade fme_unit: pass, 3200 resets, 6400 reads, 16879 both-reset checks    (800 ps, 36 cycles)
  reset_grade fme_engine: pass, 1600 resets, 1600 reads, 2327 both-reset checks   (888.8 ps, 32 cycles)
  reset_grade fme_unit: pass, 3200 resets, 6400 reads, 17027 both-reset checks    (888.8 ps, 32 cycles)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (both cases with both resets, engine and unit alike)
     - 1.25 GHz, 36 cycles
     - 1.125 GHz, 32 cycles
   * - falls after which the ``clk`` side took the word from before the reset
     - 0.05 to 1.55 ns after a ring edge, both toggle values (16 of 80 per
       toggle)
     - 0.05 to 2.05-2.65 ns after a ring edge, by ``clk`` phase (engine 42
       and 45 of 160 resets, unit 88 and 89 of 320)
   * - ``clk`` edge after the rise of ``rst_n`` on which it was taken
     - 4
     - 4
   * - ``clk`` cycles from that capture to the resend of the reset weights
     - 41 to 42
     - 37 to 39
   * - latest ``clk`` edge after the rise by which the reset weights were in
       the shadow (every reset)
     - 46
     - 43
   * - earliest ``clk`` edge after the rise on which a job started, fill at
       full rate (``both_in_traffic``)
     - 107 engine, 109 unit
     - 107 engine, 109 unit
   * - jobs on a word other than the reset weights
     - 0 (engine 160 jobs, unit 687)
     - 0 (engine 160 jobs, unit 639)
   * - last ring edge after the release of ``ring_rst_n`` on which bit 1 reads
       1
     - 6 where the old word was taken, 9 otherwise, with no gap
     - 6 where the old word was taken, 9 otherwise, with no gap

The bench predicted the capture from the reset sequences of the specification
for every reset and the probes agreed in every one. Every word that the
``clk`` side took was either the word from before the reset, whole, or the
reset word, and the shadow held the reset word once the engines had settled.
At 1.25 GHz the earliest job start comes 61 ``clk`` cycles after the latest
resend, at 1.125 GHz 64. A job needs 16 window rows written again after
``rst_n``, 96 fill beats, which the ports take from edge 6 at the earliest;
the rest is the bench's one cycle of reaction to ``job_ready``, the fill path
and the sequencer's pick.

Checks seen failing
-------------------

``reset-grade-two-sends`` runs ``with_ring_rst_n`` of the engine with the
checks expecting two sends after every reset of both domains::

  reset_grade fme_engine: fail, 32 of 160 reads wrong, 64 of 992 both-reset checks wrong, 0 bench errors    (800 ps)
  reset_grade fme_engine: fail, 45 of 160 reads wrong, 90 of 1005 both-reset checks wrong, 0 bench errors   (888.8 ps)

Every wrong check lies at a fall where the old word was taken. ``reset-grade-short``
(33 cycles at 800 ps) failed as in release 3.0 (64 of 1600 reads wrong at the
engine, 256 of 6400 at the unit, every one from an even toggle with the fall
4.85 to 5.55 ns after a ring edge); its both-resets checks all passed, with
the old word taken at falls up to 3.95 ns after a ring edge. With a wrong
source list, ``reset-grade-sweep`` stopped with ``the run did not end`` for
every run.

The fault: a longer ring reset
------------------------------

``reset-grade-sweep`` runs ``both_in_traffic`` with other lengths of the two
pulses (``reset_grade/sweep.txt``)::

  level   clk_ns    rst_n ring_rst_n  old word taken             jobs on it
  engine  0.8          36          4  32 of 160 resets           0
  engine  0.8          37          4  16 of 160 resets           0
  engine  0.8          38          4  0 of 160 resets            0
  engine  0.8          41          4  0 of 160 resets            0
  engine  0.8888       32          4  47 of 160 resets           0
  engine  0.8888       33          4  29 of 160 resets           0
  engine  0.8888       34          4  10 of 160 resets           0
  engine  0.8888       35          4  0 of 160 resets            0
  engine  0.8888       38          4  0 of 160 resets            0
  engine  0.8          36          8  32 of 160 resets           0
  engine  0.8          36         10  32 of 160 resets           0
  engine  0.8          36         11  32 of 160 resets           32
  engine  0.8          36         16  32 of 160 resets           32
  engine  0.8          41         16  0 of 160 resets            0
  engine  0.8888       32          8  39 of 160 resets           0
  engine  0.8888       32         11  44 of 160 resets           0
  engine  0.8888       32         12  45 of 160 resets           45
  engine  0.8888       32         16  47 of 160 resets           47
  engine  0.8888       38         16  0 of 160 resets            0
  unit    0.8          36         10  64 of 320 resets           0
  unit    0.8          36         11  64 of 320 resets           80

The resend follows the release of ``ring_rst_n``, 10 ``clk`` cycles later for
each ring cycle of a longer pulse at 800 ps (by edge 106 with 10 ring cycles,
116 with 11), while the earliest job start stays at edge 107. From 11 ring
cycles at 1.25 GHz and 12 at 1.125 GHz, every reset in which the old word was
taken started its first job on it, against the rule that no job starts after a
reset of the ``clk`` domain until the word sent after it has arrived. A longer
``rst_n`` closes the window: 38 cycles at 800 ps and 35 at 888.8 ps left no
capture with 4 ring cycles, and 41 and 38 cycles none with 16. With
``ring_rst_n`` held 16 ring cycles, ``reset-grade-ring-late`` keeps the fault as
a listed miss::

  listed miss, fme_engine engine_ring_late: 32 jobs started on the word from before the reset        (800 ps)
  listed miss, fme_engine engine_ring_late_1125: 47 jobs started on the word from before the reset   (888.8 ps)
  listed miss, fme_unit unit_ring_late: 122 jobs started on the word from before the reset           (800 ps)

The target fails if any other check goes wrong, or if no job starts on the old
word, so a change in the fault shows.

Limits
------

The simulation has no delays: in silicon a synchronizer can take one edge more
than the figures above at each crossing, which moves the window's edge by up to
one ``clk`` or ``ring_clk`` period; the figures of 38 and 35 cycles are the
bench's, and the Interface document asks for 32 ns and one ``clk`` cycle (41
and 38) to cover a missed edge. The bench's falls are 0.1 ns apart, so the
window's edge lies within 0.1 ns of the figures. The traffic's results are not
checked; the jobs on the old word were found by the word that the sequencer
copied, not by a wrong result. The probes follow the RTL's names.
