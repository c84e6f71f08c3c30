Integration
===========

The refinement unit ``fme_unit`` is delivered as one hardened block for each
encode pipe. It holds the spine and four placements of the hardened engine
``fme_engine``, which keeps one layout, one netlist and one constraint set in
all four orientations. The chip places ``fme_unit`` as a whole. The engine
views are delivered as well, for flat timing and for changes inside the
unit.

Each figure below names the run that gave it. eng-15 is the engine layout of
release 1.0 and unit-11 the top built around it. Release 1.1 is the ECO of
eco-01 on that engine and eco-02 on that top. It changes the reset weights and
the ``ID`` value (Interface document, section Register ring) and nothing that
integration sees. The pins, pin order, outlines, clock trees and placement of
both levels are those of release 1.0, and the figures below hold for both
releases within 0.1 ps. Figures marked hand-off come from ``make handoff-1.0``
on release 1.0; ``make handoff`` on release 1.1 gave them within the same
0.1 ps (``runs/release-1.1.rst``).

Hand-off views
--------------

``make handoff`` writes the views of release 1.1 into ``build/handoff/1.1/``
from the ECO databases of both levels, and ``make handoff-1.0`` those of
release 1.0 into ``build/handoff/1.0/``. Each first checks that the top was
built with the engine views that it hands off, and ends with
``MANIFEST.txt``, which gives the release and the source and checksum of each
file. The engine abstract of release 1.1 is the same as that of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Content
   * - ``fme_unit.gds``
     - top layout with the engine layout in each instance
   * - ``fme_unit.v``
     - top netlist, the engines as ``fme_engine`` instances
   * - ``fme_unit_slow.spef``, ``fme_unit_fast.spef``
     - top parasitics
   * - ``fme_unit_func.sdc``, ``fme_unit_shift.sdc``
     - top constraints, one file a mode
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
   * - ``fme_engine_func_rebudgeted.sdc`` and three more
     - engine constraints, one file a mode and budget set
   * - ``fme_engine_scan_chains.txt``
     - flops of engine chains 0 to 7 in shift order, as restitched by clock
       leaf
   * - ``flat_func_SS.txt`` and three more
     - flat timing of both levels per instance, one file a mode and corner
   * - ``clock_skew_SS.txt``, ``clock_skew_FF.txt``
     - clock insertion and skew across both levels
   * - ``sdc_comparison.txt``
     - slack with each written constraint file against the project's
       constraints

The kit has one set of extraction rules. The fast-corner SPEF of each level is
therefore extracted again from the final database with those rules, and it is
identical to the slow-corner file (hand-off). The hand-off holds no abstract
and no timing view of ``fme_unit`` itself.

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
(unit-11).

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
``clk`` and 0.864 um above it (eng-15).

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
mesh straps cross them and connect through M6 to M7 vias.

Power
-----

The chip feeds ``fme_unit`` through bumps at a 50 um pitch over the die. The
VDD and VSS bumps form a checkerboard, half a pitch apart in both directions
and centred on the die, and each bump column has an M9 strap of 2 um under it.
A bump feeds its strap at three points, 6 um apart along its 16 um pad. The
sign-off's drop check takes its feed points from the same list (unit-11).

======  =====  =======  ====  ========================  ========================
Rail    Bumps  Columns  Rows  Column centres x (um)     Row centres y (um)
======  =====  =======  ====  ========================  ========================
VDD     63     7        9     11.623 + 50 k, k = 0..6   17.620 + 50 j, j = 0..8
VSS     56     7        8     36.623 + 50 k, k = 0..6   42.620 + 50 j, j = 0..7
======  =====  =======  ====  ========================  ========================

The static drop limit of 3% per rail is shared between the levels, because
their drops add. The top has 2.0% and the engine 1.0%.

==========  ======  ============================  ==========
Level       Share   Worst static drop             Run
==========  ======  ============================  ==========
fme_engine  1.0%    0.55%                         eng-15
fme_unit    2.0%    VSS 1.74%, VDD 1.42%          unit-11
==========  ======  ============================  ==========

The drop from the bumps to an engine cell is the sum of the two rows.

Power is the sign-off's figure at TT on the sustained workload of the
testbench of each level. One engine takes 70.36 mW on the engine workload
(eng-15), and the unit takes 284.1 mW on its throughput run (unit-11). The SRAM power
figures of 3 mW per 64x256 and 1 mW per 64x64 are estimates, so both the
power and the drop are estimates.

Clock
-----

