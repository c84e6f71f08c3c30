source flow/handoff/load.tcl
read_spef $build_dir/6_final.spef

# constraints
# The project's file is timed as the flow times it. A written file must stand alone, so nothing is added.
set SIGNOFF_MODE $::env(SIGNOFF_MODE)
set clock_tree_built 1
if {$::env(HANDOFF_SIDE) eq "project"} {
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(HANDOFF_TIMED_SDC)
}

# worst slack, then each port's own
set figures [open $::env(HANDOFF_FIGURES) w]
foreach {name side corner} {setup_SS max slow hold_SS min slow hold_FF min fast} {
  puts $figures "$name [worst_slack -$side -corner $corner]"
}
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
  if {$port in $clock_ports} continue
  set object [get_ports $port]
  puts $figures "port $port [get_property $object slack_max] [get_property $object slack_min]"
}
close $figures
