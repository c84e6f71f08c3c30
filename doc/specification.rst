Specification
=============

The refinement unit (``fme_unit``) refines the integer motion vectors of 8x8
blocks to quarter-sample precision for one encode pipe. It takes each block
with its integer vector from the integer motion search, evaluates sixteen
sub-sample candidates around that vector and returns the best one, with its
weighted cost, to mode decision. The reference cache supplies the search
window. The encoder has two encode pipes with one unit in each. Video is 4:4:4
with 10-bit samples, and each candidate is evaluated on all three components.

The unit is a spine with four refinement engines. The spine is the top level
itself and is not hardened. The engine (``fme_engine``) is one hardened
partition placed four times, as a left pair (E0, E1) and a mirrored right pair
(E2, E3) on either side of a vertical spine. The ports, beat formats, register
map and reset behaviour at the pins are defined in the Interface document and
are not repeated here.

A figure that names a run (such as eng-15 for the engine layout or unit-11
for the top) was measured in that run. The other sizes, cell counts and delays
are derivations or estimates.

Levels, clocks and modes
------------------------

============  ============================================  ==========================================
Level         Content                                       Planned size at ``COLS`` = 4
============  ============================================  ==========================================
fme_engine    six engine units, ring node, two reset        45,842 cells from synthesis and 51,491
              controllers, six fakeram7_64x256, one         after layout (eng-15), plus the seven
              fakeregfile_64x64                             SRAMs
fme_unit      spine units, reset controllers, four          spine 6,691 cells from synthesis and
              fme_engine instances                          13,771 after layout (unit-11)
============  ============================================  ==========================================

The plan estimated 26,000 cells for the engine and 12,000 for the spine. The
engine's size is corrected to the measured one, because the estimate did not
price the storage and pipelining that the design needs. The engine holds 9,878
registers, of which the source block copy takes 1,920 and the vertical filter's
row history 1,664, and every register is a scan flop. Synthesis also keeps
every register under its RTL name and does not use FAx1, whose weak carry made
the SATD sums slow ripple chains. Clock gating removed the hold multiplexers of
the registers that keep their value, which took the engine from 48,952 cells
from synthesis (eng-12) to 45,842 (eng-15). Layout adds the clock tree, hold
buffers and timing repair. The spine's count from synthesis stays under its
estimate, because its wide registers hold no arithmetic, and the top's trees,
hold buffers and repair take it over the estimate after layout. The run record
Choice of COLS gives the counts at ``COLS`` = 4 and 8.

=========  ==================  ========================================  ======
Clock      Port                Period                                    Mode
=========  ==================  ========================================  ======
main       ``clk``             888.8 ps (1.125 GHz) or 800.0 ps          func
                               (1.25 GHz), by speed grade
ring       ``ring_clk``        8 ns (125 MHz), asynchronous to ``clk``   func
both       ``clk``,            10 ns                                     shift
           ``ring_clk``
=========  ==================  ========================================  ======

Two modes are signed off at each speed grade (section Speed grades). In
``func`` both ``scan_en`` and ``test_mode`` are 0, and in ``shift`` both are
1. Setup uncertainty is 27 ps and hold
uncertainty 8 ps on both clocks in both modes. Setup is timed at SS (0.63 V,
100 C) with maximum RC, and hold at FF with minimum RC. A 5% OCV derate
applies to cells and nets and 10% to the SRAMs, whose only timing view is
typical, so any figure that rests on SRAM timing is an estimate.

Paths between ``clk`` and ``ring_clk``, and paths from ``rst_n`` and
``ring_rst_n``, are bounded in both modes by a maximum delay of one ``clk``
period of the grade, 888.8 ps or 800.0 ps. Each of these paths ends at a
two-flop synchronizer or at a register that takes a held word only after a
synchronized request. One ``clk`` period is less than the two cycles that the
request needs, so the held word has settled when it is taken.

.. list-table::
   :header-rows: 1
   :widths: 24 10 26 10 30

   * - From
     - Into
     - Receiver
     - Release
     - Purpose
   * - ``rst_n`` and ``ring_rst_n`` pins
     - own clock
     - two-flop synchronizer of each ``fme_reset_ctrl``
     - all
     - reset of each domain at each level
   * - engine ``u_ring_node.request``
     - ``clk``
     - ``u_sync_request``, two flops
     - all
     - weight-word request toggle
   * - engine ``u_ring_node.hold``
     - ``clk``
     - the shadow, loaded after the synchronized request
     - all
     - weight word, stable while the request differs from the acknowledge
   * - engine ``u_ring_node.request_seen`` and ``weights_valid``
     - ``ring_clk``
     - ``u_sync_acknowledge`` and ``u_sync_loaded``, two flops each
     - all
     - acknowledge and shadow status of the weight handshake
   * - engine job count, Gray code
     - ``ring_clk``
     - two flops a bit
     - all
     - ``JOBS_DONE``
   * - engine ``u_reset_ring.request_d1``
     - ``clk``
     - ``u_ring_node.u_sync_ring_reset``, two flops
     - 3.1
     - ring domain's reset, which clears the job gate so that no job starts on
       a word from before a ring reset
   * - spine ``holding``, ``fill_link_up`` and Gray counts
     - ``ring_clk``
     - two flops a bit
     - all
     - spine ``STATUS`` and counters

The sign-off configurations list each crossing with its reason. The crossing
of release 3.1 falls under the same bound of one ``clk`` period.

Data flow and throughput
------------------------

An engine takes one job, which is an 8x8 block, its 192 source samples and its
integer position in the window. It evaluates eight half-sample candidates
around the integer position, then eight quarter-sample candidates around the
best half-sample one. For each candidate it interpolates 8x8 predictions of Y,
Cb and Cr at the same phase, takes the 4x4 Hadamard SATD of each component
against the source and forms the weighted cost. The best of the sixteen is
returned.

The number of interpolated columns per cycle is the parameter ``COLS``. The
figures below are for ``COLS`` = 4, which is the value that the top
instantiates.

==============================  ======  ========================================
Quantity                        Value   Derivation
==============================  ======  ========================================
Luma rows read per candidate    15      rows iy-3 to iy+11 for eight-tap filters
Chroma rows read per candidate  11      rows iy-1 to iy+9, inside the luma walk
Filter cycles per row           2       8 columns / ``COLS``
Filter cycles per candidate     30      15 x 2
Cycles per candidate            32      30, plus at most 2 between candidates
Cycles per job                  512     16 x 32
Cycles per block, unit          128     512 / 4 engines
==============================  ======  ========================================

A 3840x2160 frame has 129,600 blocks, so 60 frames per second need
7,776,000 blocks/s. At 128 cycles per block that is 995.3 M cycles/s. Section
Speed grades gives the rate and headroom of each grade.

The quarter round needs the result of the half round, which is ready about 20
cycles after the half round's last read. Each engine therefore interleaves two
jobs in the order half A, half B, quarter A, quarter B, which keeps the filters
busy. A job with no partner runs its quarter round straight after its half
round and takes the bubble. Bank reads fall at most every other cycle at
``COLS`` = 4, and the free cycles take the fill writes.

Throughput is measured by the testbenches as the figures ``cycles_per_candidate``
(engine bench) and ``cycles_per_block`` (unit bench, in steady state over at
least two areas with fill traffic at the full rate). Their limits are 32 and
128, and 32 holds at both values of ``COLS``.

``COLS`` takes the values 4 and 8. A block row of eight columns must split into
whole groups, and the prediction interface marks at most two groups per row.
These are the only divisors of 8 within the accepted range of 4 to 8, and any
other value stops elaboration with an error. At ``COLS`` = 8 a row is filtered
in one cycle, so bank reads can fall in every cycle and a fill write can then
cost a filter cycle.

Speed grades
------------

The unit has two speed grades, which share one layout of each level. Release
3.0 is closed at 1.25 GHz at SS, 0.63 V and 100 C, and the same layouts are
signed off at both grades. The grade changes the timing constraints, the SRAM
power figures and the minimum length of ``rst_n`` (section Minimum lengths).
It changes nothing in the function, the netlists or the layouts.

=========  =========  ============  =================  ==========================
Grade      ``GRADE``  ``clk``       Blocks per second  Headroom over 7.776 M/s
=========  =========  ============  =================  ==========================
1.125 GHz  1125       888.8 ps      8.79 M             13.0%
1.25 GHz   1250       800.0 ps      9.77 M             25.6%
=========  =========  ============  =================  ==========================

Both grades finish one block per 128 cycles, and 7.776 M blocks per second is
the rate of one 3840x2160 4:4:4 stream at 60 frames per second (section Data
flow and throughput).

Every other target holds at both grades: 5% OCV, 27 ps setup and 8 ps hold
uncertainty, insertion of at most 595 ps, skew of at most 100 ps, SLVT on at
most 25% of the cells of each level, static drop of 1.0% in the engine and
2.0% at the top, and the layers, outlines, pins and pin order. ``ring_clk``
stays at 125 MHz, and shift mode runs both clocks at 10 ns. The top I/O budgets
stay in ps (fill 440 ps, job 360 ps, result 400 ps, ring 3.6 ns), because the
neighbours of the unit do not get faster, so at 1.25 GHz the time left inside
the top is 88.8 ps shorter (section Port budgets). The register map and ``ID``
are those of release 2.1 (Interface document, section Register ring), and the
fill latency stays at four cycles. Of the registers, release 3.1, a metal
stepping of release 3.0, changes only the value of ``ID``.

Grade variable
~~~~~~~~~~~~~~

``constraints/fme_engine.sdc`` and ``constraints/fme_unit.sdc`` take the grade
from ``GRADE``, a Tcl global (``::GRADE``) or an environment variable, as 1125
or 1250. Without it they take 1125, and any other value stops them with an
error. The grade sets:

* the ``clk`` period in func mode, 888.8 or 800.0 ps;
* the bound of one such period (a maximum delay) on the paths between ``clk``
  and ``ring_clk`` and from ``rst_n`` and ``ring_rst_n``, in both modes, and
  at the top on the scan ports in func mode;
* in the engine, the link-port budget set of the grade, and with the period the
  budgets of the ``clk`` scan ports in func mode, which are 40% of it.

The engine's file also takes ``BUDGET_SET`` (``first`` or ``rebudgeted``),
which picks one of the grade's two sets. Without it each grade takes its
rebudgeted set. The flow builds both levels with ``GRADE`` at 1250, and the
sign-off judges the same layouts at both grades.

Link-port budgets
~~~~~~~~~~~~~~~~~

Each grade has a first set, which gives each side of a link port half of the
period, and a set rebudgeted once from the flat timing of both levels at that
grade, by the rule of section Flat timing and rebudget. The layouts of release
3.0 are closed against the rebudgeted set of the 1.25 GHz grade. At 1.125 GHz
they are signed off against the rebudgeted set of that grade, which came from
layout unit-07 with engine eng-10 and is kept. Budgets are in ps from the mean
clock arrival at the engine's registers, and every minimum delay is 0 ps.

.. list-table::
   :header-rows: 1
   :widths: 28 8 16 16 16 16

   * - Engine ports
     - Dir
     - 1.125 GHz, first
     - 1.125 GHz, rebudgeted
     - 1.25 GHz, first
     - 1.25 GHz, rebudgeted
   * - ``fill_valid``, ``fill_data``
     - in
     - 444.4
     - 444.4
     - 400.0
     - 400.0
   * - ``job_valid``, ``job_data``
     - in
     - 444.4
     - 444.4
     - 400.0
     - 420.0
   * - ``res_ready``
     - in
     - 444.4
     - 444.4
     - 400.0
     - 405.0
   * - ``job_ready``
     - out
     - 444.4
     - 444.4
     - 400.0
     - 400.0
   * - ``res_valid``, ``res_data``
     - out
     - 444.4
     - 605.0
     - 400.0
     - 565.0

