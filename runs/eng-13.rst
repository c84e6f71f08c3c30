eng-11 to eng-13: engine with the rebudgeted ports
==================================================

The link ports were rebudgeted from the flat run of unit-07 (specification,
section Flat timing and rebudget), and the engine was rebuilt from synthesis
with the new constraints three times. eng-13 is the layout of the hand-off
views.

eng-11
------

The first rebudget took each group's figure as it came, so four groups fell
below half of the period (fill 400, job 435, res_ready 440 and job_ready
420 ps). The whole sign-off failed its constraint check, since the limits
hold every engine port at half of the period or more::

  fail input_delay/func: fill_data[0], ... [0, 0.4] ns against the mean clock
  arrival at SS (min at most 0, max at least 0.4444)

Those groups went back to 444.4 ps, and only the result outputs keep their
larger budget of 605 ps. The run also came out of routing with 25.0 ps of
nominal skew at SS against the engine's budget of 25 ps::

  clock tree SS: FAIL skew 25.0 ps over 25

The ECO stage now trims the tree before its timing check. A leaf buffer whose
earliest sink lies more than 22 ps ahead of the latest sink is changed from
SLVT to the LVT cell of the same size, which has the same footprint, so no
wire changes. In eng-11 that took 23 leaves and brought the skew to 20.9 ps.

eng-12
------

With the final budgets, synthesis gave a slightly different netlist and the
tree builder a deeper tree (207 ps of insertion at SS against 188). The
sign-off failed the engine's static drop on VSS::

  fail drop/VSS: 1.0343 % (at most 1), 7.24 mV at
  u_satd_u_ram_source_u_macro_rclk_buffer (105.786, 106.92)

The read and write clock buffers of the source SRAM stood at its pins, one
above the other on the same VSS rail, at the end of a 4 um rail stub that
meets the grid only at the next M5 strap (x = 109.3 um). The rest of the
engine stayed below 0.4%. The SRAM clock buffers now stand level with their
pins but on the nearest M5 strap outside the macro halos.

eng-13
------

``signoff run signoff/fme_engine.toml -j 8 --record`` ended::

  SIGNOFF PASS fme_engine: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

====================================  ========  ========  ========  ========
Figure                                eng-10    eng-11    eng-12    eng-13
====================================  ========  ========  ========  ========
Sign-off                              pass      fail      fail      pass
Setup slack, func SS (ps)             18.7      13.6      33.1      15.6
Hold slack, FF (ps)                   5.7       2.4       6.4       6.8
Clock latency at SS (ps)              196.0     186.5     208.3     207.6
Clock skew at SS (ps)                 19.1      21.1      20.5      20.1
Port register skew (ps)               9.0       5.6       8.0       7.6
Static drop                           0.596%    0.62%     1.034%    0.593%
Power (mW)                            73.6      73.1      73.5      73.5
Cells after routing                   55,296    55,674    56,118    56,090
====================================  ========  ========  ========  ========

The flow's own figures for eng-13 were WNS +8.5 ps and hold +7.3 ps after
extraction at SS and FF, 3 tracks of overflow on 2 gcell edges after global
route and 0 violations after detailed routing. The trim changed 90 leaf
buffers and took the ECO stage's skew from 30.5 to 24.8 ps (derated
arrivals). ``make engine-clock-check`` then measured 206.3 ps of insertion
and 23.6 ps of nominal skew at SS, and 137.9 ps and 20.4 ps at FF.

The run's notes are those of eng-10: DRC ran on 71 of 352 windows, the SRAMs
are black boxes in DRC and LVS, and SRAM timing and power rest on typical
views and the given figures. Three mutants survived within the bars.
