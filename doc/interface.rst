Interface
=========

The refinement unit (``fme_unit``) has one main clock, one ring clock and five
interfaces: window fill, jobs, results, the register ring and scan. Each engine
(``fme_engine``) has the same clocks, resets, ring and scan, and engine-side
versions of fill, jobs and results. All data ports are registered at both
levels. Bit 0 is the least significant bit of every field.

Top ports
---------

=================  =====  ======  ========  ==============================================
Port               Dir    Width   Clock     Function
=================  =====  ======  ========  ==============================================
``clk``            in     1                 main clock, 1.125 GHz or 1.25 GHz by speed grade
``ring_clk``       in     1                 register ring clock, 125 MHz, asynchronous
``rst_n``          in     1       async     main reset, active low
``ring_rst_n``     in     1       async     ring reset, active low
``fill_valid``     in     1       clk       a fill beat is present
``fill_data``      in     256     clk       fill beat
``fill_credit``    out    1       clk       one pulse returns one window row
``fill_link_up``   out    1       clk       high while the fill interface is running
``job_valid``      in     1       clk       a job beat is present
``job_data``       in     64      clk       job beat
``job_ready``      out    1       clk       the unit takes the beat
``res_valid``      out    1       clk       a result is present
``res_data``       out    64      clk       result
``res_ready``      in     1       clk       mode decision takes the result
``ring_in``        in     16      ring_clk  ring word from the ring master
``ring_out``       out    16      ring_clk  ring word to the ring master
``scan_en``        in     1                 scan shift enable
``test_mode``      in     1                 test mode: the RTL gate wrappers open, reset synchronizers bypassed
``scan_in``        in     36                scan chain inputs
``scan_out``       out    36                scan chain outputs
=================  =====  ======  ========  ==============================================

``job`` and ``res`` use valid/ready: a beat transfers on a rising edge of
``clk`` at which both valid and ready are high. The sender keeps valid and data
stable until the transfer. ``fill`` has no ready; its flow control is the
credit loop described below.

Scan chains 8e to 8e+7 are chains 0 to 7 of engine e. Chains 32 to 34 are the
spine's ``clk`` chains and chain 35 is its ``ring_clk`` chain. In each engine,
chains 0 to 6 are on ``clk`` and chain 7 is on ``ring_clk``.

Engine ports
------------

The engine has ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``scan_en``,
``test_mode``, ``ring_in[15:0]`` and ``ring_out[15:0]`` with the top's meaning,
``scan_in[7:0]`` and ``scan_out[7:0]``, and these ports from the spine. The
engine's ``ring_out`` is cleared by its ring logic's reset, one ``ring_clk``
edge later than the unit's, so it still carries the word taken on edge 3 of the
assertion.

==============  =====  ======  ===================================================
Port            Dir    Width   Function
==============  =====  ======  ===================================================
``fill_valid``  in     1       a checked fill beat, broadcast to all engines
``fill_data``   in     256     fill beat, top format
``job_valid``   in     1       a job beat
``job_data``    in     64      job beat, top format
``job_ready``   out    1       the engine can take one more job
``res_valid``   out    1       one-cycle pulse: a result
``res_data``    out    64      result, valid with ``res_valid``
``res_ready``   in     1       the spine can take one more result from this engine
==============  =====  ======  ===================================================

The engine link is not a valid/ready handshake, because both sides register
their ports and a round trip takes four cycles:

* ``job_ready`` high means that the engine has a free source slot and is not
  taking a job. The spine starts a job only while it sees ``job_ready`` high
  and at least four cycles after it last started a job on that engine. It then
  sends the 33 beats of the job in order, one ``job_valid`` beat per cycle with
  gaps allowed, and sends no beat of another job to that engine in between. The
  engine takes every beat and never stalls.
* ``res_ready`` high means that the spine's skid register for the engine is
  empty. The engine sends a result as a single ``res_valid`` pulse, only while
  it sees ``res_ready`` high and at least four cycles after its previous result.