Every budget of the rebudgeted 1.125 GHz set is at least that of the
rebudgeted 1.25 GHz set, and the period is 88.8 ps longer. At 1.125 GHz each
side of every link port therefore has at least the time that it has at
1.25 GHz.

Rebudget at 1.25 GHz
~~~~~~~~~~~~~~~~~~~~

``scripts/rebudget.py`` computed the rebudgeted 1.25 GHz set from the flat
timing in func mode at SS and 800 ps of layout unit-17 with engine eng-20,
which was closed against the first set of the grade. The rule is that of the
1.125 GHz grade. A group's budget is the spine's share plus half of the flat
slack, at the instance that needs the most, rounded up to 5 ps and never less
than half of the period (400.0 ps). For an output the spine's share is
800 - 27 - e - slack, with e the engine's own share.

.. list-table::
   :header-rows: 1
   :widths: 18 16 18 16 16 16

   * - Group
     - Instance
     - Spine's share
     - Flat slack
     - Need
     - Budget
   * - ``fill``
     - u_engine2
     - 146.2 ps
     - 380.3 ps
     - 336.4 ps
     - 400.0 ps (floor)
   * - ``job`` in
     - u_engine0
     - 198.4 ps
     - 437.6 ps
     - 417.2 ps
     - 420.0 ps
   * - ``res_ready``
     - u_engine2
     - 174.5 ps
     - 451.4 ps
     - 400.2 ps
     - 405.0 ps
   * - ``job_ready``
     - u_engine1
     - 73.5 ps
     - 542.8 ps
     - 344.9 ps
     - 400.0 ps (floor)
   * - ``res`` out
     - u_engine2
     - 499.8 ps
     - 125.5 ps
     - 562.5 ps
     - 565.0 ps

At 800 ps the job inputs, ``res_ready`` and the result outputs need more than
half of the period. The result outputs need the most, as at 1.125 GHz, because
the result crosses the spine to the arbiter. Engine eng-21 is closed against
this set, and unit-18 is the top built around it. The flat timing of unit-17
and of unit-18 gives each instance's worst port slack before and after the
rebudget.

Closure at 1.25 GHz
~~~~~~~~~~~~~~~~~~~

At 800 ps every full-cycle path of release 2.0 loses 88.8 ps. The first runs
(eng-19 and unit-16) placed the unchanged netlists of release 2.0 and 2.1,
synthesized at 888.8 ps, at 800 ps with the scan flops, clock gates, OCV and
uncertainty in, and sorted the failing endpoints by unit and path class before
anything was changed.

=======================  ==========  ================================================
Run                      Setup       Note
=======================  ==========  ================================================
eng-19, placed           -13.1 ps    ideal clocks, all 19 failing endpoints in
                                     the SATD, ``s2_coef`` to ``s3_max``
                                     through a ripple carry chain
eng-19, repaired         +21.5 ps    after its clock tree and timing repair,
                                     11.5% SLVT
unit-16, placed          -25.7 ps    fill unit, ``u_fill.beat_data`` to
                                     ``u_fill.newest_ahead`` through FAx1 carry
                                     chains, and -18.3 ps on ``scan_out``
                                     ports through the engines in func mode
                                     (bound of one period)
eng-20, routed           +11.2 ps    synthesized at 800 ps, first set, hold +5.8 ps,
                                     51,132 cells, 9.0% SLVT
unit-17                  +58.1 ps    top with eng-20
eng-21, routed           +17.0 ps    rebudgeted set, hold +5.2 ps, 51,483 cells,
                                     9.7% SLVT
=======================  ==========  ================================================

No RTL change and no new pipeline stage was needed. The fixes were synthesis at
the period of the grade, SLVT assigned by slack in timing repair (within the
25% share), synthesis of the spine without FAx1, as in the engine, and the
engine's trim of clock skew, which made a late clock gate faster (section
Clocking, Engine).

Window and fill
---------------

Each engine keeps a copy of the reference window in six single-port
SRAMs. Y, Cb and Cr each have an even bank for window columns 0 to 23 and an
odd bank for columns 24 to 47. One bank entry holds one window row of its bank
as 24 samples in bits 239:0, and bits 255:240 of the macro word are written as
0. Each bank is a ring of 64 entries.

The window of a 32x32 area is 48x48 samples. Window row k of generation g
(areas counted modulo 4) is stored at entry (48g + k) mod 64 and has sequence
number (48g + k) mod 192. Because 4 x 48 = 192 = 3 x 64, the entry is the
sequence number modulo 64, and the generation wraps every four areas without
ambiguity. The 16 spare entries take rows 0 to 15 of the next area. Its row k,
for k of 16 or more, overwrites row k - 16 of the previous area, which the
spine must have released first.

A fill beat carries 24 samples and a tag naming component, bank, row and
generation. The spine checks it and broadcasts it to all four engines. The
credit loop of the reference cache depends on a fixed latency of four cycles
from the top's input register to the SRAM write:

====  ====================================================================
Edge  The beat is taken by
====  ====================================================================
1     the top's input register in ``fme_fill``
2     the engine-facing spine register next to each engine's pins, after
      the tag checks
3     the engine input register
4     the SRAM of bank (comp, bank), at entry (48 gen + row) mod 64
====  ====================================================================

No stage can be added to this path. A write has priority over a read of the
same bank in the same cycle, and the displaced read is issued in a later
cycle. The aligner keeps one row of look-ahead, so at ``COLS`` = 4 a single
displaced read costs no filter cycle. Write timing does not change a result.

A row is complete when all six of its beats have been written. The sequencer
keeps a written-row table that is updated from the same registered beats, no
earlier than the SRAM write, so a read started from the table always follows
the write. For each entry the table records the generation of its latest beat
and which of the six beats of that row have arrived. A beat of another
generation clears the other five marks. An engine holds a job
until all rows that the job needs are complete.

Rows are freed for the cache by the spine, as described in section Row
release.

Arithmetic
----------

All arithmetic is bit exact. The reference model and the RTL follow this
section.

Positions and candidates
~~~~~~~~~~~~~~~~~~~~~~~~

The job header gives the integer position (x0, y0) in the window and the block
row r of the block within its area. The position is clamped before any
candidate is formed. x0 is clamped to [4, 36] and y0 to [8r + 4, 8r + 12],
which lies inside [4, 36] for r from 0 to 3. Either clamp sets the result's
``clamped`` flag.

A candidate is an offset (dx, dy) in quarter samples. Its position is
P = 4 x0 + dx, with x0 after the clamp, and it splits into the integer column
ix = P >> 2 (floor) and the fraction fx = P & 3. The same holds for y, iy and
fy.

==========  ==========  =============  ====================
Half round  (dx, dy)    Quarter round  Offset from (hx, hy)
==========  ==========  =============  ====================
0           (-2, -2)    8              (-1, -1)
1           (0, -2)     9              (0, -1)
2           (2, -2)     10             (1, -1)
3           (-2, 0)     11             (-1, 0)
4           (2, 0)      12             (1, 0)
5           (-2, 2)     13             (-1, 1)
6           (0, 2)      14             (0, 1)
7           (2, 2)      15             (1, 1)
==========  ==========  =============  ====================

The quarter round is centred on the best half-sample offset (hx, hy), so
candidate 8 + i has the offset (hx, hy) plus the offset in the table. The
integer position itself is not a candidate. The best candidate has the
lowest cost, and a tie goes to the lower index. This applies to the half round
and to the best of all sixteen. The result gives the winning index and its
offset, so dx and dy lie in [-3, 3].

Rows that a job needs
~~~~~~~~~~~~~~~~~~~~~

A luma prediction at (ix, iy) reads columns ix-3 to ix+11 and rows iy-3 to
iy+11. Chroma reads columns ix-1 to ix+9 and rows iy-1 to iy+9. Over the
sixteen candidates iy lies between y0 - 1 and y0, with y0 after the clamp, so a
job needs window rows y0 - 4 to y0 + 11 of its generation. With the clamp these
rows lie within 8r to 8r + 23. Horizontally, x0 = 4 with dx = -3 reads from
column 0 and x0 = 36 with dx = 3 reads up to column 47.

Interpolation
~~~~~~~~~~~~~

========  ==========================================
Fraction  Luma taps at offsets -3 to +4
========  ==========================================
0         0, 0, 0, 64, 0, 0, 0, 0
1         -1, 4, -10, 58, 17, -5, 1, 0
2         -1, 4, -11, 40, 40, -11, 4, -1
3         0, 1, -5, 17, 58, -10, 4, -1
========  ==========================================

===============  ==================================
Eighth fraction  Chroma taps at offsets -1 to +2
===============  ==================================
0                0, 64, 0, 0
2                -4, 54, 16, -2
4                -4, 36, 36, -4
6                -2, 16, 54, -4
===============  ==================================

Chroma at 4:4:4 uses the eighth-sample fraction 2 fx horizontally and 2 fy
vertically. Each prediction is formed in the same three steps whatever
the fraction:

#. Horizontal pass on each row that is needed, with the fx taps:
   h = (sum of tap x sample) >> 2, as an arithmetic shift. Fraction 0 gives
   16 x sample.
#. Vertical pass over h with the fy taps: v = (sum of tap x h) >> 6.
#. Rounding and clipping: p = clip((v + 8) >> 4, 0, 1023).

=================  ===========================  ===========================  ============
Value              Luma range                   Chroma range                 Width
=================  ===========================  ===========================  ============
sample             0 to 1,023                   0 to 1,023                   10, unsigned
horizontal sum     -24,552 to 90,024            -8,184 to 73,656             18, signed
h                  -6,138 to 22,506             -2,046 to 18,414             16, signed
vertical sum       -1,080,288 to 2,127,840      -294,624 to 1,342,176        23 and 22,
                                                                             signed
v                  -16,880 to 33,247            -4,604 to 20,971             17 and 16,
                                                                             signed
p                  0 to 1,023                   0 to 1,023                   10, unsigned
=================  ===========================  ===========================  ============

The ranges are reached when the samples under positive taps are at one limit
and those under negative taps at the other. The widest sums come from
fraction 2 in luma and fraction 4 in chroma.

H.265 forms uni-prediction at 10 bits in three ways. A full-sample position
gives s << 4. A position that is fractional in one direction gives
(sum of tap x s) >> 2 along that direction. A position that is fractional in
both gives the horizontal pass >> 2 and then the vertical pass >> 6. The
default weighted prediction then applies clip((x + 8) >> 4, 0, 1023). The
unit always runs both passes, and the extra ones are exact because each tap
set sums to 64 and fraction 0 is a single tap of 64:

* With fx = 0, h = (64 s) >> 2 = 16 s exactly.
* With fy = 0, v = (64 h) >> 6 = h exactly, since 64 h is a multiple of 64.
* With fx = 0 and fy not 0, v = (sum of tap x 16 s) >> 6 equals
  (sum of tap x s) >> 2, since floor(16 X / 64) = floor(X / 4).
* With fx = fy = 0, v = 16 s = s << 4.

The same argument holds for chroma, whose shifts at 10 bits are the same as
those of luma. The two-pass form therefore equals H.265 uni-prediction at 10
bits for every (fx, fy).

