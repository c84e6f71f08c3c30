unit-06: result-ready path at the engine pins
=============================================

A later revision of the spine RTL (6,951 cells and 2,524 registers in the
netlist) was placed with the floorplan and engine stand-in views of unit-04.
One endpoint misses setup at placement, by 1.4 ps::

  u_engine2/res_valid (fme_engine)                      466.2   466.2 v
  rebuffer2034/Y (INVx2_ASAP7_75t_L)                     40.2   506.4 ^
  load_slew4122/Y (BUFx3_ASAP7_75t_L)                    63.1   569.5 ^
  _09570_/Y (AO32x1_ASAP7_75t_L)                        123.8   693.3 ^
  _09571_/Y (AND2x2_ASAP7_75t_L)                         90.9   784.2 ^
  u_result_arbiter.engine_res_ready[2]$_DFF_P_/D         47.3   831.5 ^
                                                         -1.4   slack (VIOLATED)

Cause
-----

The next state of engine_res_ready[2] is computed in the same cycle from the
engine's res_valid and from skid_valid[2]. The register itself is drawn to the
engine pin (174.9, 95.9), but skid_valid[2] serves the output multiplexer and
stands at (152.0, 243.0), so the two gates between them sit next to it and the
path crosses 140 um of the spine twice. The stand-in engine view puts res_valid
at 466 ps after the clock, which leaves about 365 ps for that logic and wire.

Not fixed here
--------------

The flow was left as it is. A second placement that traced registers two gates
deep from the engine pins anchored no further register, and still gave +50.9 ps
on the same endpoint, so the difference between the two runs is placement
noise of about 50 ps and not a cure. The lasting fixes lie in the RTL (derive
the ready from the skid state alone, or register res_valid first) or in the
engine's real output timing. An output registered at the engine boundary
arrives after the engine's share of the insertion delay (250 ps in the clock
budget) and one clock-to-output, well before the stand-in's 466 ps. Both are
open.
