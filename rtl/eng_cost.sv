module eng_cost (
  input  logic        clk,
  input  logic        core_reset,

  input  logic        satd_valid,
  input  logic [19:0] satd_y,
  input  logic [19:0] satd_cb,
  input  logic [19:0] satd_cr,
  input  logic [5:0]  satd_tag,

  input  logic [1:0][23:0] slot_weights,
  input  logic [1:0][20:0] slot_info,

  output logic        half_valid,
  output logic        half_slot,
  output logic [2:0]  half_index,

  output logic        result_valid,
  output logic        result_slot,
  output logic [63:0] result_data
);

  // weights of the candidate's job
  logic        c1_valid;
  logic [5:0]  c1_tag;
  logic [19:0] c1_satd [3];
  logic [23:0] c1_weights;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      c1_valid <= 1'b0;
    end else begin
      c1_valid <= satd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (satd_valid) begin
      c1_tag <= satd_tag;
      c1_satd[0] <= satd_y;
      c1_satd[1] <= satd_cb;
      c1_satd[2] <= satd_cr;
      c1_weights <= slot_weights[satd_tag[5]];
    end
  end

  // products by weight nibble
  logic        c2_valid;
  logic [5:0]  c2_tag;
  logic [23:0] c2_low [3];
  logic [23:0] c2_high [3];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      c2_valid <= 1'b0;
    end else begin
      c2_valid <= c1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (c1_valid) begin
      c2_tag <= c1_tag;
      for (int comp = 0; comp < 3; comp++) begin
        c2_low[comp] <= c1_satd[comp] * c1_weights[8*comp +: 4];
        c2_high[comp] <= c1_satd[comp] * c1_weights[8*comp+4 +: 4];
      end
    end
  end

  // cost
  logic        c4_valid;
  logic [5:0]  c4_tag;
  logic [29:0] c4_cost;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      c4_valid <= 1'b0;
    end else begin
      c4_valid <= c2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (c2_valid) begin
      c4_tag <= c2_tag;
      c4_cost <= 30'(c2_low[0]) + 30'(c2_low[1]) + 30'(c2_low[2])
               + {2'b00, c2_high[0], 4'd0} + {2'b00, c2_high[1], 4'd0} + {2'b00, c2_high[2], 4'd0};
    end
  end

  // best of the round
  logic        candidate_slot;
  logic [3:0]  candidate_index;
  logic [29:0] half_cost [2];
  logic [2:0]  half_best [2];
  logic [29:0] best_cost;
  logic [3:0]  best_index;
  logic [29:0] reference_cost;
  logic [3:0]  reference_index;
  logic        first_of_half;
  logic        first_of_quarter;
  logic        better;
  logic        c5_half;
  logic        c5_final;
  logic        c5_slot;

  assign candidate_slot = c4_tag[5];
  assign candidate_index = c4_tag[4:1];
  assign first_of_half = (candidate_index == 4'd0);
  assign first_of_quarter = (candidate_index == 4'd8);

  always_comb begin
    if (first_of_quarter) begin
      reference_cost = half_cost[candidate_slot];
      reference_index = {1'b0, half_best[candidate_slot]};
    end else begin
      reference_cost = best_cost;
      reference_index = best_index;
    end
  end

  // a tie keeps the earlier candidate
  assign better = first_of_half || (c4_cost < reference_cost);

  always_ff @(posedge clk) begin
    if (c4_valid) begin
      best_cost <= better ? c4_cost : reference_cost;
      best_index <= better ? candidate_index : reference_index;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      c5_half <= 1'b0;
      c5_final <= 1'b0;
    end else begin
      c5_half <= c4_valid && (candidate_index == 4'd7);
      c5_final <= c4_valid && (candidate_index == 4'd15);
    end
  end

  always_ff @(posedge clk) begin
    if (c4_valid) begin
      c5_slot <= candidate_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (c5_half) begin
      half_cost[c5_slot] <= best_cost;
      half_best[c5_slot] <= best_index[2:0];
    end
  end

  // offsets of the winner
  logic signed [2:0] half_dx;
  logic signed [2:0] half_dy;
  logic signed [2:0] step_dx;
  logic signed [2:0] step_dy;
  logic signed [2:0] best_dx;
  logic signed [2:0] best_dy;
  logic [2:0]        half_choice;

  assign half_choice = best_index[3] ? half_best[c5_slot] : best_index[2:0];

  always_comb begin
    case (half_choice)
      3'd0:    half_dx = -3'sd2;
      3'd1:    half_dx = 3'sd0;
      3'd2:    half_dx = 3'sd2;
      3'd3:    half_dx = -3'sd2;
      3'd4:    half_dx = 3'sd2;
      3'd5:    half_dx = -3'sd2;
      3'd6:    half_dx = 3'sd0;
      default: half_dx = 3'sd2;
    endcase
  end

  always_comb begin
    case (half_choice)
      3'd0, 3'd1, 3'd2: half_dy = -3'sd2;
      3'd3, 3'd4:       half_dy = 3'sd0;
      default:          half_dy = 3'sd2;
    endcase
  end

  always_comb begin
    case (best_index[2:0])
      3'd0, 3'd3, 3'd5: step_dx = -3'sd1;
      3'd1, 3'd6:       step_dx = 3'sd0;
      default:          step_dx = 3'sd1;
    endcase
  end

  always_comb begin
    case (best_index[2:0])
      3'd0, 3'd1, 3'd2: step_dy = -3'sd1;
      3'd3, 3'd4:       step_dy = 3'sd0;
      default:          step_dy = 3'sd1;
    endcase
  end

  assign best_dx = best_index[3] ? half_dx + step_dx : half_dx;
  assign best_dy = best_index[3] ? half_dy + step_dy : half_dy;

  // half result and result beat
  always_ff @(posedge clk) begin
    if (core_reset) begin
      half_valid <= 1'b0;
    end else begin
      half_valid <= c5_half;
    end
  end

  always_ff @(posedge clk) begin
    if (c5_half) begin
      half_slot <= c5_slot;
      half_index <= best_index[2:0];
    end
  end

  logic [20:0] info;

  assign info = slot_info[c5_slot];
  assign result_valid = c5_final;
  assign result_slot = c5_slot;
  assign result_data = {info[20:5], 2'b00, info[0], best_index, best_dx, best_dy, info[4:1], 1'b0, best_cost};

endmodule
