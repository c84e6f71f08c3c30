source flow/engine/settings.tcl
source flow/top/libraries.tcl
read_corner_libraries SS
set_thread_count $::env(UNIT_THREADS)
set view_dir $::env(VIEW_DIR)
read_db $view_dir/3_place.odb
set SIGNOFF_MODE func
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# throwaway tree, so that the placed views carry a clock latency and the load of one buffer at clk
clock_tree_synthesis {*}[expr {[info exists ::env(UNIT_CTS_OPTIONS)] ? $::env(UNIT_CTS_OPTIONS) : {}}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -include_internal_latency -digits 1 > $view_dir/tree_latency.rpt
report_clock_skew -digits 1 >> $view_dir/tree_latency.rpt
write_db $view_dir/3_place_tree.odb
