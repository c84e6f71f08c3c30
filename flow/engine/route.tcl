source flow/engine/settings.tcl
set lib_corners {SS FF}
source flow/common/libraries.tcl
read_db $build_dir/5_1_grt.odb
set SIGNOFF_MODE func
set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set tool_options [expr {[info exists ::env(ROUTE_OPTIONS)] ? $::env(ROUTE_OPTIONS) : {}}]

# detailed route
# The global route is repeated here rather than read back from the saved guides, which come out on another grid.
global_route
detailed_route -output_drc $build_dir/reports/route_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1 {*}$tool_options

# antennas
# ASAP7's technology LEF has no antenna rules, so the check can find nothing and no diode cell exists to repair with.
set antennas [check_antennas -report_file $build_dir/reports/antenna.rpt]
puts "antenna violations: $antennas"

write_db $build_dir/5_2_route.odb
