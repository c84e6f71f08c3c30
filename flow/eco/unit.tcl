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
# Bit 2 of ID is the only bit that changes. ring_out[2]'s next word comes from an AO32 whose first term is the
# hop's read condition, the ring reset and the read data of bit 2. The D net of the register reaches M5, which
# stays as released, so the read data input of that gate takes the ID term in place of the register's D input.
set bindings {
  read_term        {driver_in  u_ring.u_hop.ring_out[2] A3 AO32x1_ASAP7_75t_L}
  read_term_new    {driver_new u_ring.u_hop.ring_out[2] A3 AO32x1_ASAP7_75t_L}
  address_n[0]     {qn         u_ring.u_hop.address[0]}
  address_n[1]     {qn         u_ring.u_hop.address[1]}
  address_n[2]     {qn         u_ring.u_hop.address[2]}
  address_n[3]     {qn         u_ring.u_hop.address[3]}
}

set gates [eco_read_cone $::env(ECO_CONE)]
set spares [eco_read_spares $::env(ECO_SPARES)]
set chosen [eco_apply $gates $bindings $spares $eco_reach_um eco_id]
puts "eco: [llength $chosen] spare cells from [dict size $eco_groups_used] groups"
eco_write $::env(ECO_PATCHED_DEF) $::env(ECO_ROUTE_LIST)
