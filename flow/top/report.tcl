source flow/top/settings.tcl
source flow/common/libraries.tcl
source flow/common/vt_mix.tcl
read_lef $engine_lef
read_liberty $engine_lib
set_thread_count $threads

read_db $build_dir/2_place.odb
set SIGNOFF_MODE func
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
estimate_parasitics -placement

# placed timing, slow corner, ideal clocks
set report $build_dir/reports/place_timing.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end -digits 1 > $report
foreach clock {clk ring_clk} {
  report_checks -path_delay max -path_group $clock -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 >> $report
}
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report
check_setup -verbose >> $report

# figures of the spine, engines and taps aside
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
  incr cells
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set slvt [report_vt_mix $block $build_dir/reports/vt_place.rpt]

# static drop of the spine's own cells, fed at the bumps
# The engine views carry no power, so the engines draw nothing here and the figure covers the spine alone.
foreach {layer resistance} $mesh_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
set bump_file [open $build_dir/reports/bumps.txt]
set bumps [split [string trim [read $bump_file]] "\n"]
close $bump_file
set drop {}
foreach net {VDD VSS} volts [list $slow_supply 0.0] {
  set sources [open $build_dir/reports/bumps_$net.vsrc w]
  foreach bump $bumps {
    lassign $bump bump_net layer x y
    if {$bump_net eq $net} {
      puts $sources "$x, $y, $bump_pad, $volts"
    }
  }
  close $sources
  analyze_power_grid -net $net -vsrc $build_dir/reports/bumps_$net.vsrc -voltage_file $build_dir/reports/voltage_$net.csv
  set worst 0.0
  set voltages [open $build_dir/reports/voltage_$net.csv]
  gets $voltages
  while {[gets $voltages line] >= 0} {
    set worst [expr {max($worst, abs([lindex [split $line ,] end] - $volts))}]
  }
  close $voltages
  dict set drop $net [expr {100 * $worst / $slow_supply}]
}

# summary
set summary [open $build_dir/reports/place_summary.txt w]
puts $summary [format "wns_ps %.1f" [worst_slack -max]]
puts $summary [format "tns_ps %.1f" [total_negative_slack -max]]
puts $summary [format "hold_ps %.1f" [worst_slack -min]]
puts $summary "cells $cells"
puts $summary [format "area_um2 %.1f" $cell_area]
puts $summary [format "spine_utilization_pct %.1f" [expr {100 * $cell_area / $row_area}]]
puts $summary [format "slvt_pct %.1f" [expr {100 * $slvt}]]
puts $summary [format "spine_ir_drop_pct VDD %.2f VSS %.2f" [dict get $drop VDD] [dict get $drop VSS]]
close $summary
if {$slvt > $slvt_share_max} {
  error [format "SLVT share %.1f%% over %.0f%%" [expr {100 * $slvt}] [expr {100 * $slvt_share_max}]]
}
