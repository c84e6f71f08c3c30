source flow/top/settings.tcl
source flow/top/libraries.tcl
read_lef $engine_lef
source flow/top/corners.tcl
set_thread_count $threads

read_db $build_dir/3_cts_func.odb
set SIGNOFF_MODE shift
set clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $flow_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# scan port guard band
if {![info exists ::main_outside] || ![info exists ::ring_outside]} {
  error "the constraints set no port reference for clk and ring_clk"
}
foreach chain [lsort -integer [lmap port [get_ports scan_in*] {regsub {.*\[(\d+)\]} [get_full_name $port] {\1}}]] {
  set outside [expr {$chain in $::ring_chains ? $::ring_outside : $::main_outside}]
  set_input_delay {*}$outside -min [expr {-$scan_port_hold_guard}] [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -min [expr {-$scan_port_hold_guard}] [get_ports "scan_out\[$chain\]"]
}

# shift hold
# The functional repair leaves the scan paths alone, because func holds scan_en at 0.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $shift_hold_margin -max_buffer_percent $hold_buffer_percent -hold_missed_only
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

set summary [open $build_dir/reports/cts_summary.txt a]
foreach corner {slow fast} {
  puts $summary [format "shift %s wns_ps %.1f hold_ps %.1f" $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
close $summary

write_db $build_dir/3_cts.odb
write_def $build_dir/3_cts.def