``clk`` enters at the lower-left corner, next to the encoder's clock
generator. Two trees leave the pin and share nothing beyond it. The tree
builder grew the spine's tree from the pin, through the spine's clock gates to
its registers. The four engine clock pins are fed by a hand-placed trunk of
buffers, which runs from the pin to the foot of the spine and climbs it to the
point between the four engine clock pins (x = 174.1 um, y = 217.5 um). There
one buffer drives a branch down to u_engine0 and u_engine2 and another a
branch up to u_engine1 and u_engine3. The mean arrival at the spine's sinks is
balanced at SS against that of the engines' sinks, which lie behind their
clock pins by the latency of the engine timing view. In unit-11 the two stood
2.8 ps apart once the tree was built, within the tolerance, so no delay buffer
was added.

``ring_clk`` enters on the bottom edge under the spine (x = 166.860 um) and has
a tree of its own, with the engines' ``ring_clk`` pins among its sinks. It is
balanced in the same way against the engines' ``ring_clk`` latency.

The clock generator must give the following at the pins:

=============  ======================  ===============  ======================
Clock          func                    shift            Uncertainty in the
                                                        constraints
=============  ======================  ===============  ======================
``clk``        1.125 GHz (888.8 ps)    100 MHz (10 ns)  27 ps setup, 8 ps hold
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
insertion, latest sink, derated (ps)           456.1     297.8     595
earliest sink, derated (ps)                    374.0     223.2
engine clock pins, latest, derated (ps)        245.4     160.9
skew, nominal (ps)                             22.9      42.2
skew, derated (ps)                             82.1      74.6      100
spread at the four engine clock pins (ps)      0.4       0.4
clock-pin slew (ps)                            34.1      22.1
=============================================  ========  ========  =======

All figures are from unit-11 with eng-15, measured over all 41,407 ``clk``
sinks of both levels, 28 of them SRAM clock pins. Because the two trees part
at the pin, the derate applies to the whole clock path of every sink, which is
why the derated skew is far wider than the nominal one. The balance is made at
SS. At FF the spine's sinks arrive earlier than the engines' sinks, so the
nominal skew is wider there.

The top's port budgets count from the mean clock arrival at its registers,
and the hand-off files fix that arrival at one reference register
(``u_fill.beat_data[249]$_DFFE_PP_``). At SS ``clk`` reaches it 393.2 ps
(early) to 447.2 ps (late) after the pin, and at FF 230.7 to 262.2 ps
(hand-off). Chip timing to and from the ports of the unit must count from
there.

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
engine (eng-15)        334 (295 inferred, 39 wrapper)    9,737 of 9,878        98.6%
spine (unit-11)        82 (74 inferred, 8 wrapper)       2,247 of 2,512        89.5%
unit with its engines  82 and 4 x 334                    41,195 of 42,024      98.0%
=====================  ================================  ====================  =======

Synthesis infers ICGx4_ASAP7_75t_L gates from the load enables, and the RTL's
gate wrapper instantiates ICGx2_ASAP7_75t_R. The gates are cells of the
hand-off netlists and lie on the clock paths that the clock figures above
measure.

Resets
------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk``
domain. Both are active low and asynchronous at the pins, and each level takes
them through two-flop synchronizers of its clocks. Registers reset synchronously, so
the clock of a domain must run while its reset is low, and the minimum length
counts cycles of that running clock.

==============  ===============  ===================================
Reset           Clock            Minimum time low
==============  ===============  ===================================
``rst_n``       ``clk``          32 cycles (28.4 ns at 1.125 GHz)
``ring_rst_n``  ``ring_clk``     4 cycles (32 ns at 125 MHz)
==============  ===============  ===================================

Both resets are asserted at power-up and can be released in either order.
Later, either can be pulsed alone. The resets of the spine and the four
engines sample the same pins, so they can differ by one cycle at each end.

* After ``rst_n`` is released, the ports open after the fifth ``clk`` edge and
  the first transfer can complete at the sixth, counted from the edge at which
  the first synchronizer flop takes the high level. ``fill_link_up`` stays low
  for one cycle more, and then the unit sends its 64 credits.
* After a reset of the ``clk`` domain no engine starts a job until its ring
  node has sent the weight word again. The word arrives within 6 ``ring_clk``
  cycles, so ``ring_clk`` must run and ``ring_rst_n`` must be high before jobs
  can start.
* When ``rst_n`` falls, a handshake can still complete on the first three
  ``clk`` edges that sample it low, and the transfer is then lost with the
  reset. The Specification document, section Reset sequence, gives every
  edge.

The constraints bound the path from each reset pin to its synchronizers to one
main period (888.8 ps) and drop its hold check. Reset distribution outside the
unit is not timed by the hand-off files. In test mode the synchronizers are
bypassed, so the port registers see the reset pin at once and the logic
behind them one ``clk`` or ``ring_clk`` cycle later.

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
twelve runs checked 42,099 beats on the RTL with clock gating and passed.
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
8e                 ``clk``       1,396                chain 0 of engine e
8e + 1 to 8e + 6   ``clk``       1,395 each           chains 1 to 6 of engine e
8e + 7             ``ring_clk``  112                  chain 7 of engine e, the ring
                                                      node and ring reset controller
