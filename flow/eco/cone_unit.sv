// release 3.1 spine change: ID reads 0xF3E7
// The inputs are the nets of the release 3.0 layout, named after the register whose output or input they are.
// Register outputs are the inverted QN of the scan flop.
module cone_unit (
  input  logic       ring_out_2_d,
  input  logic       ring_reset_n,
  input  logic       data_next_n,
  input  logic       selected_n,
  input  logic       write_command_n,
  input  logic [3:0] address_n,
  output logic       ring_out_2_d_new
);

  logic id_read;

  assign id_read = ~data_next_n & ~selected_n & write_command_n & address_n == 4'b1111;

  // bit 2 of ID is 0 in release 3.0 and 1 in release 3.1
  assign ring_out_2_d_new = ring_out_2_d | (ring_reset_n & id_read);

endmodule
