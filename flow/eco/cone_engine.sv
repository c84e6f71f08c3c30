// release 3.1 engine change: the sequencer's round start waits for a word sent after the last ring reset
// The inputs are the nets of the release 3.0 layout, named after the register whose output they are, and the
// outputs of the three spare flops. Register outputs are the inverted QN of the scan flop.
module cone_engine (
  input  logic ring_reset_n,
  input  logic core_reset_n,
  input  logic request_synced_n,
  input  logic request_seen_n,
  input  logic weights_valid_n,
  input  logic stage1_n,
  input  logic stage2_n,
  input  logic job_gate_n,
  output logic stage1_d,
  output logic stage2_d,
  output logic job_gate_d,
  output logic weights_valid_d
);

  logic capture;

  // ring reset synchronizer
  assign stage1_d = ~ring_reset_n;
  assign stage2_d = ~stage1_n;

  // shadow loaded and job gate
  // The round start and weights_valid's own feedback share one wired net in the base layout. That net keeps
  // its wiring and is driven from the job gate, so weights_valid gets its next state anew here.
  assign capture = request_synced_n ^ request_seen_n;
  assign weights_valid_d = core_reset_n & (capture | ~weights_valid_n);
  assign job_gate_d = core_reset_n & stage2_n & (capture | ~job_gate_n);

endmodule
