source flow/top/settings.tcl
source flow/top/libraries.tcl
source flow/common/vt_mix.tcl
read_lef $engine_lef
source flow/top/corners.tcl
set_thread_count $threads

read_db $build_dir/5_route.odb
set SIGNOFF_MODE func
set clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# filler
filler_placement $filler_masters
global_connect
check_placement -verbose

# the database and DEF go out before extraction, which drops the router's patches
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells [concat [list $tap_master] $filler_masters] $build_dir/6_final.v

# extracted timing, both corners
# the kit has one set of extraction rules, so both corners read the same file
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef
set report $build_dir/reports/final_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 -corner slow > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 -corner fast >> $report
report_clock_skew -include_internal_latency -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report

set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    incr cells
  }
}
set slvt [report_vt_mix $block $build_dir/reports/vt_final.rpt]
set summary [open $build_dir/reports/final_summary.txt w]
foreach corner {slow fast} {
  puts $summary [format "%s wns_ps %.1f tns_ps %.1f hold_ps %.1f" $corner [worst_slack -max -corner $corner] \
    [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
puts $summary "cells $cells"
puts $summary [format "slvt_pct %.1f" [expr {100 * $slvt}]]
close $summary