SATD
~~~~

For each component the 8x8 difference d = source - prediction is split into
four 4x4 blocks (rows 0 to 3 and 4 to 7, columns 0 to 3 and 4 to 7). Each
block gets the two-dimensional 4x4 Hadamard transform with entries of +1 and
-1 and no normalization. The absolute values of its 16 coefficients are summed
without rounding or halving, and the SATD of the component is the sum over the
four blocks.

=====================================  ======================  ============
Value                                  Range                   Width
=====================================  ======================  ============
difference d                           -1,023 to 1,023         11, signed
after the first 1-D transform          -4,092 to 4,092         13, signed
after the second 1-D transform         -16,368 to 16,368       15, signed
absolute coefficient                   0 to 16,368             14, unsigned
SATD of one component                  0 to 1,047,552          20, unsigned
=====================================  ======================  ============

The 20-bit width holds the simple bound of 64 coefficients of 16,368 each. The
largest SATD that any input reaches is 261,888 (65,472 per 4x4 block), when
the differences are 1,023 in magnitude with signs that form a bent pattern.

Cost and best
~~~~~~~~~~~~~

cost = w_y x SATD_Y + w_cb x SATD_Cb + w_cr x SATD_Cr, with 8-bit unsigned
weights from the job's copy of the weights. The cost is 30 bits wide,
which holds 3 x 255 x 1,047,552 = 801,377,280.

Engine microarchitecture
------------------------

Hierarchy
~~~~~~~~~

The instance names are fixed, because the flow finds objects by them.

.. list-table::
   :header-rows: 1
   :widths: 18 18 52 12

   * - Instance
     - Module
     - Holds
     - Estimate
   * - ``u_reset_main``
     - ``fme_reset_ctrl``
     - reset controller for ``clk``
     -
   * - ``u_reset_ring``
     - ``fme_reset_ctrl``
     - reset controller for ``ring_clk``
     -
   * - ``u_window``
     - ``eng_window``
     - six window SRAM wrappers, fill write port, per-bank read scheduling,
       three aligners
     - 2,500
   * - ``u_hfilter``
     - ``eng_hfilter``
     - ``COLS`` luma 8-tap and 2 ``COLS`` chroma 4-tap outputs per cycle
     - 4,500
   * - ``u_vfilter``
     - ``eng_vfilter``
     - row history for eight columns, vertical taps, rounding and clipping
     - 5,500
   * - ``u_satd``
     - ``eng_satd``
     - source SRAM wrapper, 192-sample register copy, differences, 4x4
       Hadamard, absolute sums
     - 8,500
   * - ``u_cost``
     - ``eng_cost``
     - three weight multipliers, compare, best of 16
     - 1,500
   * - ``u_sequencer``
     - ``eng_sequencer``
     - job intake, two source slots, written-row table, round order,
       candidate commands
     - 2,500
   * - ``u_ring_node``
     - ``eng_ring_node``
     - ring hop, engine registers, weight crossing, and the job gate of
       release 3.1
     - 1,000

The window SRAM wrappers in ``u_window`` are ``u_ram_y_even``,
``u_ram_y_odd``, ``u_ram_cb_even``, ``u_ram_cb_odd``, ``u_ram_cr_even`` and
``u_ram_cr_odd`` (each an ``fme_sram_window``), and the source SRAM wrapper in
``u_satd`` is ``u_ram_source`` (an ``fme_sram_source``). Each wrapper's macro
is ``u_macro``. Each SRAM, clock gate and synchronizer of the RTL is
instantiated through its wrapper (``fme_sram_window``, ``fme_sram_source``,
``fme_clock_gate`` and ``fme_sync``). Synthesis adds the other clock gates from
load enables (section Clock gating). ``fme_engine`` itself holds the boundary
registers. The fill,
job and res inputs are registered on entry and the outputs are driven from
flops. ``COLS`` is a parameter of ``fme_engine``, passed down to the units.

Registered fill beat
~~~~~~~~~~~~~~~~~~~~

=======================  =====  ===================================================
Signal                   Width  Meaning
=======================  =====  ===================================================
``fill_beat_valid``      1      the engine input register holds a fill beat
``fill_beat_data``       256    the beat, in the top's fill format
=======================  =====  ===================================================

Both go from the engine input register to ``u_window`` and ``u_sequencer``.
``u_window`` writes samples 239:0 into bank (comp, bank) at entry
(48 gen + row) mod 64 on the next edge, and ``u_sequencer`` updates its
written-row table from the same beat.

Candidate command
~~~~~~~~~~~~~~~~~

================  =====  ============================================================
Signal            Width  Meaning
================  =====  ============================================================
``cand_valid``    1      a command is present
``cand_ready``    1      ``u_window`` takes the command when both are high
``cand_entry``    6      ring entry of luma row iy-3, with later rows at successive
                         entries modulo 64
``cand_ix``       6      integer column ix of the candidate
``cand_fx``       2      horizontal quarter-sample fraction
``cand_fy``       2      vertical quarter-sample fraction
``cand_tag``      6      slot (bit 5), candidate index 0 to 15 (bits 4:1), last of
                         round (bit 0)
================  =====  ============================================================

``u_window`` may take the next command while the rows of the previous one are
still being read, so candidates follow back to back. It reads the 15 luma rows
and the 11 chroma rows (luma walk positions 2 to 12) from both banks of each
component, aligns them and passes each row on with its index, fx, fy and the
tag, which is carried unchanged to the predictions. A row is read at most once in two
cycles at ``COLS`` = 4.

Window read and alignment
~~~~~~~~~~~~~~~~~~~~~~~~~

Bank select and alignment follow in the cycle of the SRAM read data, so a row
is aligned and registered one cycle after the read. The luma aligner takes the
15 samples of columns ix-3 to ix+11 from the 48 of both banks, and each chroma
aligner the 11 samples of columns ix-1 to ix+9. Reads are scheduled per bank,
and the rows of the three components are handed to the filters together. A
read displaced by a fill write is issued in a later cycle, and the one-row
look-ahead hides the delay.

Filters
~~~~~~~

``u_hfilter`` produces h for ``COLS`` luma columns and ``COLS`` columns of each
chroma component per cycle in two pipeline stages. At ``COLS`` = 4 it filters
a row over two cycles, columns 0 to 3 and then 4 to 7. ``u_vfilter`` keeps the
last eight luma rows and the last four chroma rows of h for all eight columns,
applies the fy taps, rounds and clips. A chroma output row is ready two walk
positions before the luma row of the same index, and it is held so that the
three components leave together. The depth of ``u_vfilter`` is set by timing,
since the predictions carry a valid bit.

Predicted samples
~~~~~~~~~~~~~~~~~

===============  ===========  ==========================================================
Signal           Width        Meaning
===============  ===========  ==========================================================
``pred_valid``   1            a predicted row group is present
``pred_row``     3            row 0 to 7
``pred_part``    1            0 for columns 0 to ``COLS``-1, 1 for the next group,
                              always 0 at ``COLS`` = 8
``pred_y``       10 ``COLS``  clipped luma predictions, column c of the group in bits
                              10c+9:10c
``pred_cb``      10 ``COLS``  clipped Cb predictions, same layout
``pred_cr``      10 ``COLS``  clipped Cr predictions, same layout
``pred_tag``     6            the candidate's tag
===============  ===========  ==========================================================

The predictions go from ``u_vfilter`` to ``u_satd`` with no back-pressure.
Rows of one candidate arrive in order (row 0 part 0, row 0 part 1, row 1
part 0 and so on), and candidates arrive in command order.

SATD unit
~~~~~~~~~

The source SRAM has one 60-bit word of six samples per job beat, and slot s
occupies words 32s to 32s+31. Its read port gives 6 samples per cycle, while
the SATD takes 3 ``COLS`` samples per cycle in bursts. The block of the active
round is therefore held as a 192-sample register copy, which is refilled word
by word (32 reads) behind its last use in the final candidate of the round, so the
read port never limits the rate at either value of ``COLS``. The transform
takes three pipeline stages: the differences and the transform along each row
of four, the transform down the columns once four rows are present, and the
absolute sum added into the three totals of the candidate.

Cost and best select
~~~~~~~~~~~~~~~~~~~~

``u_cost`` multiplies the three SATDs by the weights of the job, adds them and
compares the cost with the best of the round so far. At the end of the half
round it hands the best half-sample index to ``u_sequencer`` for the quarter
round. At the end of the job it gives the best index, its offset and its cost.

Sequencer
~~~~~~~~~

``u_sequencer`` takes the 33 beats of a job from the boundary register,
writes the 32 source beats into the job's slot and keeps the header. It holds
two slots. ``job_ready`` is high while a slot is free and no job is being
received.

Rounds are issued in the order half A, half B, quarter A, quarter B. A job
whose rows are not all complete counts as absent, so the other job goes on
alone and runs its quarter round straight after its half round. The held job
starts once its rows are complete. A job starts when the sequencer selects its
half round to run, and it then copies the weight shadow. All sixteen candidates
use that copy. After a reset of the ``clk`` domain no job starts until the
weight word has arrived, although jobs are still received into free slots. In
releases up to 3.0.1 the round start takes the shadow's loaded flag
(``weights_valid``). In release 3.1 it takes the ring node's job gate instead,
which also holds jobs back after a reset of the ring domain (section Ring
node).

The sequencer forms the result word and sends it as a single ``res_valid``
pulse, only while it sees ``res_ready`` high and at least four cycles after its
previous result. The slot is freed when the result is sent.

Ring node
~~~~~~~~~

``u_ring_node`` is one register stage of the ring on ``ring_clk``. It decodes
commands, holds the weight registers and returns the job counter and the
status bits, as listed in the Interface document, section Register ring.

The three weights cross to ``clk`` as one 24-bit word. The ``ring_clk`` side
copies the registers into a held word and toggles a request, which crosses to
``clk`` through an ``fme_sync``. The ``clk`` side loads the held word into its
shadow when it sees the toggle, and returns the toggle as the acknowledge
through another ``fme_sync``. The ``ring_clk`` side starts a transfer only when
the acknowledge matches its request. It sends a word after a write to
``WEIGHT_CR``, and whenever the shadow status, synchronized to ``ring_clk``,
reads not loaded. A write to ``WEIGHT_CR`` during a transfer leaves
``send_pending`` set, so the next transfer starts on the edge after the
acknowledge arrives and carries the registers as they stand then. The held word
takes the registers as they stood before the edge on which a transfer starts,
so a write taken on that edge waits for the next transfer. A write to
``WEIGHT_Y_CB`` never starts a transfer, and its values wait for the next write
to ``WEIGHT_CR`` or for a resend after a reset. Each engine takes a new word at
its next job start, so results from different engines agree only if the
weights are changed while the unit is idle.

The reset of the ``clk`` domain clears the acknowledge and the shadow status and
holds both at 0 while it lasts. On the first edge on which the domain runs it
takes a request that differs from 0, which is safe because the held word is
stable whenever the request differs from the acknowledge. The request crosses
through two flops, so that edge takes the request as it stood two ``clk`` edges
before. The node sees the shadow empty and sends the word again once the
shadow reads loaded. A reset of the ring domain returns the request to 0. The ``clk`` side
can take that as a toggle and load the held word, which still holds the old
weights. The node waits three ``ring_clk`` cycles after that reset before it
changes the held word, and then sends the reset weights.

