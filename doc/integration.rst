Integration
===========

The refinement unit ``fme_unit`` is delivered as one hardened block for each
encode pipe. It holds the spine and four placements of the hardened engine
``fme_engine``, which keeps one layout, one netlist and one constraint set in
all four orientations. The chip places ``fme_unit`` as a whole. The engine
views are delivered as well, for flat timing and for changes inside the
unit.

Each figure below names the run that gave it. eng-13 is the engine layout of
the hand-off and unit-10 the top built around it. Figures marked hand-off come
from ``make handoff`` on those two databases.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/`` from the final
databases of both levels. It first checks that the top was built with the
engine views that it hands off, and it ends with ``MANIFEST.txt``, which gives
the source and checksum of each file.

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
     - flops of chains 32 to 35 in shift order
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
     - flops of engine chains 0 to 7 in shift order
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

The die of ``fme_unit`` is 348.246 x 435.240 um (unit-10). The engines stand
as two pairs on either side of a vertical spine of 40.014 um, and the plain
channel between the engines of a pair is 9.960 um.

===========  ===========  ======================  ======================
Instance     Orientation  Lower left (um)         Upper right (um)
===========  ===========  ======================  ======================
u_engine0    R0           2.052, 1.104            154.116, 212.520
u_engine1    MX           2.052, 222.480          154.116, 433.896
u_engine2    MY           194.130, 1.104          346.194, 212.520
u_engine3    R180         194.130, 222.480        346.194, 433.896
===========  ===========  ======================  ======================

The signal pins lie on the bottom and top edges, and none on the side edges
(unit-10).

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
     - M5 (249 pins), M7 (185 pins)
     - x = 154.128 to 194.124 um, under the spine
   * - ``res_valid``, ``res_data``, ``res_ready``
     - top
     - M5 (38 pins), M7 (28 pins)
     - x = 168.464 to 172.524 um, over the spine

The pin placer chose the order within each span, so the bits of a bus are not
in index order. The top GDS labels every pin on its layer (datatype 2), and
those labels give the exact positions.

Engine
~~~~~~

The engine is 152.064 x 211.416 um. All 443 signal pins stand on M4 on the
east edge in R0, which is the edge that faces the spine. They run in
interface order from the bottom, with ``clk`` at the middle of the edge, so a
flip top to bottom leaves ``clk`` where it was. The pitch is 0.288 um below
``clk`` and 0.864 um above it (eng-13).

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
sign-off's drop check takes its feed points from the same list (unit-10).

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
fme_engine  1.0%    0.59%                         eng-13
fme_unit    2.0%    VSS 1.82% (12.8 mV),          unit-10
                    VDD 1.48%
==========  ======  ============================  ==========

The worst rail therefore reads about 2.4% from the bumps to an engine cell.
The sign-off gave 304.7 mW for the unit, of which 294.0 mW in the four
engines (unit-10). The SRAM power figures of 3 mW per 64x256 and 1 mW per
64x64 are estimates, so both the power and the drop are estimates.

Clock
-----

``clk`` enters at the lower-left corner, next to the encoder's clock
generator. A trunk runs from the pin to the centre of the spine and branches
evenly to the four engine clock pins and the sinks of the spine. ``ring_clk``
enters on the bottom edge under the spine and has a separate small tree.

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
insertion, latest sink, derated (ps)           560.4     343.9     595
earliest sink, derated (ps)                    464.0     269.9
skew, nominal (ps)                             26.5      33.6
skew, derated on the paths not shared (ps)     65.2      56.3      100
spread at the four engine clock pins (ps)      1.5       1.1
clock-pin slew (ps)                            37.0      22.8
=============================================  ========  ========  =======

All figures are from unit-10. The top's port budgets count from the mean clock
arrival at its registers, and the hand-off files fix that arrival at one
reference register. At SS ``clk`` reaches it 467.5 ps (early) to 537.5 ps
(late) after the pin, and at FF 274.5 to 314.0 ps (hand-off). Chip timing to
and from the ports of the unit must count from there.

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
bypassed and the pins act at once.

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
flops (unit-10 with eng-13). The chain files of the hand-off give the flop at
each position.

``test_mode`` opens every clock gate and bypasses the reset synchronizers. The
shift procedure is the one that the scan simulation of the final netlists ran
(unit-10 with eng-13):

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
flow's own final stage reads its constraints before the parasitics and picks
another register at the top, so there the worst hold at FF reads 8.1 ps,
against 6.6 ps with ``fme_unit_func.sdc`` (unit-10, hand-off), at input
``job_data[39]``.

``make handoff`` times each final database with each written file and with the
project's file, and fails if a worst slack or the slack of any port
differs by more than 0.1 ps.

