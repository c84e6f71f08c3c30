source flow/engine/settings.tcl
source flow/common/libraries.tcl
source flow/common/spares.tcl
source flow/eco/spares.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# job gate
# The gate flop takes the place of weights_valid at the round start: the inverter that feeds the round start
# from weights_valid moves onto the gate's output, and its net, which reaches the sequencer on M5 and M6, keeps
# its wiring. That net also feeds weights_valid's own next state, so weights_valid's D takes a new cone and the
# cell that drove it is left without a load. The synchronizer's second stage is taken next to the gate and its
# first stage between the ring domain's reset flop and the second stage, so that the hop runs through one
# inverter.
set spares [eco_read_spares $::env(ECO_SPARES)]
eco_take_flops {
  job_gate {u_ring_node.weights_valid}
  stage2   {job_gate}
  stage1   {u_reset_ring.request_d1 stage2}
} $eco_reach_um

set bindings {
  ring_reset_n     {qn       u_reset_ring.request_d1}
  core_reset_n     {qn       u_reset_main.request_d1}
  request_synced_n {qn       u_ring_node.u_sync_request.stage2}
  request_seen_n   {qn       u_ring_node.request_seen}
  weights_valid_n  {qn       u_ring_node.weights_valid}
  stage1_n         {spare_qn stage1}
  stage2_n         {spare_qn stage2}
  job_gate_n       {spare_qn job_gate}
  stage1_d         {spare_d  stage1}
  stage2_d         {spare_d  stage2}
  job_gate_d       {spare_d  job_gate}
  weights_valid_d  {new      u_ring_node.weights_valid}
}

set gates [eco_read_cone $::env(ECO_CONE)]
set chosen [eco_apply $gates $bindings $spares $eco_reach_um eco_gate]
eco_move_qn_loads u_ring_node.weights_valid u_sequencer. [[[dict get $eco_flops job_gate] findITerm QN] getNet]
puts "eco: [llength $chosen] spare cells and [dict size $eco_flops] spare flops from [dict size $eco_groups_used] groups"
eco_write $::env(ECO_PATCHED_DEF) $::env(ECO_ROUTE_LIST)