From release 2.1 bit 1 of ``STATUS`` reads ``send_pending | (request !=
acknowledge_synced)``, the sender's own state: a transfer due, or a request
that is not yet acknowledged. Both terms come from ``ring_clk`` flops of the
node or from the last stage of its synchronizer, so the bit needs no new flop
and no new crossing. Its timing at the ring is given in the Interface document,
section Update pending, and its bound after ``rst_n`` in section Minimum
lengths below.

The job counter crosses from ``clk`` as a Gray code through synchronizers, and
the status bit through an ``fme_sync``.

Release 3.1 adds a job gate to the ``clk`` side. A two-flop synchronizer
(``u_sync_ring_reset``, an ``fme_sync``) brings the ring domain's reset
(``ring_reset``, which is ``u_reset_ring.request_d1``) into ``clk``. The gate
(``job_gate``) is a ``clk`` flop, cleared synchronously by ``core_reset`` and
on every edge on which the synchronized ring reset reads 1, and set by a
capture while it reads 0. The sequencer's round start takes ``job_gate`` in
place of ``weights_valid``. ``weights_valid`` still feeds ``u_sync_loaded``,
so the sender and bits 0 and 1 of ``STATUS`` behave exactly as in release 3.0.

The ring domain's reset rises one ``ring_clk`` edge before it returns the
request to 0, and it falls at least one edge before the resend toggles the
request. The synchronized reset therefore reads 1 before the ``clk`` side can
see the request's return, and 0 again before it sees the resend, each by one
``ring_clk`` cycle less the edges that the two synchronizers can differ by. A
capture that the request's return causes therefore cannot set the gate, and
the resend's capture does. After both resets together, the ``clk`` side can
also capture the old word before the ring reset has reached it. That sets the gate
for a few cycles only, until the synchronized reset reads 1, and the first job
after ``rst_n`` needs at least 107 ``clk`` cycles for its window rows
(Interface document, section Both resets together), so no job starts on that
word.

Two other fixes were considered for release 3.1 and dropped. Loading the held
word with the reset weights during the ring reset needs about 25 gates, and
under ``ring_rst_n`` alone it would change the shadow in mid-traffic only when
the request toggle is odd, which software cannot see. A longer minimum
``rst_n`` would move the fault onto every integrator and leave the rule broken
at the published minimums.

Spine microarchitecture
-----------------------

========================  ========================  ===========================================
Unit                      Module                    Content
========================  ========================  ===========================================
Job dispatch              ``fme_dispatch``          input register, header framing, engine
                                                    choice, the engine link rule
Window fill distribution  ``fme_fill``              input register, tag checks, four
                                                    engine-facing registers, row release,
                                                    credit return
Result arbitration        ``fme_result_arbiter``    a skid register per engine, round-robin
                                                    arbiter, output register at the top edge
Register ring             ``fme_ring``              ring input and output registers, spine
                                                    node, the chain through the engines
========================  ========================  ===========================================

Job dispatch
~~~~~~~~~~~~

A job is a header with bit 63 set and 32 source beats. After a reset of the
``clk`` domain the dispatch discards beats until the first header, and then
takes exactly 32 source beats after each header.

Both sides of the engine link register their ports, so a round trip takes four
cycles. An engine is eligible for a new job while the dispatch sees its
``job_ready`` high and at least four cycles have passed since the dispatch last
started a job on it. A header waits in the dispatch until an engine is
eligible. The dispatch prefers an eligible engine that holds a lone job of the
same area (same generation), and among the engines of equal preference it
takes the lowest engine number. It then sends the 33 beats to that engine in
order, one per cycle with gaps allowed, and no beat of another job goes to that
engine in between.

Pairing a job with one of a later area can leave the second job waiting for
rows that only the first job's completion frees. The preference makes this
rare, and the absent rule of the sequencer keeps it from stalling the engine.

The top's ``job_ready`` is driven from a flop, so a beat can arrive in the
cycle after the dispatch decides to stop. The input stage holds two beats for
that reason.

Fill distribution
~~~~~~~~~~~~~~~~~

Each beat is checked in the cycle after the input register and dropped if the
link is down, if its tag is malformed, if it comes before the first good beat
after link-up and its row is not 0, or if its sequence number lies outside the 64 rows that
start at the oldest row not yet released. The Interface document, section Fill
beats and section Credits and link, gives the exact rules and the counters. The
first good beat after link-up fixes the oldest live row. Beats that pass go to
the four engine-facing registers on the next edge.

After ``fill_link_up`` rises the spine sends 64 credits, one per cycle, and
then one credit for each released row. A count of pending credits lets
releases that fall during the first 64 pulses wait their turn.

Row release
~~~~~~~~~~~

Window row k of an area can be read by block rows r with 8r <= k < 8r + 24.
The spine counts, for each block row of the live areas, the jobs that it has
dispatched and whose results have not yet entered the spine. It also notes
whether a job of a later block row or a later area has been dispatched. The
oldest unreleased row is released when the stream has moved past every block
row that can read it and every dispatched job of those block rows has
finished.

A row counts as received once a beat of a later row has arrived, so the newest
row that the cache has sent is released only after the cache sends a beat of
the next row. Whenever this holds a row back, every older row has been
released and the cache holds 63 credits.

Rows are released strictly in sequence order, one per cycle at most. A younger
row that already meets the condition waits until every older row has been
released, so a fill cannot overwrite a row that a running job still reads.
Each release adds one credit. A row of the last area of a stream is released
only once a job of a later area arrives.

Result arbitration
~~~~~~~~~~~~~~~~~~

Each engine has a skid register in the spine, and the ``res_ready`` that the
spine drives to an engine is high while that skid register is empty. A job
counts as finished when its result enters the skid register. The arbiter
serves full skid registers round robin, starting after the engine served last,
and moves a result into the output register at the top edge whenever that
register is empty, so results leave at most one every two cycles. The
spine writes the engine number into the result there. Results leave in
completion order.

Register ring
~~~~~~~~~~~~~

The ring is a 16-bit path on ``ring_clk`` with one register stage per node. It
runs from the ring input register through the spine node (node 0) and E0 to E3
(nodes 1 to 4) to the ring output register. A command is a header and a data
word in consecutive cycles. The spine node holds the identifier, the status and
the counters, and each engine node holds its weights, its job counter and its
status. The register map and the command format are in the Interface
document, section Register ring. The counters cross from ``clk`` as Gray codes
through a register on ``clk`` and two ``ring_clk`` flops, so a read returns a
value that the count held within the four ``ring_clk`` cycles before the node
takes the read's data word.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous. Each level synchronizes each of
them in an ``fme_reset_ctrl``, which drives a ``port_reset`` for the port
flops and a ``core_reset`` for the logic behind them. The spine and the four
engines sample the same pins, so their controllers can differ by one cycle at
each end.

Registers use synchronous reset, because the ASAP7 scan flops have no
asynchronous reset, and only control state is reset. The clock-gate wrapper
ORs ``core_reset`` into the enable of its gate, and an inferred gate opens on
every load of its registers, the reset included, so gated registers see clock
edges during reset.

Reset sequence
~~~~~~~~~~~~~~

Edges are counted from the first ``clk`` edge at which the first synchronizer
flop takes the new level of ``rst_n``.

=====  =========================================================================
Edge   Assertion
=====  =========================================================================
1      the first synchronizer flop takes the low level
2      the second flop falls, and ``port_reset`` rises
3      the port flops of ``job_ready``, ``res_valid``, ``fill_credit`` and
       ``fill_link_up`` clear, and ``core_reset`` rises
4      every reset register of the logic clears, gated or not, because the
       reset opens its clock gate
=====  =========================================================================

=====  =========================================================================
Edge   Release
=====  =========================================================================
1      the first synchronizer flop takes the high level
2      the second flop rises
3      ``core_reset`` falls
4      the logic runs for the first time
5      the port flops leave reset, and the ports can open after this edge
6      the first transfer can complete
=====  =========================================================================

A handshake can still complete on edges 1, 2 and 3 of the assertion. At edge 3
the port flop still shows the value that it took at edge 2, so a transfer on
that edge completes on both sides. The beat or credit is then taken by logic
that is not yet in reset and is lost with it. No transfer completes from edge 4
until the ports reopen. In a simulation without metastability, in which
``rst_n`` changes between rising edges, edge 1 is the first rising edge after
the fall, so a handshake can complete on the first three rising edges after
``rst_n`` falls and on none after them. In silicon the first flop can miss a
fall that lands in its setup window, which moves the sequence one edge later.
Testbenches must change ``rst_n`` away from the rising edge of ``clk``.

The ``ring_clk`` controller follows the same sequence on ``ring_clk``. The ring
output registers carry idle words (0) while the ring domain is in reset. In
test mode the synchronizers are bypassed. ``port_reset`` then rises with the
reset pin and falls two edges after the pin's release, and ``core_reset``
follows the pin one edge later in both directions.

The bypass is instantiated as two cells, INVx1_ASAP7_75t_R on ``test_mode``
and AOI22x1_ASAP7_75t_R, whose output is the reset request,
``test_mode ? ~rst_n : ~rst_n_synced``. Written as a multiplexer in RTL, the
select came out of synthesis as an OA222 whose consensus term tied ``rst_n`` to
the port registers in functional mode, where case analysis on ``test_mode``
cannot cut it.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

``rst_n`` alone clears the job, fill, result and release state of the spine
and of the engines, the engines' written-row tables and their weight shadows.
The window and source SRAMs keep their content, but no window row counts as
complete until it is written again. The ring registers keep their values. After
release the spine discards job beats until the first header, raises
``fill_link_up`` with the ports after edge 5 and sends its 64 credits from one
cycle later. The integer
search restarts from the first job of an area and the reference cache from row
0 of an area. The first fill beat after link-up must be row 0. Each engine
node sees the reset end and resends its weight word, and its engine starts no
job until the word has arrived. Release 3.1 keeps this behaviour.

``ring_rst_n`` alone returns all ring registers to their reset values (weights
Y 4, Cb 2 and Cr 2 from release 1.1, Y 4, Cb 1 and Cr 1 in release 1.0), clears
the ring path and leaves the ``clk`` domain running. When the reset ends each
engine node sends the reset weights. In releases up to 3.0.1 jobs that start
before the word arrives use the old weights.

In release 3.1, after a reset of either domain, alone or together, an engine
starts no job until the first word sent after that reset has reached its
shadow. Under ``ring_rst_n`` alone the job gate clears one ``clk`` edge after
the synchronized ring reset first reads 1 (section Ring node). From that edge
until the resend lands no job starts, and a job that started on that edge or
before keeps its copy of the old word. The shadow keeps the old word until the
resend lands, as in release 3.0. The Interface document (section Resets) gives
the stall at each grade.

Both resets together end with the reset weights in every shadow, but where
they fall early in a ``ring_clk`` cycle the ``clk`` side leaves reset before
the ring reset's return of the request to 0 has crossed, takes the held word
from before the reset and reports itself loaded until the resend lands. With
both pulses at their minimum the resend lands long before a job can start,
since the first job needs its window rows written again. In releases 3.0 and
3.0.1, with ``ring_rst_n`` held longer, the first jobs can start on the old
word, against the rule above that no job starts until the word sent after the
reset has arrived. This is a fault of the design of these releases (design
review E3). The Interface document (section Both resets together) gives its
figures and the ways around it for those releases. Release 3.1 closes it: the
job gate stays clear while the synchronized ring reset reads 1, so no job
starts on the old word at any phase of the fall and any length of
``ring_rst_n``, although the shadow can hold that word until the resend lands.

