Release 3.1 job gate
====================

Release 3.1 is a metal stepping of release 3.0, made on its routed layouts
from their spare cells. It closes the fault of both resets together (design
review E3): in releases 3.0 and 3.0.1, when ``rst_n`` and ``ring_rst_n`` fall
together early in a ring cycle and ``ring_rst_n`` stays low well past its
minimum, the first jobs after the reset can start on the weights from before
it. In release 3.1, after a reset of either domain, alone or together, an
engine starts no job until the first word sent after that reset has reached
its shadow.

======================================  ==============================  ==============================
Behaviour                               Releases 3.0 and 3.0.1          Release 3.1
======================================  ==============================  ==============================
``ID``                                  0xF3E3                          0xF3E7
jobs after ``ring_rst_n`` alone         start, on the old word until    none from the job gate's clear
                                        the resend lands                until the resend lands
first jobs after both resets            can start on the old word       never on the old word
``STATUS`` bits 0 and 1, other          as released                     as in release 3.0
registers, ports and timing
======================================  ==============================  ==============================

The sources on main build release 3.0.1 and stay as they are, so that make
still rebuilds its database from them. The change is kept as
``release_3_1.patch``, which is applied to a copy of the sources. The
Interface document gives the new ``ID`` (section Register ring) and the rule
for each reset (sections Weight update, Resets and Both resets together). The
Specification document describes the job gate (section Ring node), the new
crossing (section Levels, clocks and modes) and the resets (section Reset of
one domain).

Changes
-------

In ``eng_ring_node`` a two-flop synchronizer, ``u_sync_ring_reset`` (an
``fme_sync``), brings the ring domain's reset (``ring_reset``, the core reset
of ``u_reset_ring``) into ``clk``. A new flop, ``job_gate``, is cleared
synchronously by ``core_reset`` and while the synchronized ring reset reads 1,
and set by a capture while it reads 0. It takes the place of
``weights_valid`` on the node's output, and ``fme_engine`` connects it to the
sequencer's round start. ``weights_valid`` stays inside the node and still
feeds ``u_sync_loaded``, so the sender and bits 0 and 1 of ``STATUS`` are
unchanged. In ``fme_ring`` the spine node returns 0xF3E7 for ``ID``. No other
line of the RTL changes.

The synchronizer is a new crossing, from ``u_reset_ring.request_d1`` on
``ring_clk`` into ``clk``. The constraints bound it by one ``clk`` period like
the other crossings, and the engine's ECO sign-off configurations list it as a
synchronizer with its reason.

The reference model's ``SPINE_ID`` becomes 0xF3E7, and so does the value that
``test_model.py`` checks.

In the locked benches the only change is the unit bench's five expected ``ID``
reads. Two come at the end of every run, the second after a write to ``ID``.
Run test=reset_mid_traffic reads ``ID`` after ``rst_n`` and in the first ring
cycle after ``ring_rst_n``, and run test=reset_weights after ``ring_rst_n``.
The engine bench does not change. Every other line of both benches stays, and both must pass on the
stepped RTL and netlists at both grades. The project's reset bench checks the
new rule on the copy.

The layout change takes 11 spare gates and 3 spare flops in the engine, from
groups ``spare_19``, ``spare_22`` and ``spare_23``, and 5 spare gates in the
spine, from ``spare_08``. No cell is added, removed, resized
or moved, and M5 and the layers above stay as released. Run record eco-31
lists every cell taken and every rerouted net.

Making the copy
---------------

``make eco-sources`` writes ``build/eco/src`` (``ECO_SRC``). It copies every
file that the design descriptions of both levels at both grades name
(``designs/fme_engine.json``, ``designs/fme_unit.json``,
``designs/fme_engine_1250.json`` and ``designs/fme_unit_1250.json``), with
``model/`` and ``models/``, and applies the patch with ``patch -p1
--fuzz=0``, so a hunk that needs fuzz or is rejected stops the rule. It then
writes the case files with their generator and compares them with
``tests/cases``, because the bench opens the case files by a path from the
project's root and so reads those of the checkout. ``designs.py`` writes the
copy's design descriptions, whose paths point into the copy and stay relative
to the project's root. The patch adds no bench run, so these are release
3.0.1's descriptions with moved paths. The ECO's sign-off configurations read
them.

The rule is redone when the content of the patch, the copied sources, the
design descriptions or the scripts changes. Their hashes are kept in
``build/eco/keys/sources.key``.

Refreshing the patch
--------------------

After a change to ``rtl/``, ``model/`` or ``tb/``, the three folders are copied
into ``a`` and ``b``, and the patch is applied to ``b`` with ``patch -p1 -d b``.
Any rejected hunk is resolved by hand in ``b``. The patch is then written again
without file dates::

  diff -ruN a b | sed -E 's/^((---|\+\+\+) [ab]\/[^\t]+)\t.*$/\1/' > eco/release_3_1.patch

``make eco-sources`` and the ECO's sign-off of both levels at both grades with
``--only lock,design,bench`` then check the new patch.

Verification
------------

Run record reset-31 gives the project's reset bench on the copy: both resets
with the fall swept across the ring cycle, ``ring_rst_n`` alone in
mid-traffic with the stall at each grade, and ``STATUS`` bits 0 and 1. Run
record eco-31 gives the ECO stage at both levels: the cells taken, the
rerouted nets, and the synchronizer hop's clock arrivals and hold slack at FF
before routing and after. ``make eco-signoff`` signs off
the four ECO configurations, ``fme_engine-eco``, ``fme_engine_1250-eco``,
``fme_unit-eco`` and ``fme_unit_1250-eco``, and runs the project's own scripts
on the stepped layouts.
