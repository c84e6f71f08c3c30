Integration
===========

The refinement unit ``fme_unit`` is delivered as one hardened block for each
encode pipe. It holds the spine and four placements of the hardened engine
``fme_engine``, which keeps one layout, one netlist and one constraint set in
all four orientations. The chip places ``fme_unit`` as a whole. The engine
views are delivered as well, for flat timing and for changes inside the
unit.

Release 2.0 is a drop-in replacement for release 1.1. It is a new layout of
both levels, and nothing changes at the pins. The pins, pin order, outlines,
port budgets, clocks, modes and scan ports are those of release 1.1, and the
abstracts of both levels equal release 1.1's byte for byte. The register map
and the ``ID`` value are also those of release 1.1 (Interface document, section
Register ring). The netlists, parasitics, timing views and constraint files are
release 2.0's own and replace those of release 1.1, because the placement,
clock trees and hold repair are new. Release 2.0 added groups of spare cells
to both levels, so that a later change can be made in the metal layers alone
(section Spare cells).

Release 2.1 is a metal stepping of release 2.0. Bit 1 of each engine's
``STATUS`` shows a weight update that is due or in flight, and the spine's
``ID`` reads 0xF3E3 (Interface document, sections Register ring and Update
pending). It was made from the spare cells of release 2.0 on masks M1 to M4
and their vias alone: every cell, the clock trees, the pins and the layers from
M5 up are those of release 2.0, and both abstracts are unchanged. The chip
takes it as a change of the lower metal masks. Its netlists, parasitics,
timing views and GDS are its own (run record eco-21).

Release 3.0 adds a speed grade of 1.25 GHz to the 1.125 GHz of the earlier
releases (section Speed grades). It has the function, register map and ``ID``
of release 2.1 on new layouts of both levels, closed at 1.25 GHz and signed off
at both grades from the same layouts. The pins, pin order, outlines, scan
ports and layers stay, and the sign-off of each level compares its abstract
with the committed one of release 1.1. The netlists, parasitics, timing views,
GDS and constraint files are release 3.0's own. Releases 2.0 and 2.1 are
rebuilt from their own commits.

Release 3.0.1 signs off the layouts of release 3.0 at both grades with the
testbenches corrected to each grade's minimum length of ``rst_n``. Nothing
that the chip receives changes: the hand-off views are release 3.0's (section
Hand-off views), and both grades end in SIGNOFF PASS (run record release-3.0.1).

Release 3.1 is a metal stepping of release 3.0 that closes the fault of both
resets together (design review E3). After a reset of either domain an engine
starts no job until the first weight word sent after that reset has reached
its shadow, and the spine's ``ID`` reads 0xF3E7 (Interface document, sections
Register ring and Resets). It was made from the spare cells of release 3.0 on
masks M1 to M4 and their vias alone: every cell, the clock trees, the pins and
the layers from M5 up are those of release 3.0, and both abstracts are
unchanged (run record eco-31). The chip takes it as a change of the lower
metal masks, at both grades, with the same constraints, reset minimums and
budgets.

Each figure below names the run that gave it. eng-21 is the engine layout of
release 3.0 and unit-23 the top built around it, both closed at 1.25 GHz.
Figures marked release 3.0 sign-off come from the sign-off command on those
layouts in the release run. unit-18 and unit-19 are earlier tops of release 3.0
around eng-21. eng-18 and unit-14 are the layouts of release 2.0, closed at
1.125 GHz, and their figures stand only where release 3.0 has none of its own.
Figures marked hand-off come from ``make handoff`` on release 2.0. The
release run of 3.0.1 (run record release-3.0.1) gave the same figures as release
3.0's, but for the power at 1.25 GHz in its fourth significant digit.

Speed grades
------------

The unit runs at one of two speed grades, 1.125 GHz (888.8 ps) or 1.25 GHz
(800.0 ps), at SS, 0.63 V and 100 C. The layouts, abstracts, GDS, netlists,
parasitics and Liberty views of both levels are the same for both grades. The
layouts of release 3.0 are closed at 1.25 GHz, and the sign-off judges the
same layouts at both grades. A chip selects its grade in the constraints, in
its reset generator and in its clock generator.

=================================================  ======================  ======================
Item                                               1.125 GHz               1.25 GHz
=================================================  ======================  ======================
``GRADE``                                          1125                    1250
``clk`` period in func mode                        888.8 ps                800.0 ps
Bound on crossings, ``rst_n`` and ``ring_rst_n``   888.8 ps                800.0 ps
Minimum ``rst_n``                                  32 cycles (28.44 ns)    36 cycles (28.8 ns)
Engine link-port budgets                           rebudgeted set of       rebudgeted set of
                                                   1.125 GHz               1.25 GHz
Sign-off configurations                            ``fme_engine``,         ``fme_engine_1250``,
                                                   ``fme_unit``            ``fme_unit_1250``
=================================================  ======================  ======================

The bound of one period also applies to the top's scan ports in func mode.
``ring_clk`` (8 ns), the shift mode (10 ns on both clocks), the uncertainty,
the OCV derate and the top's port budgets in ps are the same at both grades.

Selecting the grade
~~~~~~~~~~~~~~~~~~~

Both constraint files, ``constraints/fme_engine.sdc`` for each engine and
``constraints/fme_unit.sdc`` for the top, read the grade from ``GRADE``. That
is the Tcl global ``::GRADE``, set before the file is read, or else the
environment variable of that name. It takes 1125 or 1250, is 1125 when it is
not set, and any other value stops the file with an error. Both files must be
read with the same grade, because both levels run on the one ``clk``.