32, 33, 34         ``clk``       772, 772, 771        spine logic
35                 ``ring_clk``  197                  spine ring logic
=================  ============  ===================  ================================

Engine e is u_engine0, u_engine1, u_engine2 or u_engine3 for e from 0 to 3, so
chains 7, 15, 23, 31 and 35 shift on ``ring_clk``. The chains hold 42,024
flops (unit-11 with eng-15). The chain files of the hand-off give the flop at
each position. The engine's chains were stitched again by clock leaf once its
clock tree was built, each keeping its flops and its length, so only the
engine's final chain map (``scan_chains_final.txt`` of the engine build,
handed off as ``fme_engine_scan_chains.txt``) matches the netlist. The spine's
map is ``reports/scan_chains.txt`` of the top build, handed off as
``fme_unit_scan_chains.txt``.

In shift (``scan_en`` at 1) every clock gate is open, so every register is
clocked. ``test_mode`` opens the gates that the RTL instantiates through its
gate wrapper and bypasses the reset synchronizers. The gates that synthesis
inferred take ``scan_en`` alone as their test enable, so in the capture
cycles of test mode (``test_mode`` at 1, ``scan_en`` at 0) they follow their
load enables, as the RTL does. The shift procedure is the one that the scan
simulation of the final netlists ran (unit-11 with eng-15):

#. Hold ``test_mode`` at 1 for the whole test.
#. Hold ``rst_n`` and ``ring_rst_n`` at 1.
#. Set ``scan_en`` to 1 and run ``clk`` and ``ring_clk`` at 10 ns.
#. Drive each ``scan_in`` and strobe each ``scan_out`` on the falling edge of
   the clock of its chain.
#. A chain of L flops shows at ``scan_out``, before rising edge t, the bit
   that was driven before edge t - L.

The longest chain loads in 1,396 cycles, which is 14 us at 10 ns. In func mode
the tester must leave the scan inputs still, because their paths are bounded
only by one main period there.

Constraints
-----------

The hand-off constraint files are written from the project's constraint
files on the final database of each level with its extracted parasitics.
All figures are resolved, and no file needs a script of the project. Each
file sets the units to ps and fF, and each exception carries its reason as a
comment.

=====================================  ==========  ======  ==========  ==========================
File                                   Level       Mode    Budgets     Use
=====================================  ==========  ======  ==========  ==========================
``fme_engine_func_rebudgeted.sdc``     fme_engine  func    rebudgeted  hand-off set
``fme_engine_shift_rebudgeted.sdc``    fme_engine  shift   rebudgeted  hand-off set
``fme_engine_func_first.sdc``          fme_engine  func    first       record of the first set
``fme_engine_shift_first.sdc``         fme_engine  shift   first       record of the first set
``fme_unit_func.sdc``                  fme_unit    func    top         hand-off set
``fme_unit_shift.sdc``                 fme_unit    shift   top         hand-off set
=====================================  ==========  ======  ==========  ==========================

In func mode ``scan_en`` and ``test_mode`` are held at 0 by case analysis, and
in shift mode at 1. The two engine budget sets differ only at the result
outputs (``res_valid``, ``res_data``), which have 444.4 ps in the first set
and 605 ps in the rebudgeted one. In shift mode every link port has half of
the shift period in both sets, so the two shift files hold the same
constraints. All budgets and their derivation are in the Specification
document, section Port budgets.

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
pick another register, but for unit-11 its worst slacks agree with those
below to 0.1 ps.

``make handoff`` times each final database with each written file and with the
project's file, and fails if a worst slack or the slack of any port
differs by more than 0.1 ps.

=================================  ========  =======  =======
Constraint file (hand-off)         Setup SS  Hold SS  Hold FF
=================================  ========  =======  =======
``fme_engine_func_rebudgeted``     9.0       24.3     8.7
``fme_engine_func_first``          9.0       24.3     8.7
``fme_engine_shift_rebudgeted``    477.6     24.3     8.7
``fme_engine_shift_first``         477.6     24.3     8.7
``fme_unit_func``                  42.1      25.2     7.3
``fme_unit_shift``                 135.1     25.2     7.3
=================================  ========  =======  =======

Slacks are in ps, and each equals that of the project's file to 0.001 ps at
every port as well. The sign-off command times with its own settings and
reported setup +15.3 ps and hold +8.6 ps for the engine (eng-15), and
setup +45.8 ps and hold +7.0 ps for the top (unit-11).

