module eng_ring_node (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        clk,
  input  logic        core_reset,
  input  logic [15:0] ring_in,
  output logic [15:0] ring_out,
  output logic [23:0] weights,
  output logic        weights_valid,
  input  logic        job_done
);

  logic [3:0]  address;
  logic [15:0] read_data;
  logic        write;
  logic [15:0] write_data;

  logic [7:0]  weight_y;
  logic [7:0]  weight_cb;
  logic [7:0]  weight_cr;
  logic        send_pending;
  logic        request;
  logic        acknowledge_synced;
  logic        loaded_synced;
  logic        start_send;
  logic [23:0] hold;

  logic        request_synced;
  logic        request_seen;
  logic        capture;
  logic [23:0] shadow;
  logic [15:0] jobs_done_count;
  logic [15:0] jobs_done_value;

  ring_hop u_hop (
    .clk        (ring_clk),
    .reset      (ring_reset),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .address    (address),
    .read_data  (read_data),
    .write      (write),
    .write_data (write_data)
  );

  // register reads
  always_comb begin
    case (address)
      4'd0: read_data = {weight_cb, weight_y};
      4'd1: read_data = {8'd0, weight_cr};
      4'd2: read_data = jobs_done_value;
      4'd3: read_data = {14'd0, send_pending | (request != acknowledge_synced), loaded_synced};
      default: read_data = 16'd0;
    endcase
  end

  // weight registers
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      weight_y <= 8'd4;
      weight_cb <= 8'd2;
      weight_cr <= 8'd2;
    end else if (write && address == 4'd0) begin
      weight_y <= write_data[7:0];
      weight_cb <= write_data[15:8];
    end else if (write && address == 4'd1) begin
      weight_cr <= write_data[7:0];
    end
  end

  // weight word sender
  fme_sync u_sync_acknowledge (
    .clk (ring_clk),
    .d   (request_seen),
    .q   (acknowledge_synced)
  );

  fme_sync u_sync_loaded (
    .clk (ring_clk),
    .d   (weights_valid),
    .q   (loaded_synced)
  );

  // an empty shadow always leaves a send pending, because after a reset of the
  // clk side alone the receiver may take the held word, which can predate a
  // write to WEIGHT_Y_CB, and acknowledge it in the same cycle as it reports
  // itself loaded
  // a reset returns the request to 0 and may toggle it outside the handshake,
  // but the receiver takes every toggle within four clk cycles, well before the
  // next ring_clk edge can load a new word, so the word is stable for it
  assign start_send = request == acknowledge_synced && (send_pending || !loaded_synced);

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      send_pending <= 1'b1;
      request <= 1'b0;
    end else begin
      send_pending <= (write && address == 4'd1) || (send_pending && !start_send) || !loaded_synced;
      request <= request ^ start_send;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (start_send) begin
      hold <= {weight_cr, weight_cb, weight_y};
    end
  end

  // weight word receiver
  fme_sync u_sync_request (
    .clk (clk),
    .d   (request),
    .q   (request_synced)
  );

  assign capture = request_synced != request_seen;

  // reset clears the receiver to a known level rather than following the
  // request, which is unknown until the ring domain has been reset too; the
  // held word is stable whenever the request differs, so a capture right after
  // reset takes the last word sent, and the sender resends once it sees the
  // shadow empty
  always_ff @(posedge clk) begin
    if (core_reset) begin
      request_seen <= 1'b0;
      weights_valid <= 1'b0;
    end else if (capture) begin
      request_seen <= request_synced;
      weights_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      shadow <= hold;
    end
  end

  assign weights = shadow;

  // job counter
  always_ff @(posedge clk) begin
    if (core_reset) begin
      jobs_done_count <= 16'd0;
    end else if (job_done) begin
      jobs_done_count <= jobs_done_count + 16'd1;
    end
  end

  ring_counter_sync u_jobs_done (
    .clk        (clk),
    .core_reset (core_reset),
    .count      (jobs_done_count),
    .ring_clk   (ring_clk),
    .value      (jobs_done_value)
  );

endmodule