Job beats
---------

A job is 33 beats: a header, then 32 source beats. Jobs of one area arrive in
block-row order (block row 0 first), and areas arrive in order. Between
resets of ``clk``'s domain every area has at least one job, and ``gen`` steps
by one from each area to the next, also from one stream to the next. A job that
arrives before the first good fill beat after link-up can wait in the unit
until that beat.

Header (bit 63 = 1):

=========  =====  ===========================================================
Bits       Field  Meaning
=========  =====  ===========================================================
63         hdr    1
62:47      tag    job tag, returned in the result
46:45      gen    area generation, counts areas modulo 4
44:43      brow   block row r of the block within its 32x32 area, 0 to 3
42:37      x0     integer horizontal position in the window, 4 to 36
36:31      y0     integer vertical position in the window
30:0       zero   reserved, sent as 0 and ignored
=========  =====  ===========================================================

Source beat b (1 to 32, bit 63 = 0) holds the samples with index 6(b-1) to
6(b-1)+5 of the block, sample i of the beat in bits 10i+9 to 10i. Index 0 to 63
is luma, 64 to 127 Cb and 128 to 191 Cr, each 8x8 in raster order. Bits 62:60
are sent as 0 and ignored.

A header whose positions lie outside their ranges is clamped (see the
specification) and its result has the ``clamped`` flag set. The unit takes
exactly 32 source beats after each header, whatever their bit 63. Where a header
is due, a beat with bit 63 = 0 is discarded, so after a reset of ``clk``'s domain
the unit waits for the first header.

The unit gives a job to the lowest-numbered engine that can take one, except
that an engine which holds a lone job of the same area is taken first. A job
whose area lies three or more areas ahead of the oldest window row still held
waits in the unit until that row is released, because the generation field
would otherwise name two areas at once.

Fill beats
----------

=========  =========  ======================================================
Bits       Field      Meaning
=========  =========  ======================================================
239:0      samples    24 samples, sample i in bits 10i+9 to 10i
241:240    comp       0 luma, 1 Cb, 2 Cr; 3 is illegal
242        bank       0 even bank (window columns 0 to 23), 1 odd bank (24 to 47)
248:243    row        window row, 0 to 47
250:249    gen        area generation
255:251    zero       reserved, must be 0
=========  =========  ======================================================

Window row k of generation g is stored at ring entry (48g + k) mod 64 of each
bank. A row is complete when all six beats (three components, two banks) of it
have been written. The sequence number of a row is (48g + k) mod 192.

Credits and link
----------------

``fill_link_up`` is low while ``clk``'s domain is in reset and for at least one
cycle after. The reference cache clears its credit count while it is low. After
it rises, the unit sends 64 ``fill_credit`` pulses on consecutive cycles, the
first one cycle after the rise, and then one more pulse for each window row
that it releases. Each pulse allows the cache to send
one more window row (six beats, in any order). The cache sends rows in sequence
order. After a reset it starts with row 0 of an area.

The unit checks each beat and drops it, without forwarding it to the engines,
if any of the following holds:

* ``fill_link_up`` is low (counted in ``FILL_DOWN_BEATS``);
* ``comp`` is 3, ``row`` is over 47, or ``zero`` is not 0 (counted in
  ``FILL_TAG_ERRORS``);
* it comes before the first good beat after link-up and its ``row`` is not 0
  (counted in ``FILL_TAG_ERRORS``); the first good beat fixes the oldest live
  row;
* its sequence number lies outside the 64 rows that start at the oldest row
  not yet released (counted in ``FILL_TAG_ERRORS``).

Beats that arrive while ``clk``'s domain is in reset are dropped and not
counted, since the counters are in reset too. A beat taken on edge 4 or 5 of
the release is dropped and counted in ``FILL_DOWN_BEATS``.

