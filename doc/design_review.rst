Design review
=============

R1 to R8 are the findings of the review of the plan before design work, and S1
to S5 those of a second review of the plan. G1 to G6 are the faults that runs
showed when clock gating throughout, the fixed outlines, the top clock tree
from the port and the engine's scan order by clock leaf were brought in, and
G7 to G12 those of a review of these changes. B1 to B4 are the findings of the
review of the release 2.0 plan (spare cells and the hold repair at its cause),
and B5 to B9 the faults that the runs of release 2.0 showed. C1 to C4 are the
findings of the review of the release 2.1 plan (a metal-only change from the
spares), and C5 to C7 the faults that its runs showed. D1 and D2 are the
findings of the review of the release 3.0 plan (a speed grade of 1.25 GHz on
new layouts of both levels, signed off at both grades), and D3 to D7 the faults
that its runs showed. E1 and E2 are the findings of the review of the release
3.0.1 plan (the benches at each grade's reset minimum), and E3 the fault that
the project's reset bench showed with both resets in release 3.0.1, which
release 3.1 closes. F1 to F3 are the findings of the review of the release 3.1
plan (section Review of the release 3.1 plan). The fixes are part of the
Specification document and the Interface document, and of the flow where the
fault was the flow's.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - Ref
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With engines releasing window rows, release is either unsafe or stalls.
       With one job every 700 cycles E1 to E3 hold nothing. If an idle engine
       releases rows, the cache overwrites rows 0 to 31 with the next area
       before the block-row-1 job reads them. If it keeps them, credits stop at
       64 and the next area never arrives.
     - high
     - The spine releases rows from the dispatch order and job completion, and
       jobs of an area arrive in block-row order. The engine has no release
       port.
     - unit bench, runs test=release_trickle, test=release_pause and
       test=release_odd_area; the end-of-run release check of every unit
       bench run covers the final area with no successor
   * - R2
     - After a reset of the ``clk`` domain alone, a cache that was not reset
       keeps its unused credits and adds the 64 granted again, up to 70 for a
       64-row ring, so unreleased rows are overwritten. Beats sent on old
       credits arrive during the reset with no way to refuse them.
     - high
     - ``fill_link_up`` is low during reset. The cache clears its credits while
       it is low and receives 64 after it rises. Beats that arrive while it is
       low are dropped and counted.
     - unit bench, run test=reset_mid_fill
   * - R3
     - A clock gate whose enable flop resets to idle stays closed in reset, so
       gated state keeps stale values. The written-row table still marks rows
       of generation 0 after a reset in mid-traffic, and a block-row-3 job
       starts on stale rows.
     - medium-high
     - The clock-gate wrapper ORs the synchronized reset into its enable.
     - unit bench, run test=reset_mid_traffic, and the four-state simulation
       after reset, which passes on the RTL of both levels and on the engine's
       synthesized and placed netlists (878 ``clk`` and 97 ``ring_clk``
       samples without X in each)
   * - R4
     - Weights read live can change within a job. A ring write between
       candidates 8 and 9 doubles every quarter-sample cost, so a better
       quarter-sample candidate loses. Synchronizing bit by bit can show 0x00
       or 0xFF for one cycle on a step from 0x7F to 0x80.
     - medium
     - The three weights cross as one word by a handshake into a ``clk``
       shadow, which a job copies when it starts. An engine takes an update at
       its next job start.
     - unit bench, run test=weights_mid_job
   * - R5
     - Ports accept transfers for up to three cycles after ``rst_n`` falls,
       because the reset reaches the registers through a two-flop
       synchronizer. A job header and two source beats are accepted and lost,
       and a credit can leave.
     - medium-low
     - The first fix, a gate from ``rst_n`` at the ports, is replaced by the
       decision of S4. The transfers on the first three edges remain and are
       stated exactly in the Specification document, section Reset sequence.
       They are lost with the reset, and the stream restarts from the
       beginning of an area (S3).
     - unit bench, run test=reset_job
   * - R6
     - The source SRAM read port cannot feed the SATD. One read gives 6
       samples, the SATD takes 12 per cycle in 16 of 32 cycles at ``COLS`` =
       4, and a candidate needs all 32 words, so the port is full and
       throughput cannot rise with ``COLS``.
     - medium
     - The active round's block is held in a 192-sample register copy,
       refilled word by word behind its last use. The SATD estimate rises to
       8,500 cells within the engine's 26,000.
     - engine bench, run test=workload, and unit bench, run
       test=throughput
   * - R7
     - About 325 ps of each sink's clock path is not common. A 5% derate on
       both sides adds 32.5 ps to the nominal 70 ps, which gives 102.5 ps
       against the 100 ps limit.
     - medium
     - Skew is measured with the derate on the paths that are not common. The
       nominal budget was 25 + 20 + 15 ps, which left 40 ps for the derate
       (re-derived in G10).
     - clock skew script over both levels on the routed top at SS and FF,
       nominal and derated (unit-10: 65.2 ps derated at SS). Since unit-11 the
       ``clk`` port is the only common point, and the derated skew is 82.1 ps
       at SS (G3).
   * - R8
     - With every sink at about 550 ps, the output ports miss their budgets
       (result output at -203 ps).
     - rejected
     - Not a fault. Port budgets count from the mean clock arrival at the
       level's registers, so insertion cancels. Registers on port paths must be
       clocked within 30 ps of that mean.
     - sign-off constraint and clock checks at the top (unit-10, SIGNOFF
       PASS), and port slack per instance in the flat timing run (unit-10 and
       unit-11)
   * - S1
     - Rows released out of ring order let fills overwrite rows in use. In
       bottom areas with jobs only in block rows 0 and 1, rows 32 to 47 meet
       the release rule before rows 0 to 15. Sixteen credits return, and the
       cache overwrites rows 0 to 15 that running jobs still read.
     - high
     - Rows are released strictly in sequence order. A row's credit returns
       only when it and every older row meet the release condition.
     - unit bench, run test=release_order
   * - S2
     - A fixed round order deadlocks when the second job waits for rows that
       the first job holds. E0 holds job 7 of area n alone, and job 12 of area
       n+1 needs rows whose entries are released only when job 7 finishes. The
       order half 7, half 12, quarter 7 hangs.
     - high
     - A job whose rows are not all complete counts as absent. The other job
       goes on to its quarter round, and the held job starts once its rows are
       complete.
     - engine bench, run test=held, and unit bench, run test=held_job
   * - S3
     - After a reset in mid-job the job stream is misframed and the window is
       not refilled.
     - high
     - Job headers carry bit 63 = 1. After a reset of the ``clk`` domain the
       unit discards beats until the first header. The integer search and the
       reference cache restart from the beginning of an area, and the first
       fill beat after link-up must be row 0.
     - unit bench, run test=reset_job (its transfer offset 10 restarts the
       stream from the beginning of an area)
   * - S4
     - The gate of R5's first fix is asynchronous to the neighbour's clock, so
       the neighbour can see a runt pulse or a metastable level on a handshake
       output.
     - medium
     - ``job_ready``, ``res_valid``, ``fill_credit`` and ``fill_link_up`` come
       from flops that the synchronized reset clears one cycle before the logic
       behind them enters reset. On release the logic leaves reset first and
       the ports open a cycle later. A handshake can still complete on the first
       three ``clk`` edges after ``rst_n`` falls (Specification document,
       section Reset sequence).
     - unit bench, run test=reset_job
   * - S5
     - The effect of one domain's reset on the weights is undefined.
     - medium
     - The ``clk`` shadow follows the ring registers. ``rst_n`` alone clears
       the shadow, the ring node resends the weight word after either reset
       ends, and after ``rst_n`` an engine starts no job until the word
       arrives. ``ring_rst_n`` alone returns the ring registers to their reset
       values (Y 4, Cb 1, Cr 1), and the node sends them.
     - unit bench, run test=reset_weights
   * - G1
     - Inferred clock gates that took ``scan_en`` or ``test_mode`` as their
       test enable opened in the capture cycles of test mode, where the RTL
       holds those registers. The final engine netlist of eng-14 failed the
       engine bench's run test=held, which takes a reset in test mode, in the
       sign-off's gate-level simulation.
     - high
     - Inferred gates take ``scan_en`` alone, which the scan stage connects.
       The RTL's gate wrapper keeps ``scan_en`` or ``test_mode``, as the RTL
       models it. The equivalence check no longer holds ``test_mode`` at 0.
     - engine bench, run test=held, in the sign-off's gate-level simulation
       of the final netlist, and the equivalence proof of the placed netlist
       of eng-15, which passes with only ``scan_en`` held at 0
   * - G2
     - Synthesis leaves an enable ungated where it carries ``port_reset``,
       which shares the timing exception of ``rst_n``. The spine's result skid
       and output registers and its fill credit state would keep their hold
       multiplexers, and the spine had no gate at all in unit-10.
     - low
     - The RTL puts these registers behind the gate wrapper. Every other
       group of four or more registers that keeps its value loads under an
       enable from which synthesis infers a gate. Datapath stages load only
       under their stage valid.
     - ``scripts/clock_gates.py`` in ``make signoff``, at least 90% (eng-15:
       98.6%, unit-11 with its engines: 98.0%), and both benches with the same
       cycle figures (30.12 cycles per candidate, 120.6 per block)
   * - G3
     - The tree builder buffers the nets behind the spine's new clock gates
       only when it builds a clock from its root. Given the spine's nets under
       the old trunk from the corner to the spine centre, it did not buffer
       the nets behind the gates. The top's insertion was already 560.4 ps of
       595 ps in unit-10.
     - high
     - The spine's tree is built from the ``clk`` port while the engines'
       clock pins are off the net. The engines keep a hand-placed trunk and
       branches from the same port, and delay buffers balance the two means at
       SS. ``ring_clk`` is balanced the same way against the engines' views.
     - clock skew script over both levels (unit-11: insertion 456.1 ps, skew
       22.9 ps nominal and 82.1 ps derated at SS), and flat timing (unit-11:
       spine setup +42.1 ps at SS, hold +7.3 ps at FF)
   * - G4
     - Flat timing counts the top's port budgets from an engine register, the
       flow from a spine register. A ring scan input that met hold in the flow
       read -0.6 ps in flat timing in shift mode.
     - medium
     - The top's shift hold repair moves the scan ports' minimum delays by a
       guard band of 15 ps.
     - flat timing in shift mode at FF (unit-11: spine hold +7.1 ps)
   * - G5
     - With clock gates throughout, chains stitched in placement order hop
       between the trees of different gates, where 180 ps of clock path is
       unshared on average at FF. Hold repair put 2,813 of the 4,474 hold
       buffers of eng-13 on scan hops, and with gating there were 7,429 hops
       between clock leaves.
     - medium
     - The engine's chains are stitched again after the clock tree, leaf by
       leaf, each keeping its flops and length (``scan_chains_final.txt``).
     - eng-15: 799 hops between leaves and 451 scan hold buffers
       (``flow/engine/hold_report.tcl``), and the scan shift check on the
       final netlists of eng-15 and unit-11 (8 and 36 chains pass)
   * - G6
     - The floorplan sized the outline from each new netlist at 54%, so a
       netlist change moved the engine's outline and the top's with it, while
       the requirement fixes the outline at RTL freeze. Gating took the
       engine from 48,952 cells from synthesis (eng-12) to 45,842 (eng-15).
     - medium
     - Both outlines are fixed numbers: engine die 152.064 x 211.416 um with a
       core of 149.526 x 209.250 um, top die 348.246 x 435.240 um. The
       floorplan reports the utilization and stops above 60% in the engine.
       The sign-off limits bound the die area of both levels.
     - sign-off goal ``die_area_um2`` at both levels (at most 32,149 and
       151,571 um2), and the floorplan of eng-15 at 52.6%

   * - G7
     - Shift hold repair moved the scan outputs' minimum delay to +15 ps,
       which eases an output's hold check instead of tightening it
       (``scan_out[32]``: 55.5 ps in sign-off, seen as 70.5 ps by the repair).
     - medium
     - Both scan inputs and outputs are moved to -15 ps. Flat timing now also
       reports the top's own input and output ports (row ``top_ports``).
     - flat timing of the release run, row ``top_ports``
   * - G8
     - The engine's sign-off equivalence held ``test_mode`` at 0, so it could
       not see the eng-14 fault of inferred gates that open in test mode; the
       project's own proof with ``test_mode`` free covers only the placed
       netlist.
     - medium
     - The engine's sign-off configuration holds only ``scan_en`` at 0, as the
       top's does.
     - sign-off check ``equiv`` of the engine with ``test_mode`` free
   * - G9
     - The Gray job counter loads only on a change. A mutant that drops bit 15
       from that test (mutant 16) freezes the count at the wrap after 65,536
       results, about 30 ms of full rate, which no bench run reaches.
     - medium
     - None in this round: the benches stay as they are for the gating change.
       The mutant is listed as a miss.
     - none (listed in the Tests document, section Surviving mutants)
   * - G10
     - With the port as the only common point, the derate on whole paths is
       5% of 434.4 + 411.5 ps, 42.3 ps, over the 40 ps derate share, and at FF
       the spine's sinks come about 21 ps ahead of the engines'.
     - medium
     - The split is re-derived for a tree rooted at the port: 40 ps nominal
       and 60 ps derate, with figures at SS and FF (82.1 and 74.6 ps).
     - clock skew script at SS and FF (unit-11)
   * - G11
     - The ``ring_clk`` balance stopped after 20 steps without an error, and
       no project check measures ``ring_clk`` skew after routing.
     - low
     - The balance now stops with an error outside its tolerance. The
       ``ring_clk`` skew after routing is left to the sign-off's clock checks.
     - top clock tree stage (unit-11: gap -4.3 ps, no step)
   * - G12
     - Documents disagreed with the code: the balance uses the engines'
       latest sink and not their mean, the skid gates' reason was given as
       ``port_reset``, ``port_reset`` in test mode was said to follow the pin
       at once on release, and a figure of unshared clock path exceeded the
       engine's insertion.
     - low
     - The Specification document and the run record were corrected.
     - none (documents)
   * - B1
     - A single column of 16 spine groups cannot reach the engine-facing
       registers at the spine's edges: a register halfway between two groups
       is 24 um away in a straight line and 34 um in wire distance, and the
       reach check fails.
     - medium
     - Two columns of groups, 8.98 um either side of the spine's centre line
       (the quarter points of its 35.9 um rows), at 24.06 um upright, 36
       groups. The reach is measured as wire distance to a group's centre.
     - ``make spare-report-unit`` and ``make spare-report-engine`` on both
       final layouts (worst 20.6 and 25.8 um); ``make spare-report-removed``
       on the engine, where the report fails without one group (32.6 um). At
       the top no single group's loss pushes a register past 30 um (29.4 um at
       most), so the failing case is shown on the engine only.
   * - B2
     - Comparing release 2.0's whole abstract with release 1.1's cannot pass:
       the Liberty arcs follow the new tree and the recovered hold buffers.
     - high
     - Only the LEF abstracts (pins, outline, obstructions of whole layers)
       are compared with release 1.1's, which stand in the project as
       generated views. The Liberty views are release 2.0's own, and the
       budgets are judged by the flat run.
     - the sign-off's rebuilt check at both levels; flat timing per instance
       against release 1.1's figures (run record unit-13)
   * - B3
     - A spare flop on the nearest leaf sits behind an unrelated gate whose
       enable has no reset term, so a bit made from it is unknown after reset.
       A flop on the gate's input net arrives a gate and a subtree early and
       breaks the skew budget. No spare flop exists on ``ring_clk``.
     - medium
     - Each group's flop hangs on a clock gate of its own, enable tied high
       and test enable ``scan_en``. The group nearest each level's
       ``ring_clk`` registers adds a ``ring_clk`` flop on the ``ring_clk``
       chain.
     - the clock measure across both levels, the scan shift check through
       every chain and the four-state check, all with the spare flops in
       (``make signoff``)
   * - B4
     - Ungated spare flops lower the spine's own gated share.
     - low
     - The gated share is given for the functional flops and, judged, with
       every spare flop counted as ungated. The engine and the unit with its
       engines stay above 90%; the spine's own share is recorded alone.
     - ``scripts/clock_gates.py``, which prints the share without and with the
       spare flops
   * - B5
     - The top's pins moved. The pin placer places them from the netlist, and
       release 2.0's netlist differs in the ``ID`` constant, so 430 of 501
       pins left their release 1.1 places and the top's abstract differed
       (unit-12).
     - high
     - The top's floorplan takes every signal pin from the committed abstract
       of release 1.1.
     - the sign-off's rebuilt check of the top's abstract (unit-13 onwards)
   * - B6
     - The regrouping compared sibling gates by the names of their enable and
       test enable nets. Placement had buffered those nets, so the gates of
       one delay line fell into different families, and 349 of the 416
       delay-line hold buffers of eng-15 sat between such gates.
     - medium
     - Siblings are found by the source of each pin, traced through buffers
       and inverter pairs, and registers joined by a transfer without logic
       move to one gate as a unit.
     - hold buffer report of eng-18: no buffered pair between sibling gates
   * - B7
     - Hold repair pads ends that already meet its margin, so most of
       eng-15's functional and scan buffers were not needed once routed (all
       but 59 functional pairs and 18 scan hops met hold without them).
     - medium
     - Repair pads only the ends that miss the 5 ps margin, at every stage of
       both levels.
     - hold buffer report of eng-18 and unit-13; hold at FF in both modes in
       the sign-off and in flat timing
   * - B8
     - Hanging the two wrapper gates of a store row on one clock net still
       leaves their own subtrees, about 160 ps of unshared clock path, and
       raised the engine's hold buffers from 2,601 to 2,948 (eng-17).
     - low
     - The step was dropped. The store rows keep their two gates, which
       their enables need, and 49 buffers remain on them.
     - hold buffer report of eng-18
   * - B9
     - The hold report stopped at the open outputs of spare cells, which have
       no net.
     - low
     - An unannotated driver without a net is skipped, as one with no load
       was.
     - hold buffer report of eng-18

   * - C1
     - The pending bit read 0 while the weights differed from the shadow: a
       write of ``WEIGHT_CR`` at cycle w, then of ``WEIGHT_Y_CB`` at w+3 while
       that word is in flight. The acknowledge at about w+5 leaves
       ``send_pending`` at 0, so the node holds (8, 3, 5) against the shadow's
       (4, 2, 5) with no send due. A write of ``WEIGHT_Y_CB`` alone never
       sets it. The Interface document's sentence that the newest values
       follow once the handshake ends was false for ``WEIGHT_Y_CB`` in release
       2.0 already.
     - medium
     - Bit 1 is exactly the sender's state (a ``WEIGHT_CR`` word or a resend
       after a reset due or in flight). Only ``WEIGHT_CR`` starts a send, so an
       update ends with ``WEIGHT_CR``, and the Interface document says so for
       both releases.
     - patched benches: ``WEIGHT_Y_CB`` alone reads bit 1 as 0 and changes no
       result until a ``WEIGHT_CR`` write; ``WEIGHT_CR`` then ``WEIGHT_Y_CB``
       in flight reads 0 after the acknowledge, and the next ``WEIGHT_CR``
       carries both
   * - C2
     - Taking each gate from the nearest complete group cannot supply a cone
       of about 13 cells. A group has two NAND2 and two NOR2, so the next gate
       comes from a group 25 um further out, and the cone spreads over about
       13 groups, 60 to 75 um from the ring node.
     - medium-low
     - Each gate comes from the nearest group that still has a free cell of
       its type, counting cells already taken, within 30 um of the logic that
       it joins.
     - ECO stage report (every gate with its group and distance) and the
       spare report on the release 2.1 layouts (run record eco-21)
   * - C3
     - The router cannot hold M5 and above on the routed database: it moves
       neighbours and clock trunks (the engine's clocks run on M4 to M6), and
       wire type FIXED and dont_touch change nothing. Lowering its top layer
       there stops at old guides.
     - medium
     - The changed nets are routed in a session of their own from the DEF,
       with every held net special, on M2 to M4 only, and spliced into the
       patched DEF; the rerouted nets are counted from the splice.
     - the ECO sign-off configurations' [frozen] table with the held layers,
       and the goal on rerouted nets, at both levels
   * - C4
     - After a reset of the ``clk`` domain alone with ``request`` even, bit 1
       rises only through the synchronized shadow status, about 27.6 ns after
       the reset starts, against 28.4 ns of minimum ``rst_n``: 0.8 ns of
       margin where a wide margin was assumed.
     - low
     - The Specification document derives the bound for bit 1, and the bench
       reads it in the first ring cycle after ``rst_n`` ends.
     - patched benches: ``rst_n`` alone at its minimum length from both
       request phases, with a read in the first ring cycle after it ends
   * - C5
     - A net that only gains an input (a register output that feeds the
       cone) was rerouted whole when it stayed a routed net in the routing
       session, which took the reset's and the acknowledge's M5 jogs off. With
       its wiring held and all its pins connected, the router stopped on pins
       that this wiring shuts in, which had no access point.
     - medium
     - Such a net keeps its wiring as fixed shapes, and only its driver and
       new inputs stay connected in the session, so the router adds a branch.
       Markers whose sources are only such nets and their cut pins are
       accepted; any other marker fails the stage.
     - the [frozen] layers item at both levels; the stage's marker check,
       seen failing with routing held to M2 and M3 (eco-21)
   * - C6
     - Reading the spliced DEF made the supply pins before the signal pins,
       so the engine's abstract listed them first and differed from the
       committed one.
     - low
     - The load step makes the supply pins again after the signal pins, as
       the routed database of release 2.0 has them.
     - the sign-off's rebuilt check of both abstracts
   * - C7
     - The engine's cone needs six NAND2 and takes four groups. After the
       change the worst register lies 49.4 um from a complete group, and 437
       registers lie beyond 30 um.
     - low
     - None in release 2.1; the 30 um bar is a bar of the base layouts. A
       later change near the ring node has the remaining cells of the four
       groups and the groups beyond them.
     - spare report on the release 2.1 engine (eco-21)

   * - D1
     - The engine and unit testbenches cannot test the minimum reset of the
       1.25 GHz grade. They hold ``rst_n`` low for 32 cycles and read
       ``STATUS`` in the first ring cycle after it. At 800 ps that is 25.6 ns,
       against the 27.2 ns that bit 1 needs after a reset of the ``clk``
       domain alone, so a read whose ring edge falls between the two returns
       0. Run only at 888.8 ps, the benches simulate neither the grade's 36
       cycles nor resets of that length during a transfer at the clock ratio
       of 10.
     - medium
     - ``rst_n`` must stay low for 36 cycles (28.8 ns) at 1.25 GHz and 32 at
       1.125 GHz (Specification document, section Minimum lengths). Both
       testbenches run at both periods, and a run whose pulse is shorter than
       the minimum of the 1.25 GHz grade is outside that grade's
       specification and is listed for that grade alone with its reason. A
       separate testbench of each level (``tests/reset_grade``) runs at
       800 ps with ``rst_n`` at 36 cycles in every ring phase: alone, with
       ``ring_rst_n``, in mid-traffic and in each cycle of a weight transfer,
       with the read in the first ring cycle after it. This fix is replaced
       by E1's: the benches themselves take the minimum of the grade.
     - ``make reset-grade``, which passes at 36 cycles at both levels, and
       ``make reset-grade-short``, which fails at 33 cycles (26.4 ns) at both
       levels, every wrong read from an even request toggle with ``rst_n``
       falling 4.85 to 5.55 ns after a ring edge; the listed misses of the
       1.25 GHz configurations, engine bench run test=reset_both (seed 11) and
       unit bench run test=reset_weights (seed 10), which pass at 888.8 ps.
       34 and 35 cycles also passed in that testbench, which has no delays and
       cannot show the setup windows of the synchronizers that the margin of
       36 cycles covers; the reset hops check of ``make signoff`` measures
       those delays and windows in the layouts against each grade's margin
       (Specification document, section Minimum lengths).
   * - D2
     - New pipeline stages can run out of cells and chains. The routed engine
       holds 50,330 cells (eng-18) against the ceiling of 52,000. One cut
       through both filters and the SATD at ``COLS`` = 4 costs about 950 flops
       (an estimate) before their gates and repair, and the seven ``clk``
       chains of 1,401 and 1,402 flops (eng-18) pass 1,500 after about 690
       more. The scan ports are in the abstract, so no chain can be added.
     - medium
     - Each proposed stage is costed in flops and cells from the first
       placement at 800 ps before the RTL changes. Moving the existing stage
       boundaries and SLVT by slack come before new stages, and the routed
       engine stays under 52,000 cells with its spares. The engine keeps seven
       ``clk`` chains and one ``ring_clk`` chain, whose length may grow to
       about 1,600 flops (Specification document, section Test mode and
       scan). Release 3.0 needed no RTL change and no new stage.
     - run record eng-19 (the first placement at 800 ps, its failing
       endpoints by unit and the cost of each cut); the routed cell count of
       eng-21, 51,483 with its spares, under 52,000; the floorplan and scan
       check, with every chain under its bound (longest ``clk`` chain 1,402
       flops, ``ring_clk`` chain 113, eng-21)
   * - D3
     - The spine's synthesis at 888.8 ps used FAx1 cells in the fill unit's
       row compare, whose carry chains missed 800 ps by 25.7 ps when placed
       (``u_fill.beat_data`` to ``u_fill.newest_ahead``), and the top's
       repair could not take SLVT.
     - medium
     - The spine's synthesis bars FAx1 as the engine's does, and the top's
       repair may take SLVT by slack under the 25% share.
     - run record eng-19 (unit-16, placed); flat timing of unit-23 at both
       grades
   * - D4
     - The engine's clock skew trim sped up late clock gates and slowed early
       leaves, but the latest sinks hung below ``clockgate$_130`` through two
       SLVT leaf buffers, which it could not make faster. The nominal skew at
       SS stayed at 26.7 ps against the engine's budget of 25 ps.
     - low
     - The trim makes the gate above a late buffer leaf faster as well.
     - the engine's clock tree measure (eng-21: 24.1 ps at SS, 17.6 ps at FF)
   * - D5
     - The top's clock balance read the gap with a new delay buffer still at
       the port, unplaced, as a 91 ps step. Once placed the buffer moved the
       gap by about 20 ps, the loop had stopped, and the spine's sinks came
       30 ps ahead of the engines' at SS: 106.6 ps of derated skew against
       100 ps, and flat hold at the top's outputs missed at FF.
     - medium
     - Each delay buffer is legalized before the gap is read again.
     - the clock measure across both levels (unit-20 on)
   * - D6
     - Balanced at SS by delay buffers, and built from LVT buffers, the
       spine's tree sped up from SS to FF more than the engines' path, whose
       top part is mostly wire and whose trees are SLVT. The spine sat 32 to
       40 ps ahead of the engines at FF, the fill and job paths into the
       engines took about 900 more hold buffers, and a spine scan output
       missed flat hold at FF by 13.1 ps.
     - medium
     - The spine's trees are built from the engines' SLVT clock buffers, the
       spine's tree moves up the engines' trunk before any delay buffer is
       added, and the scan ports' hold guard band is 40 ps.
     - run record unit-23: the flat timing of both modes at FF, the hold
       buffers by class (1,026 against 1,327 in release 2.0) and the clock
       measure (52.4 ps derated at FF)
   * - D7
     - At 1.25 GHz the top's static drop was 1.93% on VSS against its share
       of 2.0%, with the M8 mesh of release 2.0 (2 um straps every 6.25 um).
       A denser mesh of 2 um straps broke the spacing of wide metal (149
       markers at 5.76 um).
     - medium
     - M8 takes straps of 0.48 um every 1.2 um per rail, under the width from
       which wide-metal spacing applies: each rail covers 40% of the layer
       against 32%.
     - the sign-off's drop check at 1.25 GHz (unit-19: 1.68%), and the
       abstract check, since M8 stands in the abstract as an obstruction only
   * - E1
     - The engine's listed miss is a run that a change of the design could
       not alter. test=reset_both (seed 11) fails at 800 ps on "both resets
       in mid-traffic: no STATUS read showed an update pending" (clk edge
       3206, ring edge 320), not on a first read after ``rst_n`` alone. Both
       pins fall together and ``rst_n`` rises 6.4 ns before ``ring_rst_n``;
       the ``clk`` side leaves reset before the ring domain's return of its
       request to 0 has crossed, takes the request as a toggle and loads the
       shadow, so the node sends once after the ring reset instead of twice,
       and bit 1 of ``STATUS`` reads 1 only up to ring edge 127, where the
       poll's only read lands in a slot that the bench has already counted
       lost. A change of bit 1 alone (``| !loaded_synced``) would change
       state that lies inside the ring reset there, so every judged read
       would stay the same. The listed rows gave the pulse length but not the
       failing check.
     - high
     - No change of the design. The benches take the minimum ``rst_n`` of the
       grade from their clock period (32 cycles at 888.8 ps, 36 at 800.0 ps,
       any other period a bench error) wherever they used 32 as the minimum,
       as the requirement sheet asks for resets tested at the
       specification's minimum; nothing else changes, and every run at
       888.8 ps keeps its stimulus and log. The correction is the patch
       ``tests/bench_grade/reset_minimum.patch``, tried on a copy until the
       lock holds it. The cause of each failing run is shown by a trace
       before the patch, and the listed rows name the failing checks.
     - run record bench-grade: ``make bench-grade`` (every run of both
       patched benches passes at both periods on the RTL and both netlists,
       with coverage and mutant bars met at both grades, and every log at
       888.8 ps equals the unpatched one), ``make bench-grade-short`` (the
       copy forced to 32 cycles at 800 ps fails the same two runs on the same
       lines, its logs equal to the unpatched ones) and ``make
       bench-grade-trace`` (both runs traced at 32 and 36 cycles); in
       release 3.0.1 the patch is applied in ``tb/``, and its release run
       (run record release-3.0.1, a clean clone of a82b88b) ends in SIGNOFF PASS in
       all four configurations with no pending row, with release 3.0's
       benches (the patch reversed) giving equal logs at 888.8 ps and
       failing the same two runs at 800 ps
   * - E2
     - The project's own reset testbench refuses 888.8 ps, since 8 ns is not
       a whole number of its periods, so a change of the design could not
       have been tested at that grade, and its 33-cycle case would end "not
       seen failing" on a patched copy.
     - medium
     - None needed for a change of the design, since the design does not
       change. In release 3.0.1 the own testbench runs at 888.8 ps as well,
       as 888 ps (its half period in whole ps, as the locked benches run
       it), with the ``clk`` phase at the ring edges drifting through the
       run, and gains the both-resets checks of E3.
     - ``make reset-grade`` at 800.0 ps with 36 cycles and at 888.8 ps with
       32 at both levels, and ``make reset-grade-short`` at 33 cycles at
       800 ps (run record reset-both; repeated in the release run of 3.0.1,
       run record release-3.0.1)
   * - E3
     - With both resets falling together early in a ring cycle, the ``clk``
       side leaves reset before the ring domain's return of a request to 0
       has crossed, takes the word held before the ring reset and reports
       itself loaded; the shadow keeps that word until the node's resend
       after ``ring_rst_n`` lands. At each grade's minimum the resend lands
       first (by ``clk`` edge 46 after the rise of ``rst_n`` at 1.25 GHz and
       43 at 1.125 GHz, against a first job start on edge 107 at the earliest
       at full fill rate). With ``ring_rst_n`` held longer than its minimum,
       the first jobs start on the old word: with ``rst_n`` at its minimum,
       after 32 of 160 engine resets with ``ring_rst_n`` held 11 ring cycles
       at 1.25 GHz and 45 of 160 with 12 at 1.125 GHz, against the Interface
       document (section Weight update) and the Specification document
       (section Reset of one domain), which let no job start after a reset of
       the ``clk`` domain until the word sent after it has arrived.
     - medium
     - Closed in release 3.1, a metal stepping of release 3.0. A
       synchronizer brings the ring domain's reset into ``clk``, and the
       sequencer's round start takes a job gate that it clears, so no job
       starts on a word from before a ring reset (Specification document,
       section Ring node; F1 to F3). Open in releases 3.0 and 3.0.1, which
       change no RTL for it. For them the Interface document (section Both
       resets together) states the behaviour, its figures and three ways to
       keep the old weights out of the first jobs: ``rst_n`` of at least
       32 ns and one ``clk`` cycle when both fall together, ``ring_rst_n``
       released within 8 ring cycles, or a write of ``WEIGHT_CR`` and a wait
       for bit 1 before the first job.
     - ``make reset-grade`` (the both-resets checks pass at each grade's
       minimum), ``make reset-grade-ring-late`` (the listed miss of release
       3.0.1: with ``ring_rst_n`` held 16 ring cycles every wrong check is a
       job on the old word), ``make reset-grade-sweep`` (the limits), ``make
       reset-grade-two-sends`` (the checks seen failing on a bad input); run
       record reset-both. For release 3.1, the project's reset bench on the
       patched copy, both resets with the fall swept across the ring cycle
       and ``ring_rst_n`` at its minimum and held longer, with no job on a
       word from before the reset; run record reset-31