The engine's file also reads ``BUDGET_SET``, ``first`` or ``rebudgeted``, in
the same two ways. Without it the file takes the rebudgeted set of the grade,
which is the set that the layouts are closed against at 1.25 GHz and signed
off against at 1.125 GHz. The first set of each grade gives each side of a
link port half of the period and is kept as the record of the rebudget. The
Specification document, section Speed grades, gives the sets of both grades
and the derivation of the 1.25 GHz set.

Resets and clocks
~~~~~~~~~~~~~~~~~

``rst_n`` must stay low for 32 ``clk`` cycles at 1.125 GHz and for 36 at
1.25 GHz (section Resets). At 1.25 GHz 32 cycles last 25.6 ns, shorter than
the 27.2 ns that ``STATUS`` bit 1 can take to show an update pending after the
reset, counted in clock edges (Specification document, section Minimum
lengths). The minimum is the length at the unit's ``rst_n`` pin; the wire and
synchronizer delays inside the unit are counted against its margin there. A reset generator
that holds ``rst_n`` for 36 cycles of the running ``clk`` meets the minimum of
both grades. ``ring_rst_n`` keeps its minimum of 4 ``ring_clk`` cycles.

Where the reset generator drops both resets together, the first jobs can use
the weights from before the reset if ``ring_rst_n`` stays low much longer
than ``rst_n``: with ``rst_n`` at its minimum, from 11 ring cycles at 1.25 GHz
and 12 at 1.125 GHz (Interface document, section Both resets together; an
open fault of releases 3.0 and 3.0.1, design review E3). With those releases
a reset generator that holds ``rst_n`` low for at least 32 ns and one ``clk``
cycle whenever both fall together (41 cycles at 1.25 GHz, 38 at 1.125 GHz), or
that releases ``ring_rst_n`` within 8 ring cycles, avoids it; so does software
that writes ``WEIGHT_CR`` after the reset and waits for bit 1 of every
engine's ``STATUS`` to read 0 before the first job. Release 3.1 needs none of
these (``ID`` 0xF3E7). In release 3.1 ``ring_rst_n`` alone holds back new jobs
until the reset weights have landed, 51 ``clk`` cycles at 1.25 GHz and 46 to
47 at 1.125 GHz with ``ring_rst_n`` at its minimum (run record reset-31).

The clock generator gives ``clk`` at the period of the grade. Its jitter must
fit in the 27 ps setup and 8 ps hold uncertainty at both grades (section
Clock).

Sign-off and hand-off
~~~~~~~~~~~~~~~~~~~~~

``make signoff`` builds each level once, with ``GRADE`` at 1250, and runs the
sign-off of both grades on it. The configurations of the 1.25 GHz grade hold
the limits of that grade (``clk`` and the crossing bound at 0.8 ns, and the
SRAM power figures of section Power) and run the testbenches with ``clk`` at
800 ps. In release 3.0 two bench runs held ``rst_n`` for 32 cycles, below
the minimum of the 1.25 GHz grade, and were listed as misses of that grade's
configurations (Design review document, D1 and E1). Release 3.0.1 corrects the
benches so that each holds ``rst_n`` for its grade's minimum, and all four
configurations end in SIGNOFF PASS with no listed miss (run record release-3.0.1).
The layouts and hand-off views do not change with it.

``make handoff`` writes one set of layouts, abstracts, netlists, parasitics
and engine timing views, which serves both grades, and the constraint files of
both grades. Section Hand-off views lists the files.

Hand-off views
--------------

``make handoff`` writes the views of release 3.0.1 into
``build/handoff/release-3.0.1/`` from the final databases of both levels. It
first checks that the top was built with the engine views that it hands off,
and ends with ``MANIFEST.txt``, which gives the release and the source and
checksum of each file. The sign-off of each level checks that its abstract
equals that of release 1.1.

The views of release 3.0.1 are those of release 3.0. In the release run of
3.0.1 (run record release-3.0.1) 37 of the 40 files equalled release 3.0's byte for
byte. The two GDS files differed only in the dates of their records (the
layouts compare equal), and ``MANIFEST.txt`` in the release name and those two
checksums. The testbenches, the only files that changed, are not part of the
hand-off.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Content
   * - ``fme_unit.gds``
     - top layout with the engine layout in each instance
   * - ``fme_unit.lef``
     - top abstract
   * - ``fme_unit.v``
     - top netlist, the engines as ``fme_engine`` instances
   * - ``fme_unit_slow.spef``, ``fme_unit_fast.spef``
     - top parasitics
   * - ``fme_unit_func_1250.sdc`` and three more
     - top constraints, one file a mode and grade
   * - ``fme_unit_scan_chains.txt``
     - flops of the spine's chains 32 to 35 in shift order
   * - ``fme_engine.gds``
     - engine layout
   * - ``fme_engine.lef``
     - engine abstract
   * - ``fme_engine_SS.lib``, ``fme_engine_TT.lib``, ``fme_engine_FF.lib``
     - engine timing views at SS, TT and FF
   * - ``fme_engine.v``
     - engine netlist
   * - ``fme_engine_slow.spef``, ``fme_engine_fast.spef``
     - engine parasitics
   * - ``fme_engine_func_1250_rebudgeted.sdc`` and seven more
     - engine constraints, one file a mode, grade and budget set
   * - ``fme_engine_scan_chains.txt``
     - flops of engine chains 0 to 7 in shift order, as restitched by gate
       and clock leaf
   * - ``flat_func_SS_1250.txt`` and seven more
     - flat timing of both levels per instance, one file a mode, corner and
       grade
   * - ``clock_skew_SS.txt``, ``clock_skew_FF.txt``
     - clock insertion and skew across both levels
   * - ``sdc_comparison.txt``
     - slack with each written constraint file against the project's
       constraints

