// release 3.1 spine change: ID reads 0xF3E7
// The inputs are the nets of the release 3.0 layout: the register outputs (the inverted QN of the scan flop) and
// the read data term of the gate that drives ring_out[2]'s D input.
module cone_unit (
  input  logic       read_term,
  input  logic [3:0] address_n,
  output logic       read_term_new
);

  // bit 2 of ID is 0 in release 3.0 and 1 in release 3.1
  // The term is ANDed with the hop's read condition and the ring reset in its gate, so a read of register 0 alone
  // needs adding here.
  assign read_term_new = read_term | address_n == 4'b1111;

endmodule