A reset of the ``clk`` domain changes the counters in one step that is not a
Gray step, so a ring read that falls within a few ring cycles of that reset can
return a mixed count. The next read is correct.

No port accepts or offers a transfer while the logic behind it is in reset.
``job_ready``, ``res_valid``, ``fill_credit`` and ``fill_link_up`` are low from
edge 3 of the assertion until edge 5 of the release, fill beats that arrive
during the reset are dropped without being counted, and ``ring_in`` is ignored
while the ring domain is in reset.

Minimum lengths
~~~~~~~~~~~~~~~

The minimum of ``rst_n`` depends on the speed grade, and that of
``ring_rst_n`` does not.

==============  ============  ======================  ======================
Reset           Clock         1.125 GHz (888.8 ps)    1.25 GHz (800.0 ps)
==============  ============  ======================  ======================
``rst_n``       ``clk``       32 cycles (28.44 ns)    36 cycles (28.8 ns)
``ring_rst_n``  ``ring_clk``  4 cycles (32 ns)        4 cycles (32 ns)
==============  ============  ======================  ======================

A pulse of L cycles holds ``core_reset`` for at least L - 1 cycles, because
one cycle can be lost at the start when the first synchronizer flop misses the
fall.

The controllers of the spine and the four engines sample each pin
separately, and each takes a pulse of two cycles at a clean edge. The
synchronizer and the port-close cycle add latency but need no length. Each
control register takes ``core_reset`` itself rather than clearing through a
pipeline, so one edge of ``core_reset`` clears all of them, and the clock gates
open on that edge.

For ``rst_n`` the weight handshake needs no extra length. The ``clk`` side
holds its acknowledge and the shadow status at 0 from the first reset edge
until a word is loaded, so the node resends after any reset that the
controllers take.

From release 2.1 the length of ``rst_n`` also bounds the update-pending bit
of ``STATUS``, because a read in the first ring cycle after ``rst_n`` ends must
read 1. This bound sets the minimum of each grade. The ring domain runs on
while ``rst_n`` is low. Counted from the fall of ``rst_n``, with ``ring_clk``
at 8 ns, in clock edges alone (the time that the fall and the clear take to
reach the flops that sample them is added below):

=====================================================  ==========================  =========  ========
Step (``fme_reset_ctrl``, then the ring node)          Latest, in cycles           888.8 ps   800 ps
=====================================================  ==========================  =========  ========
first synchronizer flop takes the low level (edge 1)   1 ``clk``                   0.89 ns    0.8 ns
``core_reset`` rises (edge 3)                          3 ``clk``                   2.67 ns    2.4 ns
``weights_valid`` and ``request_seen`` clear (edge 4)  4 ``clk``                   3.56 ns    3.2 ns
first flop of ``u_sync_loaded`` takes the clear        4 ``clk`` + 1 ``ring_clk``  11.56 ns   11.2 ns
``loaded_synced`` falls                                4 ``clk`` + 2 ``ring_clk``  19.56 ns   19.2 ns
``send_pending`` sets, and bit 1 reads 1               4 ``clk`` + 3 ``ring_clk``  27.56 ns   27.2 ns
=====================================================  ==========================  =========  ========

When the request toggle is odd, ``acknowledge_synced`` falls through
``u_sync_acknowledge`` on the same edge as ``loaded_synced``, the request then
differs from it, and bit 1 rises one ``ring_clk`` cycle earlier, at most
19.56 ns (19.2 ns at 800 ps) after the fall. When the toggle is even, bit 1
rises through ``send_pending``, on the edge on which the node also starts its
resend.

A read in the first ring cycle after ``rst_n`` rises is one whose data word
the node takes on the first ``ring_clk`` edge after the rise. The hop replaces
the data word with the register as it stands before that edge, which is the
state after the previous ``ring_clk`` edge, and that edge lies before the
rise. Bit 1 is set on a ``ring_clk`` edge at most 4 ``clk`` and 3 ``ring_clk``
cycles after the fall. When ``rst_n`` lasts longer than that, this edge also
lies before the rise, so bit 1 is set by the previous edge at the latest and
the read returns 1.

The chain crosses twice without a common clock, and each crossing adds its
path delay and the setup window of the flop that takes it. A synchronizer's
first flop can miss a change that lands in that window and take it one edge
later, which the edge counts above already allow for. Each window is the
flop's setup time and the constraints' setup uncertainty of 27 ps, and each
delay carries the late derate. Four terms add to the edges:

=========  ==================================================================
Term       What it holds
=========  ==================================================================
hop 1      ``rst_n`` from the unit's pin to the first flop of the engine's
           ``u_reset_main`` synchronizer, and that flop's setup window
clk skew   latest ``clk`` arrival at ``weights_valid`` less the earliest at
           that first flop, since edge 4 is counted on the first flop's edges
hop 2      ``weights_valid`` from its clock pin to the first flop of
           ``u_sync_loaded``, and that flop's setup window
ring skew  latest ``ring_clk`` arrival at the engine's ring registers less
           the earliest at that first flop, since the read is taken on the
           node's own edges
=========  ==================================================================

The constraints bound each hop by one ``clk`` period only, so the two together
could take twice the margin of the 1.125 GHz grade. ``make signoff`` therefore
measures the four terms in the flat top at SS, in every engine instance and at both
grades, on the layouts of releases 3.0.1 and 3.1, and fails when their sum
exceeds the margin that the grade's minimum leaves (reset hops report). The
worst instance is the far engine ``u_engine3`` (run records checks-31 and
signoff-31, SS):

=========  ================  ==============
Term       Release 3.0.1     Release 3.1
=========  ================  ==============
hop 1      452.7 ps          452.7 ps
clk skew   60.3 ps           60.3 ps
hop 2      133.8 ps          143.4 ps
ring skew  34.7 ps           34.7 ps
Sum        681.5 ps          691.1 ps
=========  ================  ==============

At 1.125 GHz the shortest ``rst_n`` lasts 32 cycles, 28.44 ns against
27.56 ns of edges, a margin of 886.4 ps, which leaves 195.3 ps after the
terms of release 3.1. At 1.25 GHz 32 cycles last only 25.6 ns against
27.2 ns, and a read whose ring edge falls between the two returns 0 from an
even toggle. That grade therefore needs 36 cycles (28.8 ns), a margin of
1.6 ns, which leaves 908.9 ps after the terms. 35 cycles would leave a margin
of 0.8 ns, less than that of the 1.125 GHz grade.

The bound of 4 ``clk`` and 3 ``ring_clk`` cycles does not depend on the length
of ``rst_n``, and a longer reset only widens the margin. After ``rst_n`` rises,
the ``clk`` side takes the request in flight on edge 4 of the release, and bit
1 falls as the Interface document gives it (section Update pending).

For ``ring_rst_n`` the weight handshake sets the length. The request returns to
0 on the first edge of ``core_reset``, and the ``clk`` side can take this as a
toggle. It sees the toggle within three ``clk`` cycles and returns it one cycle
later, 3.56 ns in all at 1.125 GHz and 3.2 ns at 1.25 GHz, which is less than
one ``ring_clk`` period. The acknowledge then needs two ``ring_clk`` cycles
through the synchronizer. Three cycles of ``core_reset`` therefore let the
acknowledge settle before the ring domain runs, which needs L - 1 >= 3, so
L >= 4. The wait of three cycles before the held word changes adds margin. The
job gate of release 3.1 needs no more length, since the ring domain's reset
lasts at least three ``ring_clk`` cycles, far longer than the two ``clk``
cycles of its synchronizer.

Test mode and scan
------------------

In shift (``scan_en`` at 1) every clock gate is open, so every flop is
clocked. Inferred gates take ``scan_en`` as their test enable and the wrapper
takes ``scan_en`` or ``test_mode`` (section Clock gating). In the capture
cycles of test mode the wrapper's gates are open and the inferred gates follow
their enables, as the RTL does. ``test_mode`` also bypasses the reset
synchronizers (section Resets).

Full scan uses SDFH flops, which replace the plain flops after the floorplan
and are stitched in placement order after a first global placement. Each chain
stays in one clock domain and holds at most about 1,600 flops. In the engine
the chains are stitched again once the clock tree is built. Each chain keeps
its flops and its length but takes them gate by gate and, under each gate,
leaf by leaf, so that a shift hop seldom crosses between the trees of two
gates, where it would need hold buffers (section Hold repair in the engine).
In eng-15 the order by leaf alone cut the hops between clock leaves from 7,429
to 799. From release 2.0 the order by gate first leaves 566 hops between two
gates' trees (eng-18). Every spare flop is on a chain of its own clock
(section Spare cells). The final chain map is
``scan_chains_final.txt``, which the scan shift check of the final netlist and
the top read.

================  ============  =======================================
Chains            Clock         Content
================  ============  =======================================
engine 0 to 6     ``clk``       engine logic
engine 7          ``ring_clk``  ring node and ring reset controller
top 8e to 8e+7    as engine     chains 0 to 7 of engine e
top 32 to 34      ``clk``       spine logic
top 35            ``ring_clk``  spine ring logic
================  ============  =======================================

The scan ports are in the abstracts of both levels, which the chip keeps, so
the number of chains is fixed, and flops added for timing can only lengthen
the chains. The bound of about 1,600 flops leaves room for one pipeline cut
through both filters and the SATD at ``COLS`` = 4, which was estimated at
about 950 flops, or about 136 on each of the seven ``clk`` chains of 1,401
flops (Design review document, D2). At the bound each engine can carry 11,200
``clk`` flops and the spine 4,800, and at 100 MHz a full chain loads in 16 us.
Release 3.0 added no stage. Its longest ``clk`` chain holds 1,402 flops and
the engine's ``ring_clk`` chain 113 (eng-21). The stitching and the floorplan
check of the flow still stop a chain at 1,500 flops. The shift mode is timed
at 10 ns and simulated through every chain.

The top's shift hold repair moves the minimum delays of the scan ports by a
guard band of 15 ps (the minimum delays of scan inputs and outputs to -15 ps). Flat timing
counts the top's port budgets from an engine register, while the flow counts
them from a spine register, and a ring scan input that met hold in the flow
read -0.6 ps in flat timing before the guard band.

Floorplan
---------

Engine
~~~~~~

The engine outline is a tall rectangle of about 136 um by 190 um, sized for
54% utilization at first synthesis and fixed at RTL freeze.

============================  ===============================================
Quantity                      Derivation
============================  ===============================================
Macro area                    6 x 33.25 x 46.8 + 8.36 x 28 = 9,570 um2
Cell area                     26,000 cells x 0.17 um2 = about 4,400 um2
                              (one cell in five a flop of about 0.3 um2, the
                              rest about 0.14 um2), an estimate
Outline area at 54%           (9,570 + 4,400) / 0.54 = 25,870 um2
Outline at 1:1.4              width sqrt(25,870 / 1.4) = 136 um, height 190 um
Macro columns                 2 x 33.25 + 25 = 91.5 um wide,
                              3 x 46.8 = 140.4 um tall
Logic band                    136 - 91.5 = 44.5 um wide
Spine-edge pins               443 pins against 190 / 0.048 = 3,958 M4 tracks
============================  ===============================================

All signal and ring pins are on the spine-facing edge, which is east in R0.
The clock pin is at the middle of that edge, so a vertical flip keeps it in
place. The macro pins of both SRAM types lie on their west edge in R0. The
even banks form a column at the outer edge and are mirrored so that their pins
face east. The odd banks form a second column with their pins facing west, each
opposite its even bank. The three aligners sit in the 25 um channel between
the two pin edges, next to their two banks. Filters, SATD, cost, sequencer and
the source SRAM fill the band between the second column and the spine edge,
and the boundary registers line the spine edge.

