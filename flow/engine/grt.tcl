source flow/engine/settings.tcl
set lib_corners {SS FF}
source flow/common/libraries.tcl
source flow/common/vt_mix.tcl
read_db $build_dir/4_cts.odb
set SIGNOFF_MODE func
set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

# global route
global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
puts [format "global route: wns %.1f ps, tns %.1f ps, hold %.1f ps" [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

# repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -hold -hold_margin $hold_margin -hold_missed_only
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repaired.rpt
estimate_parasitics -global_routing
puts [format "repaired: wns %.1f ps, tns %.1f ps, hold %.1f ps" [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 1 > $build_dir/reports/grt_timing.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 >> $build_dir/reports/grt_timing.rpt

report_vt_mix $block $build_dir/reports/vt_grt.rpt
write_db $build_dir/5_1_grt.odb
