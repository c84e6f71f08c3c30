unit-03: engine registers and layout repair
===========================================

Runs unit-01 to unit-03 placed a placeholder spine netlist, written while the
spine RTL was still open, between stand-in engine views. The stand-in abstract
is 136.08 x 190.08 um with every signal pin on the east edge at a 0.384 um
pitch, clk in the middle of that edge and the supply on M6 straps. Its timing
view gives every engine pin half the period (444 ps at SS) on the engine side.
Timing is at the slow corner with ideal clocks and placement parasitics.

Cause and fix
-------------

In unit-01 the engine-facing registers were drawn to their engine pins after
global placement and legalized, but the logic that feeds them stayed where
global placement had put it, half way between the register's old place and its
loads. The worst path crossed the spine twice::

  skid_full[0]$_DFFE_PP_/QN (DFFHQNx1_ASAP7_75t_L)   124.7   124.7 ^
  load_slew3390/Y (BUFx3_ASAP7_75t_L)                  87.5   212.2 ^
  ...
  u_engine0/res_ready (fme_engine)                     31.1   466.0 ^
  library setup time                                 -444.0   417.8
                                                       -48.2   slack (VIOLATED)

In unit-02 the drawn registers are locked and the rest of the spine is placed
again incrementally around them, then unlocked for repair. Layout repair then
reached for SLVT cells, 24.2% of all cells against the cap of 25%, so unit-03
bars SLVT from layout repair. SLVT is left to synthesis, where its share is
priced.

=======  ============  ========  ========  =====  =====  ===========
Run      Re-placement  WNS (ps)  TNS (ps)  SLVT   Cells  Area (um2)
=======  ============  ========  ========  =====  =====  ===========
unit-01  no            -48.2     -683.3    13.2%  7,738  959.5
unit-02  yes           24.7      0.0       24.2%  7,224  913.4
unit-03  yes, no SLVT  50.1      0.0       0.0%   7,298  912.4
=======  ============  ========  ========  =====  =====  ===========

Limits of these runs
--------------------

Each figure comes from a single placement draw. An earlier draw of the same
netlist moved WNS from -2.6 to +109.9 ps when only the die origin changed, so
the differences above show a direction and not a size. The placeholder spine is
not the design, and nothing here was routed or timed with a clock tree.