Row release
-----------

Window row k of an area can be read by block rows r with 8r <= k < 8r + 24.
The unit releases the oldest unreleased row once both hold:

* a job of a later block row of that area, or of a later area, has been
  dispatched;
* every dispatched job of the block rows that can read the row has finished
  (its result has entered the spine).

A row counts as received once a beat of a later row has arrived, so the newest
row that the cache has sent is released only after the cache sends a beat of
the next row. A cache that waits for all 64 credits before it sends stalls.
Rows are released strictly
in sequence order, one per cycle at most, and each release sends one
``fill_credit`` pulse. A row of the last area of a stream is
released only once a job of a later area arrives.

Results
-------

=========  =========  ======================================================
Bits       Field      Meaning
=========  =========  ======================================================
63:48      tag        the job's tag
47:46      engine     engine that ran the job (set by the spine; 0 from the engine)
45         clamped    the job's position was clamped
44:41      best       index of the best candidate in search order, 0 to 15
40:38      dx         horizontal refinement in quarter samples, -3 to 3, two's complement
37:35      dy         vertical refinement in quarter samples, -3 to 3, two's complement
34:33      gen        the job's area generation
32:31      brow       the job's block row
30         zero       0
29:0       cost       weighted cost of the best candidate
=========  =========  ======================================================

The refined vector in quarter samples is 4(x0, y0) + (dx, dy), with x0 and y0
after the clamp. Results leave in completion order, within an engine too. When two engines finish
together, the arbiter serves them round robin, starting after the engine served
last; the order between them is otherwise free.

Register ring
-------------

The ring is 16 bits wide on ``ring_clk`` and passes, one register stage per
node, through the spine node (node 0) and the engines E0, E1, E2 and E3 (nodes
1 to 4), then out at ``ring_out``. The unit adds one input and one output
register, so a word leaves ``ring_out`` seven cycles after it entered
``ring_in``.

A command is two words in consecutive cycles: a header and a data word. Any
other word is idle and is passed unchanged.

=========  =======  ========================================================
Bits       Field    Meaning
=========  =======  ========================================================
15         cmd      1
14         write    1 write, 0 read
13:11      hop      0 at the addressed node; each node decrements it
10:4       zero     sent as 0
3:0        reg      register address
=========  =======  ========================================================

A node whose header has ``hop`` = 0 acts on it: a write stores the data word, a
read replaces the data word with the register's value. The data word of a
write is passed on unchanged. Every node forwards the
header with ``hop`` decremented by one (modulo 8), so a header leaves the unit
with ``hop`` reduced by 5. The word after a header is always data, whatever its
bit 15. A write to an unknown or read-only register is ignored, and a read of an
unknown register returns 0.

Spine registers (node 0):

===  ===================  ====  ==============================================
Reg  Name                 Type  Content
===  ===================  ====  ==============================================
0    ``ID``               RO    0xF3E3, or 0xF3E7 in release 3.1
1    ``STATUS``           RO    bit 0 link up, bits 4:1 engines holding jobs,
                                bits 15:5 read as 0
2    ``FILL_TAG_ERRORS``  RO    beats dropped for a bad tag, saturating
3    ``FILL_DOWN_BEATS``  RO    beats dropped while the link was down, saturating
4    ``JOBS_DONE``        RO    results sent, modulo 2^16
5    ``CLAMPED_JOBS``     RO    jobs whose position was clamped, saturating,
                                counted when the job is dispatched to an engine
===  ===================  ====  ==============================================

Engine registers (nodes 1 to 4):

===  ===============  ====  =====================================================
Reg  Name             Type  Content
===  ===============  ====  =====================================================
0    ``WEIGHT_Y_CB``  RW    bits 7:0 luma weight, bits 15:8 Cb weight; reset 0x0204
1    ``WEIGHT_CR``    RW    bits 7:0 Cr weight, bits 15:8 read as 0; reset 0x0002
2    ``JOBS_DONE``    RO    results sent by this engine, modulo 2^16
3    ``STATUS``       RO    bit 0 weights loaded into the job clock's shadow,
                            bit 1 update pending, bits 15:2 read as 0