``make handoff`` writes the views of release 3.1 into
``build/handoff/release-3.1/`` from the final databases of the ECO, with the
same files. In the release run of 3.1 (run record release) 4 of its 38 files
other than ``MANIFEST.txt`` equal release 3.0.1's: the two abstracts and the
two scan chain files, since no pin, cell or chain changes. The layouts,
netlists and parasitics of both levels carry the change's wiring. The engine's
timing views move in their fifth significant digit. The constraint files keep
every budget, but each names the register nearest to the mean clock arrival as
its reference, and with the three flops that the change takes that mean moved
by less than 0.1 ps, so some name another register. The flat timing and clock
reports move by fractions of a picosecond.

The kit has one set of extraction rules. The fast-corner SPEF of each level is
therefore extracted again from the final database with those rules, and it is
identical to the slow-corner file (hand-off). The hand-off holds no timing
view of ``fme_unit`` itself.

Outline and pins
----------------

Top level
~~~~~~~~~

The die of ``fme_unit`` is 348.246 x 435.240 um and was fixed at RTL freeze.
The engines stand as two pairs on either side of a vertical spine of
40.014 um, and the plain channel between the engines of a pair is 9.960 um.

===========  ===========  ======================  ======================
Instance     Orientation  Lower left (um)         Upper right (um)
===========  ===========  ======================  ======================
u_engine0    R0           2.052, 1.104            154.116, 212.520
u_engine1    MX           2.052, 222.480          154.116, 433.896
u_engine2    MY           194.130, 1.104          346.194, 212.520
u_engine3    R180         194.130, 222.480        346.194, 433.896
===========  ===========  ======================  ======================

The signal pins lie on the bottom and top edges, and none on the side edges
(unit-23).

.. list-table::
   :header-rows: 1
   :widths: 40 10 18 32

   * - Ports
     - Edge
     - Layers
     - Position along the edge
   * - ``clk``
     - bottom
     - M5
     - x = 1.020 um, the lower-left corner
   * - ``fill_*``, ``job_*``, ``ring_clk``, ``ring_in``, ``ring_out``,
       ``rst_n``, ``ring_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
     - bottom
     - M5 (256 pins), M7 (178 pins)
     - x = 154.128 to 194.124 um, under the spine
   * - ``res_valid``, ``res_data``, ``res_ready``
     - top
     - M5 (38 pins), M7 (28 pins)
     - x = 170.796 to 174.636 um, over the spine

The pin placer chose the order within each span, so the bits of a bus are not
in index order. The top GDS labels every pin on its layer (datatype 2), and
those labels give the exact positions.

Engine
~~~~~~

The engine is 152.064 x 211.416 um. All 443 signal pins stand on M4 on the
east edge in R0, which is the edge that faces the spine. They run in
interface order from the bottom, with ``clk`` at the middle of the edge, so a
flip top to bottom leaves ``clk`` where it was. The pitch is 0.288 um below
``clk`` and 0.864 um above it (eng-21).

=======================================  ====================
Pins, bottom to top in R0                Height (um)
=======================================  ====================
``fill_valid``                           11.820
``fill_data[0]`` to ``fill_data[255]``   12.108 to 85.548
``job_valid``                            85.836
``job_data[0]`` to ``job_data[63]``      86.124 to 104.268
``job_ready``                            104.556
``rst_n``                                104.844
``scan_en``                              105.132
``test_mode``                            105.420
``clk``                                  105.708
``ring_clk``                             106.572
``ring_rst_n``                           107.436
``ring_in[0]`` to ``ring_in[15]``        108.300 to 121.260
``ring_out[0]`` to ``ring_out[15]``      122.124 to 135.084
``scan_in[0]`` to ``scan_in[7]``         135.948 to 141.996
``scan_out[0]`` to ``scan_out[7]``       142.860 to 148.908
``res_ready``                            149.772
``res_valid``                            150.636
``res_data[0]`` to ``res_data[63]``      151.500 to 205.932
=======================================  ====================

u_engine0 and u_engine2 keep this order from the bottom. u_engine1 and
u_engine3 are flipped top to bottom, which reverses it, so ``res_data[63]`` is
their lowest pin and ``fill_valid`` their highest. u_engine2 and u_engine3 are
mirrored left to right, so their pins lie on their west edge, which faces the
spine. The engine-facing registers of the spine stand beside the pins of their
engine.

Layers
~~~~~~

============  ============  ==========  =====================================  ==========
Level         Signals       Clock       Supply                                 Pins
============  ============  ==========  =====================================  ==========
fme_engine    M2 to M6      M4 to M6    M1 and M2 rails, M5 and M6 straps      M4
fme_unit      M2 to M7      M4 to M7    M1 and M2 rails, M5 and M6 straps in   M5, M7
                                        the spine, M7 and M8 mesh, M9 straps
============  ============  ==========  =====================================  ==========

The engine abstract blocks M1 to M6 over its whole outline and offers VDD and
VSS as horizontal M6 straps, 0.288 um wide at a 5.4 um pitch. The top's M7
mesh straps cross them and connect through M6 to M7 vias. The top abstract
blocks M1 to M9 over its whole outline and offers VDD and VSS as seven vertical
M9 straps each, 2 um wide, under the bump columns (section Power).

Power
-----

The chip feeds ``fme_unit`` through bumps at a 50 um pitch over the die. The
VDD and VSS bumps form a checkerboard, half a pitch apart in both directions
and centred on the die, and each bump column has an M9 strap of 2 um under it.
A bump feeds its strap at three points, 6 um apart along its 16 um pad. The
sign-off's drop check takes its feed points from the same list (unit-23).