=================================  ========  =======  =======
Constraint file (hand-off)         Setup SS  Hold SS  Hold FF
=================================  ========  =======  =======
``fme_engine_func_rebudgeted``     8.5       18.7     7.3
``fme_engine_func_first``          8.5       18.7     7.3
``fme_engine_shift_rebudgeted``    426.7     18.7     7.3
``fme_engine_shift_first``         426.7     18.7     7.3
``fme_unit_func``                  85.3      21.9     6.6
``fme_unit_shift``                 115.1     21.9     6.6
=================================  ========  =======  =======

Slacks are in ps, and each equals that of the project's file to 0.001 ps at
every port as well. The sign-off command times with its own settings and
reported setup +15.6 ps and hold +6.8 ps for the engine (eng-13), and setup
+97.2 ps in func, +133.5 ps in shift and hold +7.1 ps for the top (unit-10).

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
#. It fails if a net that drives a load has no parasitics. 400 nets have
   none, and each of them drives nothing (unused SRAM and adder outputs).
#. It reports, for each instance, the worst setup and hold slack inside it,
   the worst slack through its input and output pins and the clock arrival at
   its ``clk`` pin, and the same for the registers of the spine.

``make unit-clock-skew`` measures insertion and skew over every flop and SRAM
clock pin of both levels in the same way. ``make handoff`` runs both again into
the hand-off folder, and its reports equal those of unit-10.

Func mode, unit-10 with eng-13, slacks and arrivals in ps:

=========  ======  =====  ========  =======  =========  ========  =============
SS         Setup   Hold   In setup  In hold  Out setup  Out hold  clk late and
                                                                  early
=========  ======  =====  ========  =======  =========  ========  =============
u_engine0  8.5     18.7   540.0     105.5    248.1      52.6      342.8, 298.9
u_engine1  8.5     18.7   378.0     108.9    146.4      66.6      341.5, 297.8
u_engine2  8.5     18.7   549.4     107.5    188.1      51.7      342.5, 298.7
u_engine3  8.5     18.7   381.7     107.2    218.3      60.8      341.2, 297.5
spine      85.3    24.2
=========  ======  =====  ========  =======  =========  ========  =============

=========  ======  =====  ========  =======  =========  ========  =============
FF         Setup   Hold   In setup  In hold  Out setup  Out hold  clk late and
                                                                  early
=========  ======  =====  ========  =======  =========  ========  =============
u_engine0  381.1   7.3    704.6     35.8     530.5      34.1      201.7, 176.3
u_engine1  381.1   7.3    617.5     38.1     462.2      42.0      200.8, 175.6
u_engine2  381.1   7.3    710.5     38.7     497.0      35.3      201.3, 176.0
u_engine3  381.1   7.3    623.8     36.8     499.6      31.4      200.5, 175.3
spine      247.2   8.1
=========  ======  =====  ========  =======  =========  ========  =============

Shift mode, unit-10 with eng-13, worst slacks in ps:

=========  ========  =======  ========  =======
Level      Setup SS  Hold SS  Setup FF  Hold FF
=========  ========  =======  ========  =======
u_engine0  512.0     18.7     698.3     7.3
u_engine1  285.4     18.7     578.6     7.3
u_engine2  511.5     18.7     697.8     7.3
u_engine3  284.8     18.7     578.0     7.3
spine      115.1     24.2     454.7     8.1
=========  ========  =======  ========  =======

Each report also lists, for every instance and link port group, the mean
clock arrival at the instance's registers, the latest data arrival less that
mean, and the slack. The rebudget of the engine ports was taken from these
lines, and the record of run unit-10 gives each instance's worst port slack
before and after it.

Limits of the hand-off
----------------------

* The kit's SRAMs (``fakeram7_64x256``, ``fakeregfile_64x64``) have one
  typical timing view, read at every corner with a 10% derate in place of 5%.
  Every figure that includes SRAM timing is an estimate, and the engine's
  Liberty views say so in their header.
* The SRAMs have no layout in the kit. They are empty cells in both GDS files
  and black boxes in DRC and LVS, and real macros must take their place.
* The sign-off DRC covered 71 of 352 windows of the engine (eng-13) and 308
  of 1,540 windows of the top (unit-10).
* The kit has one set of extraction rules, so hold at FF is timed with the
  same parasitics as setup at SS.
* Only the func and shift modes are timed. Capture with ``test_mode`` at 1 and
  ``scan_en`` at 0 is not a timed mode, and no test patterns were generated.
* The comparison of the written constraint files covers the worst slacks and
  the slack of every port, not every path.
* Power and static drop rest on the given SRAM power figures and are
  estimates.
