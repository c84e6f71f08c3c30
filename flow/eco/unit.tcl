source flow/top/settings.tcl
source flow/top/libraries.tcl
read_lef $engine_lef
source flow/top/corners.tcl
set_thread_count $threads
source flow/eco/patch.tcl
read_db $::env(ECO_START)
set SIGNOFF_MODE func
set clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
eco_free_runs $filler_masters
global_route -start_incremental

# ID 0xF3E2
# The spine node sends the ID in the word after a read of address 0. Bit 0 of that word now clears and bit 1
# sets, so a gate after each of the two next-state cones of the node's output register applies the new value
# while such a read is under way (data word, node selected, read command, address 0).
set hop u_ring.u_hop
set data_next_n [eco_output $hop.data_next]
set selected_n [eco_output $hop.selected]
set write_command_n [eco_output $hop.write_command]
set address_zero [eco_net eco_id_address_zero]
set read_word [eco_net eco_id_read_word]
set id_read_n [eco_net eco_id_read_n]
set id_read [eco_net eco_id_read]
set address_gate [eco_gate eco_id_address_and AND4x1_ASAP7_75t_L [dict create A [eco_output $hop.address\[0\]] \
  B [eco_output $hop.address\[1\]] C [eco_output $hop.address\[2\]] D [eco_output $hop.address\[3\]] Y $address_zero]]
set read_gate [eco_gate eco_id_read_nor NOR2x1_ASAP7_75t_L [dict create A $data_next_n B $selected_n Y $read_word]]
set select_gate [eco_gate eco_id_read_nand NAND3x1_ASAP7_75t_L [dict create A $address_zero B $read_word \
  C $write_command_n Y $id_read_n]]
set select_inverter [eco_gate eco_id_read_inv INVx1_ASAP7_75t_L [dict create A $id_read_n Y $id_read]]

# bit 0 clears; the register's reset already clears it
set register $hop.ring_out\[0\]
lassign [eco_split_input $register] cone input
set clear_gate [eco_gate eco_id_bit0 AND2x2_ASAP7_75t_L [dict create A $cone B $id_read_n Y $input]]
eco_place $clear_gate [list [eco_register $register]]

# bit 1 sets, except in reset
set register $hop.ring_out\[1\]
lassign [eco_split_input $register] cone input
set ring_reset_n [eco_output u_reset_ring.request_d1]
set set_gate [eco_gate eco_id_bit1 AO21x1_ASAP7_75t_L [dict create A1 $id_read A2 $ring_reset_n B $cone Y $input]]
eco_place $set_gate [list [eco_register $register]]

set output_gates [list $clear_gate $set_gate]
eco_place $select_gate $output_gates
eco_place $select_inverter $output_gates
eco_place $address_gate [concat $output_gates [lmap bit {0 1 2 3} {eco_register $hop.address\[$bit\]}]]
eco_place $read_gate [concat $output_gates [list [eco_register $hop.data_next] [eco_register $hop.selected]]]
global_connect

# routing
eco_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1
set markers [llength [lsearch -all [split [read [open $build_dir/reports/eco_drc.rpt]] "\n"] {violation type*}]]
puts "eco: $markers router markers"
if {$markers > 0} {
  error "eco routing left $markers markers"
}
check_placement -verbose
write_db $build_dir/5_route.odb