===  ===============  ====  =====================================================

The tables give release 2.1, whose register map and values releases 3.0 and
3.0.1 keep at both speed grades. Of these, release 3.1 changes only ``ID``, so
that software can tell whether the ways around the fault of section Both
resets together are needed. The other releases differ from release 2.1 in the
values below and in nothing else. Release 2.0 has the register map of release 1.1 and
changes only the layout, and releases 2.1 and 3.1 are metal steppings of
releases 2.0 and 3.0.

========================  =====  ===========  ============  ==============  ==============
Value                     Node   Release 1.0  Releases 1.1  Releases 2.1    Release 3.1
                                              and 2.0       to 3.0.1
========================  =====  ===========  ============  ==============  ==============
``ID``                    0      0xF3E1       0xF3E2        0xF3E3          0xF3E7
``WEIGHT_Y_CB`` at reset  1 - 4  0x0104       0x0204        0x0204          0x0204
``WEIGHT_CR`` at reset    1 - 4  0x0001       0x0002        0x0002          0x0002
``STATUS`` bit 1          1 - 4  reads 0      reads 0       update pending  update pending
========================  =====  ===========  ============  ==============  ==============

The reset weights of release 1.1 are luma 4, Cb 2 and Cr 2, so that chroma
costs half as much as luma from the first job.

The counters are 16 bits wide. They count in ``clk``'s domain, are cleared by
``rst_n`` and kept by ``ring_rst_n``, and cross to the ring as Gray codes
through synchronizers, so a read returns a value that the count held within
the four ``ring_clk`` cycles before the node takes the read's data word. The
step to 0 at a reset is not a Gray step, so a read in the cycles around it can
return a mixed value.

Weight update
-------------

A write to ``WEIGHT_CR`` sends all three weights as one word to the engine's
``clk`` shadow by a handshake. The node also sends the word after either reset
ends. The word reaches the shadow within 6 ``ring_clk`` cycles of the write
or of the end of the reset. A job copies the shadow when it starts (when the
engine begins its half round), and all sixteen of its
candidates use that copy. For identical results from all engines, weights are
changed while the unit is idle.

In releases up to 3.0.1, after a reset of ``clk``'s domain an engine starts no
job until the word has arrived, and a reset of the ring domain alone holds no
job back. From release 3.1, after a reset of either domain, alone or together,
an engine starts no job until the first word sent after that reset has reached
its shadow. Section Resets gives the behaviour of each reset in each release.

Only a write to ``WEIGHT_CR`` starts a send. A write to ``WEIGHT_Y_CB`` changes
the register alone, and its values reach the shadow with the next write to
``WEIGHT_CR`` or with the resend after a reset. A write to ``WEIGHT_CR`` that
arrives while a word is in flight is sent as soon as that word's handshake
ends, with all three registers as they stand then. A write to ``WEIGHT_Y_CB``
that arrives while a word is in flight is not sent when the handshake ends and
waits for the next write to ``WEIGHT_CR``. An update of the weights therefore
ends with its write to ``WEIGHT_CR``. This holds in every release.

Update pending
--------------

From release 2.1, bit 1 of an engine's ``STATUS`` reads 1 while a weight word
is due or in flight. It is set by a write to ``WEIGHT_CR`` and by either reset,
and it reads 0 once the send that carries the newest write to ``WEIGHT_CR``, or
the resend after the reset, has been acknowledged. A write to ``WEIGHT_Y_CB`` does
not set it. Software that changes the weights between streams writes
``WEIGHT_CR`` last and releases the next job once bit 1 reads 0 in every engine.
Bit 0 stays 1 from the first load on and cannot show an update.

