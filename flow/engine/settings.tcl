set design fme_engine
set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(ENGINE_BUILD)
set sdc_file $::env(ENGINE_SDC)

# cells
set vt_flavours {LVT SLVT}
set slvt_share_max 0.25
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* FAx1_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDF* ICG* DHL* DLL* *_ASAP7_75t_R}
set flow_dont_use {*x1p*_ASAP7* *xp*_ASAP7* FAx1_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DFFHQN* ICG* DHL* DLL* *_ASAP7_75t_R}
set macro_masters {fakeram7_64x256 fakeregfile_64x64}
set tap_master TAPCELL_ASAP7_75t_L

# clock gates
# Synthesis turns load enables of four bits or more into gates of at most 32 registers, so that a wide group
# gets several gates and each stands among its own registers.
set clock_gate_cell ICGx4_ASAP7_75t_L
set clock_gate_min_bits 4
set clock_gate_max_bits 32

# floorplan
# The outline was fixed at RTL freeze from the frozen netlist at 54% and 1:1.4 (run eng-10). Later netlists keep
# it and only their utilization moves. Above the maximum the taps, the tree and repair leave too little room.
set die_width 152.064
set die_height 211.416
set core_width 149.526
set core_height 209.250
set core_margin 1.08
set max_utilization 0.60
set channel_width 25.0
set macro_halo 2.0
set window_banks {cb y cr}
set window_pattern u_window.u_ram_%s_%s.u_macro
set source_pattern u_satd.u_ram_source.u_macro
# The die is snapped to 1.728 um across and to 0.024 + n * 0.096 um upright, so that the site, the M1 to M7
# tracks and the middle M4 track that carries clk all survive a mirrored placement at the top.
set die_step_x 1.728
set die_step_y 0.096
set die_offset_y 0.024
set macro_step_x 0.216
set macro_step_y 0.048

# pins
set pin_layer M4
set pin_track 0.048
set pin_edge_margin 2.0
set pins_below_clk {fill_valid fill_data job_valid job_data job_ready rst_n scan_en test_mode}
set pins_above_clk {ring_clk ring_rst_n ring_in ring_out scan_in scan_out res_ready res_valid res_data}

# power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_strap {0.12 0.072 5.4 0.3}
set m6_strap {0.288 0.096 5.4 0.513}
set source_m5_strap {0.12 0.072 1.728 0.432}

# routing
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4

# placement
set tap_distance 25
set place_density 0.65

# spare cells
# Groups stand about a pitch apart, and every row spot is kept within the design reach of a group's centre, so
# that legalization leaves each register within the 30 um limit.
set spare_pitch 25.0
set spare_reach 26.0
set spare_clearance 3.0
set spare_pin_clearance 6.0

# scan
set clk_chains 7
set ring_chain 7
set max_chain_length 1500
set sync_first_stage {\.stage1([^A-Za-z0-9_]|$)}

# clock tree
# Clock wires are estimated as M5, where the tree is routed, instead of the platform's 51 ohm/um average.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set sram_clock_pins {clk wclk rclk}
set sram_clock_buffer BUFx12f_ASAP7_75t_SL
set sram_clock_leaves 6
set sram_clock_strap_layer M5
set hold_margin 5.0
# after routing, leaf buffers more than this ahead of the latest sink are slowed (the engine's skew budget is 25 ps)
set clock_trim_target 22.0
set clock_trim_headroom 8.0

# routing and finish
set filler_masters [concat {*}[lmap vt {L SL R} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