======  =====  =======  ====  ========================  ========================
Rail    Bumps  Columns  Rows  Column centres x (um)     Row centres y (um)
======  =====  =======  ====  ========================  ========================
VDD     63     7        9     11.623 + 50 k, k = 0..6   17.620 + 50 j, j = 0..8
VSS     56     7        8     36.623 + 50 k, k = 0..6   42.620 + 50 j, j = 0..7
======  =====  =======  ====  ========================  ========================

The static drop limit of 3% per rail is shared between the levels, because
their drops add. The top has 2.0% and the engine 1.0%.

==========  ======  ======================  ======================  ====================
Level       Share   Worst drop, 1.125 GHz   Worst drop, 1.25 GHz    Run
==========  ======  ======================  ======================  ====================
fme_engine  1.0%    VSS 0.49%, VDD 0.46%    VSS 0.54%, VDD 0.50%    release 3.0 sign-off
fme_unit    2.0%    VSS 1.52%, VDD 1.32%    VSS 1.68%, VDD 1.46%    release 3.0 sign-off
==========  ======  ======================  ======================  ====================

The drop from the bumps to an engine cell is the sum of the two rows. In
release 3.0 the top's M8 mesh has straps of 0.48 um every 1.2 um per rail,
where release 2.0 had straps of 2 um every 6.25 um. unit-19 was the first
layout with that mesh, and unit-23 keeps it (run record unit-23).

Power is the sign-off's figure at TT on the sustained workload of the
testbench of each level, run at the period of the grade.

==========================================  ====================  =========  =========
Power                                       Run                   1.125 GHz  1.25 GHz
==========================================  ====================  =========  =========
one engine, engine workload                 release 3.0 sign-off  70.27 mW   77.83 mW
unit with its engines, throughput run       release 3.0 sign-off  284.1 mW   314.6 mW
==========================================  ====================  =========  =========

Both figures include the spare cells,
whose flops are clocked on every edge. The SRAM power figures are 3 mW per
64x256 and 1 mW per 64x64 at 1.125 GHz, and 3.333 mW and 1.111 mW at
1.25 GHz, scaled with the access rate. They are estimates, so both the power
and the drop are estimates.

Clock
-----

``clk`` enters at the lower-left corner, next to the encoder's clock
generator. The four engine clock pins are fed by a hand-placed trunk of
buffers, which runs from the pin to the foot of the spine and climbs it to the
point between the four engine clock pins (x = 174.1 um, y = 217.5 um). There
one buffer drives a branch down to u_engine0 and u_engine2 and another a
branch up to u_engine1 and u_engine3. In unit-23 the trunk holds three
buffers, the one at that point included. The tree builder grows the spine's
tree from SLVT buffers, through the spine's clock gates to its registers, with
the engine clock pins off the net. The balance below can then move its root
onto the trunk.

The mean arrival at the spine's sinks is balanced at SS against that of the
engines' sinks, which lie behind their clock pins by the latency of the engine
timing view. The balance reads both on placement estimates and works in two
steps while the two stand more than 20 ps apart:

#. Where the engines' sinks are the later, the spine's root moves up the
   engines' trunk, one trunk buffer at a time from the foot, as long as each
   move brings the gap nearer to zero. The trunk's last buffer, at the point
   between the engine clock pins, is not taken.
#. Delay buffers then go ahead of the spine's root, or ahead of both branches
   where the spine is the later, one at a time. Each is legalized before the
   gap is read again, and no more are added once one more would not bring the
   gap nearer to zero. The stage stops with an error if the two still stand
   apart after 40 delay buffers.

The trunk comes first because its delay is mostly wire and scales from SS to
FF as the engines' own paths do. A delay buffer is cell delay, which shrinks
more at FF. In unit-20 two delay buffers balanced the spine at SS but left it
40 ps early at FF, and the fill and job paths into the engines took about 900
more hold buffers (run record unit-23).

In unit-23 the spine's sinks read 146.2 ps ahead of the engines' sinks with
the spine's root on the pin. On the output of the first trunk buffer the gap
was 108.4 ps, and on the second 42.8 ps. One delay buffer brought it to
15.9 ps (spine 498.0 ps, engine sinks 513.5 to 514.2 ps). Routed, the spine's
sinks lie 423.4 to 439.1 ps and the engines' sinks 430.2 to 455.3 ps after the
pin at SS, nominal.

``ring_clk`` enters on the bottom edge under the spine (x = 166.860 um) and has
a tree of its own, with the engines' ``ring_clk`` pins among its sinks. It is
balanced against the engines' ``ring_clk`` latency with delay buffers alone,
ahead of its root or ahead of the engines' ``ring_clk`` pins. In unit-23 the
spine's ``ring_clk`` sinks read 3.3 ps after the engines' sinks, and no delay
buffer was added.

The clock generator must give the following at the pins:

=============  ======================  ===============  ======================
Clock          func                    shift            Uncertainty in the
                                                        constraints
=============  ======================  ===============  ======================
``clk``        1.125 GHz (888.8 ps)    100 MHz (10 ns)  27 ps setup, 8 ps hold
               or 1.25 GHz (800.0 ps)
               by grade
``ring_clk``   125 MHz, no phase       100 MHz (10 ns)  27 ps setup, 8 ps hold
               relation to ``clk``
=============  ======================  ===============  ======================

The generator's jitter must fit in that uncertainty, since the constraints
hold no other allowance for it. They drive every input pin, ``clk`` included, from a
BUFx4_ASAP7_75t_R, so the figures below hold for a clock edge of that
strength at the pin. Insertion counts from the ``clk`` pin. Any delay between
the generator and the pin adds to it and uses up the margin to the 595 ps
limit.

