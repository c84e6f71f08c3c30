set design fme_unit
set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(UNIT_BUILD)
set sdc_file constraints/fme_unit.sdc
set engine_lef $::env(UNIT_ENGINE_LEF)
set engine_lib $::env(UNIT_ENGINE_LIB)
set engine_fast_lib [expr {[info exists ::env(UNIT_ENGINE_FAST_LIB)] ? $::env(UNIT_ENGINE_FAST_LIB) : ""}]
set threads $::env(UNIT_THREADS)

# cells
set vt_flavours {LVT SLVT}
set slvt_share_max 0.25
# The full adder cell is barred as in the engine: at 800 ps its carry chains were the fill window's worst path
# (run unit-16). Repair may take SLVT where slack needs it, under the share limit.
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* FAx1_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDF* ICG* DHL* DLL* *_ASAP7_75t_R}
set flow_dont_use {*x1p*_ASAP7* *xp*_ASAP7* FAx1_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDF* ICG* DHL* DLL* *_ASAP7_75t_R}
set macro_masters {}
set tap_master TAPCELL_ASAP7_75t_L
set site asap7sc7p5t

# clock gates
# Synthesis turns load enables of four bits or more into gates of at most 32 registers, so that a wide group
# gets several gates and each stands among its own registers.
set clock_gate_cell ICGx4_ASAP7_75t_L
set clock_gate_min_bits 4
set clock_gate_max_bits 32

# floorplan
# The outline was fixed at RTL freeze: four engines of the frozen outline, the spine and a 9.96 um channel.
set die_width 348.246
set die_height 435.240
set engine_outline {152.064 211.416}
set max_utilization 0.70
set spine_width 40.0
set channel_max 10.0
set edge_margin_x 2.0
set edge_margin_y 1.0
set row_halo 2.0
set engines {
  u_engine0 {column left row bottom orient R0}
  u_engine1 {column left row top orient MX}
  u_engine2 {column right row bottom orient MY}
  u_engine3 {column right row top orient R180}
}

# pins, as in the abstract of release 1.1
set pin_abstract views/fme_unit.lef

# taps
set tap_distance 25.0

# power grid
set rail_width 0.018
set rail_pitch 0.54
set spine_straps {
  M5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
  M6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
}
# the engines' current crosses M8 and M9 on its way to the bumps
# M8 straps stay under 0.5 um, where the spacing table asks 0.04 um instead of 1.0 um beside 2 um straps, so that
# each rail covers 40% of the layer against 32% with 2 um straps every 6.25 um (static drop at 1.25 GHz 1.93% to
# 1.68% on VSS, run unit-19).
set mesh_straps {
  M7 {width 0.544 pitch 5.4 offset 2.0}
  M8 {width 0.48 pitch 1.2 offset 2.0}
}
set bump_pitch 50.0
set bump_pad 16.0
set bump_points {-6.0 0.0 6.0}
set bump_strap_width 2.0
set via_cut_pitch {M6 0.078 M8 0.114}
set mesh_resistance {M8 8.4e-3 M9 8.9e-3}
set slow_supply 0.63

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# placement
set place_density 0.55
set engine_register_reach 15.0

# spare cells, two columns either side of the spine's centre line
set spare_pitch 25.0
set spare_reach 26.0
set spare_clearance 3.0
set spare_pin_clearance 6.0

# scan
set clk_chains {32 33 34}
set ring_chain 35
set max_chain_length 1500
set sync_first_stage {\.stage1([^A-Za-z0-9_]|$)}

# clock tree
# The spine's trees take the engines' SLVT clock buffers. Built from LVT buffers they sped up from SS to FF more
# than the engines' trees and trunk, and the spine sat 32 ps early at FF where it was 10 ps early at SS (unit-22).
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set trunk_buffer BUFx16f_ASAP7_75t_L
set branch_buffer BUFx16f_ASAP7_75t_L
set delay_buffer BUFx2_ASAP7_75t_L
set trunk_step 110.0
# The placed estimate read the spine against the engines 14 ps off the routed gap (unit-13: -19.5 ps placed,
# -5.7 ps routed without a buffer), and a delay buffer moves the gap by about 22 ps, so a buffer is added only
# beyond 20 ps. At 6 ps unit-13 took one, and the engines came 20 ps late, 40 ps at FF.
set balance_tolerance 20.0
set hold_margin 5
set shift_hold_margin 10
# The top's ports count from the register nearest the mean clock arrival. Flat timing finds it among the engines'
# own registers, the views only among the spine's, and a ring scan input read 15 ps less hold slack flat than in
# the flow (unit-11). Shift repair sees the scan ports' minimum delays moved by this guard band. The spine's delay
# buffers, which balanced it against the engines at SS, lost more of their delay at FF than the engines' wire-heavy
# trunk, so at FF the flat reference sat 38 ps later than the flow's and a spine scan output missed hold flat by
# 13.1 ps with a guard of 15 ps (unit-20). The trunk taps and SLVT trees have since closed most of that offset
# (unit-23), and the guard stays.
set scan_port_hold_guard 40
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_buffer_percent 60

# filler
set filler_masters {}
foreach vt {L SL R} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_masters ${cell}_ASAP7_75t_$vt
  }
}
