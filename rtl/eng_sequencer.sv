module eng_sequencer (
  input  logic             clk,
  input  logic             core_reset,

  input  logic             fill_beat_valid,
  input  logic [255:0]     fill_beat_data,

  input  logic             job_beat_valid,
  input  logic [63:0]      job_beat_data,
  output logic             job_ready,

  input  logic             res_ready,
  output logic             res_send,
  output logic [63:0]      res_data,
  output logic             job_done,

  input  logic [23:0]      weights,
  input  logic             weights_valid,

  output logic             cand_valid,
  input  logic             cand_ready,
  output logic [5:0]       cand_entry,
  output logic [5:0]       cand_ix,
  output logic [1:0]       cand_fx,
  output logic [1:0]       cand_fy,
  output logic [5:0]       cand_tag,

  output logic             source_write,
  output logic [5:0]       source_write_address,
  output logic [59:0]      source_write_data,
  output logic             refill_start,
  output logic             refill_slot,
  output logic             final_accept,
  input  logic             refill_busy,
  input  logic             source_ready,

  output logic [1:0][23:0] slot_weights,
  output logic [1:0][20:0] slot_info,

  input  logic             half_valid,
  input  logic             half_slot,
  input  logic [2:0]       half_index,
  input  logic             result_valid,
  input  logic             result_slot,
  input  logic [63:0]      result_data
);

  typedef enum logic [2:0] {
    PHASE_FREE,
    PHASE_LOADING,
    PHASE_WAITING,
    PHASE_HALF,
    PHASE_QUARTER_READY,
    PHASE_QUARTER,
    PHASE_DONE
  } phase_t;

  typedef enum logic [1:0] {
    RUN_IDLE,
    RUN_WAIT,
    RUN_ISSUE
  } run_t;

  phase_t      phase [2];
  logic [15:0] slot_tag [2];
  logic [1:0]  slot_gen [2];
  logic [1:0]  slot_brow [2];
  logic [5:0]  slot_x [2];
  logic [5:0]  slot_y [2];
  logic        slot_clamped [2];
  logic [2:0]  slot_half_best [2];
  logic [63:0] slot_result [2];

  // written-row table
  logic       fill_stage_valid;
  logic [5:0] fill_stage_entry;
  logic [5:0] fill_stage_beat;
  logic [1:0] fill_stage_gen;
  logic [1:0] table_gen [64];
  logic [5:0] table_beats [64];
  logic       table_full [64];
  logic [1:0] fill_gen;
  logic [5:0] fill_row;
  logic [2:0] fill_beat_index;

  assign fill_gen = fill_beat_data[250:249];
  assign fill_row = fill_beat_data[248:243];
  assign fill_beat_index = {fill_beat_data[241:240], fill_beat_data[242]};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fill_stage_valid <= 1'b0;
    end else begin
      fill_stage_valid <= fill_beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_beat_valid) begin
      fill_stage_entry <= 6'(48 * fill_gen) + fill_row;
      fill_stage_beat <= 6'b000001 << fill_beat_index;
      fill_stage_gen <= fill_gen;
    end
  end

  // a beat of another generation starts the entry afresh
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 64; entry++) begin
      if (core_reset) begin
        table_gen[entry] <= 2'd0;
        table_beats[entry] <= 6'd0;
      end else if (fill_stage_valid && (fill_stage_entry == 6'(entry))) begin
        table_gen[entry] <= fill_stage_gen;
        if (table_gen[entry] == fill_stage_gen) begin
          table_beats[entry] <= table_beats[entry] | fill_stage_beat;
        end else begin
          table_beats[entry] <= fill_stage_beat;
        end
      end
    end
  end

  for (genvar entry = 0; entry < 64; entry++) begin : g_full
    assign table_full[entry] = &table_beats[entry];
  end

  // job intake
  logic       receiving;
  logic       load_slot;
  logic [4:0] beat_count;
  logic       header;
  logic       slot_free [2];
  logic       take_header;
  logic       new_slot;
  logic       load_done;

  assign slot_free[0] = (phase[0] == PHASE_FREE);
  assign slot_free[1] = (phase[1] == PHASE_FREE);
  assign header = job_beat_valid && !receiving && job_beat_data[63];
  assign take_header = header && (slot_free[0] || slot_free[1]);
  assign new_slot = !slot_free[0];
  assign load_done = job_beat_valid && receiving && (beat_count == 5'd31);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      receiving <= 1'b0;
    end else if (take_header) begin
      receiving <= 1'b1;
    end else if (load_done) begin
      receiving <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_header) begin
      load_slot <= new_slot;
      beat_count <= 5'd0;
    end else if (job_beat_valid && receiving) begin
      beat_count <= beat_count + 5'd1;
    end
  end

  assign source_write = job_beat_valid && receiving;
  assign source_write_address = {load_slot, beat_count};
  assign source_write_data = job_beat_data[59:0];

  assign job_ready = !receiving && !header && (slot_free[0] || slot_free[1]);

  // header fields and clamp
  logic [15:0] header_tag;
  logic [1:0]  header_gen;
  logic [1:0]  header_brow;
  logic [5:0]  header_x;
  logic [5:0]  header_y;
  logic [5:0]  y_low;
  logic [5:0]  y_high;
  logic [5:0]  clamped_x;
  logic [5:0]  clamped_y;

  assign header_tag = job_beat_data[62:47];
  assign header_gen = job_beat_data[46:45];
  assign header_brow = job_beat_data[44:43];
  assign header_x = job_beat_data[42:37];
  assign header_y = job_beat_data[36:31];
  assign y_low = {1'b0, header_brow, 3'd4};
  assign y_high = y_low + 6'd8;

  always_comb begin
    if (header_x < 6'd4) begin
      clamped_x = 6'd4;
    end else if (header_x > 6'd36) begin
      clamped_x = 6'd36;
    end else begin
      clamped_x = header_x;
    end
  end

  always_comb begin
    if (header_y < y_low) begin
      clamped_y = y_low;
    end else if (header_y > y_high) begin
      clamped_y = y_high;
    end else begin
      clamped_y = header_y;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (take_header && (new_slot == 1'(slot))) begin
        slot_tag[slot] <= header_tag;
        slot_gen[slot] <= header_gen;
        slot_brow[slot] <= header_brow;
        slot_x[slot] <= clamped_x;
        slot_y[slot] <= clamped_y;
        slot_clamped[slot] <= (clamped_x != header_x) || (clamped_y != header_y);
      end
    end
  end

  // rows y0-4 to y0+11 checked one per cycle
  logic [5:0] check_entry [2];
  logic [3:0] check_count [2];
  logic       rows_ok [2];

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (core_reset) begin
        rows_ok[slot] <= 1'b0;
      end else if (take_header && (new_slot == 1'(slot))) begin
        rows_ok[slot] <= 1'b0;
        check_entry[slot] <= 6'(48 * header_gen) + clamped_y - 6'd4;
        check_count[slot] <= 4'd0;
      end else if ((phase[slot] == PHASE_LOADING || phase[slot] == PHASE_WAITING) && !rows_ok[slot]
                   && (table_gen[check_entry[slot]] == slot_gen[slot])
                   && table_full[check_entry[slot]]) begin
        check_entry[slot] <= check_entry[slot] + 6'd1;
        check_count[slot] <= check_count[slot] + 4'd1;
        rows_ok[slot] <= (check_count[slot] == 4'd15);
      end
    end
  end

  // round selection
  run_t       run_state;
  logic       run_slot;
  logic       run_quarter;
  logic       last_slot;
  logic [3:0] issue_count;
  logic       round_ready [2];
  logic       pick_valid;
  logic       pick_slot;

  for (genvar slot = 0; slot < 2; slot++) begin : g_ready
    assign round_ready[slot] = (phase[slot] == PHASE_WAITING && rows_ok[slot] && weights_valid)
                             || (phase[slot] == PHASE_QUARTER_READY);
  end

  // the other slot goes first, so two jobs interleave half A, half B, quarter A, quarter B
  assign pick_slot = round_ready[!last_slot] ? !last_slot : last_slot;
  assign pick_valid = (run_state == RUN_IDLE) && !refill_busy && (round_ready[0] || round_ready[1]);

  assign refill_start = pick_valid;
  assign refill_slot = pick_slot;
  assign final_accept = cand_valid && cand_ready && cand_tag[0];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      run_state <= RUN_IDLE;
      last_slot <= 1'b1;
    end else begin
      case (run_state)
        RUN_IDLE: begin
          if (pick_valid) begin
            run_state <= RUN_WAIT;
          end
        end
        RUN_WAIT: begin
          if (source_ready) begin
            run_state <= RUN_ISSUE;
          end
        end
        default: begin
          if (final_accept) begin
            run_state <= RUN_IDLE;
            last_slot <= run_slot;
          end
        end
      endcase
    end
  end

  // the round's position is copied so that candidates need no slot select
  logic [5:0] round_x;
  logic [5:0] round_y;
  logic [1:0] round_gen;
  logic [2:0] round_half_best;

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      run_slot <= pick_slot;
      run_quarter <= (phase[pick_slot] == PHASE_QUARTER_READY);
      round_x <= slot_x[pick_slot];
      round_y <= slot_y[pick_slot];
      round_gen <= slot_gen[pick_slot];
      round_half_best <= slot_half_best[pick_slot];
    end
  end

  // job start takes the weight shadow
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (pick_valid && (pick_slot == 1'(slot)) && (phase[slot] == PHASE_WAITING)) begin
        slot_weights[slot] <= weights;
      end
    end
  end

  // candidate offsets
  logic              load_candidate;
  logic [2:0]        index;
  logic [2:0]        half_choice;
  logic signed [2:0] half_dx;
  logic signed [2:0] half_dy;
  logic signed [2:0] step_dx;
  logic signed [2:0] step_dy;
  logic signed [2:0] dx;
  logic signed [2:0] dy;
  logic [5:0]        row_y;

  assign load_candidate = (run_state == RUN_ISSUE) && (!cand_valid || cand_ready) && !issue_count[3];
  assign index = issue_count[2:0];
  assign half_choice = run_quarter ? round_half_best : index;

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
    case (index)
      3'd0, 3'd3, 3'd5: step_dx = -3'sd1;
      3'd1, 3'd6:       step_dx = 3'sd0;
      default:          step_dx = 3'sd1;
    endcase
  end

  always_comb begin
    case (index)
      3'd0, 3'd1, 3'd2: step_dy = -3'sd1;
      3'd3, 3'd4:       step_dy = 3'sd0;
      default:          step_dy = 3'sd1;
    endcase
  end

  assign dx = run_quarter ? half_dx + step_dx : half_dx;
  assign dy = run_quarter ? half_dy + step_dy : half_dy;

  // a negative offset moves the integer position down by one
  assign row_y = round_y - 6'(dy[2]);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      cand_valid <= 1'b0;
    end else if (load_candidate) begin
      cand_valid <= 1'b1;
    end else if (cand_ready) begin
      cand_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_candidate) begin
      cand_entry <= 6'(48 * round_gen) + row_y - 6'd3;
      cand_ix <= round_x - 6'(dx[2]);
      cand_fx <= dx[1:0];
      cand_fy <= dy[1:0];
      cand_tag <= {run_slot, run_quarter, index, index == 3'd7};
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      issue_count <= 4'd0;
    end else if (load_candidate) begin
      issue_count <= issue_count + 4'd1;
    end
  end

  // half results and results
  always_ff @(posedge clk) begin
    if (half_valid) begin
      slot_half_best[half_slot] <= half_index;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      slot_result[result_slot] <= result_data;
    end
  end

  // result send, at most one every four cycles
  logic       done [2];
  logic       last_done;
  logic       send_slot;
  logic [1:0] holdoff;

  assign done[0] = (phase[0] == PHASE_DONE);
  assign done[1] = (phase[1] == PHASE_DONE);
  assign send_slot = (done[0] && done[1]) ? !last_done : done[1];
  assign res_send = (done[0] || done[1]) && res_ready && (holdoff == 2'd0);
  assign res_data = slot_result[send_slot];
  assign job_done = res_send;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      holdoff <= 2'd0;
    end else if (res_send) begin
      holdoff <= 2'd3;
    end else if (holdoff != 2'd0) begin
      holdoff <= holdoff - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      last_done <= result_slot;
    end
  end

  // slot phases
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (core_reset) begin
        phase[slot] <= PHASE_FREE;
      end else if (take_header && (new_slot == 1'(slot))) begin
        phase[slot] <= PHASE_LOADING;
      end else if (load_done && (load_slot == 1'(slot))) begin
        phase[slot] <= PHASE_WAITING;
      end else if (pick_valid && (pick_slot == 1'(slot))) begin
        phase[slot] <= (phase[slot] == PHASE_QUARTER_READY) ? PHASE_QUARTER : PHASE_HALF;
      end else if (half_valid && (half_slot == 1'(slot))) begin
        phase[slot] <= PHASE_QUARTER_READY;
      end else if (result_valid && (result_slot == 1'(slot))) begin
        phase[slot] <= PHASE_DONE;
      end else if (res_send && (send_slot == 1'(slot))) begin
        phase[slot] <= PHASE_FREE;
      end
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_info
    assign slot_info[slot] = {slot_tag[slot], slot_gen[slot], slot_brow[slot], slot_clamped[slot]};
  end

endmodule