=============================================  ========  ========  =======
Clock figure, flat across both levels          SS        FF        Limit
=============================================  ========  ========  =======
insertion, latest sink, derated (ps)           478.1     309.4     595
earliest sink, derated (ps)                    385.7     246.5
engine clock pins, latest, derated (ps)        259.2     168.3
skew, nominal (ps)                             31.9      25.5
skew, derated (ps)                             75.9      52.4      100
spread at the four engine clock pins (ps)      1.0       1.0
clock-pin slew (ps)                            38.0      23.0
=============================================  ========  ========  =======

All figures are from unit-23 with eng-21, measured over all 41,611 ``clk``
sinks of both levels, 28 of them SRAM clock pins. They do not depend on the
grade. The spine's tree and the engines' trunk share the path from the pin to
the output of the second trunk buffer (``clk_trunk_14170``), which takes
140.1 ps late and 123.7 ps early at SS and 84.6 ps and 74.2 ps at FF, and the
derated skew leaves out the derate on that common path. The rest of every
sink's path is derated, which is why the derated skew is still far wider than
the nominal one. The balance is made at SS. The spine's tree is built from SLVT
buffers, as the engines' trees are, and hangs on the engines' trunk, so the two
scale alike to FF, and the nominal skew is narrower there than at SS.

The top's port budgets count from the mean clock arrival at its registers,
and the hand-off files fix that arrival at one reference register, which the
header of each file names (section Constraints). Chip timing to and from the
ports of the unit must count from there. In the hand-off of release 2.0 the
register was ``u_fill.engine_fill_data[1020]$_DFFE_PP_``, which ``clk``
reached 399.0 ps (early) to 457.3 ps (late) after the pin at SS, and 231.5 to
264.8 ps at FF (hand-off).

Clock gating
------------

The unit gates its clocks inside, and the chip sees nothing of it at the
ports. No port enables or controls a gate, and gating changes no port
behaviour and no latency. A synchronous reset opens the gate of every register
that it clears, so the resets act as they would without gates. In test, the
gates follow ``scan_en`` and ``test_mode`` as section Scan describes.

=====================  ================================  ====================  =======
Level                  Gates                             Gated flops           Share
=====================  ================================  ====================  =======
engine (eng-21)        334 (295 inferred, 39 wrapper)    9,737 of 9,878        98.6%
spine (unit-23)        82 (74 inferred, 8 wrapper)       2,247 of 2,512        89.5%
unit with its engines  82 and 4 x 334                    41,195 of 42,024      98.0%
=====================  ================================  ====================  =======

Synthesis infers ICGx4_ASAP7_75t_L gates from the load enables, and the RTL's
gate wrapper instantiates ICGx2_ASAP7_75t_R. The gates are cells of the
hand-off netlists and lie on the clock paths that the clock figures above
measure. The table leaves out the spare groups, each with a clock gate of its
own (42 gates and 43 flops in the engine, 36 and 37 in the spine). With the
spare flops counted as ungated, the shares are 98.1% for the engine, 88.2% for
the spine and 97.5% for the unit (41,195 of 42,233), in the release run of
release 3.0 as in release 2.0.

Resets
------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk``
domain. Both are active low and asynchronous at the pins, and each level takes
them through two-flop synchronizers of its clocks. Registers reset synchronously, so
the clock of a domain must run while its reset is low, and the minimum length
counts cycles of that running clock.

==============  ===============  =====================  =====================
Reset           Clock            Minimum, 1.125 GHz     Minimum, 1.25 GHz
==============  ===============  =====================  =====================
``rst_n``       ``clk``          32 cycles (28.44 ns)   36 cycles (28.8 ns)
``ring_rst_n``  ``ring_clk``     4 cycles (32 ns)       4 cycles (32 ns)
==============  ===============  =====================  =====================

Both resets are asserted at power-up and can be released in either order.
Later, either can be pulsed alone. The resets of the spine and the four
engines sample the same pins, so they can differ by one cycle at each end.

* After ``rst_n`` is released, the ports open after the fifth ``clk`` edge and
  the first transfer can complete at the sixth, counted from the edge at which
  the first synchronizer flop takes the high level. ``fill_link_up`` rises with
  the ports after edge 5, and the unit's 64 credits start one cycle later.
* After a reset of the ``clk`` domain no engine starts a job until its ring
  node has sent the weight word again. The word arrives within 6 ``ring_clk``
  cycles, so ``ring_clk`` must run and ``ring_rst_n`` must be high before jobs
  can start.
* When ``rst_n`` falls, a handshake can still complete on the first three
  ``clk`` edges that sample it low, and the transfer is then lost with the
  reset. The Specification document, section Reset sequence, gives every
  edge.

The constraints bound the path from each reset pin to its synchronizers to one
main period of the grade (888.8 or 800.0 ps) and drop its hold check. Reset
distribution outside the unit is not timed by the hand-off files. In test mode
the synchronizers are bypassed, so the port registers see the reset pin at
once and the logic behind them one ``clk`` or ``ring_clk`` cycle later.

Fill latency
------------

A fill beat that the unit accepts is written into the window SRAMs of all four
engines on exactly the fourth ``clk`` edge, counting as edge 1 the edge at
which the top's input register takes it. The credit loop of the reference
cache depends on this latency, and no stage may be added to the path. The
Specification document, section Window and fill, gives the register that
takes the beat at each edge.

``make fill-latency`` checks the latency in every run of the unit testbench.
A checker bound into the top and into each engine's window watches the fill
port and the window SRAM pins. It decides from the ports alone which beats the
unit accepts, and requires each of them to be written on edge 4, with its
data, into the right bank and entry of every engine. The
twelve runs checked 42,675 beats on the RTL of release 2.0 and passed.
``make fill-latency-extra-stage`` runs the same check on a copy of the RTL with
one more register between the spine and the engines, and it fails in every
run. The Tests document, section Fill latency check, gives the rules and the
count of each run.

