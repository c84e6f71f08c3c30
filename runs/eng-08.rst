eng-08: input buffers and SRAM clock level
==========================================

Every input port now meets a buffer before any logic. ``buffer_ports -inputs``
runs in the placement stage while the case analysis on ``scan_en`` and
``test_mode`` is lifted, so those two get buffers as well. This cleared the
``port_buffers`` miss of eng-07.

The SRAM clock buffers of eng-07 hung one level above the nearest leaf buffer.
With the input buffers in place the routed skew rose to 23.9 ps at SS, set by
the SRAMs alone: the registers arrived between 174 and 188 ps, the ``cr``
banks at 195 ps and the source SRAM at 199.8 ps. The ``cr`` banks have no leaf
within 36 um of their pins. Moving every SRAM buffer up one more level made
the ``cr`` banks 17 ps early (skew 27.5 ps, a miss). The clock tree stage now
tries the first and second level above each of the six nearest leaf buffers,
and then each buffer size, on estimated wires, and keeps the arrival closest
to the registers' mean.

==============================  ==========  ==========  ==========
Figure (routed)                 eng-07      one level   eng-08
                                            higher
==============================  ==========  ==========  ==========
Insertion at SS (ps)            183.1       192.0       195.6
Skew at SS (ps)                 20.9        27.5        19.1
Skew at FF (ps)                 17.5        not run     17.0
Worst clock slew at SS (ps)     55.5        50.5        50.4
WNS, extracted (ps)             +11.4       +29.9       +23.6
Hold, extracted (ps)            +5.0        +5.5        +6.1
==============================  ==========  ==========  ==========

The timing, layout, decks and logic groups of sign-off then ran on this
layout. Slack (36 items), electrical, clocks, routing, DRC and LVS passed.
Three checks failed::

  FAIL  structure  fail unread_input: 5 unread inputs not listed under [[allow]]
                   what = "unread_input": fill_data[251], ..., fill_data[255]
  FAIL  crossings  fail reset/rst_n: rst_n to job_ready: stage 1 of 2 (job_ready)
                   must feed one flip-flop of its own clock and nothing else
                   fail other/rst_n: rst_n, ring_rst_n: matches no crossing
  FAIL  ir         fail drop/VDD: 1.0981 % (at most 1), 7.69 mV at
                   u_satd.u_ram_source.u_macro (99.004, 95.136)
                   fail drop/VSS: 1.2104 % (at most 1), 8.47 mV

Bits 255:251 of a fill beat are reserved by the interface and never read, so
they are now listed as allowed unread inputs with that reason. The entry for
the resets in shift mode matched nothing, because sign-off searches the shift
mode for no crossings, and it was removed.

The reset crossing comes from synthesis. It built the test-mode bypass of
``u_reset_main`` (``test_mode ? ~rst_n : ~rst_n_synced``) as an OA222 that
keeps the consensus term ``(~rst_n | rst_n_synced)``. That term cannot change
the result, but with ``test_mode`` at 0 it still ties ``rst_n`` to
``request_d1``, ``job_ready`` and ``res_valid``. The floorplan stage now
rebuilds every OA222 that holds such a term as an OA22 (25 gates), and the
equivalence check proves the result equal to the RTL.

The drop is highest at the source SRAM, which is 8.36 um wide and had only two
pairs of M5 straps over it at the core pitch of 5.4 um. It now has a grid of
its own with M5 straps at a pitch of 1.728 um inside its outline.

Bench, coverage, mutants and gate simulation were not part of this run.
