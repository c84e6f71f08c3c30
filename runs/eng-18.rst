eng-16 to eng-18: the engine of release 2.0
============================================

The sources now carry the register defaults of release 1.1, and the engine was
laid out again on its fixed outline with spare cell groups and with the hold
repair recovered at its causes. eng-18 is the engine of release 2.0.

eng-16: spares, transfers under one gate, chains by gate
--------------------------------------------------------

Spare groups are created after the first global placement (Specification
document, section Spare cells). The grid gave 38 groups and the fill-in 4 more,
where the gaps between the bank rows leave corners further than 26 um from
the grid::

  spares: 42 groups, 4 of them to fill gaps in the grid
  spares: 42 groups created, ring flop in spare_23

The regrouping moved registers joined by a transfer without logic as one
unit, and the chains were restitched gate by gate. The hold buffers fell from
3,247 to 2,601, and the engine held 51,693 cells with its 589 spares, above
release 1.1's 51,496::

  clock gates: 54 sibling groups regrouped by place, 2634 register clock pins moved, 532 transfers kept under one gate
  scan restitch: 7028 hops between clock gates' trees before, 605 after

eng-17: gate pairs on one clock net, dropped
--------------------------------------------

The SATD store rows' head and tail sit behind two wrapper gates with different
enables, so they cannot share a gate. The run placed each such pair of gates
side by side and hung the second on the first one's clock net after the tree
was built (40 pairs, 22 moved onto one net). The hold buffers rose to 2,948
and the cells to 52,025. The hold report of eng-15 shows why: each gate's own
subtree is about three levels deep, so a shared last buffer still leaves some
160 ps of unshared clock path, and the moved gates shifted the arrivals of
their registers against the rest. The step was taken out.

eng-18: siblings by source, repair without padding
--------------------------------------------------

The hold report of eng-15, which now classes every buffered pair of registers
by clock relation and gives the timer's slack and need, showed two more
causes. 349 of the 416 delay-line buffers sat between gates that the
regrouping held unrelated, because placement had buffered their enable and
test enable nets and the families were compared by net name. And in the final
timing all but 59 functional pairs and 18 scan hops met hold without their
buffers: by default the repair spends free room on ends that already meet its
margin. The regrouping now finds siblings by the source of each pin, and every
repair of both levels pads only the ends that miss the 5 ps margin::

  clock gates: 26 sibling groups regrouped by place, 4528 register clock pins moved, 1712 transfers kept under one gate
  scan restitch: 6731 hops between clock gates' trees before, 566 after
  hold buffers: scan 64, first class 64
  hold buffers: ports 1021, first class 1006
  hold buffers: functional 1361, first class 355
  hold buffers: 1425 in total, report build/fme_engine/reports/hold_buffers.rpt

The scan and functional classes come to 419 buffers against the bar of 978.
Of the functional ones, 275 sit on the job beat's path into the source SRAM,
whose write needs them (mean need 21.5 ps), and 49 on the store rows. No
buffered pair lies between sibling gates. The port class keeps 1,006 buffers:
its registers are clocked within 4 ps of the mean, so none lies late enough
for its own arrival to lift the need, and the cause is the window of about
33 ps between the early reference and the late capture (Specification
document, section Hold repair in the engine).

``signoff run signoff/fme_engine.toml -j 8`` on eng-18 passed, the abstract
equal to release 1.1's::

  PASS  rebuilt      1 of 1 items passed, 0 s
  SIGNOFF PASS fme_engine: 30 passed; not applicable: frozen, antenna, levels, faults

The spare report on the final layout::

  spares: 42 groups, 42 complete, 589 cells, worst reach 25.8 um (u_vfilter.history_y[1][38]$_DFFE_PP_ to spare_15), 0 of 9878 registers over 30 um, PASS
  spare report: FAIL reach 32.6 um at fill_beat_data[168]$_DFFE_PP_ (nearest spare_07) over the 30 um limit, 18 registers beyond it
  spare report: fails on the reach without the group, as it must

No sign-off check took the spares for a fault. The placed netlist with the
spares is equivalent to the RTL with ``scan_en`` held at 0, and the four-state
and scan shift checks pass with the 43 spare flops among 9,921.

Results
-------

==========================================  ===========  ===========  ===========  ===========
Figure                                      eng-15/1.1   eng-16       eng-17       eng-18
==========================================  ===========  ===========  ===========  ===========
Cells, routed, with spares                  51,496       51,693       52,025       50,330
Spare cells (42 groups)                     0            589          589          589
Cells of the function                       51,496       51,104       51,436       49,741
Cells from synthesis (sign-off count)       45,842       -            -            45,708
Cell area (um2, sign-off)                   8,246.7      -            -            8,171.6
Utilization of the fixed core (routed)      57.3%        -            -            57.1%
Hold buffers                                3,247        2,601        2,948        1,425
Scan / ports / functional (first class)     451 / 1,290  -            -            64 / 1,006
                                            / 1,506                                / 355
Scan and functional together (bar 978)      1,957        -            -            419
Setup slack, func SS (ps, flow / sign-off)  15.3         8.9 / -      30.2 / -     10.6 / 16.1
Hold slack, FF (ps, flow / sign-off)        8.6          7.2 / -      5.2 / -      5.1 / 3.8
Insertion at SS, nominal (ps)               198.8        -            -            201.7
Skew at SS / FF, nominal (ps)               22.4 / -     -            -            22.6 / 18.4
Power, workload at TT (mW)                  70.36        -            -            70.09
Clock network power (mW)                    6.68         -            -            6.59
Static drop, worst rail                     0.55%        -            -            0.49%
SLVT share                                  5.8%         5.5%         3.3%         4.1%
==========================================  ===========  ===========  ===========  ===========

Figures marked - were not measured on that run, which was judged on its hold
buffers and cells alone. The release 1.1 figures are those of eco-01 on
eng-15. The spares add 42 clock gates and 43 flops that toggle on every edge,
and the workload power still fell, since 1,822 fewer hold buffers switch.
The gated share is 98.6% for the functional flops and 98.1% with the spare
flops counted as ungated.

.. image:: eng-18_spares.png