Edges below are ``ring_clk`` edges at the engine's node. A read returns the
state after the edge before the one on which the node takes the read's data
word. In the unit, a word that is on ``ring_in`` before edge k is taken by the
node of engine Ee on edge k + 2 + e.

* A send starts on the edge after the node takes a write to ``WEIGHT_CR``, or,
  while a word is in flight, on the edge after that word's acknowledge arrives.
  A write taken on the edge on which a send starts is not carried by it.
* A send that starts on edge s shows as in flight to reads taken up to edge
  s + 2. After a single write taken on edge w, bit 1 reads 1 on edges w + 1 to
  w + 3 and 0 from edge w + 4. Writes taken on edges w and w + 2 keep it at 1 up
  to edge w + 6, and a third on edge w + 4 up to edge w + 9.
* After ``ring_rst_n`` the node starts its resend on edge 4, counted from the
  first ``ring_clk`` edge that samples ``ring_rst_n`` high, which is the first
  edge on which the node runs, and bit 1 reads 1 up to edge 6. Where ``rst_n``
  has left the shadow empty and the ``clk`` side has not taken a word since, the
  node sends once more after that acknowledge, and bit 1 reads 1 up to edge 9.
* After ``rst_n`` bit 1 is set at the latest on the third ``ring_clk`` edge
  after edge 4 of the assertion (section Resets). That edge comes before the
  shortest ``rst_n`` of the speed grade ends (section Resets), so a read in
  the first ring cycle after ``rst_n`` rises reads 1. At 1.25 GHz a pulse of
  32 ``clk`` cycles, which is below the minimum of that grade, can leave this
  read returning bit 1 as 0. The Specification document derives this bound
  (section Resets, Minimum lengths). The ``clk`` side takes the word in
  flight on edge 4 of the release, the node sees it acknowledged and the
  shadow loaded on the second ``ring_clk`` edge after that, starts one more
  send on the next edge, and bit 1 reads 0 from the third edge after that
  send starts.

The acknowledge crosses through two-flop synchronizers. The edges above are
those of a simulation without metastability, and in silicon an acknowledge can
arrive one edge later.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous and are synchronized inside each
level by two flops. Each must stay low for at least the cycles of its clock
below. The minimum of ``rst_n`` depends on the speed grade, because it must
cover the setting of ``STATUS`` bit 1 (section Update pending), which takes
``ring_clk`` cycles as well. A pulse shorter than the minimum of the grade is
outside its specification.

==============  ============  ====================  ====================
Reset           Clock         1.125 GHz (888.8 ps)  1.25 GHz (800.0 ps)
==============  ============  ====================  ====================
``rst_n``       ``clk``       32 cycles             36 cycles
``ring_rst_n``  ``ring_clk``  4 cycles              4 cycles
==============  ============  ====================  ====================

In test mode both synchronizers are bypassed, and the ``clk`` sequence below
then runs two edges earlier. Jobs and fill beats are sent in func mode only,
and in test mode only the reset sequence is defined.

When ``rst_n`` falls, the port flops of ``job_ready``, ``res_valid``,
``fill_credit`` and ``fill_link_up`` clear on the edge after the synchronizer
output falls, and the logic behind them enters reset one cycle later. Counted
from the first rising edge of ``clk`` that samples ``rst_n`` low, a handshake
can still complete on edges 1 to 3, since the port flop shows its old value up
to and including the edge that clears it. Such a beat is taken by logic that is
not yet in reset and is lost with it. On release, the logic leaves reset first
and the ports open one cycle later, so the first transfer can complete on edge 6
counted from the first rising edge that samples ``rst_n`` high. ``ring_out``
carries idle words (0) from one ``ring_clk`` cycle before the ring logic enters
reset until it leaves it. ``ring_in`` is taken from edge 4 of the release of
``ring_rst_n``.

