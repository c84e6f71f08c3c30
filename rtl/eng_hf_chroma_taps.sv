module eng_hf_chroma_taps (
  input  logic [39:0] samples,
  input  logic [1:0]  fraction,
  output logic [15:0] positive_center,
  output logic [15:0] positive_side,
  output logic [12:0] negative
);

  logic [15:0] tap [4];
  logic        zero;
  logic        quarter;
  logic        half;
  logic [15:0] term_1a;
  logic [15:0] term_1b;
  logic [15:0] term_1c;
  logic [15:0] term_1d;
  logic [15:0] term_2a;
  logic [15:0] term_2b;
  logic [12:0] term_0;
  logic [12:0] term_3;

  // eighth fraction 6 mirrors fraction 2, so its window is taken in reverse
  for (genvar k = 0; k < 4; k++) begin : g_tap
    assign tap[k] = 16'(fraction == 2'd3 ? samples[(3-k)*10 +: 10] : samples[k*10 +: 10]);
  end

  assign zero = fraction == 2'd0;
  assign quarter = fraction[0];
  assign half = fraction == 2'd2;

  // center tap as 32+16+4+2 (54), 32+4 (36) or 64
  assign term_1a = zero ? tap[1] << 6 : tap[1] << 5;
  assign term_1b = quarter ? tap[1] << 4 : '0;
  assign term_1c = zero ? '0 : tap[1] << 2;
  assign term_1d = quarter ? tap[1] << 1 : '0;
  assign positive_center = term_1a + term_1b + term_1c + term_1d;

  // next tap as 16 or 32+4 (36)
  assign term_2a = half ? tap[2] << 5 : (quarter ? tap[2] << 4 : '0);
  assign term_2b = half ? tap[2] << 2 : '0;
  assign positive_side = term_2a + term_2b;

  // negative taps as 4, and 2 or 4
  assign term_0 = zero ? '0 : tap[0][12:0] << 2;
  assign term_3 = half ? tap[3][12:0] << 2 : (quarter ? tap[3][12:0] << 1 : '0);
  assign negative = term_0 + term_3;

endmodule
