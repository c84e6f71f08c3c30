module eng_satd #(
  parameter int COLS = 4
) (
  input  logic                 clk,
  input  logic                 core_reset,
  input  logic                 test_enable,

  input  logic                 source_write,
  input  logic [5:0]           source_write_address,
  input  logic [59:0]          source_write_data,

  input  logic                 refill_start,
  input  logic                 refill_slot,
  input  logic                 final_accept,
  output logic                 refill_busy,
  output logic                 source_ready,

  input  logic                 pred_valid,
  input  logic [2:0]           pred_row,
  input  logic                 pred_part,
  input  logic [COLS*10-1:0]   pred_y,
  input  logic [COLS*10-1:0]   pred_cb,
  input  logic [COLS*10-1:0]   pred_cr,
  input  logic [5:0]           pred_tag,

  output logic                 satd_valid,
  output logic [19:0]          satd_y,
  output logic [19:0]          satd_cb,
  output logic [19:0]          satd_cr,
  output logic [5:0]           satd_tag
);

  localparam int PARTS = 8 / COLS;
  localparam int BLOCKS = COLS / 4;
  localparam int ROW_CYCLES = 8 / COLS;

  // a round's first candidate may go out with this many source words still unread. the front
  // end reads eight luma rows, one per ROW_CYCLES cycles, before its first predicted row, which
  // keeps the refill ahead of every row of that candidate.
  localparam int UNREAD_LIMIT = 14 * ROW_CYCLES - 2;

  logic        last_part;
  logic [59:0] read_data;

  logic        refill_active;
  logic [5:0]  refill_step;
  logic        refill_source_slot;
  logic [3:0]  rows_free;
  logic [4:0]  step_word;
  logic        step_open;
  logic        read_enable;
  logic        read_valid;
  logic [4:0]  read_word;
  logic        commit;

  logic [9:0]  source_copy [192];
  logic [9:0]  held_luma [4];
  logic [9:0]  held_cb [2];

  assign last_part = (pred_part == 1'(PARTS - 1));

  // source memory
  fme_sram_source u_ram_source (
    .clk           (clk),
    .write         (source_write),
    .write_address (source_write_address),
    .write_data    (source_write_data),
    .read          (read_enable),
    .read_address  ({refill_source_slot, step_word}),
    .read_data     (read_data)
  );

  // refill order, four words per source row, each read once its old samples are used up
  always_comb begin
    case (refill_step[4:0])
      5'd0:    step_word = 5'd0;
      5'd1:    step_word = 5'd10;
      5'd2:    step_word = 5'd11;
      5'd3:    step_word = 5'd21;
      5'd4:    step_word = 5'd1;
      5'd5:    step_word = 5'd12;
      5'd6:    step_word = 5'd22;
      5'd7:    step_word = 5'd23;
      5'd8:    step_word = 5'd2;
      5'd9:    step_word = 5'd3;
      5'd10:   step_word = 5'd13;
      5'd11:   step_word = 5'd24;
      5'd12:   step_word = 5'd4;
      5'd13:   step_word = 5'd14;
      5'd14:   step_word = 5'd15;
      5'd15:   step_word = 5'd25;
      5'd16:   step_word = 5'd5;
      5'd17:   step_word = 5'd16;
      5'd18:   step_word = 5'd26;
      5'd19:   step_word = 5'd27;
      5'd20:   step_word = 5'd6;
      5'd21:   step_word = 5'd7;
      5'd22:   step_word = 5'd17;
      5'd23:   step_word = 5'd28;
      5'd24:   step_word = 5'd8;
      5'd25:   step_word = 5'd18;
      5'd26:   step_word = 5'd19;
      5'd27:   step_word = 5'd29;
      5'd28:   step_word = 5'd9;
      5'd29:   step_word = 5'd20;
      5'd30:   step_word = 5'd30;
      default: step_word = 5'd31;
    endcase
  end

  assign step_open = ({1'b0, refill_step[4:2]} < rows_free);
  assign read_enable = refill_active && !refill_step[5] && step_open;
  assign commit = refill_active && refill_step[5] && (rows_free == 4'd8);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      refill_active <= 1'b0;
      refill_step <= '0;
    end else if (refill_start) begin
      refill_active <= 1'b1;
      refill_step <= '0;
    end else if (read_enable) begin
      refill_step <= refill_step + 6'd1;
    end else if (commit) begin
      refill_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (refill_start) begin
      refill_source_slot <= refill_slot;
    end
  end

  assign refill_busy = refill_active;
  assign source_ready = !refill_active || (refill_step >= 6'(32 - UNREAD_LIMIT));

  // rows of the copy that the round's final candidate has passed
  always_ff @(posedge clk) begin
    if (core_reset) begin
      rows_free <= 4'd8;
    end else if (final_accept) begin
      rows_free <= 4'd0;
    end else if (pred_valid && pred_tag[0] && last_part) begin
      rows_free <= {1'b0, pred_row} + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_word <= step_word;
    end
  end

  // source copy, one clock gate per word
  for (genvar word = 0; word < 32; word++) begin : g_word
    logic load;
    logic word_clk;

    assign load = read_valid && (read_word == 5'(word));

    fme_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .reset       (core_reset),
      .test_enable (test_enable),
      .gated_clk   (word_clk)
    );

    // words 10 and 21 also hold the last row of the component before them, which
    // the previous round still reads, so that part waits in held_luma or held_cb
    if (word == 10) begin : g_split
      logic [9:0] head [2];

      always_ff @(posedge word_clk) begin
        for (int lane = 0; lane < 4; lane++) begin
          held_luma[lane] <= read_data[10*lane +: 10];
        end
        for (int lane = 0; lane < 2; lane++) begin
          head[lane] <= read_data[10*(lane+4) +: 10];
        end
      end

      for (genvar lane = 0; lane < 2; lane++) begin : g_lane
        assign source_copy[64 + lane] = head[lane];
      end
    end else if (word == 21) begin : g_split
      logic [9:0] head [4];

      always_ff @(posedge word_clk) begin
        for (int lane = 0; lane < 2; lane++) begin
          held_cb[lane] <= read_data[10*lane +: 10];
        end
        for (int lane = 0; lane < 4; lane++) begin
          head[lane] <= read_data[10*(lane+2) +: 10];
        end
      end

      for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        assign source_copy[128 + lane] = head[lane];
      end
    end else begin : g_whole
      logic [9:0] samples [6];

      always_ff @(posedge word_clk) begin
        for (int lane = 0; lane < 6; lane++) begin
          samples[lane] <= read_data[10*lane +: 10];
        end
      end

      for (genvar lane = 0; lane < 6; lane++) begin : g_lane
        assign source_copy[6*word + lane] = samples[lane];
      end
    end
  end

  logic       commit_clk;
  logic [9:0] luma_tail [4];
  logic [9:0] cb_tail [2];

  fme_clock_gate u_gate_commit (
    .clk         (clk),
    .enable      (commit),
    .reset       (core_reset),
    .test_enable (test_enable),
    .gated_clk   (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    luma_tail <= held_luma;
    cb_tail <= held_cb;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_luma_tail
    assign source_copy[60 + lane] = luma_tail[lane];
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_cb_tail
    assign source_copy[126 + lane] = cb_tail[lane];
  end

  // differences
  logic                s1_valid;
  logic [2:0]          s1_row;
  logic                s1_part;
  logic [5:0]          s1_tag;
  logic signed [10:0]  s1_diff [3][COLS];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= pred_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pred_valid) begin
      s1_row <= pred_row;
      s1_part <= pred_part;
      s1_tag <= pred_tag;
    end
  end

  for (genvar column = 0; column < COLS; column++) begin : g_diff
    logic [7:0] index;
    logic [9:0] predicted [3];

    if (COLS == 4) begin : g_four
      assign index = {2'b00, pred_row, pred_part, 2'(column)};
    end else begin : g_eight
      assign index = {2'b00, pred_row, 3'(column)};
    end

    assign predicted[0] = pred_y[10*column +: 10];
    assign predicted[1] = pred_cb[10*column +: 10];
    assign predicted[2] = pred_cr[10*column +: 10];

    for (genvar comp = 0; comp < 3; comp++) begin : g_comp
      always_ff @(posedge clk) begin
        if (pred_valid) begin
          s1_diff[comp][column] <= $signed({1'b0, source_copy[64*comp + index]}) - $signed({1'b0, predicted[comp]});
        end
      end
    end
  end

  // horizontal transform
  logic                s2_valid;
  logic [2:0]          s2_row;
  logic                s2_part;
  logic [5:0]          s2_tag;
  logic signed [12:0]  s2_coef [3][COLS];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_row <= s1_row;
      s2_part <= s1_part;
      s2_tag <= s1_tag;
    end
  end

  for (genvar comp = 0; comp < 3; comp++) begin : g_horizontal
    for (genvar block = 0; block < BLOCKS; block++) begin : g_block
      logic signed [11:0] sum01;
      logic signed [11:0] dif01;
      logic signed [11:0] sum23;
      logic signed [11:0] dif23;

      assign sum01 = 12'(s1_diff[comp][4*block]) + 12'(s1_diff[comp][4*block+1]);
      assign dif01 = 12'(s1_diff[comp][4*block]) - 12'(s1_diff[comp][4*block+1]);
      assign sum23 = 12'(s1_diff[comp][4*block+2]) + 12'(s1_diff[comp][4*block+3]);
      assign dif23 = 12'(s1_diff[comp][4*block+2]) - 12'(s1_diff[comp][4*block+3]);

      always_ff @(posedge clk) begin
        if (s1_valid) begin
          s2_coef[comp][4*block] <= 13'(sum01) + 13'(sum23);
          s2_coef[comp][4*block+1] <= 13'(dif01) + 13'(dif23);
          s2_coef[comp][4*block+2] <= 13'(sum01) - 13'(sum23);
          s2_coef[comp][4*block+3] <= 13'(dif01) - 13'(dif23);
        end
      end
    end
  end

  // rows 0 to 2 of each 4x4 block
  // each row keeps a pair of registers that shift on every beat of that row, and once more
  // on row 3 part 0, so the block being finished is always in the first register of the pair.
  logic signed [12:0] row_store [3][3][COLS];

  for (genvar store_row = 0; store_row < 3; store_row++) begin : g_store
    logic               row_beat;
    logic               shift;
    logic               head_clk;
    logic signed [12:0] head [3][COLS];

    assign row_beat = s2_valid && (s2_row[1:0] == 2'(store_row));

    if (PARTS == 2) begin : g_pair
      logic               tail_clk;
      logic signed [12:0] tail [3][COLS];

      assign shift = row_beat || (s2_valid && (s2_row[1:0] == 2'd3) && !s2_part);

      fme_clock_gate u_gate_tail (
        .clk         (clk),
        .enable      (row_beat),
        .reset       (core_reset),
        .test_enable (test_enable),
        .gated_clk   (tail_clk)
      );

      always_ff @(posedge tail_clk) begin
        tail <= s2_coef;
      end

      fme_clock_gate u_gate_head (
        .clk         (clk),
        .enable      (shift),
        .reset       (core_reset),
        .test_enable (test_enable),
        .gated_clk   (head_clk)
      );

      always_ff @(posedge head_clk) begin
        head <= tail;
      end
    end else begin : g_single
      assign shift = row_beat;

      fme_clock_gate u_gate_head (
        .clk         (clk),
        .enable      (shift),
        .reset       (core_reset),
        .test_enable (test_enable),
        .gated_clk   (head_clk)
      );

      always_ff @(posedge head_clk) begin
        head <= s2_coef;
      end
    end

    assign row_store[store_row] = head;
  end

  // vertical transform
  // the second butterfly level is folded into the absolute sum, since |a+b| + |a-b| is
  // twice the larger of |a| and |b|, so each column leaves two maxima.
  logic                s3_load;
  logic                s3_valid;
  logic                s3_first;
  logic                s3_last;
  logic [5:0]          s3_tag;
  logic [12:0]         s3_max [3][BLOCKS][8];

  assign s3_load = s2_valid && (s2_row[1:0] == 2'd3);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s3_load;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_load) begin
      s3_first <= (s2_row[2] == 1'b0) && (s2_part == 1'b0);
      s3_last <= s2_row[2] && (s2_part == 1'(PARTS - 1));
      s3_tag <= s2_tag;
    end
  end

  for (genvar comp = 0; comp < 3; comp++) begin : g_vertical
    for (genvar block = 0; block < BLOCKS; block++) begin : g_block
      for (genvar column = 0; column < 4; column++) begin : g_column
        logic signed [12:0] row [4];
        logic signed [13:0] level [4];
        logic [12:0]        magnitude [4];

        assign row[0] = row_store[0][comp][4*block+column];
        assign row[1] = row_store[1][comp][4*block+column];
        assign row[2] = row_store[2][comp][4*block+column];
        assign row[3] = s2_coef[comp][4*block+column];

        assign level[0] = 14'(row[0]) + 14'(row[1]);
        assign level[1] = 14'(row[0]) - 14'(row[1]);
        assign level[2] = 14'(row[2]) + 14'(row[3]);
        assign level[3] = 14'(row[2]) - 14'(row[3]);

        for (genvar index = 0; index < 4; index++) begin : g_magnitude
          assign magnitude[index] = level[index][13] ? 13'(-level[index]) : 13'(level[index]);
        end

        always_ff @(posedge clk) begin
          if (s3_load) begin
            s3_max[comp][block][2*column] <= (magnitude[0] > magnitude[2]) ? magnitude[0] : magnitude[2];
            s3_max[comp][block][2*column+1] <= (magnitude[1] > magnitude[3]) ? magnitude[1] : magnitude[3];
          end
        end
      end
    end
  end

  // block sums
  logic                s4_valid;
  logic                s4_first;
  logic                s4_last;
  logic [5:0]          s4_tag;
  logic [19:0]         s4_sum [3];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      s4_first <= s3_first;
      s4_last <= s3_last;
      s4_tag <= s3_tag;
    end
  end

  for (genvar comp = 0; comp < 3; comp++) begin : g_block_sum
    logic [18:0] maxima_total;

    always_comb begin
      maxima_total = '0;
      for (int block = 0; block < BLOCKS; block++) begin
        for (int index = 0; index < 8; index++) begin
          maxima_total = maxima_total + 19'(s3_max[comp][block][index]);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (s3_valid) begin
        s4_sum[comp] <= {maxima_total, 1'b0};
      end
    end
  end

  // candidate totals
  logic [19:0] candidate_total [3];

  for (genvar comp = 0; comp < 3; comp++) begin : g_total
    always_ff @(posedge clk) begin
      if (s4_valid) begin
        candidate_total[comp] <= s4_first ? s4_sum[comp] : candidate_total[comp] + s4_sum[comp];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      satd_valid <= 1'b0;
    end else begin
      satd_valid <= s4_valid && s4_last;
    end
  end

  always_ff @(posedge clk) begin
    if (s4_valid && s4_last) begin
      satd_tag <= s4_tag;
    end
  end

  assign satd_y = candidate_total[0];
  assign satd_cb = candidate_total[1];
  assign satd_cr = candidate_total[2];

endmodule
