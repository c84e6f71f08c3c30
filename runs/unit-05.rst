unit-05: engine abstract from the placed engine
===============================================

This run took an abstract written from the engine's placed database
(146.88 x 204.408 um, pins in the engine's own order) in place of the
stand-in outline, and kept the stand-in timing view. The spine netlist is the
one of unit-04.

Cause and fix
-------------

The first floorplan stopped at the channel check::

  spine: 40.014 um wide, channel 10.008 um
  Error: the channel between the engines of a pair is wider than 10.0 um

The engines were placed at the channel limit and then snapped by the macro
placer to the M4 pin tracks, the lower pair up by 0.024 um and the upper pair
up by 0.042 um. The floorplan now computes each engine's vertical place from the clk
pin's offset in the abstract and the M4 track grid, for the upright and the
mirrored case, and places the engines there exactly, the upper pair as close
below the limit as the tracks allow.

=================  ===========  ===========
Run                Channel      Result
=================  ===========  ===========
first floorplan    10.008 um    stopped
unit-05            9.960 um     placed
=================  ===========  ===========

With this outline the die is 337.878 x 421.200 um, WNS is +96.5 ps, TNS 0 and
the worst hold +6.8 ps (ideal clocks). The larger die takes 56 VDD and 48 VSS
bumps, and the bump check reports the 14 that the sign-off configuration does
not list yet. The sources there follow the 316 x 392 um die of unit-04 until
the engine outline is frozen.
