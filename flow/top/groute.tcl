source flow/top/settings.tcl
source flow/top/libraries.tcl
read_lef $engine_lef
source flow/top/corners.tcl
set_thread_count $threads

read_db $build_dir/3_cts.odb
set SIGNOFF_MODE func
set clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $flow_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# global routing
# without -allow_congestion the router stops on overflow, so a written database has none
global_route -congestion_iterations 100 -congestion_report_file $build_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing

# repair on routed estimates
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -hold_missed_only
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
check_placement -verbose

set summary [open $build_dir/reports/groute_summary.txt w]
foreach corner {slow fast} {
  puts $summary [format "%s wns_ps %.1f tns_ps %.1f hold_ps %.1f" $corner [worst_slack -max -corner $corner] \
    [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
close $summary
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 -corner slow > $build_dir/reports/groute_timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 -corner fast >> $build_dir/reports/groute_timing.rpt

write_db $build_dir/4_groute.odb