Flat timing
-----------

Flat timing joins both levels with their extracted parasitics, since the
engine views alone cannot show the paths that cross an engine boundary.
``make unit-flat-timing`` runs one session for each mode and corner:

#. It reads the cell libraries of the corner, the engine netlist and the top
   netlist, and links the top with its hierarchy kept, so that the engine pins
   can be named.
#. It reads the top's constraint file for the mode, and adds the engine's
   bound on paths from ``ring_clk`` to ``clk`` (888.8 ps, hold not checked),
   which the top lacks.
#. It reads the top's SPEF, and the engine's SPEF once for each instance.
#. It fails if a net that drives a load has no parasitics. 403 nets have
   none, and each of them drives nothing (unused SRAM and adder outputs).
#. It reports, for each instance, the worst setup and hold slack inside it,
   the worst slack through its input and output pins and the clock arrival at
   its ``clk`` pin, and the same for the registers of the spine.

``make unit-clock-skew`` measures insertion and skew over every flop and SRAM
clock pin on ``clk`` at both levels in the same way. ``make handoff`` runs both
again into the hand-off folder, and its reports equal those of unit-11.

Func mode, unit-11 with eng-15, slacks and arrivals in ps:

=========  ======  =====  ========  =======  =========  ========  =============
SS         Setup   Hold   In setup  In hold  Out setup  Out hold  clk late and
                                                                  early
=========  ======  =====  ========  =======  =========  ========  =============
u_engine0  9.0     24.3   459.1     110.4    353.8      35.9      245.4, 215.4
u_engine1  9.0     24.3   386.7     133.8    186.8      37.2      245.3, 215.4
u_engine2  9.0     24.3   482.1     130.9    308.9      35.0      245.1, 215.2
u_engine3  9.0     24.3   341.7     133.3    166.5      38.6      245.0, 215.1
spine      42.1    23.6
=========  ======  =====  ========  =======  =========  ========  =============

=========  ======  =====  ========  =======  =========  ========  =============
FF         Setup   Hold   In setup  In hold  Out setup  Out hold  clk late and
                                                                  early
=========  ======  =====  ========  =======  =========  ========  =============
u_engine0  373.9   8.7    664.7     31.6     562.9      32.9      160.9, 140.3
u_engine1  373.9   8.7    622.5     33.5     467.5      38.8      160.8, 140.3
u_engine2  373.9   8.7    679.5     32.2     538.6      33.2      160.5, 140.0
u_engine3  373.9   8.7    601.1     31.7     457.2      30.3      160.5, 140.0
spine      261.9   7.3
=========  ======  =====  ========  =======  =========  ========  =============

Shift mode, unit-11 with eng-15, worst slacks in ps:

=========  ========  =======  ========  =======
Level      Setup SS  Hold SS  Setup FF  Hold FF
=========  ========  =======  ========  =======
u_engine0  581.1     24.3     726.0     8.7
u_engine1  397.2     24.3     619.5     8.7
u_engine2  580.7     24.3     725.5     8.7
u_engine3  396.7     24.3     619.0     8.7
spine      135.1     23.5     476.7     7.1
=========  ========  =======  ========  =======

Each report also lists, for every instance and link port group, the mean
clock arrival at the instance's registers, the latest data arrival less that
mean, and the slack. The rebudget of the engine ports was taken from these
lines, and the record of run unit-10 gives each instance's worst port slack
before and after it. In unit-11 the worst link slack is 166.5 ps, at the
result outputs of u_engine3 in func mode at SS.

Limits of the hand-off
----------------------

* The kit's SRAMs (``fakeram7_64x256``, ``fakeregfile_64x64``) have one
  typical timing view, read at every corner with a 10% derate in place of 5%.
  Every figure that includes SRAM timing is an estimate, and the engine's
  Liberty views say so in their header.
* The SRAMs have no layout in the kit. They are empty cells in both GDS files
  and black boxes in DRC and LVS, and real macros must take their place.
* The sign-off DRC covered 71 of 352 windows of the engine (eng-15) and
  308 of 1,540 windows of the top (unit-11), each drawn at random by the sign-off.
* The kit has one set of extraction rules, so hold at FF is timed with the
  same parasitics as setup at SS.
* Only the func and shift modes are timed. Capture with ``test_mode`` at 1 and
  ``scan_en`` at 0 is not a timed mode, and no test patterns were generated.
* The comparison of the written constraint files covers the worst slacks and
  the slack of every port, not every path.
* Power and static drop rest on the given SRAM power figures and are
  estimates.
* The fill latency checker runs with the unit testbench on the RTL only. The
  sign-off's simulations of the netlists do not include it.
