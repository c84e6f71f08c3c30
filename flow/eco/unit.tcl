source flow/top/settings.tcl
source flow/top/libraries.tcl
read_lef $engine_lef
read_corner_libraries SS
source flow/common/spares.tcl
source flow/eco/spares.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# ID 0xF3E7
# Bit 2 of ID is the only bit that changes, so the spine hop's next word gains it where the hop reads register 0.
# The ring side's core reset clears the hop's output word, and the change keeps that.
set bindings {
  ring_out_2_d     {d   u_ring.u_hop.ring_out[2]}
  ring_out_2_d_new {new u_ring.u_hop.ring_out[2]}
  ring_reset_n     {qn  u_reset_ring.request_d1}
  data_next_n      {qn  u_ring.u_hop.data_next}
  selected_n       {qn  u_ring.u_hop.selected}
  write_command_n  {qn  u_ring.u_hop.write_command}
  address_n[0]     {qn  u_ring.u_hop.address[0]}
  address_n[1]     {qn  u_ring.u_hop.address[1]}
  address_n[2]     {qn  u_ring.u_hop.address[2]}
  address_n[3]     {qn  u_ring.u_hop.address[3]}
}

set gates [eco_read_cone $::env(ECO_CONE)]
set spares [eco_read_spares $::env(ECO_SPARES)]
set chosen [eco_apply $gates $bindings $spares $eco_reach_um eco_id]
puts "eco: [llength $chosen] spare cells from [dict size $eco_groups_used] groups"
eco_write $::env(ECO_PATCHED_DEF) $::env(ECO_ROUTE_LIST)
