module ring_counter_sync (
  input  logic        clk,
  input  logic        core_reset,
  input  logic [15:0] count,
  input  logic        ring_clk,
  output logic [15:0] value
);

  logic [15:0] gray;
  logic [15:0] gray_next;
  logic [15:0] gray_synced;

  // count moves by at most one per cycle, so one bit of gray changes at a time
  assign gray_next = count ^ (count >> 1);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      gray <= 16'd0;
    end else if (gray_next != gray) begin
      gray <= gray_next;
    end
  end

  fme_sync #(
    .WIDTH (16)
  ) u_sync (
    .clk (ring_clk),
    .d   (gray),
    .q   (gray_synced)
  );

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      value[i] = ^(gray_synced >> i);
    end
  end

endmodule