The netlist at ``COLS`` = 4 held about 48,600 cells rather than 26,000, so the
same rule gave a larger outline. At RTL freeze (eng-10) 16,650 um2 of cells and
SRAMs at 54% gave a die of 152.064 x 211.416 um (32,149 um2), still at 1:1.4.
That outline is now fixed, with a core of 149.526 x 209.250 um. The macro
columns are unchanged and the logic band is about 56 um wide.

A later netlist keeps the outline, and only its utilization moves. The
floorplan reports the cell and SRAM area of the netlist as a share of the fixed
core, and it stops with an error above 60%, because the taps, the clock tree
and timing repair then leave too little room. The netlist of eng-15 fills
52.6% (16,460.7 um2). The sign-off limits bound the die area of each level by
its fixed outline.

Top
~~~

The top outline is about 316 um wide and 392 um tall. Two engines and the
40 um spine give 136 + 40 + 136 = 312 um, and two engines and a 10 um channel
give 190 + 10 + 190 = 390 um. The rest is edge clearance. With the engine of
152.064 x 211.416 um the same construction gives a die of 348.246 x 435.240 um
(151,571 um2, run unit-07), with a channel of 9.96 um. This outline was fixed
at RTL freeze together with the engine's.

========  ===========  ===========
Engine    Position     Orientation
========  ===========  ===========
E0        lower left   R0
E1        upper left   MX
E2        lower right  MY
E3        upper right  R180
========  ===========  ===========

The spine runs up the middle between the pairs. The plain channel between the
two engines of a pair is at most 10 um. The flip of E1 and E3 reverses the
order of their pins along the spine edge, and the engine-facing spine registers
are placed next to the pins of their engine. The ``clk`` port is at the lower-left
corner. Fill, job, ring, reset and test ports, with ``ring_clk``, enter on the
bottom edge under the spine, and the result ports leave on the top edge over
it.

The bottom edge takes 434 pins. Under the 40 um spine, M5 has 833 tracks and
M7 has 625. At one pin on every second track, M5 gives 416 places, which is
short, so M7 takes the rest. The 66 result pins fit on M5.

The pin placer set these places once, from the netlist of release 1.0. From
release 2.0 the floorplan takes every signal pin, with its layer and shape,
from the top's abstract of release 1.1, which stands in the project as a
generated view. The placer's result follows the netlist, and the netlist of
release 2.0 differs in the ``ID`` constant, so it moved 430 of 501 pins.
The rebuilt check of the sign-off compares the abstract of each level with
release 1.1's.

Spare cells
-----------

Groups of spare cells let a later change be made in the metal layers alone.
Each group holds the cells below, all LVT. The combinational inputs are tied
to the group's own TIELO cell and their outputs are open. The flop hangs on the
group's own clock gate, whose enable is tied high by the group's TIEHI cell and
whose test enable is ``scan_en``. The flop is therefore clocked in reset and
in functional mode, balanced by the tree like any gated register, and a change
can still gate it by moving the enable off its tie. Its D input is tied low,
and it sits on a ``clk`` scan chain, so shift tests it and a change can use it
without touching the base layers.

==============================  =====  ================================
Cell                            Count  Use
==============================  =====  ================================
NAND2x1, NOR2x1, INVx1          2      general logic
AOI22x1, OAI22x1, XOR2x1        1      wider functions, inversion with
                                       an input tied
BUFx2                           1      buffering, delay
ICGx4                           1      the flop's clock gate
SDFHx1                          1      state bit on a ``clk`` chain
TIELOx1, TIEHIx1                1      the group's ties
SDFHx1 on ``ring_clk``          1      one group at each level only
==============================  =====  ================================

The group nearest the centre of the level's ``ring_clk`` registers (the
engine's ring node, the spine's ring logic) also holds a flop on ``ring_clk``,
on the ``ring_clk`` chain, so that a ring-readable status bit needs no
crossing of its own.

Groups are created after the first global placement and before the scan
chains are stitched and the tree is built. Their combinational cells and ties
are dont_touch, so repair neither sizes nor removes them. The clock gate and
the flop are left to the tree builder and the clock trim. The instances are
named ``spare_NN_role``, by which ``scripts/spare_report.tcl`` lists them.

Grid
~~~~

The placement script reads the standard-cell area from the rows and the
keep-outs from the macros and pins. The core is cut into rows of groups at
about 25 um. On each such row, every run of placement rows between two macros
gets as many groups as it takes 25 um pitches, at the centres of equal parts,
and a place closer than 3 um to a macro or 6 um to a pin edge is dropped.
Spots of the standard-cell area that the grid leaves further than 26 um (wire
distance, x plus y) from a group then get a group of their own, worst spot
first. The limit for a register is 30 um to the centre of the nearest complete
group, so legalization and the spread of a group's cells have 4 um.

=======  ======================================================  ======
Level    Grid                                                    Groups
=======  ======================================================  ======
engine   9 rows of 23.25 um; 1 group in the aligner channel      42
         (21 um), 3 in the logic band beside the banks, 2
         beside the source SRAM, 6 across each gap between bank
         rows, and 4 to fill the gaps' corners
spine    18 rows of 24.06 um; the 35.9 um spine rows get 2       36
         groups each, 8.98 um either side of the centre line
=======  ======================================================  ======

A single column of spine groups would leave the engine-facing registers at the
spine's edges about 34 um away in wire distance, so the spine has two.

The engine's groups add 589 cells (14 a group and the ring flop), 0.6% of its
cell area, and the spine's 505. The run records and tables count them apart
from the function's cells. ``make spare-report-engine`` and
``make spare-report-unit`` list every group with its cells and places, and
fail if a group is incomplete or a register lies more than 30 um from a
complete group. ``make spare-report-removed`` removes the group whose loss
leaves a register farthest away and must see the report fail.

Release 2.1 from the spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 changes two registers of release 2.0 in metal alone (Interface
document, section Register ring). Both changes add a term to the next state of
one bit of a ring hop's output word, because both read 0 in release 2.0 where
release 2.1 reads the new value.

=========  ===================================  ==============================
Level      Register bit                         Added term (ring side)
=========  ===================================  ==============================
engine     ``u_ring_node.u_hop.ring_out[1]``    read of register 3 and
                                                (``send_pending`` or
                                                ``request`` differing from
                                                ``acknowledge_synced``)
spine      ``u_ring.u_hop.ring_out[0]``         read of register 0
=========  ===================================  ==============================

A read is ``data_next``, ``selected`` and not ``write_command``, with the
register number in ``address``. The term is also cleared by the ring side's
core reset (``u_reset_ring.request_d1``), because the hop's output word is
cleared in reset. Every input is a register output, found by its RTL name, and
the scan flops give it inverted (QN). The term is ORed onto the net that feeds
the register's D input in release 2.0, so the rest of the word is untouched.
``flow/eco/cone_engine.sv`` and ``flow/eco/cone_unit.sv`` write each change
over those nets.

Synthesis maps each cone onto the spare cell types alone (NAND2, NOR2, INV,
AOI22, OAI22, XOR2 and BUF). The ECO stage then takes the gates from the gate
that drives the register back to the inputs. Each gate goes to the nearest
complete group that still has a free cell of its type, counting the cells
already taken. Its distance is measured from the group's centre to the mean of
the places that its nets join (registers, the old D driver and the spare cells
already chosen), and it must be at most 30 um. A group holds two NAND2 and two
NOR2, so the engine's six NAND2 need three groups and spread the cone over
four.

========  =====================================  =======  =====================
Level     Cells                                  Groups   Farthest from its
                                                          logic
========  =====================================  =======  =====================
engine    6 NAND2, 4 NOR2, 3 INV, 1 XOR2 (14)    4        27.5 um (spare_29)
spine     4 NAND2, 4 NOR2, 1 INV (9)             2        19.5 um (spare_09)
========  =====================================  =======  =====================

