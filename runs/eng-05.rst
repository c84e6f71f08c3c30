eng-05: adders without full-adder cells
=======================================

In eng-02 the sum of the sixteen column maxima in ``u_satd`` (``s3_max`` to
``s4_sum``) missed by up to 25 ps after placement, although synthesis had
estimated it as met. The path ran through sixteen FAx1 cells of 30 to 80 ps
each, with slews of 50 to 87 ps on their carry outputs. The weak cell, not
the threshold flavour, set the delay.

Two other changes did not move these paths. A late derate of 1.10 in
synthesis (eng-03) left WNS at -23.6 ps. Pricing SLVT at the tool's default
(eng-04) raised SLVT to 16.0% at synthesis, but placement repair resized most
of it back to LVT (6.5%) and WNS stayed at -25.1 ps.

FAx1 is now barred in synthesis, so that the adders are built from MAJ, XOR
and AOI gates. The same endpoints now meet with 32.7 ps to spare, and the worst
path is the Hadamard stage before them::

  u_satd.s2_coef[0][1][0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)      53.1
  _067079_/Y (MAJx2_ASAP7_75t_SL)                              109.5
  ...
  u_satd.s3_max[0][0][2][10]$_DFF_P_/D                         822.4
  slack (MET)                                                   15.6

==========================  ==========  ==========  ==========  ==========
Figure                      eng-02      eng-03      eng-04      eng-05
==========================  ==========  ==========  ==========  ==========
Synthesized cells           44,490      44,970      44,099      49,969
WNS after placement (ps)    -12.6       -23.6       -25.1       +15.6
TNS after placement (ps)    -23.9       -25.9       -56.3       0.0
Worst hold (ps)             -7.2        -6.3        -7.0        -6.9
SLVT after placement        8.5%        5.4%        6.5%        6.0%
Die (um)                    148.608 x   150.336 x   148.608 x   152.064 x
                            207.096     207.384     207.096     211.704
==========================  ==========  ==========  ==========  ==========

The fix costs 13% more cells and 11% more cell area, and the outline grows by
about 2% on each side. The remaining hold misses are the fill, job and result
inputs, whose budget has a minimum delay of 0, straight into their boundary
flops. They are left to hold repair after the clock tree. Hold at the fast
corner, the clock tree and routing were not run.