Review of the release 3.1 plan
------------------------------

Release 3.1 closes E3 as a metal stepping of release 3.0's routed layouts,
made from their spare cells (Specification document, section Ring node). Its
plan was checked by reading, with cases worked through it, against the RTL of
the ring node, sequencer, resets and ring, the reset sections of the Interface
and Specification documents, the constraints' crossing bound and the locked
benches' weight rules.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - Ref
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - The synchronizer's two stages are spare flops of two groups about
       25 um apart, each on its own spare clock gate, so the hop between them
       is a transfer without logic between two gates' trees, the class that
       needed the engine's functional hold buffers before release 2.0. At FF
       the SDFHx1 clock-to-output is about 27.5 ps derated. Against up to
       5 ps of hold requirement, 8 ps of uncertainty and about 5 ps of derate
       on the clock path that is not common, that leaves about 11 ps less the
       second stage's late arrival, and a late arrival of 15 ps, inside the
       engine's nominal skew of 25 ps, gives about -4 ps. The ECO can add no
       cell to repair it.
     - medium
     - The stage pair is taken from release 3.0's clock arrivals, and the hop
       runs through one spare inverter, which the second stage needs anyway
       because it takes the first stage's inverted output.
     - run record eco-31: the pair's clock arrivals and the hop's hold slack
       at FF before routing and after; hold at FF in all four ECO sign-off
       configurations
   * - F2
     - ``ID`` 0xF3E4 cannot be made by release 2.1's cone, which ORs a term
       into the D net of a read-data bit and so can only set bits. From
       0xF3E3, 0xF3E4 also clears bits 0 and 1, so built that way a read
       returns 0xF3E7 and the patched benches fail. Masking the two bits
       needs two more D nets and about 14 cells, against the 8 NAND2 and
       NOR2 of the two spine groups that release 2.1 used.
     - medium-low
     - ``ID`` reads 0xF3E7: bit 2 alone is set, by release 2.1's term on
       ``ring_out[2]`` of the spine's ring hop. In release 3.0 that
       register's D net reaches M5, so the term enters at the read data
       input of the gate that drives it (run record eco-31).
     - the patched unit bench's five ``ID`` reads and the project's reset
       bench at the unit; at the top, the cells and rerouted nets of run
       record eco-31 against the count made before the run
   * - F3
     - The job gate is a flop behind the synchronizer, so the stall begins
       one ``clk`` edge after the synchronizer's output first reads 1. A job
       that is ready in that cycle starts on the next edge on the old word,
       which a check of "no job after the ring reset is seen" that probes the
       synchronizer would report.
     - low
     - The stall begins at the gate's clear. The Interface document (section
       Resets) and the reset bench take that edge as the start, and a job
       that starts on it or before keeps its copy of the old word.
     - the project's reset bench, ``ring_rst_n`` alone in mid-traffic: no
       job between the gate's clear and the resend, every earlier job on its
       copy, and the stall in ``clk`` cycles; run record reset-31

