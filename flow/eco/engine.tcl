source flow/engine/settings.tcl
source flow/common/libraries.tcl
source flow/common/spares.tcl
source flow/eco/spares.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# STATUS bit 1, update pending
# Release 2.0 reads 0 in bit 1 of STATUS, so the hop's next word gains the pending state where the hop reads
# register 3. The ring side's core reset clears the hop's output word, and the change keeps that.
set bindings {
  ring_out_1_d         {d   u_ring_node.u_hop.ring_out[1]}
  ring_out_1_d_new     {new u_ring_node.u_hop.ring_out[1]}
  ring_reset_n         {qn  u_reset_ring.request_d1}
  data_next_n          {qn  u_ring_node.u_hop.data_next}
  selected_n           {qn  u_ring_node.u_hop.selected}
  write_command_n      {qn  u_ring_node.u_hop.write_command}
  address_n[0]         {qn  u_ring_node.u_hop.address[0]}
  address_n[1]         {qn  u_ring_node.u_hop.address[1]}
  address_n[2]         {qn  u_ring_node.u_hop.address[2]}
  address_n[3]         {qn  u_ring_node.u_hop.address[3]}
  send_pending_n       {qn  u_ring_node.send_pending}
  request_n            {qn  u_ring_node.request}
  acknowledge_synced_n {qn  u_ring_node.u_sync_acknowledge.stage2}
}

set gates [eco_read_cone $::env(ECO_CONE)]
set spares [eco_read_spares $::env(ECO_SPARES)]
set chosen [eco_apply $gates $bindings $spares $eco_reach_um eco_status]
puts "eco: [llength $chosen] spare cells from [dict size $eco_groups_used] groups"
eco_write $::env(ECO_PATCHED_DEF) $::env(ECO_ROUTE_LIST)