Scan
----

The unit has 36 scan chains. Each stays in one clock domain, and its scan
output follows its scan input without inversion.

=================  ============  ===================  ================================
Top chains         Clock         Length (flops)       Content
=================  ============  ===================  ================================
8e                 ``clk``       1,402                chain 0 of engine e
8e + 1 to 8e + 6   ``clk``       1,401 each           chains 1 to 6 of engine e
8e + 7             ``ring_clk``  113                  chain 7 of engine e, the ring
                                                      node and ring reset controller
32, 33, 34         ``clk``       784, 784, 783        spine logic
35                 ``ring_clk``  198                  spine ring logic
=================  ============  ===================  ================================

Engine e is u_engine0, u_engine1, u_engine2 or u_engine3 for e from 0 to 3, so
chains 7, 15, 23, 31 and 35 shift on ``ring_clk``. The chains hold 42,233
flops (unit-23 with eng-21). Of these, 9,921 are in each engine and 2,549 in
the spine, and 209 are spare flops (43 in each engine, 37 in the spine). Every
spare flop is on a chain of its own clock. The one ``ring_clk`` spare flop of
each level is on its ring chain, ``spare_23_ring_flop`` on chain 7 of each
engine and ``spare_10_ring_flop`` on chain 35. The chain files of the hand-off
give the flop at each position. The engine's chains were stitched again by
gate and clock leaf once its clock tree was built, each keeping its flops and
its length, so only the engine's final chain map (``scan_chains_final.txt`` of
the engine build, handed off as ``fme_engine_scan_chains.txt``) matches the
netlist. The spine's
map is ``reports/scan_chains.txt`` of the top build, handed off as
``fme_unit_scan_chains.txt``.

In shift (``scan_en`` at 1) every clock gate is open, so every register is
clocked. ``test_mode`` opens the gates that the RTL instantiates through its
gate wrapper and bypasses the reset synchronizers. The gates that synthesis
inferred take ``scan_en`` alone as their test enable, so in the capture
cycles of test mode (``test_mode`` at 1, ``scan_en`` at 0) they follow their
load enables, as the RTL does. The shift procedure is the one that the scan
simulation of the final netlists ran (unit-14 with eng-18):

#. Hold ``test_mode`` at 1 for the whole test.
#. Hold ``rst_n`` and ``ring_rst_n`` at 1.
#. Set ``scan_en`` to 1 and run ``clk`` and ``ring_clk`` at 10 ns.
#. Drive each ``scan_in`` and strobe each ``scan_out`` on the falling edge of
   the clock of its chain.
#. A chain of L flops shows at ``scan_out``, before rising edge t, the bit
   that was driven before edge t - L.

The longest chain loads in 1,402 cycles, which is 14 us at 10 ns. In func mode
the tester must leave the scan inputs still, because their paths are bounded
only by one main period there.

Constraints
-----------

The hand-off constraint files are written from the project's constraint
files on the final database of each level with its extracted parasitics.
All figures are resolved, and no file needs a script of the project. Each
file sets the units to ps and fF, and each exception carries its reason as a
comment.

==========================================  ==========  ======  ==========  ==========================
File (``G`` is the grade, 1125 or 1250)     Level       Mode    Budgets     Use
==========================================  ==========  ======  ==========  ==========================
``fme_engine_func_G_rebudgeted.sdc``        fme_engine  func    rebudgeted  hand-off set of grade G
``fme_engine_shift_G_rebudgeted.sdc``       fme_engine  shift   rebudgeted  hand-off set of grade G
``fme_engine_func_G_first.sdc``             fme_engine  func    first       record of the first set
``fme_engine_shift_G_first.sdc``            fme_engine  shift   first       record of the first set
``fme_unit_func_G.sdc``                     fme_unit    func    top         hand-off set of grade G
``fme_unit_shift_G.sdc``                    fme_unit    shift   top         hand-off set of grade G
==========================================  ==========  ======  ==========  ==========================

A chip reads the files of its grade at both levels.

In func mode ``scan_en`` and ``test_mode`` are held at 0 by case analysis, and
in shift mode at 1. At 1.125 GHz the two engine budget sets differ only at the
result outputs (``res_valid``, ``res_data``), which have 444.4 ps in the first
set and 605 ps in the rebudgeted one. At 1.25 GHz they differ at the job
inputs, ``res_ready`` and the result outputs. In shift mode every link port
has half of the shift period in every set, so the shift files of one grade
hold the same link-port budgets. All budgets and their derivation are in the
Specification document, sections Speed grades and Port budgets.

To read a file in:

#. Read the cell libraries of the corner, SS for setup and FF for hold. The
   SRAM views are typical and are read at every corner. At the top, read the
   engine view of the same corner (``fme_engine_SS.lib`` or
   ``fme_engine_FF.lib``).
#. Read and link the final netlist of the level.
#. Read its SPEF.
#. Read the constraint file. It sets propagated clocks, so the clock tree of
   the netlist is timed as built.

Port delays count from the clock's arrival at one register clock pin, given by
``-reference_pin``, which is the register nearest to the mean clock arrival of
the level at both corners. A timer must accept that option. Each file's header
names the register and gives the early and late arrival there at both
corners. The register is chosen with the extracted parasitics loaded. The
flow's own final stage reads its constraints before the parasitics and can
pick another register, but for unit-23 its worst setup slack at 1.25 GHz
(+42.1 ps) agrees with that below to 0.1 ps.

