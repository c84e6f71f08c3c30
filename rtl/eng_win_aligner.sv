module eng_win_aligner #(
  parameter int SAMPLES = 15
) (
  input  logic [239:0]           even,
  input  logic [239:0]           odd,
  input  logic [5:0]             shift,
  output logic [SAMPLES*10-1:0]  aligned
);

  logic [799:0] stage [7];

  // samples past column 47 read as zero
  assign stage[6] = 800'({odd, even});

  // shift right by whole samples, largest step first so that each level is
  // only as wide as the steps still to come need
  for (genvar level = 5; level >= 0; level--) begin : g_level
    localparam int WIDTH = (SAMPLES + (1 << level) - 1) * 10;
    assign stage[level][WIDTH-1:0] = shift[level] ? stage[level+1][(10 << level) +: WIDTH] : stage[level+1][WIDTH-1:0];
    assign stage[level][799:WIDTH] = '0;
  end

  assign aligned = stage[0][SAMPLES*10-1:0];

endmodule
