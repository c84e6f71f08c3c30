module eng_hf_luma_taps (
  input  logic [79:0] samples,
  input  logic [1:0]  fraction,
  output logic [15:0] positive_center,
  output logic [15:0] positive_side,
  output logic [13:0] negative_left,
  output logic [13:0] negative_right
);

  logic [15:0] tap [8];
  logic        zero;
  logic        quarter;
  logic        half;
  logic [15:0] term_3a;
  logic [15:0] term_3b;
  logic [15:0] term_3c;
  logic [15:0] term_3d;
  logic [15:0] term_1;
  logic [15:0] term_4a;
  logic [15:0] term_4b;
  logic [15:0] term_6;
  logic [13:0] term_0;
  logic [13:0] term_2a;
  logic [13:0] term_2b;
  logic [13:0] term_2c;
  logic [13:0] term_5a;
  logic [13:0] term_5b;
  logic [13:0] term_5c;
  logic [13:0] term_7;

  // fraction 3 mirrors fraction 1, so its window is taken in reverse
  for (genvar k = 0; k < 8; k++) begin : g_tap
    assign tap[k] = 16'(fraction == 2'd3 ? samples[(7-k)*10 +: 10] : samples[k*10 +: 10]);
  end

  assign zero = fraction == 2'd0;
  assign quarter = fraction[0];
  assign half = fraction == 2'd2;

  // center tap as 32+16+8+2 (58), 32+8 (40) or 64
  assign term_3a = zero ? tap[3] << 6 : tap[3] << 5;
  assign term_3b = quarter ? tap[3] << 4 : '0;
  assign term_3c = zero ? '0 : tap[3] << 3;
  assign term_3d = quarter ? tap[3] << 1 : '0;
  assign positive_center = term_3a + term_3b + term_3c + term_3d;

  // other positive taps as 4, 16+1 (17) or 32+8 (40), and 1 or 4
  assign term_1 = zero ? '0 : tap[1] << 2;
  assign term_4a = half ? tap[4] << 5 : (quarter ? tap[4] << 4 : '0);
  assign term_4b = half ? tap[4] << 3 : (quarter ? tap[4] : '0);
  assign term_6 = half ? tap[6] << 2 : (quarter ? tap[6] : '0);
  assign positive_side = term_1 + term_4a + term_4b + term_6;

  // negative taps before the center as 1, and 8+2 (10) or 8+2+1 (11)
  assign term_0 = zero ? '0 : tap[0][13:0];
  assign term_2a = zero ? '0 : tap[2][13:0] << 3;
  assign term_2b = zero ? '0 : tap[2][13:0] << 1;
  assign term_2c = half ? tap[2][13:0] : '0;
  assign negative_left = term_0 + term_2a + term_2b + term_2c;

  // negative taps after the center as 4+1 (5) or 8+2+1 (11), and 0 or 1
  assign term_5a = half ? tap[5][13:0] << 3 : (quarter ? tap[5][13:0] << 2 : '0);
  assign term_5b = half ? tap[5][13:0] << 1 : '0;
  assign term_5c = zero ? '0 : tap[5][13:0];
  assign term_7 = half ? tap[7][13:0] : '0;
  assign negative_right = term_5a + term_5b + term_5c + term_7;

endmodule
