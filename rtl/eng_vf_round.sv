module eng_vf_round (
  input  logic signed [21:0] positive_center,
  input  logic signed [21:0] positive_side,
  input  logic signed [21:0] negative_left,
  input  logic signed [21:0] negative_right,
  output logic [9:0]         sample
);

  logic signed [23:0] total;
  logic signed [13:0] scaled;

  // (v + 8) >> 4 with v = sum >> 6 is (sum + 512) >> 10
  assign total = 24'(positive_center) + 24'(positive_side) - 24'(negative_left) - 24'(negative_right) + 24'sd512;
  assign scaled = 14'(total >>> 10);
  assign sample = scaled < 0 ? 10'd0 : (scaled > 14'sd1023 ? 10'd1023 : 10'(scaled));

endmodule
