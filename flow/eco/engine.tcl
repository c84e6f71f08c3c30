source flow/engine/settings.tcl
set lib_corners {SS FF}
source flow/common/libraries.tcl
source flow/eco/patch.tcl
read_db $::env(ECO_START)
set SIGNOFF_MODE func
set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]
eco_free_runs $filler_masters
global_route -start_incremental

# reset word 4, 2, 2
# The weight registers load 0x04, 0x01 and 0x01 while the ring logic is in reset. Bit 0 of Cb and Cr now clears
# in reset and bit 1 sets, so a gate after each of their four next-state cones applies the reset once more.
# The reset is the ring side's core reset, whose register output is inverted (QN).
set ring_reset_n [eco_output u_reset_ring.request_d1]
set ring_reset [eco_net eco_ring_reset]
set inverter [eco_gate eco_ring_reset_inv INVx1_ASAP7_75t_L [dict create A $ring_reset_n Y $ring_reset]]

set setters {}
foreach field {cb cr} {
  set register u_ring_node.weight_$field\[0\]
  lassign [eco_split_input $register] cone input
  set gate [eco_gate eco_weight_${field}_0 AND2x2_ASAP7_75t_L [dict create A $cone B $ring_reset_n Y $input]]
  eco_place $gate [list [eco_register $register]]

  set register u_ring_node.weight_$field\[1\]
  lassign [eco_split_input $register] cone input
  set gate [eco_gate eco_weight_${field}_1 OR2x2_ASAP7_75t_L [dict create A $cone B $ring_reset Y $input]]
  eco_place $gate [list [eco_register $register]]
  lappend setters $gate
}
eco_place $inverter $setters
global_connect

# routing
eco_route -output_drc $build_dir/reports/eco_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1
set markers [llength [lsearch -all [split [read [open $build_dir/reports/eco_drc.rpt]] "\n"] {violation type*}]]
puts "eco: $markers router markers"
if {$markers > 0} {
  error "eco routing left $markers markers"
}
check_placement -verbose

# routed timing, estimated
estimate_parasitics -global_routing
puts [format "eco: wns %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
write_db $build_dir/5_3_eco.odb