A low pulse of ``rst_n`` across a single rising edge of ``clk``, as a two-cycle
pulse leaves when the synchronizer misses its first edge, holds the logic in
reset on edge 4 alone. That one edge clears every job, result and credit in
flight, also a job whose round ends on it. Transfers can complete on edges 1 to
3 of such a pulse, the ports are closed on edges 4 to 6 and the first transfer
after it can complete on edge 7. A job's result reaches the engine's ``res_valid``
on the second edge after the one on which the engine ends the job's quarter
round, and the unit's ``res_valid`` two edges later when no other result is
waiting.

``rst_n`` alone clears the job, fill, result and release state of the spine and
engines, the engines' weight shadows and the window tables. The window SRAMs and
the ring registers keep their content. The integer search and the reference
cache restart from the first job and first row of an area. An engine then
starts no job until the word has arrived (section Weight update). Release 3.1
does not change the behaviour of ``rst_n`` alone.

``ring_rst_n`` alone returns every ring register to its reset value, clears the
ring path and resends the reset weights to each engine. The shadow keeps the
old word until the resend lands, and release 3.1 changes neither the shadow nor
``STATUS``. In releases up to 3.0.1 jobs go on starting during and after the
ring reset, and jobs that start before the new word arrives use the old
weights.

In release 3.1 the ring reset holds new jobs back. The ring domain's reset
reaches ``clk`` through a two-flop synchronizer, and the engine's job gate, a
flop behind it, clears one ``clk`` edge after the synchronizer's output first
reads 1 (Specification document, section Ring node). From the ``clk`` edge on
which the gate clears until the resend lands, no job starts. A job that starts
on that edge or before keeps its copy of the old word and runs to its end on
it, its quarter round included. With ``ring_rst_n`` alone at its minimum in
mid-traffic, no job starts for 51 ``clk`` cycles at 1.25 GHz and
46 to 47 at 1.125 GHz, counted from the edge on which the gate clears to
the first edge on which a job can start again (project's reset bench, run
record reset-31). A longer ``ring_rst_n`` lengthens the stall by the time that
it adds.

Both resets together
~~~~~~~~~~~~~~~~~~~~

Both resets fall together when their falls lie within one ``clk`` cycle.
When ``rst_n`` and ``ring_rst_n`` fall together, the weight registers return to
the reset weights (luma 4, Cb 2, Cr 2) and each node resends them after
``ring_rst_n`` ends. The reset weights are in every engine's shadow once that
resend has landed, whatever the phase of the fall. Two sequences lead there:

* Where the fall lands early in a ``ring_clk`` cycle, the ``clk`` side leaves
  reset before the ring domain's return of its request to 0 has crossed. It
  then takes the held word on edge 4 of the release of ``rst_n``, and bit 0 of
  ``STATUS`` reads 1 from then on. That word is the word that the node held
  before the ring reset: the weights as the registers stood before the reset,
  whole, never a mixture of old and reset weights, since the held word changes
  only when a send starts and none starts while the ring domain is in reset.
  The shadow holds that word until the resend lands. The node sends once after
  the ring reset, and bit 1 reads 1 on edges 1 to 6 after the release of
  ``ring_rst_n`` (section Update pending), the fewest of either sequence.
* Otherwise the shadow stays empty until the resend, the node sends once more
  after it, and bit 1 reads 1 on edges 1 to 9.

The shadow and ``STATUS`` follow these sequences in release 3.1 as well. The
releases differ only in which jobs can start before the resend lands.

