source flow/engine/settings.tcl
source flow/common/libraries.tcl
source flow/common/spares.tcl
source flow/eco/spares.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# job gate
# The gate flop stands between the ring node and the sequencer's round start, which it drives in place of
# weights_valid. The synchronizer's second stage is taken next to the gate and its first stage between the
# ring domain's reset flop and the second stage, so that the hop between them runs through one inverter.
set spares [eco_read_spares $::env(ECO_SPARES)]
eco_take_flops {
  job_gate {u_ring_node.weights_valid {loads u_ring_node.weights_valid u_sequencer.}}
  stage2   {job_gate}
  stage1   {u_reset_ring.request_d1 stage2}
} $eco_reach_um

set bindings {
  ring_reset_n     {qn       u_reset_ring.request_d1}
  core_reset_n     {qn       u_reset_main.request_d1}
  request_synced_n {qn       u_ring_node.u_sync_request.stage2}
  request_seen_n   {qn       u_ring_node.request_seen}
  stage1_n         {spare_qn stage1}
  stage2_n         {spare_qn stage2}
  job_gate_n       {spare_qn job_gate}
  stage1_d         {spare_d  stage1}
  stage2_d         {spare_d  stage2}
  job_gate_d       {spare_d  job_gate}
  job_gate         {loads    u_ring_node.weights_valid u_sequencer.}
}

set gates [eco_read_cone $::env(ECO_CONE)]
set chosen [eco_apply $gates $bindings $spares $eco_reach_um eco_gate]
puts "eco: [llength $chosen] spare cells and [dict size $eco_flops] spare flops from [dict size $eco_groups_used] groups"
eco_write $::env(ECO_PATCHED_DEF) $::env(ECO_ROUTE_LIST)
