source flow/engine/settings.tcl
source flow/common/libraries.tcl
source flow/common/vt_mix.tcl
read_db $build_dir/3_place.odb
set SIGNOFF_MODE func
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
estimate_parasitics -placement

# placed timing, slow corner, ideal clocks
set report $build_dir/reports/place_timing.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 3 -sort_by_slack -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report
report_design_area >> $report

# figures
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP ENDCAP}} {
    incr cells
  }
}
set slvt [report_vt_mix $block $build_dir/reports/vt_report.rpt]
set summary [open $build_dir/reports/place_summary.txt w]
puts $summary [format "wns_ps %.1f" [worst_slack -max]]
puts $summary [format "tns_ps %.1f" [total_negative_slack -max]]
puts $summary [format "hold_ps %.1f" [worst_slack -min]]
puts $summary "cells $cells"
puts $summary [format "area_um2 %.1f" $cell_area]
puts $summary [format "utilization_pct %.1f" [expr {100 * $cell_area / $core_area}]]
puts $summary [format "slvt_pct %.1f" [expr {100 * $slvt}]]
close $summary
