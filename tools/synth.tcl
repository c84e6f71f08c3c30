source flow/engine/settings.tcl
set out $::env(SYNTH_OUT)
set lib_dir $platform_dir/lib/NLDM
set_thread_count $::env(SYNTH_THREADS)

# cell libraries, slow corner, macros last
foreach vt $vt_flavours {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
# RVT only for the cells of the RTL (clock gate, reset bypass) and the port driver of the SDC
read_liberty $lib_dir/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef

# DFFHQx4 has no scan twin, so flops come out as DFFHQN and are swapped to SDFH after the floorplan
set_dont_use $synth_dont_use

# clock gates from the load enables, each next to the registers it drives
set_dont_use -unless_named $clock_gate_cell
set_clock_gating -cells $clock_gate_cell -min_bits $clock_gate_min_bits -max_bits $clock_gate_max_bits

# registers keep their names and count while the outline is open
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_FILES)
set ::SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# price of the leakier flavour, which keeps SLVT under its cap
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

synthesize -stages $out/stages
write_hints $out/hints

report_results
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist -flat $out/synth.v
