module fme_ring (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        ring_port_reset,
  input  logic        clk,
  input  logic        core_reset,
  input  logic [15:0] ring_in,
  output logic [15:0] ring_out,
  output logic [15:0] chain_out,
  input  logic [15:0] chain_in,
  input  logic        link_up,
  input  logic [3:0]  holding,
  input  logic [15:0] tag_errors,
  input  logic [15:0] down_beats,
  input  logic [15:0] jobs_done,
  input  logic [15:0] clamped_jobs
);

  logic [15:0] ring_in_registered;
  logic [3:0]  address;
  logic [15:0] read_data;
  logic [4:0]  status_synced;
  logic [15:0] tag_errors_value;
  logic [15:0] down_beats_value;
  logic [15:0] jobs_done_value;
  logic [15:0] clamped_jobs_value;

  // input register
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_in_registered <= 16'd0;
    end else begin
      ring_in_registered <= ring_in;
    end
  end

  // ring_out goes idle a cycle before the nodes enter reset, as the other ports do
  always_ff @(posedge ring_clk) begin
    if (ring_port_reset) begin
      ring_out <= 16'd0;
    end else begin
      ring_out <= chain_in;
    end
  end

  // spine node
  ring_hop u_hop (
    .clk        (ring_clk),
    .reset      (ring_reset),
    .ring_in    (ring_in_registered),
    .ring_out   (chain_out),
    .address    (address),
    .read_data  (read_data),
    .write      (),
    .write_data ()
  );

  always_comb begin
    case (address)
      4'd0: read_data = 16'hf3e3;
      4'd1: read_data = {11'd0, status_synced};
      4'd2: read_data = tag_errors_value;
      4'd3: read_data = down_beats_value;
      4'd4: read_data = jobs_done_value;
      4'd5: read_data = clamped_jobs_value;
      default: read_data = 16'd0;
    endcase
  end

  // crossings from clk
  fme_sync #(
    .WIDTH (5)
  ) u_sync_status (
    .clk (ring_clk),
    .d   ({holding, link_up}),
    .q   (status_synced)
  );

  ring_counter_sync u_tag_errors (
    .clk        (clk),
    .core_reset (core_reset),
    .count      (tag_errors),
    .ring_clk   (ring_clk),
    .value      (tag_errors_value)
  );

  ring_counter_sync u_down_beats (
    .clk        (clk),
    .core_reset (core_reset),
    .count      (down_beats),
    .ring_clk   (ring_clk),
    .value      (down_beats_value)
  );

  ring_counter_sync u_jobs_done (
    .clk        (clk),
    .core_reset (core_reset),
    .count      (jobs_done),
    .ring_clk   (ring_clk),
    .value      (jobs_done_value)
  );

  ring_counter_sync u_clamped_jobs (
    .clk        (clk),
    .core_reset (core_reset),
    .count      (clamped_jobs),
    .ring_clk   (ring_clk),
    .value      (clamped_jobs_value)
  );

endmodule
