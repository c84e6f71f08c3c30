module fme_dispatch (
  input  logic             clk,
  input  logic             core_reset,
  input  logic             port_reset,
  input  logic             job_valid,
  input  logic [63:0]      job_data,
  output logic             job_ready,
  output logic [3:0]       engine_job_valid,
  output logic [3:0][63:0] engine_job_data,
  input  logic [3:0]       engine_job_ready,
  input  logic [1:0]       oldest_gen,
  input  logic [3:0]       finished,
  input  logic [3:0][1:0]  finished_gen,
  input  logic [3:0][1:0]  finished_brow,
  output logic [3:0][3:0]  busy,
  output logic             dispatched,
  output logic [1:0]       last_gen,
  output logic [1:0]       last_brow,
  output logic [3:0]       holding,
  output logic [15:0]      clamped_jobs
);

  logic             take;
  logic             consume;
  logic             head_valid;
  logic             head_valid_next;
  logic [63:0]      head_data;
  logic             spare_valid;
  logic             spare_valid_next;
  logic [63:0]      spare_data;
  logic             load_head_from_port;
  logic             load_head_from_spare;
  logic             load_spare;

  logic             head_header;
  logic [1:0]       head_gen;
  logic [1:0]       head_brow;
  logic             in_job;
  logic [5:0]       beats_left;
  logic [3:0]       job_target;
  logic [2:0]       settle;
  logic [3:0]       ready_seen;
  logic [3:0][1:0]  slot_valid;
  logic [3:0][1:0][1:0] slot_gen;
  logic [3:0][1:0][1:0] slot_brow;
  logic [3:0][1:0]  slot_match;
  logic [3:0][1:0]  allocate;
  logic [3:0][1:0]  retire;
  logic [3:0]       eligible;
  logic [3:0]       lone_same_area;
  logic [3:0]       preferred;
  logic [3:0]       chosen;
  logic             too_far;
  logic             start;
  logic             forward;

  logic             dispatch_valid;
  logic             dispatch_header;
  logic [3:0]       dispatch_target;
  logic [63:0]      dispatch_data;
  logic [5:0]       dispatch_x0;
  logic [5:0]       dispatch_y0;
  logic [1:0]       dispatch_brow;
  logic             x_clamped;
  logic             y_clamped;

  // port skid buffer
  assign take = job_valid & job_ready;

  always_comb begin
    head_valid_next = head_valid;
    spare_valid_next = spare_valid;
    load_head_from_port = 1'b0;
    load_head_from_spare = 1'b0;
    load_spare = 1'b0;
    if (spare_valid) begin
      if (consume) begin
        load_head_from_spare = 1'b1;
        spare_valid_next = 1'b0;
      end
    end else if (take) begin
      if (head_valid && !consume) begin
        load_spare = 1'b1;
        spare_valid_next = 1'b1;
      end else begin
        load_head_from_port = 1'b1;
        head_valid_next = 1'b1;
      end
    end else if (consume) begin
      head_valid_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (load_head_from_port) begin
      head_data <= job_data;
    end else if (load_head_from_spare) begin
      head_data <= spare_data;
    end
  end

  always_ff @(posedge clk) begin
    if (load_spare) begin
      spare_data <= job_data;
    end
  end

  always_ff @(posedge clk) begin
    if (port_reset) begin
      job_ready <= 1'b0;
    end else begin
      job_ready <= !spare_valid_next;
    end
  end

  // engine choice
  assign head_header = head_data[63];
  assign head_gen = head_data[46:45];
  assign head_brow = head_data[44:43];

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      eligible[e] = ready_seen[e] && slot_valid[e] != 2'b11;
      lone_same_area[e] = (slot_valid[e] == 2'b01 && slot_gen[e][0] == head_gen)
                          || (slot_valid[e] == 2'b10 && slot_gen[e][1] == head_gen);
    end
  end

  always_comb begin
    if (|(eligible & lone_same_area)) begin
      preferred = eligible & lone_same_area;
    end else begin
      preferred = eligible;
    end
  end

  assign chosen = preferred & ~(preferred - 4'd1);

  // a job three areas ahead of the oldest live row waits, since its rows cannot
  // be filled yet and one area further its generation would alias the oldest
  assign too_far = head_gen - oldest_gen == 2'd3;

  // beats before the first header after reset, and between jobs, are dropped
  assign start = head_valid && !in_job && head_header && !too_far && settle == 3'd0 && eligible != 4'd0;
  assign forward = head_valid && (in_job || start);
  assign consume = head_valid && (in_job || !head_header || start);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      in_job <= 1'b0;
      beats_left <= 6'd0;
    end else if (start) begin
      in_job <= 1'b1;
      beats_left <= 6'd32;
    end else if (head_valid && in_job) begin
      in_job <= beats_left != 6'd1;
      beats_left <= beats_left - 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      job_target <= chosen;
    end
  end

  // the engine that took the last job shows job_ready low until four cycles
  // after its last beat, and the next choice waits for that view so that it can
  // still prefer this engine; starts are then 37 cycles apart at least, well over
  // the four of the engine link, so no hold-off is counted per engine
  always_ff @(posedge clk) begin
    if (core_reset) begin
      settle <= 3'd0;
    end else if (head_valid && in_job && beats_left == 6'd1) begin
      settle <= 3'd4;
    end else if (settle != 3'd0) begin
      settle <= settle - 3'd1;
    end
  end

  // engine link state
  always_ff @(posedge clk) begin
    if (core_reset) begin
      ready_seen <= 4'd0;
    end else begin
      ready_seen <= engine_job_ready;
    end
  end

  // jobs held per engine
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      for (int s = 0; s < 2; s++) begin
        slot_match[e][s] = slot_valid[e][s] && slot_gen[e][s] == finished_gen[e] && slot_brow[e][s] == finished_brow[e];
      end
      allocate[e][0] = start && chosen[e] && !slot_valid[e][0];
      allocate[e][1] = start && chosen[e] && slot_valid[e][0];
      retire[e][0] = finished[e] && slot_match[e][0];
      retire[e][1] = finished[e] && slot_match[e][1] && !slot_match[e][0];
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      for (int s = 0; s < 2; s++) begin
        if (core_reset) begin
          slot_valid[e][s] <= 1'b0;
        end else if (allocate[e][s]) begin
          slot_valid[e][s] <= 1'b1;
        end else if (retire[e][s]) begin
          slot_valid[e][s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      for (int s = 0; s < 2; s++) begin
        if (allocate[e][s]) begin
          slot_gen[e][s] <= head_gen;
          slot_brow[e][s] <= head_brow;
        end
      end
    end
  end

  // release accounting
  always_ff @(posedge clk) begin
    if (core_reset) begin
      busy <= '0;
      holding <= 4'd0;
    end else begin
      for (int g = 0; g < 4; g++) begin
        for (int r = 0; r < 4; r++) begin
          busy[g][r] <= 1'b0;
          for (int e = 0; e < 4; e++) begin
            for (int s = 0; s < 2; s++) begin
              if (slot_valid[e][s] && slot_gen[e][s] == 2'(g) && slot_brow[e][s] == 2'(r)) begin
                busy[g][r] <= 1'b1;
              end
            end
          end
        end
      end
      for (int e = 0; e < 4; e++) begin
        holding[e] <= slot_valid[e] != 2'b00;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      dispatched <= 1'b0;
    end else if (start) begin
      dispatched <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      last_gen <= head_gen;
      last_brow <= head_brow;
    end
  end

  // dispatch register
  always_ff @(posedge clk) begin
    if (core_reset) begin
      dispatch_valid <= 1'b0;
    end else begin
      dispatch_valid <= forward;
    end
  end

  always_ff @(posedge clk) begin
    if (forward) begin
      dispatch_header <= start;
      dispatch_target <= start ? chosen : job_target;
      dispatch_data <= head_data;
    end
  end

  // engine-facing registers
  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (core_reset) begin
        engine_job_valid[e] <= 1'b0;
      end else begin
        engine_job_valid[e] <= dispatch_valid && dispatch_target[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (dispatch_valid && dispatch_target[e]) begin
        engine_job_data[e] <= dispatch_data;
      end
    end
  end

  // clamp count
  assign dispatch_x0 = dispatch_data[42:37];
  assign dispatch_y0 = dispatch_data[36:31];
  assign dispatch_brow = dispatch_data[44:43];
  assign x_clamped = dispatch_x0 < 6'd4 || dispatch_x0 > 6'd36;
  assign y_clamped = dispatch_y0 < {1'b0, dispatch_brow, 3'd4} || dispatch_y0 > {1'b0, dispatch_brow, 3'd0} + 6'd12;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      clamped_jobs <= 16'd0;
    end else if (dispatch_valid && dispatch_header && (x_clamped || y_clamped) && clamped_jobs != 16'hffff) begin
      clamped_jobs <= clamped_jobs + 16'd1;
    end
  end

endmodule
