eng-07: first clock tree and route
==================================

The clock tree, routing and final stages ran for the first time on the engine
RTL of this revision (49,034 cells from synthesis, 9,878 registers). Two trials
of the tree were made first on the placed database of eng-06 and decided how
the SRAM clock pins join the tree.

In the first trial the eight SRAM clock pins were taken off the clock net
before the tree was built and then connected straight to the nearest register
leaf net. The leaf nets of the two ``cr`` banks lie 37 to 39 um from their
pins, and the source SRAM shares a leaf with about 40 registers. Its clock pin
then saw a slew of 102 ps at SS, over the 60 ps that sign-off allows at TT::

  network latency u_satd.u_ram_source.u_macro/rclk      230.6
  sram clock: u_satd.u_ram_source.u_macro/rclk  slew_max 102.5

Each SRAM now gets a buffer of its own at its pin, driven from the net above a
leaf buffer. In the second trial that buffer was of the leaf's size and stood
halfway to the leaf. After routing, nominal skew at SS was 24.0 ps against the
engine's share of 25 ps, with the source SRAM latest. The skew bound of the
tree builder was then lowered from 20 to 15 ps and the SRAM buffer became a
BUFx12f at the pin.

==============================  ==========  ==========  ==========
Figure (routed, SS, nominal)    trial 1     trial 2     eng-07
==============================  ==========  ==========  ==========
Insertion, latest sink (ps)     (placed)    166.0       183.1
Skew (ps)                       (placed)    24.0        20.9
Skew with 5% derate (ps)        (placed)    37.3        36.1
Worst clock slew (ps)           102.5       57.8        55.5
==============================  ==========  ==========  ==========

Trial 1 was not routed, and its figures are placement estimates. Trials 1 and
2 ran on the netlist of eng-06.

The route of eng-07 met timing at both corners with extracted parasitics
(WNS +11.4 ps, hold +5.0 ps) and had no overflow at global route and no
violation after detailed routing. Hold repair added 3,440 buffers after the
tree and 1,266 more at global route, most of them on the fill, job and result
inputs (minimum input delay 0) and on the SRAM address and data pins.

A sign-off run of the timing and layout groups was started on this layout.
Setup and hold passed in both modes at all corners, but ``port_buffers``
failed::

  FAIL  electrical   12 of 13 items passed
          fail port_buffers: 13 ports meet logic with no buffer or pad between:
          job_valid, res_ready, ring_in[0], ring_in[11], ring_in[12] and 8 more

The routing check ended with an error, because its router session was stopped
when the machine ran out of memory, and the run was killed before the power,
drop and clock checks. Those checks were not seen on this layout. The input
buffers followed in eng-08.
