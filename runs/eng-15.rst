eng-14 and eng-15: the engine with clock gating throughout
==========================================================

The RTL now loads its datapath stages under their stage valids, and synthesis
infers clock gates (ICGx4, 4 to 32 registers a gate) from the load enables.
The outline is the one fixed at RTL freeze, the engine's scan chains are
stitched again by clock leaf once the tree stands, and the reset bypass is
instantiated as cells. eng-15 is the engine of the hand-off views.

eng-14
------

The first run built the tree with the gates placed where synthesis and
placement left them. The clock measure failed the engine's skew budget,
because the leaf trim could not slow a gate that drives its registers
itself::

  clock tree SS: FAIL skew 27.7 ps over 25

The trim now treats such a gate as a leaf (the latest made faster, LVT to
SLVT, early ones slower, LVT to RVT), which gave 20.8 ps. The whole sign-off
then failed the gate simulation of the final netlist in one bench test::

  final/test=held,seed=5 fail fails from seed1, seed2, seed3, ones:
  held: job on complete rows: no result for job 0 after 3001 cycles

The synthesized netlist passed the same test. The test takes a reset in test
mode, and the scan stage had given the inferred gates the wrapper's test
enable, ``scan_en`` or ``test_mode``. In test mode's capture cycles the
inferred gates were then open and loaded registers that the RTL holds. The
equivalence check had held ``test_mode`` at 0 and could not see it. Inferred
gates now take ``scan_en`` alone, and the equivalence check leaves
``test_mode`` free.

eng-15
------

Sibling gates (one enable, test enable, clock and cell) now share out their
registers by place before the tree is built, which moved 2,711 register
clock pins among 56 groups. A trial of this step on the netlist of eng-14 had
cut the hold buffers from 3,139 to 2,921, those of functional paths from 1,661
to 1,346, for 14 ps more insertion, and it was kept because each gate then
stands among the registers that it drives. ``signoff run signoff/fme_engine.toml -j 8``
passed every check but ``record``, whose recorded figures are those of
eng-13 (``make signoff`` records again)::

  SIGNOFF FAIL fme_engine (not signed off): 28 passed; failed: record;
  not applicable: frozen, antenna, rebuilt, levels, faults
  fail cell_area_um2 8246.7, recorded as 8761 (within 175)
  fail power_mw 70.365, recorded as 73.508 (within 1.47)
  fail synth_cells 45842, recorded as 48952 (within 979)

====================================  ========  ========  ========
Figure                                eng-13    eng-14    eng-15
====================================  ========  ========  ========
Sign-off                              pass      fail      record
Setup slack, func SS (ps)             15.6      16.3      15.3
Hold slack, FF (ps)                   6.8       4.9       8.6
Cells from synthesis                  48,952    45,842    45,842
Cells, routed                         56,090    51,484    51,491
Clock gates                           39        334       334
Flops behind a gate                   29.5%     98.6%     98.6%
Hold buffers                          4,474     3,139     3,247
Scan hops between clock leaves        7,357     858       799
Insertion at SS, nominal (ps)         206.3     196.5     198.8
Skew at SS, nominal (ps)              23.6      20.8      22.4
Utilization of the fixed core         54.0%     52.6%     52.6%
Power, workload at TT (mW)            73.51     70.89     70.36
Clock network power (mW)              5.05      7.08      6.68
Static drop, worst rail               0.59%     0.55%     0.55%
Mutants caught                        28 of 30  27 of 30  27 of 30
====================================  ========  ========  ========

The hold buffers of eng-15 by the class of their first path
(``flow/engine/hold_report.tcl`` at FF) are 451 on scan hops, 1,290 on port
inputs and 1,506 on functional paths, against 2,813, 1,186 and 475 in eng-13.
Of the 451 scan buffers, 428 sit on hops that cross between two gates'
trees and the rest on hops at the scan ports. The
functional buffers sit on register transfers without logic between two gates'
trees: the SATD store rows' ``head <= tail`` (475 endpoints) and the vertical
filter's delay lines (about 410). The port buffers follow the minimum input
delay of 0 on ``fill_data`` and ``job_data``.

The engine's clock power rose with the gates and the deeper tree behind them,
and the sequential power fell by 28%. The workload keeps every unit busy, so
the gates save little there. Equivalence of the placed netlist, the four-state
checks, the scan shift of all eight chains in the final netlist and the fill
latency check passed.

.. image:: eng-15_route.png