Runs named above
----------------

The engine bench is ``tb/fme_engine_tb.sv`` and the unit bench is
``tb/fme_unit_tb.sv``. Every run checks each result against the reference
model and fails on a watchdog if the unit hangs. All twelve runs of each bench
pass in the sign-off command's bench check (Verilator) at both grades and in
four-state simulation at 1.125 GHz. In release 3.0 the engine bench's run
test=reset_both (seed 11) and the unit bench's run test=reset_weights (seed
10) held ``rst_n`` for 32 cycles, below the minimum of the 1.25 GHz grade, and
were listed as misses of its configurations (D1, E1). The benches of release
3.0.1 (``tests/bench_grade/reset_minimum.patch`` applied) hold it for each
grade's minimum and pass both runs at 800 ps (run records bench-grade and
release).

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Bench
     - Run
     - What it does
   * - engine
     - test=workload
     - back-to-back jobs with fill traffic at the full rate, reports
       ``cycles_per_candidate``
   * - engine
     - test=held
     - jobs whose rows stay incomplete while the other slot's job goes on to
       its quarter round
   * - engine
     - test=reset_both
     - both resets in mid-traffic with ``STATUS`` polled for an update
       pending, then both resets in each cycle of a weight transfer
   * - unit
     - test=throughput
     - sustained workload over at least two areas with fill traffic at the
       full rate, reports ``cycles_per_block``
   * - unit
     - test=release_trickle
     - one job every 700 cycles
   * - unit
     - test=release_pause
     - a job stream that pauses mid-area and resumes
   * - unit
     - test=release_odd_area
     - an area with an odd number of jobs
   * - unit
     - test=release_order
     - bottom areas with eight jobs in block rows 0 and 1
   * - unit
     - test=held_job
     - E0 holds a lone job of area n while a job of area n+1 waits for rows
       that the first job holds
   * - unit
     - test=reset_mid_fill
     - ``rst_n`` alone in mid-fill with credits outstanding and beats arriving
       during the reset, then a full area
   * - unit
     - test=reset_mid_traffic
     - ``rst_n`` alone in mid-traffic, then jobs of generation 0
   * - unit
     - test=reset_job
     - ``rst_n`` asserted in each cycle of a job transfer, including after 10
       of the 33 beats with the stream restarted from an area's beginning. No
       handshake completes after the third ``clk`` edge, the ports stay closed
       throughout the reset, and the first access after they reopen is taken.
   * - unit
     - test=reset_weights
     - weights 4, 2, 2 written, ``rst_n`` alone, then a job with 4, 2, 2.
       Then ``ring_rst_n`` alone and a job with 4, 1, 1.
   * - unit
     - test=weights_mid_job
     - weight writes timed mid-job in every engine, each result checked with
       the weights at its job's start

The four-state simulation after reset (tests/four_state) passes at both
levels. The clock skew script over both levels, the flat timing run and the
sign-off runs of both levels are recorded in runs/.
