module fme_result_arbiter (
  input  logic             clk,
  input  logic             core_reset,
  input  logic             port_reset,
  input  logic             test_enable,
  input  logic [3:0]       engine_res_valid,
  input  logic [3:0][63:0] engine_res_data,
  output logic [3:0]       engine_res_ready,
  output logic             res_valid,
  output logic [63:0]      res_data,
  input  logic             res_ready,
  output logic [3:0]       finished,
  output logic [3:0][1:0]  finished_gen,
  output logic [3:0][1:0]  finished_brow,
  output logic [15:0]      jobs_done
);

  logic [3:0]       skid_valid;
  logic [3:0]       skid_valid_next;
  logic [3:0][63:0] skid_data;
  logic [1:0]       last_served;
  logic [2:0]       rotated;
  logic [1:0]       offset;
  logic [1:0]       grant_index;
  logic [3:0]       serve;
  logic             load_output;
  logic [63:0]      granted_data;

  // skid registers
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      skid_valid_next[e] = engine_res_valid[e] || (skid_valid[e] && !serve[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      skid_valid <= 4'd0;
      engine_res_ready <= 4'd0;
      finished <= 4'd0;
    end else begin
      skid_valid <= skid_valid_next;
      engine_res_ready <= ~skid_valid_next;
      finished <= engine_res_valid;
    end
  end

  // the enables come from the engines' result ports, which synthesis does not gate
  for (genvar e = 0; e < 4; e++) begin : g_skid
    logic skid_clk;

    fme_clock_gate u_gate (
      .clk         (clk),
      .enable      (engine_res_valid[e]),
      .reset       (1'b0),
      .test_enable (test_enable),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      if (engine_res_valid[e]) begin
        skid_data[e] <= engine_res_data[e];
      end
    end
  end

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      finished_gen[e] = skid_data[e][34:33];
      finished_brow[e] = skid_data[e][32:31];
    end
  end

  // round robin from the engine after the one served last
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      rotated[i] = skid_valid[2'(last_served + 2'(i) + 2'd1)];
    end
  end

  always_comb begin
    if (rotated[0]) begin
      offset = 2'd0;
    end else if (rotated[1]) begin
      offset = 2'd1;
    end else if (rotated[2]) begin
      offset = 2'd2;
    end else begin
      offset = 2'd3;
    end
  end

  assign grant_index = last_served + offset + 2'd1;
  assign granted_data = skid_data[grant_index];

  // the output register loads only while empty, one result every two cycles at
  // most, so that res_ready reaches res_valid alone and not the 64 data flops
  assign load_output = !port_reset && !res_valid;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      serve[e] = load_output && skid_valid[e] && grant_index == 2'(e);
    end
  end

  always_ff @(posedge clk) begin
    if (port_reset) begin
      res_valid <= 1'b0;
    end else if (res_valid) begin
      res_valid <= !res_ready;
    end else begin
      res_valid <= skid_valid != 4'd0;
    end
  end

  // port_reset reaches this enable, and synthesis leaves enables that share the reset's timing exception ungated
  logic output_clk;

  fme_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (load_output && skid_valid != 4'd0),
    .reset       (1'b0),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (load_output && skid_valid != 4'd0) begin
      res_data <= {granted_data[63:48], grant_index, granted_data[45:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      last_served <= 2'd3;
    end else if (load_output && skid_valid != 4'd0) begin
      last_served <= grant_index;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      jobs_done <= 16'd0;
    end else if (res_valid && res_ready) begin
      jobs_done <= jobs_done + 16'd1;
    end
  end

endmodule
