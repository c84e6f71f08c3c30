source flow/engine/settings.tcl
set lib_corners {SS FF}
source flow/common/libraries.tcl
source flow/common/vt_mix.tcl
read_db $build_dir/5_3_eco.odb
set SIGNOFF_MODE func
set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# fillers
filler_placement $filler_masters
global_connect
check_placement -verbose

# database, DEF and netlist
# They are written before extraction, which drops the router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells [concat $tap_master $filler_masters] $build_dir/6_final.v

# parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef

# routed timing at both corners
set report $build_dir/reports/final_timing.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report
report_clock_skew -digits 1 >> $report

# figures
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {![$master isBlock]} {
    incr cells
  }
}
set slvt [report_vt_mix $block $build_dir/reports/vt_final.rpt]
set summary [open $build_dir/reports/final_summary.txt w]
puts $summary [format "wns_ps %.1f" [worst_slack -max]]
puts $summary [format "tns_ps %.1f" [total_negative_slack -max]]
puts $summary [format "hold_ps %.1f" [worst_slack -min]]
puts $summary "cells $cells"
puts $summary [format "area_um2 %.1f" $cell_area]
puts $summary [format "slvt_pct %.1f" [expr {100 * $slvt}]]
close $summary
