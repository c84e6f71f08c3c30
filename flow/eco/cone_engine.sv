// release 2.1 engine change: STATUS bit 1 reads the weight sender's pending state
// The inputs are the nets of the release 2.0 layout, named after the register whose output or input they are.
// Register outputs are the inverted QN of the scan flop.
module cone_engine (
  input  logic       ring_out_1_d,
  input  logic       ring_reset_n,
  input  logic       data_next_n,
  input  logic       selected_n,
  input  logic       write_command_n,
  input  logic [3:0] address_n,
  input  logic       send_pending_n,
  input  logic       request_n,
  input  logic       acknowledge_synced_n,
  output logic       ring_out_1_d_new
);

  logic read;
  logic status_read;
  logic pending;

  assign read = ~data_next_n & ~selected_n & write_command_n;
  assign status_read = read & address_n == 4'b1100;
  assign pending = ~send_pending_n | (request_n ^ acknowledge_synced_n);

  // release 2.0 reads 0 here, so bit 1 of a STATUS read is added to the hop's next word
  assign ring_out_1_d_new = ring_out_1_d | (ring_reset_n & status_read & pending);

endmodule