The masks from M5 up are held. The router moves neighbours and clock trunks
on a routed database, and it cannot lower its top layer there, so the changed
nets are routed in a session of their own from the patched DEF. In that
session every other net is special, its wiring fixed as special wires, and
only the changed nets are routed, on M2 to M4. A net that only gains an input
(a register output that feeds the cone) keeps its wiring as fixed shapes of
its own, and only its driver and new inputs stay connected there, so the
router adds a branch from the driver. Its other pins are cut off for that
session alone, and the router marks them against the fixed wiring that
reaches them. Those markers are accepted only where each of their sources is
such a net or one of its cut pins. The rest of the changed nets (the old and
new D net, the cone's own nets and the low ties of the groups used) are routed
anew. ``flow/eco/splice.py`` then puts the session's wiring into the patched
DEF, checks that it lies on M1 to M4 and their vias, and counts the rerouted
nets. The engine reroutes 30 nets (11 branches), the spine 20 (8 branches).

Clocking
--------

Top
~~~

The top's ``clk`` tree has two parts that meet only at the ``clk`` port in the
lower-left corner. The tree builder builds the spine's tree, with the branches
behind the spine's clock gates, from the port while the engines' clock pins
are off the net. It buffers the nets behind clock gates only when it builds a
clock from its root, and not when it is given a list of nets, which is why the
spine's tree is built this way. The engines' clock pins are then connected
again and get a hand-placed trunk from the same port. The trunk climbs the
spine from its foot to the point between the four engine clock pins, where one
buffer feeds a branch up and another a branch down, each ending between the
clock pins of two engines.

The spine's trees are built from the engines' SLVT clock buffers, so that
they speed up from SS to FF as the engines' trees do. The engines' sinks lie
behind their clock pins by the latency that the engine's timing view gives
(its max_clock_tree_path, the latest sink), so the spine is balanced against
the late end of the engines' trees, at SS. While the engines' sinks are later,
the spine's tree first moves up the engines' trunk, one trunk buffer at a time
from the foot, as long as that brings the gap nearer to zero. The trunk's
delay is mostly wire, which scales from SS to FF as the engines' path does.
Delay buffers are then added ahead of the spine's root, or ahead of both
branches alike where the spine is later, each legalized before the gap is read
again, until the gap is within 20 ps. In unit-23 the spine hangs two trunk
buffers up, behind one delay buffer, 15.9 ps ahead of the engines by the
placed estimate. ``ring_clk`` is built from its own port
on the bottom edge, with the engines' ``ring_clk`` pins as sinks, and is
balanced in the same way against the latency of the engines' ``ring_clk``
views.

Engine
~~~~~~

Inside the engine the tree builder builds the ``clk`` and ``ring_clk`` trees
from the clock pins through the clock gates, after the sibling gates have been
regrouped by place (section Clock gating). The SRAM clock pins hang on the
register tree. Each has a buffer of its own, level with the pin and on the
nearest power strap outside the macro halos, so that its current enters the
grid at a via stack.

After routing, the ECO stage trims the spread of ``clk`` arrivals at SS. A
clock gate that drives its registers directly counts as a leaf. The latest of
these gates, and the gate above a late leaf buffer, are first made faster (LVT
to SLVT), since the leaf buffers are SLVT already. Then every leaf buffer or gate
whose earliest sink arrives more than 22 ps ahead of the latest sink is made
slower, buffers from SLVT to LVT and gates from LVT to RVT. Each swap keeps the
size and footprint of the cell, so no wire changes.

Insertion and skew
~~~~~~~~~~~~~~~~~~

Insertion delay from ``clk`` to any flop or SRAM is at most 595 ps with the 5%
derate applied.

================================  ======  ===================================
Part                              Budget  Measured at SS, derated
================================  ======  ===================================
Top, port to engine clock pins    300 ps  258.3 ps (unit-23)
Engine, clock pin to sinks        250 ps  217.5 ps, 207.1 ps nominal (eng-21)
Reserve                           45 ps
Total                             595 ps  478.1 ps (unit-23)
================================  ======  ===================================

Insertion does not depend on the speed grade.

The spine's sinks are balanced against the engines' sinks, so they arrive
with them and not at the end of the top's part.

Skew is the spread of clock arrival over all flop and SRAM clock pins of both
levels at each corner, and it must stay within 100 ps with the derate applied
to the paths that are not common.

With the port as the only common point, the derate takes 5% of both whole
paths, about 0.1 times the insertion, so it is budgeted at 60 ps and the
nominal parts at 40 ps. From release 3.0 the spine's tree hangs on the
engines' trunk, which every sink then shares up to its second buffer, so the
derate covers less than the whole paths. The balance is made at SS, and the
spine's SLVT trees and the trunk keep it level with the engines at FF.

=========================================  ========  ==================  ==================
Part                                       Budget    SS (unit-23)        FF (unit-23)
=========================================  ========  ==================  ==================
Inside one engine                          25 ps     24.1 ps (eng-21)    17.6 ps (eng-21)
Between the engine clock pins              5 ps      1.0 ps              1.0 ps
Between spine sinks and engine sinks       10 ps
Nominal spread, both levels                40 ps     31.9 ps             25.5 ps
Derate on the paths that are not common    60 ps     44.0 ps             26.9 ps
Total                                      100 ps    75.9 ps             52.4 ps
=========================================  ========  ==================  ==================

Release 2.0 (unit-14), with the port as the only common point and an LVT
spine tree, measured 24.5 and 85.0 ps at SS and 42.7 and 76.7 ps at FF.

``scripts/clock_skew_levels.tcl`` measures both levels together on the routed
top with extracted parasitics.

=======================  ========  ========  =======
Figure (unit-23)         SS        FF        Limit
=======================  ========  ========  =======
Insertion, late          478.1 ps  309.4 ps  595 ps
Skew, nominal            31.9 ps   25.5 ps
Skew, derated            75.9 ps   52.4 ps   100 ps
=======================  ========  ========  =======

The output of the trunk's second buffer (``clk_trunk_14170``) is the last point
that every sink shares, 140.1 ps late and 123.7 ps early at SS, so the derate
applies to the paths below it. At SS it widens the spread from 31.9 ps to
75.9 ps (unit-23). unit-10, whose own trunk ran from the corner to the spine
centre and was common to every sink, measured 560.4 ps of insertion and 26.5 ps
nominal and 65.2 ps derated skew at SS.

Hold repair in the engine
~~~~~~~~~~~~~~~~~~~~~~~~~

Registers behind different clock gates share their clock path only down to
the point where the gates' trees part. Where data passes between them, the
derate on the unshared part counts against hold, and hold is repaired with
buffers. ``flow/engine/hold_report.tcl`` (``make hold-report-engine``, and
``make hold-report-unit`` for the top) classes the hold buffers of a final
layout at FF. Each buffer is counted once, in the first of the classes scan,
ports and functional that it serves. For every buffered pair of registers the
report also gives the clock relation of the two ends, whether logic lies
between them, the timer's hold slack and the need, which is the buffers'
delay less that slack.

==========================  ========  ========  ========
Hold buffers                eng-13    eng-15    eng-18
==========================  ========  ========  ========
Scan                        2,813     451       64
Ports                       1,186     1,290     1,006
Functional                  475       1,506     355
Total                       4,474     3,247     1,425
Engine cells after layout   56,090    51,491    50,330
==========================  ========  ========  ========

In eng-15 the functional buffers sat on transfers without logic: the SATD
store rows' ``head <= tail`` (504 buffers, 435 pairs), the vertical filter's
delay lines (416) and the job beat into the source SRAM (173). The scan
buffers sat on hops between two gates' trees (428 of 451). Three causes were
found, and release 2.0 removes each at its source.

* The sibling gates of a delay line were not found. Placement buffers the
  wide enable and scan enable nets, so siblings compared by net name fell into
  different families, and 349 of the 416 delay-line buffers sat between gates
  that the regrouping held unrelated. Siblings are now found by the source of
  their clock, enable and test enable, traced through buffers and inverter
  pairs (section Regrouping of sibling gates).
* The regrouping split a delay line's stages by place. Registers joined by a
  transfer without logic now move as one unit, so both ends hang on one gate
  (eng-18: 1,712 transfers).
* Hold repair padded ends that already met its margin. By default it spends
  free room on such ends, and in eng-15 all but 59 functional pairs and 18
  scan hops met hold without their buffers in the final timing. Repair now
  pads only the ends that miss the margin of 5 ps.

The store rows' head and tail sit behind two wrapper gates with different
enables, so they cannot share a gate. Placing the two gates side by side and
hanging both on one clock net (eng-17) raised the buffers from 2,601 to 2,948,
because each gate's own subtree is about three levels deep and leaves some
160 ps of unshared clock path. That step was dropped. With the padding gone,
49 buffers remain on these rows.

The port buffers follow the minimum input delay of 0 against the mean clock
arrival, which the budgets keep. The delay counts from the early, derated
arrival of the reference, while each port register is checked at its late
arrival, so the derate on the whole insertion, the uncertainty and the flop's
hold time form a window of about 33 ps that the port path must fill. The port
registers are clocked within 4 ps of the mean (eng-18: ``fill_data`` -1.1 to
+2.2 ps, ``job_data`` -3.8 to +0.6 ps), so no register lies late enough for
its own arrival to lift the need, and the 808 ``fill_data`` and 187
``job_data`` buffers stay (mean need 22 and 20 ps on 251 and 64 registers).

At the top, the hold buffers of unit-14 are 147 scan, 699 port and 481
functional (2,958 in all in release 1.1, 1,327 now). The functional ones sit on
transfers between the spine and the engines' ports: 229 on logic-free paths
from the fill and job registers and 244 on the results into the arbiter. Their
unshared clock path runs through the spine's tree and the engine's whole tree
(about 410 ps), since the two trees share only the ``clk`` port (section
Insertion and skew). No hold buffer at the top sits between sibling gates'
trees.

Clock gating
------------

Every group of four or more registers that keeps its value in some cycle is
behind a clock gate. Datapath pipeline stages load only under their stage
valid, so they are gated as well. This covers the filters, SATD stages s1 to
s4, cost stages c1, c2 and c4, the sequencer's fill stage and the engine's port
registers, which load under ``fill_valid`` and ``job_valid``. The Gray
counters load only when the count changes. Gating changes no port behaviour
and no latency.

Gates come from two sources:

* Synthesis infers a gate (ICGx4_ASAP7_75t_L) from each load enable of four
  bits or more and puts at most 32 registers behind one gate. The cell and both
  limits are settings of each level.
* The RTL instantiates the gate wrapper ``fme_clock_gate`` (ICGx2_ASAP7_75t_R)
  for the source block copy and the store rows of the SATD unit in the engine,
  and for the four result skid registers, the result output register and the
  fill credit state of the spine (oldest row and its generation, newest row
  ahead, initial credits). The result output register and the fill credit
  state load under enables that carry ``port_reset``, which shares the timing
  exception of ``rst_n``, and synthesis leaves such an enable ungated. The
  skid registers load under the engines' ``res_valid``, which synthesis
  reported as late or untimed and left ungated too.

The wrapper ORs ``core_reset`` into its enable. An inferred gate opens
whenever its registers load, and a synchronous reset is one of those loads, so
every reset register sees the clock during reset whichever gate it is behind.

Test enable
~~~~~~~~~~~

=============  ============================  ============  ==========================
Gate           Test enable (SE)              Shift         Capture in test mode
=============  ============================  ============  ==========================
inferred       ``scan_en``                   open          follows its enable
wrapper        ``scan_en`` or ``test_mode``  open          open
=============  ============================  ============  ==========================

Synthesis ties the SE pin of an inferred gate low, and the scan stage connects
it to ``scan_en``. An inferred gate must not take ``test_mode``. It has no
counterpart in the RTL, and under ``test_mode`` it would load registers that the
RTL holds. The final engine netlist of eng-14, whose inferred gates took
``scan_en`` or ``test_mode``, failed the engine bench's run test=held in the
sign-off's gate-level simulation, because that run takes a reset in test mode.
The wrapper keeps ``scan_en`` or ``test_mode``, as the RTL models it.

Regrouping of sibling gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis splits a wide enable among sibling gates by bit order. Siblings
have the same enable, test enable, clock and cell, so neighbouring registers,
such as the stages of a delay line, can hang on different siblings and lose the
clock path that they would share. Before the tree is built, the registers of
each sibling group are shared out again by place, in compact clusters of the
siblings' sizes, and each gate moves to the centre of its cluster.
Registers joined by a transfer without logic, through buffers and inverters
only, form one unit that goes to a single cluster. Siblings are found by the
source of each of the three pins, traced through buffers and inverter pairs,
because placement has buffered the wide enable nets by then. eng-15, which
compared net names, regrouped 56 groups and moved 2,711 clock pins. eng-18
regrouped 26 larger groups and moved 4,528 pins.

Gated share
~~~~~~~~~~~

``scripts/clock_gates.py`` follows the clock of every flop of a final netlist
through the tree to a gate, and counts a hardened block from its own netlist.
Spare flops (section Spare cells) are counted apart. The share of the
functional flops is given first, and the judged share counts every spare flop
as ungated, although each hangs on a gate of its own. ``make signoff`` fails
when the engine, or the unit with its four engines, has less than 90% of its
flops behind a gate by the judged share.

=====================  =======  ================================  =================  =======  ==============
Level                  Run      Gates                             Gated flops        Share    With spares
                                                                                              as ungated
=====================  =======  ================================  =================  =======  ==============
engine                 eng-18   334 (295 inferred, 39 wrapper),   9,737 of 9,878     98.6%    98.1% (9,921)
                                42 spare
spine                  unit-14  82 (74 inferred, 8 wrapper),      2,247 of 2,512     89.5%    88.2% (2,549)
                                36 spare
unit with its engines  unit-14  82 and 4 x 334                    41,195 of 42,024   98.0%    97.5% (42,233)
engine                 eng-15   334 (295 inferred, 39 wrapper)    9,737 of 9,878     98.6%    no spares
spine                  unit-11  82 (74 inferred, 8 wrapper)       2,247 of 2,512     89.5%    no spares
=====================  =======  ================================  =================  =======  ==============

The spine's own share is under 90% because 187 of its 265 ungated flops are
synchronizers and ring path registers on ``ring_clk``, which take a new value on
every edge.

Ungated registers
~~~~~~~~~~~~~~~~~

The engine keeps 141 flops ungated (eng-15).
``python3 scripts/clock_gates.py fme_engine build/fme_engine/6_final.v --depth 2``
lists them exactly.

.. list-table::
   :header-rows: 1
   :widths: 56 10 34

   * - Group
     - Flops
     - Reason
   * - ring hop, ``ring_out`` and hop data (``u_ring_node.u_hop``)
     - 17
     - on ``ring_clk``, takes a word every edge
   * - synchronizers (``fme_sync``) of the job count Gray code, the weight
       handshake and the resets
     - 42
     - take a new value every edge
   * - reset controllers, ``request_d1`` and ``request_d2``
     - 3
     - take a new value every edge
   * - single-bit stage and port valids with reset, such as ``valid_y``,
       ``s1_valid`` to ``s4_valid``, ``cand_valid`` and ``res_valid``, and the
       cost unit's c5 bits
     - 33
     - one bit, loaded every cycle
   * - walker queue counts, pointers and flags
     - 24
     - groups of fewer than four bits
   * - sequencer state (``phase``, ``slot_half_best``, ``holdoff``,
       ``rows_ok``, ``run_state``)
     - 18
     - groups of fewer than four bits
   * - ring node ``request``, ``send_pending``, ``request_seen`` and
       ``weights_valid``
     - 4
     - single bits

The spine keeps 265 flops ungated (unit-11).
``python3 scripts/clock_gates.py fme_unit build/fme_unit/6_final.v --depth 2``
lists them exactly.

====================  =====  ===============================================================
Unit                  Flops  Registers and reason
====================  =====  ===============================================================
``u_ring``            187    ring path registers (``ring_in_registered``, ``ring_out``, hop)
                             and the Gray, status and reset synchronizers, all on
                             ``ring_clk`` and taking a new value every edge
``u_dispatch``        44     status flags (``busy``, ``holding``) recomputed every cycle, and
                             single valid and ready bits
``u_result_arbiter``  15     skid valid bits, ready bits, finished flags, ``last_served``
``u_fill``            11     valid, started, credit and link bits
reset controllers     8      synchronizers and ``request_d1``, ``request_d2``
====================  =====  ===============================================================

Power
~~~~~

Power is the sign-off's figure at TT on the sustained workload (engine bench
run test=workload, unit bench run test=throughput). The runs below were
judged at 1.125 GHz.

