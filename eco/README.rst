Release 2.1 register changes
============================

Release 2.1 is the first metal stepping of the signed-off release 2.0 design.
It changes two registers, both in the ``ring_clk`` domain. Bit 1 of each
engine's ``STATUS`` shows a weight update that is due or in flight, and the
spine's ``ID`` reads a new value, so that software can tell the two releases
apart.

================  =====  ===========  ==============
Register          Node   Release 2.0  Release 2.1
================  =====  ===========  ==============
``ID``            0      0xF3E2       0xF3E3
``STATUS`` bit 1  1 - 4  reads 0      update pending
================  =====  ===========  ==============

Everything else reads and times as in release 2.0. The sources of release 2.0
stay as they are, so that make still rebuilds its database from them, and the
change is kept as ``release_2_1.patch``, which is applied to a copy of the
sources. The Interface document gives the register maps of both releases
(section Register ring) and the timing of the new bit (section Update pending).
The Specification document derives its bound after ``rst_n`` (section Resets,
Minimum lengths).

Changes
-------

In ``eng_ring_node`` the read of register 3 returns ``send_pending | (request
!= acknowledge_synced)`` in bit 1, which is the sender's own state: a send due,
or a request that is not yet acknowledged. Both terms are ``ring_clk`` flops of
the node or the last stage of its acknowledge synchronizer, so the change adds
no flop and no crossing. In ``fme_ring`` the spine node returns the new ``ID``.
No other line of the RTL changes.

The reference model gains the register ring: the ``ID`` value, the ``STATUS``
word, a model of the weight sender by ``ring_clk`` edge and the bound of bit 1
after ``rst_n``. Six checks of ``test_model.py`` cover them, among them a
``WEIGHT_Y_CB`` write alone and one behind a word in flight.

Both benches model the weight sender as the Specification document describes
it (section Ring node) and judge bit 1 of every ``STATUS`` read, and bits 15:2
must read 0. The model is exact in a simulation without metastability. Only two
kinds of read go unjudged: one on the ring edge on which the node may or may not
yet see the shadow cleared by ``rst_n``, and reads in the twelve ring cycles
after a reset pulse shorter than its minimum. Each bench already has the twelve
runs that the sign-off allows, so the new tests extend existing runs:

* Engine ``weights``: one, two and three ``WEIGHT_CR`` writes back to back,
  each followed by ``STATUS`` read back to back in both phases of the ring
  cycle. A ``WEIGHT_Y_CB`` write alone leaves bit 1 at 0 and changes no result
  until the next ``WEIGHT_CR`` write. A ``WEIGHT_Y_CB`` write behind a
  ``WEIGHT_CR`` word in flight reads 0 once that word is acknowledged, a job
  then runs on the old luma and Cb weights with the new Cr weight, and the next
  ``WEIGHT_CR`` write carries all three.
* Engine ``reset_weights``: ``rst_n`` at its minimum of 32 ``clk`` cycles,
  falling 0.15 cycles after a rising ``clk`` edge at eight points across the ring
  cycle, from an even and then an odd request toggle (a settled ``rst_n`` leaves
  it even and one ``WEIGHT_CR`` write makes it odd), 17 resets in all. Each has a
  ``STATUS`` read whose data word the node takes on the first ``ring_clk`` edge
  after ``rst_n`` rises, which must read bit 1 at 1, and eight reads after it
  that follow the resend to its acknowledge. The 40 resets of ``rst_n`` across
  a weight transfer read ``STATUS`` in the same cycle.
* Engine ``reset_ring`` and ``reset_both``: a read on the sixth edge after
  ``ring_rst_n`` rises, the first that the ring master places, must read 1
  after each reset in mid-traffic and after each of the 88 resets across a
  weight transfer. Ten reads after each ``ring_rst_n`` in mid-traffic must read
  0. ``STATUS`` is polled across both resets together in mid-traffic.
* Engine ``reset_main``: 40 ``STATUS`` reads back to back across each ``rst_n``
  in mid-traffic, of which at least one must show bit 1.
* Every engine run ends with ``STATUS`` reading exactly 0x0001.
* Unit ``reset_weights``: the write traces on each engine, the ``WEIGHT_Y_CB``
  cases on all four engines with every result checked against exactly the
  weights that the shadows must hold, and the minimum ``rst_n`` from both phases
  of the request toggle, each reset reading one engine, E0 to E3 in turn, in the
  first ring cycle after ``rst_n`` rises, then all four.
* Unit ``reset_mid_traffic``: ``STATUS`` of all four engines read back to back
  across ``rst_n`` alone (at least one read must show bit 1), across
  ``ring_rst_n`` alone and across both resets together, which is a new step of
  this run.
* The unit bench expects ``ID`` 0xF3E3 at the end of every run and after each
  reset.

Through the unit's ring the first data word after ``ring_rst_n`` alone reaches
E0 on edge 7, after the resend has been acknowledged on edge 6, so the unit
bench sees bit 1 at 0 there. The engine bench reads it on edge 6.

Making the copy
---------------

``make eco-sources`` writes ``build/eco/src`` (``ECO_SRC``). It copies every
file that the engine and unit design descriptions name, with ``model/`` and
``models/``, and applies the patch with ``patch -p1 --fuzz=0``, so a hunk that
needs fuzz or is rejected stops the rule. It then writes the case files with
their generator and compares them with ``tests/cases``, because the bench opens
the case files by a path from the project's root and so reads those of the
checkout. ``designs.py`` writes the copy's design descriptions
``designs/fme_engine.json`` and ``designs/fme_unit.json``, whose paths point into
the copy and stay relative to the project's root. The patch adds no bench run,
so these are release 2.0's descriptions with moved paths. The ECO's sign-off
configurations read them.