In the project's reset bench (run record reset-both), with the fall swept across
the ring cycle in steps of 0.1 ns, the first sequence occurs for falls up to
1.55 ns after a ``ring_clk`` edge at 1.25 GHz with ``rst_n`` at its minimum of
36 cycles, and up to 2.65 ns after one at 1.125 GHz with 32 cycles, where the
``clk`` phase at the ring edge also matters. There the resend lands 41 to 42
``clk`` cycles after the capture of the old word at 1.25 GHz and 37 to 39 at
1.125 GHz. A longer ``rst_n`` narrows the window: with both resets falling
together, ``rst_n`` of 38 cycles at 1.25 GHz and 35 at 1.125 GHz left no fall in
it in that bench. A ``rst_n`` pulse of at least 32 ns and one ``clk`` cycle
(41 cycles at 1.25 GHz, 38 at 1.125 GHz) outlasts the ring reset's return of the
request, since ``ring_rst_n`` takes effect on the fourth ``ring_clk`` edge after
the fall at the latest, and the one cycle covers a synchronizer that misses its
first edge.

A job needs its window rows written again after ``rst_n`` (section Fill beats).
With fill beats at the full rate from the first cycle that the ports allow, and
a first job that needs only rows 0 to 15, a job started on ``clk`` edge 107
after the rise of ``rst_n`` at the earliest at an engine's ports, and on edge
109 at the unit's, at both grades. With both pulses at their minimum the resend
lands by ``clk`` edge 46 after the rise of ``rst_n`` at 1.25 GHz and by edge 43 at
1.125 GHz, at least 61 cycles before that, so no job starts on the old word.

If ``ring_rst_n`` stays low for longer than its minimum, the resend comes
correspondingly later. In releases 3.0 and 3.0.1 the first jobs after a fall in
the window above can then start on the old word. With ``rst_n`` at its minimum
and ``ring_rst_n`` held 11 ring cycles at 1.25 GHz, the first job started on it
after 32 of 160 engine resets, and with 12 ring cycles at 1.125 GHz after 45 of
160: after every reset in which the old word was taken. This contradicts
section Weight update and the Specification document (section Reset of one
domain), which let no job start after a reset of the ``clk`` domain until the
word sent after it has arrived. It is a fault of the design of these releases
(design review E3), which change no RTL for it. In releases 3.0 and 3.0.1, keep
the old weights out of the first jobs after both resets in one of these ways:

* hold ``rst_n`` low for at least 32 ns and one ``clk`` cycle (41 cycles at
  1.25 GHz, 38 at 1.125 GHz) when both resets fall together;
* release ``ring_rst_n`` no later than 8 ring cycles after it fell when
  ``rst_n`` is at its minimum (the bench found no job on the old word up to 10
  cycles at 1.25 GHz and 11 at 1.125 GHz);
* write ``WEIGHT_CR`` after both resets and release the first job once bit 1
  reads 0 in every engine, as for any change of the weights.

Release 3.1 closes the fault. No job starts on the word from before the reset,
whatever the phase of the fall and however long ``ring_rst_n`` stays low. The
shadow can still take that word on edge 4 of the release of ``rst_n`` and hold
it until the resend lands, and bits 0 and 1 of ``STATUS`` read exactly as in
release 3.0. The job gate, however, is clear while the synchronized ring reset
reads 1, and after that only the capture of the resend sets it (section
Resets). Where the old word is taken before the ring reset has reached
``clk``, the gate is set for a few cycles until the synchronized reset reads 1,
far inside the 107 cycles that the first job's window rows need. None of the
three ways above is needed in release 3.1, and software that reads ``ID`` as
0xF3E7 can leave them out. The project's reset bench checks both resets with
the fall swept across the ring cycle and ``ring_rst_n`` held beyond its minimum
(run record reset-31).

Shared resources
----------------

* Fill write against window read on one bank: the write wins and the read waits
  a cycle. The result does not change.
* Weight update against a running job: the running job keeps the weights it
  copied at its start.
* ``ring_rst_n`` against a job start, from release 3.1: a job that starts on or
  before the edge on which the job gate clears runs on the old word, and no job
  starts after that edge until the resend lands (section Resets).
* Two engines finishing together: round robin, as above.
* A fill beat for a row that a held job needs: the job starts once all rows
  that it needs are complete.