=============================  ==================  =========================================
Figure                         Before              After
=============================  ==================  =========================================
Engine, total                  73.51 mW (eng-13)   70.36 mW (eng-15)
Engine, clock network          5.05 mW (eng-13)    6.68 mW (eng-15)
Engine, sequential cells       13.97 mW (eng-13)   10.08 mW (eng-15)
Unit, total                    304.7 mW (unit-10)  284.14 mW (unit-11)
Top's own clock network        1.76 mW (unit-10)   0.88 mW (unit-11)
=============================  ==================  =========================================

Power and IR drop
-----------------

The engines carry their supply on M6 straps. The top carries power on an M8
and M9 mesh, which drops to the engine straps through via stacks, and its feed
points model the bumps of the chip at a 50 um pitch on M9. The VDD and VSS
bumps form a checkerboard, half a pitch apart in both directions, centred on
the die, so that both rails have the same number of columns and their rows
differ by one at most. On the 348.246 x 435.240 um die that is 63 VDD and 56
VSS bumps. Each bump feeds its M9 strap at three points along its 16 um pad.
Static drop is at most 3% per rail, shared as 2.0% at the top and 1.0% in the
engine, because the drops of the two levels add.

The mesh is sized for the 1.25 GHz grade, whose power is about 11% above that
of the 1.125 GHz grade (314.6 against 284.1 mW for the unit, unit-18). M7 has
straps of 0.544 um every 5.4 um per rail, over the engines' M6 straps, and M9
has 2 um straps under the bump columns, which stand in the top's abstract.
With the M8 straps of release 2.0, 2 um wide every 6.25 um per rail, the top's
drop at 1.25 GHz was 1.93% on VSS against its share of 2.0% (unit-18). M8 is
held at its 2 um width limit there, and from 1 um of width the spacing table
asks 1.0 um between straps, so 2 um straps cannot come closer than 6 um per
pair (5.76 um left spacing markers). Under 0.5 um of width it asks 0.04 um.
M8 therefore takes straps of 0.48 um every 1.2 um per rail, 0.12 um apart,
and each rail covers 40% of the layer against 32%.

============================  ==================  ==================
Top's worst static drop       M8 2 um / 6.25 um   M8 0.48 um / 1.2 um
============================  ==================  ==================
1.125 GHz                     1.74% VSS           1.52% VSS
1.25 GHz                      1.93% VSS           1.68% VSS
============================  ==================  ==================

Both columns have the engine of eng-21, and each engine draws the power of
its own sign-off at the grade (unit-18 and unit-19).

The SRAM power figures are 3 mW per 64x256 and 1 mW per 64x64 at 1.125 GHz.
They scale with the access rate, so at 1.25 GHz they are 3.333 mW and
1.111 mW. An engine's macros take 6 x 3 + 1 = 19 mW at 1.125 GHz and
6 x 3.333 + 1.111 = 21.1 mW at 1.25 GHz, and those of the unit 76 mW and
84.4 mW. These are estimates. The engine's sign-off limits of each grade hold
the figures of that grade. Cell power comes from the activity of the sustained
workload run of the unit bench at the period of the grade.

Port budgets
------------

Port budgets count from the mean clock arrival at the level's registers,
so insertion delay does not enter them. Registers on port paths are clocked
within 30 ps of that mean. Each top port is driven by BUFx4_ASAP7_75t_R and
loaded with 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 14 15 15

   * - Top ports
     - Clock
     - Input delay
     - Output delay
     - Left inside, 1.125 GHz
     - Left inside, 1.25 GHz
   * - ``fill_valid``, ``fill_data``
     - ``clk``
     - 440 ps
     -
     - 448.8 ps
     - 360.0 ps
   * - ``fill_credit``, ``fill_link_up``
     - ``clk``
     -
     - 440 ps
     - 448.8 ps
     - 360.0 ps
   * - ``job_valid``, ``job_data``
     - ``clk``
     - 360 ps
     -
     - 528.8 ps
     - 440.0 ps
   * - ``job_ready``
     - ``clk``
     -
     - 360 ps
     - 528.8 ps
     - 440.0 ps
   * - ``res_ready``
     - ``clk``
     - 400 ps
     -
     - 488.8 ps
     - 400.0 ps
   * - ``res_valid``, ``res_data``
     - ``clk``
     -
     - 400 ps
     - 488.8 ps
     - 400.0 ps
   * - ``ring_in``
     - ``ring_clk``
     - 3.6 ns
     -
     - 4.4 ns
     - 4.4 ns
   * - ``ring_out``
     - ``ring_clk``
     -
     - 3.6 ns
     - 4.4 ns
     - 4.4 ns
   * - ``scan_en``, ``scan_in``
     - shift, 10 ns
     - 4.0 ns
     -
     - 6.0 ns
     - 6.0 ns
   * - ``scan_out``
     - shift, 10 ns
     -
     - 4.0 ns
     - 6.0 ns
     - 6.0 ns
   * - ``rst_n``, ``ring_rst_n``
     - none
     - one main period, maximum delay
     -
     - 888.8 ps
     - 800.0 ps

Engine budgets count from the mean clock arrival at the engine's registers and
give the share of the period that lies outside the engine. Each engine port is
registered at the boundary, inputs and outputs alike, so one budget set serves
all four instances in all four orientations, and the budget absorbs the spread
of clock arrival between instances. Each grade has a first set, which gives
each side of a link port 50% of the period, and a set rebudgeted once from the
flat timing of both levels (see Flat timing and rebudget below). Section Speed
grades gives the link-port budgets of both grades. The hand-off uses the
rebudgeted set of each grade. Minimum delays are 0 ps in every set.

.. list-table::
   :header-rows: 1
   :widths: 40 16 22 22

   * - Engine ports
     - Clock
     - 1.125 GHz
     - 1.25 GHz
   * - ``fill_valid``, ``fill_data``, ``job_valid``, ``job_data``,
       ``res_ready`` (inputs), ``job_ready``, ``res_valid``, ``res_data``
       (outputs)
     - ``clk``
     - set of the grade (section Speed grades)
     - set of the grade (section Speed grades)
   * - ``ring_in``, ``ring_out``
     - ``ring_clk``
     - 3.6 ns
     - 3.6 ns
   * - ``scan_in``, ``scan_out`` of chains 0 to 6
     - ``clk``
     - 40% of the period, 355.5 ps
     - 40% of the period, 320.0 ps
   * - ``scan_in``, ``scan_out`` of chain 7
     - ``ring_clk``
     - 40% of the period, 3.2 ns
     - 40% of the period, 3.2 ns
   * - ``scan_en``, ``test_mode``
     - ``clk``
     - 0 ps, held by case analysis
     - 0 ps, held by case analysis
   * - ``rst_n``, ``ring_rst_n``
     - none
     - 888.8 ps maximum delay
     - 800.0 ps maximum delay

In shift mode the link ports get 50% and the scan ports 40% of the 10 ns
shift period.

Flat timing and rebudget
~~~~~~~~~~~~~~~~~~~~~~~~

The rebudget reads the flat timing of both levels in func mode at SS. For
each instance and port group the run gives the mean clock arrival at the
instance's registers, the latest data arrival at the group's worst pin less
that mean, and the flat slack there. At an input that arrival is the spine's
share. At an output it is the engine's share e, and the spine's share is
P - 27 - e - slack, where P is the period of the grade and 27 ps is the setup
uncertainty. Each group's new budget is the spine's share plus half of the
flat slack, at the instance that needs the most, rounded up to 5 ps, so each
side keeps half of the slack that the flat run found. The sign-off limits give
each side of an engine port at least half of the period, so that is the floor
of every budget. The table gives the rebudget of the 1.125 GHz grade, from
layout unit-07 with engine eng-10, whose link ports had the first set. Section
Speed grades gives that of the 1.25 GHz grade.

.. list-table::
   :header-rows: 1
   :widths: 16 14 18 18 16 18

   * - Group
     - Instance
     - Spine's share
     - Engine's share
     - Flat slack
     - Budget
   * - ``fill``
     - u_engine1
     - 128.5 ps
     -
     - 535.4 ps
     - 396.2, so 444.4 ps
   * - ``job`` in
     - u_engine0
     - 145.3 ps
     -
     - 576.4 ps
     - 433.5, so 444.4 ps
   * - ``res_ready``
     - u_engine2
     - 146.3 ps
     -
     - 587.0 ps
     - 439.8, so 444.4 ps
   * - ``job_ready``
     - u_engine3
     - 102.5 ps
     - 133.1 ps
     - 626.2 ps
     - 415.6, so 444.4 ps
   * - ``res`` out
     - u_engine1
     - 480.9 ps
     - 138.0 ps
     - 242.9 ps
     - 602.3, so 605 ps

At 1.125 GHz the output budgets follow as 888.8 - 27 - e - slack / 2 (for
``job_ready`` at u_engine3, 888.8 - 27 - 133.1 - 313.1 = 415.6 ps). The result
outputs are the one group whose spine side needed more than half of the period
(480.9 ps at u_engine1, where the result crosses the spine to the arbiter), so
their budget grows from 444.4 to 605 ps. The other groups need less than half
of the period and keep 444.4 ps.

Vt mix and layers
-----------------

============  ==============  =======================  =========================
Level         Signal layers   Power                    SLVT share of cells
============  ==============  =======================  =========================
fme_engine    M1 to M6        M6 straps                at most 25%
fme_unit      M1 to M7        M8 and M9 mesh           at most 25%
============  ==============  =======================  =========================

LVT and RVT cells are unrestricted. SLVT is expected on the window read with
its bank select and on the Hadamard adder trees, which are the likely setup
limiters. The SLVT share and the cell counts are checked by scripts of the
project.
