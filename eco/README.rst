Release 1.1 register defaults
=============================

Release 1.1 changes two register values of the signed-off release 1.0 design
as an ECO. The engine's reset weights become luma 4, Cb 2 and Cr 2, and the
spine's ``ID`` register reads a new value.

==========================  ====  ===========  ===========
Register                    Node  Release 1.0  Release 1.1
==========================  ====  ===========  ===========
``ID``                      0     0xF3E1       0xF3E2
``WEIGHT_Y_CB`` at reset    1..4  0x0104       0x0204
``WEIGHT_CR`` at reset      1..4  0x0001       0x0002
==========================  ====  ===========  ===========

The sources of release 1.0 stay as they are, so that make still rebuilds its
database from them. The Interface document (section Register ring) gives the
values of release 1.1 and those of release 1.0. The change is kept as
``release_1_1.patch``, which is applied to a copy of the sources. The layout
change is a scripted stage on each level's routed database of release 1.0
(``flow/eco/``, run records eco-01 and eco-02).

Changes
-------

In ``eng_ring_node`` only the reset values of ``weight_cb`` and ``weight_cr``
change. The hold register and the clock-domain shadow have no reset and take
the word from these registers, so the word that the node resends after either
reset and the weights that a job copies carry the new values. No other
register holds a weight default. The spine node in ``fme_ring`` returns the new
``ID``. The reference model's ``DEFAULT_WEIGHTS`` follows.

Both benches expect the new reset word and ``ID`` wherever they read or cost
with them. The following runs were extended:

* Engine ``reset_ring`` reads both weight registers after ``ring_rst_n``
  alone, before its job on the reset word.
* Engine ``reset_weights`` runs a job on the reset word before any ring write.
* Unit ``reset_weights`` reads ``ID`` and the weight registers of all four
  engines after ``ring_rst_n`` alone.

Tests that wrote weights 4, 2, 2 to tell a written word from the reset word
(engine ``reset_main`` and ``reset_ring``, unit ``reset_weights``) now write 6,
3, 1, because 4, 2, 2 is the new reset word. The first case file job has
weights 4, 1, 1, so the engine's ``cases`` run now writes its weights before
the first job and no longer runs on the reset word.

Making the copy
---------------

``make eco-sources`` writes ``build/eco/src`` (``ECO_SRC``). It copies every
file that the engine and unit design descriptions name, with ``model/`` and
``models/``, and applies the patch with ``patch -p1 --fuzz=0``, so a hunk that
needs fuzz or is rejected stops the rule. It then writes the case files with
their generator, and ``designs.py`` writes the copy's design descriptions
``designs/fme_engine.json`` and ``designs/fme_unit.json``. Their paths point
into the copy and stay relative to the project's root. The ECO's sign-off
configurations read these descriptions.

The bench opens the case files by a path from the project's root, so the runs
of the copy read ``tests/cases`` of the checkout. The rule compares the
generated files with those and stops where they differ. A patch that changes
the case data therefore also needs the bench to read the copy's files.

The rule is redone when the content of the patch, the copied sources, the
design descriptions or the scripts changes. Their hashes are kept in
``build/eco/keys/sources.key``.

Refreshing the patch
--------------------

After a change to ``rtl/``, ``model/`` or ``tb/``, the three folders are copied
into ``a`` and ``b``, and the patch is applied to ``b`` with ``patch -p1 -d b``.
Any rejected hunk is resolved by hand in ``b``, and the patch is written again::

  diff -ruN a b > eco/release_1_1.patch

``make eco-sources`` and the ECO's sign-off of both levels with ``--only
lock,design,bench`` then check the new patch.

Verification
------------

The patched copy is checked at every landing: ``make eco-sources`` and the
lock, design and bench checks of both ECO configurations
(``signoff/fme_engine_eco.toml`` and ``signoff/fme_unit_eco.toml``), so that
the patch cannot fall behind the sources of release 1.0. ``make signoff`` runs
both ECO configurations whole, with coverage, mutants and gate simulation of
the patched benches, after the sign-off of release 1.0 (``runs/release.rst``).

When it was written, the patched benches were also run against the release
1.0 RTL. At the engine, 11 of the 12 runs failed, on register reads after
reset (``reset value: register 0 reads 0104, expected 0204``) and on results
costed with the reset word. Only ``cases`` passed. At the unit, all 12 runs
failed at their first result that was costed with the reset word. With only
the spine's ``ID`` left at release 1.0, all 12 unit runs failed on the ``ID``
read (``ring read of ID after ring_rst_n (node 0 register 0): f3e1, expected
f3e2`` in ``reset_weights``). The unit bench stops at its first error, so its
weight register reads after ``ring_rst_n`` were not seen to fail on their own.