``make handoff`` times each final database with each written file and with the
project's file, and fails if a worst slack or the slack of any port
differs by more than 0.1 ps. The hand-off of release 3.0 in its release run
(unit-23 with eng-21) gave these worst slacks:

======================================  ========  =======  =======
Constraint file (hand-off)              Setup SS  Hold SS  Hold FF
======================================  ========  =======  =======
``fme_engine_func_1125_rebudgeted``     105.8     16.2     5.1
``fme_engine_func_1125_first``          105.8     16.2     5.1
``fme_engine_shift_1125_rebudgeted``    481.3     16.2     5.1
``fme_engine_shift_1125_first``         481.3     16.2     5.1
``fme_unit_func_1125``                  130.9     23.4     8.2
``fme_unit_shift_1125``                 122.6     23.4     8.2
``fme_engine_func_1250_rebudgeted``     17.0      16.2     5.1
``fme_engine_func_1250_first``          17.0      16.2     5.1
``fme_engine_shift_1250_rebudgeted``    392.5     16.2     5.1
``fme_engine_shift_1250_first``         392.5     16.2     5.1
``fme_unit_func_1250``                  42.1      23.4     8.2
``fme_unit_shift_1250``                 33.8      23.4     8.2
======================================  ========  =======  =======

Slacks are in ps, and each equals that of the project's file to 0.001 ps at
every port as well. The sign-off command times with its own settings. For the
engine it reported setup +111.0 ps at 1.125 GHz and +22.2 ps at 1.25 GHz, and
hold +4.6 ps at both grades (release 3.0 sign-off). For the top it reported
setup +130.6 ps at 1.125 GHz and +41.8 ps at 1.25 GHz, and hold +6.4 ps at
both grades.

Flat timing
-----------

Flat timing joins both levels with their extracted parasitics, since the
engine views alone cannot show the paths that cross an engine boundary.
``make unit-flat-timing`` runs one session for each grade, mode and corner:

#. It reads the cell libraries of the corner, the engine netlist and the top
   netlist, and links the top with its hierarchy kept, so that the engine pins
   can be named.
#. It reads the top's constraint file for the mode and grade, and adds the
   engine's bound on paths from ``ring_clk`` to ``clk`` (one main period of
   the grade, hold not checked), which the top lacks.
#. It reads the top's SPEF, and the engine's SPEF once for each instance.
#. It fails if a net that drives a load has no parasitics. 2,440 nets have
   none, and none of them drives a load (unit-23 with eng-21). Release 1.1,
   without spare cells, had 403 (unused SRAM and adder outputs). The spare
   cells leave ten open outputs a group, 2,040 over the four engines and the
   spine. The nets were not listed one by one.
#. It reports, for each instance, the worst setup and hold slack inside it,
   the worst slack through its input and output pins and the clock arrival at
   its ``clk`` pin, the same for the registers of the spine, and the worst
   slack at the top's own ports against the top's budgets.

``make unit-clock-skew`` measures insertion and skew over every flop and SRAM
clock pin on ``clk`` at both levels in the same way. ``make handoff`` runs both
again into the hand-off folder. In release 2.0 those reports equalled the ones
of unit-14 (hand-off).

The tables give the flat run of unit-23 with eng-21, slacks and arrivals in
ps. Each setup figure is given at 1.125 GHz and then at 1.25 GHz, and the two
differ by the 88.8 ps between the periods. Hold slacks and clock arrivals are
the same at both grades.

Func mode:

=========  =============  =====  =============  =======  =============  ========  =============
SS         Setup          Hold   In setup       In hold  Out setup      Out hold  clk late and
           1.125 / 1.25          1.125 / 1.25            1.125 / 1.25             early
=========  =============  =====  =============  =======  =============  ========  =============
u_engine0  105.8 / 17.0   16.2   541.6 / 452.8  85.3     294.5 / 205.7  22.7      258.3, 227.4
u_engine1  105.8 / 17.0   16.2   441.4 / 352.6  85.1     361.2 / 272.4  27.1      259.2, 228.1
u_engine2  105.8 / 17.0   16.2   506.9 / 418.1  80.4     326.8 / 238.0  22.7      258.1, 227.2
u_engine3  105.8 / 17.0   16.2   408.1 / 319.3  83.8     361.6 / 272.8  27.4      258.9, 227.9
spine      130.9 / 42.1   22.7
top ports                        136.2 / 47.4   30.9     150.6 / 61.8   149.9
=========  =============  =====  =============  =======  =============  ========  =============

=========  =============  =====  =============  =======  =============  ========  =============
FF         Setup          Hold   In setup       In hold  Out setup      Out hold  clk late and
           1.125 / 1.25          1.125 / 1.25            1.125 / 1.25             early
=========  =============  =====  =============  =======  =============  ========  =============
u_engine0  398.1 / 309.3  5.2    682.7 / 593.9  33.8     546.9 / 458.1  9.7       167.4, 146.6
u_engine1  398.1 / 309.3  5.2    645.2 / 556.4  37.5     602.6 / 513.8  10.7      168.3, 147.3
u_engine2  398.1 / 309.3  5.2    666.4 / 577.6  32.4     572.6 / 483.8  9.9       167.2, 146.4
u_engine3  398.1 / 309.3  5.2    633.8 / 545.0  37.3     592.3 / 503.5  9.6       168.0, 147.1
spine      269.9 / 181.1  5.4
top ports                        264.7 / 175.8  5.4      273.2 / 184.4  56.7
=========  =============  =====  =============  =======  =============  ========  =============

Shift mode, with the bounds of each grade, worst slacks:

=========  =============  =======  =============  =======
Level      Setup SS       Hold SS  Setup FF       Hold FF
           1.125 / 1.25            1.125 / 1.25
