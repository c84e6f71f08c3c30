source flow/top/settings.tcl
source flow/top/libraries.tcl
read_lef $engine_lef
source flow/top/corners.tcl
set_thread_count $threads

read_db $build_dir/4_groute.odb
set SIGNOFF_MODE func
set clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $flow_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# detailed routing
detailed_route -output_drc $build_dir/reports/route_drc.rpt -verbose 1
set markers [llength [lsearch -all [split [read [open $build_dir/reports/route_drc.rpt]] "\n"] {violation type*}]]

set summary [open $build_dir/reports/route_summary.txt w]
puts $summary "router_markers $markers"
close $summary
if {$markers > 0} {
  error "detailed routing left $markers markers"
}

write_db $build_dir/5_route.odb