The rule is redone when the content of the patch, the copied sources, the
design descriptions or the scripts changes. Their hashes are kept in
``build/eco/keys/sources.key``.

Refreshing the patch
--------------------

After a change to ``rtl/``, ``model/`` or ``tb/``, the three folders are copied
into ``a`` and ``b``, and the patch is applied to ``b`` with ``patch -p1 -d b``.
Any rejected hunk is resolved by hand in ``b``. The patch is then written again
without file dates::

  diff -ruN a b | sed -E 's/^((---|\+\+\+) [ab]\/[^\t]+)\t.*$/\1/' > eco/release_2_1.patch

``make eco-sources`` and the ECO's sign-off of both levels with ``--only
lock,design,bench`` then check the new patch.

Verification
------------

The ECO's sign-off of both levels was run on the copy with ``--only
lock,design,bench`` and then with ``--only coverage,mutants``, each run in its
own output folder under ``build/signoff_eco_fn``.

==========================  ===============================  ===============================
Check                       Engine                           Unit
==========================  ===============================  ===============================
lock, design, bench         passed, 12 of 12 runs            passed, 12 of 12 runs
simulation time, 12 runs    2.3 s (release 2.0: 1.9 s)       5.0 s (release 2.0: 4.0 s)
lines, branches             743 of 743, 458 of 458           1039 of 1039, 588 of 588
mutants, all                27 of 30 (1 equivalent,          28 of 30 (2 equivalent)
                            1 set aside)
mutants, control            20 of 20 (1 equivalent)          19 of 20
survivors                   5, 16, 29                        21, 30, 109
==========================  ===============================  ===============================

Each verdict was SIGNOFF PARTIAL, since ``--only`` leaves the other checks
out. The cycle figures are those of release 2.0 (30.12 cycles per candidate,
120.6 per block). Both draws are release 2.0's, number for number, with the
same verdicts, so the survivors are those listed in the Tests document (section
Surviving mutants). Neither draw holds a mutant of the two changed lines. Three
more draws of the engine (``--seed`` 2, 3 and 4) held none either. They passed
the bars (all 28, 28 and 27 of 30, control 15, 18 and 19 of 20), and their
survivors lie in logic that release 2.1 does not change, most of them in the
written-row table of ``eng_sequencer``. They are open for the bench of both
releases.

The changed expression was also mutated by hand in copies of the patched
sources, and each copy was run on both benches outside the sign-off:

====================================================  ==================================  ======================
Bit 1 of ``STATUS`` read as                           Engine runs that fail               Unit runs that fail
====================================================  ==================================  ======================
``send_pending``                                      ``weights``, ``reset_main``,        ``reset_mid_traffic``,
                                                      ``reset_weights``, ``reset_ring``,  ``reset_weights``
                                                      ``reset_both``
``request != acknowledge_synced``                     ``weights``                         ``reset_weights``
``send_pending | (request == acknowledge_synced)``    all 12                              all 12
``send_pending & (request != acknowledge_synced)``    as for ``send_pending``             as for ``send_pending``
``1'b1``                                              all 12                              all 12
``send_pending | (request != loaded_synced)``         10 of 12                            all 12
as released, with a third flop on the shadow status   ``reset_main``, ``reset_weights``   ``reset_mid_traffic``,
                                                                                          ``reset_weights``
====================================================  ==================================  ======================

The last copy makes bit 1 rise one ``ring_clk`` cycle later after ``rst_n``.

With the later rise, ``reset_weights`` of the engine failed in the first ring
cycle after eight of its seventeen minimum-length resets, one at each point of
the sweep (``STATUS reads 0000, expected update pending 1``), which shows that
the sweep reaches the bound that the Specification document derives.

The reference model's 20 checks were run on the copy and passed. The
four-state reset check was run on the copy's RTL of both levels and passed
(``878 clk and 97 ring_clk samples without X`` at each level).

The bench part of the patch alone was applied to a copy of the release 2.0
sources and both benches were built and run as the sign-off builds them. At
the engine, five runs failed and the seven that read ``STATUS`` only at the end
of the run, where bit 1 is 0 in both releases, passed:

====================  ======  ============================================================
Engine run            Errors  First message
====================  ======  ============================================================
``weights``           18      1 WEIGHT_CR writes, read 2 edges after the first: STATUS
                              reads 0001, expected update pending 1
``reset_main``        7       rst_n in mid-traffic: no STATUS read showed an update pending
``reset_weights``     122     rst_n after start-up, first ring cycle after rst_n: STATUS
                              reads 0000, expected update pending 1
``reset_ring``        96      ring_rst_n in mid-traffic, first read after ring_rst_n:
                              STATUS reads 0001, expected update pending 1
``reset_both``        91      both resets in mid-traffic: no STATUS read showed an update
                              pending
====================  ======  ============================================================

At the unit all twelve runs failed on ``ring read of ID (node 0 register 0):
f3e2, expected f3e3``. ``reset_weights`` also failed on bit 1 (``E0 after 1
WEIGHT_CR writes, read 2 edges after the first: STATUS 0001, expected update
pending 1``), and so did ``reset_mid_traffic`` (``E0 STATUS reads 0000,
expected update pending 1``).

Gate-level simulation, equivalence, crossings and the layout checks were not
run here. They belong to the ECO's layout and its full sign-off.