=========  =============  =======  =============  =======
u_engine0  567.3 / 478.5  16.2     717.1 / 628.3  5.2
u_engine1  346.3 / 257.5  16.2     590.7 / 501.9  5.2
u_engine2  567.4 / 478.6  16.2     717.2 / 628.4  5.2
u_engine3  346.0 / 257.2  16.2     590.3 / 501.5  5.2
spine      122.6 / 33.8   22.7     484.6 / 395.8  5.4
top ports  122.6 / 33.8   30.9     484.6 / 395.8  5.4
=========  =============  =======  =============  =======

Each report also lists, for every instance and link port group, the mean
clock arrival at the instance's registers, the latest data arrival less that
mean, and the slack. The rebudget of each grade was taken from these lines.
That of the 1.125 GHz grade comes from run unit-10, whose record gives each
instance's worst port slack before and after it. That of the 1.25 GHz grade
comes from the flat run of unit-17 with eng-20 (run record eng-21). In unit-23
the worst link slack is 294.5 ps at 1.125 GHz and 205.7 ps at 1.25 GHz, both
at the result outputs of u_engine0 in func mode at SS. The record of unit-23
gives each instance's worst port slack at 1.25 GHz beside that of unit-17,
which was closed against the first set.

Spare cells
-----------

Both levels hold groups of spare cells, so that a change after hand-off can be
made in the metal layers alone. The groups stand on a grid over the
standard-cell area, and every register lies within 30 um (wire distance, x
plus y) of the centre of a complete group. The Specification document, section
Spare cells, gives the grid.

=======  ======  =====  ===========  ==============================  =======
Level    Groups  Cells  Worst reach  Place                           Run
=======  ======  =====  ===========  ==============================  =======
engine   42      589    25.8 um      9 rows of 23.25 um between and  eng-21
                                     beside the macros, 4 more at
                                     the corners of the gaps
                                     between bank rows
spine    36      505    20.8 um      two columns, 8.98 um either     unit-23
                                     side of the spine's centre
                                     line, 18 rows of 24.06 um
=======  ======  =====  ===========  ==============================  =======

Each group holds two NAND2x1, two NOR2x1 and two INVx1 cells, one each of
AOI22x1, OAI22x1, XOR2x1 and BUFx2, a clock gate ICGx4, a flop SDFHx1 and its
own TIELOx1 and TIEHIx1, all LVT as placed. In eng-21 the layout flow has
since made 19 of the engine's spare clock gates ICGx4_ASAP7_75t_R and 7 of its
spare flops SDFHx2_ASAP7_75t_L. The inputs of the combinational cells are
tied to the group's TIELO cell and their outputs are open. The flop is clocked
through the group's own clock gate, whose enable is tied high by the group's
TIEHI cell and whose test enable is ``scan_en``. The flop is therefore clocked
on every edge and balanced by the tree like any gated register, and a change
can gate it by moving the enable off its tie. Its D input is tied low, and it
sits on a ``clk`` chain (section Scan). One group at each level also holds a
flop on ``ring_clk``, on the ring chain, so that a ring-readable status bit
needs no crossing of its own. That group is ``spare_23`` in the engine and
``spare_10`` in the spine.

Every spare cell is named ``spare_NN_role``, where NN is the group and role is
one of ``tie_lo``, ``tie_hi``, ``nand2_a``, ``nand2_b``, ``nor2_a``,
``nor2_b``, ``inv_a``, ``inv_b``, ``aoi22``, ``oai22``, ``xor2``, ``buf``,
``icg``, ``flop`` and ``ring_flop`` (for example ``spare_07_nor2_b``). The
hand-off netlists and layouts carry these names. The four engine instances
share one layout, so a change inside the engine applies to all four.

The list of the groups, with each cell's master, place and orientation, is
``spares/spares.rpt`` in the build folder of each level
(``build/fme_engine/spares/spares.rpt`` and
``build/fme_unit/spares/spares.rpt``). ``make spare-report-engine`` and
``make spare-report-unit`` write it again from the final layout, and fail if
a group is incomplete or a register lies more than 30 um from a complete
group. The report reads a layout as it stands, so ``LAYOUT`` can name the
database of a change. Its trial table maps the change of release 1.1 onto the
spares. The engine's five gates come from ``spare_23`` and ``spare_22``, at
most 26.2 um from their registers (eng-21), and the spine's six from
``spare_08`` and ``spare_09``, at most 26.7 um away (unit-23).

Limits of the hand-off
----------------------

* The kit's SRAMs (``fakeram7_64x256``, ``fakeregfile_64x64``) have one
  typical timing view, read at every corner with a 10% derate in place of 5%.
  Every figure that includes SRAM timing is an estimate, and the engine's
  Liberty views say so in their header.
* The SRAMs have no layout in the kit. They are empty cells in both GDS files
  and black boxes in DRC and LVS, and real macros must take their place.
* The sign-off DRC covered 71 of 352 windows of the engine at each grade
  (release 3.0 sign-off) and 308 of 1,540 windows of the top at each grade, each
  drawn at random by the sign-off.
* The kit has one set of extraction rules, so hold at FF is timed with the
  same parasitics as setup at SS.
* Only the func and shift modes are timed. Capture with ``test_mode`` at 1 and
  ``scan_en`` at 0 is not a timed mode, and no test patterns were generated.
* The comparison of the written constraint files covers the worst slacks and
  the slack of every port, not every path.
* Power and static drop rest on the given SRAM power figures and are
  estimates.
* No change has been made from the spare groups yet. The trial table of the
  spare report maps a change onto them by place and recipe only, without
  routing or timing it.
* The fill latency checker runs with the unit testbench on the RTL only. The
  sign-off's simulations of the netlists do not include it.
