module eng_vfilter #(
  parameter int COLS = 4
) (
  input  logic               clk,
  input  logic               reset,

  input  logic               horizontal_valid,
  input  logic               horizontal_part,
  input  logic [3:0]         horizontal_index,
  input  logic [1:0]         horizontal_fy,
  input  logic [5:0]         horizontal_tag,
  input  logic [COLS*16-1:0] horizontal_y,
  input  logic [COLS*16-1:0] horizontal_cb,
  input  logic [COLS*16-1:0] horizontal_cr,

  output logic               pred_valid,
  output logic [2:0]         pred_row,
  output logic               pred_part,
  output logic [COLS*10-1:0] pred_y,
  output logic [COLS*10-1:0] pred_cb,
  output logic [COLS*10-1:0] pred_cr,
  output logic [5:0]         pred_tag
);

  localparam int PARTS = 8 / COLS;
  localparam int LUMA_DEPTH = 7 * PARTS;
  localparam int CHROMA_DEPTH = 3 * PARTS;
  localparam int DELAY_DEPTH = 2 * PARTS;

  if (COLS != 4 && COLS != 8) begin : g_cols_check
    $fatal(1, "eng_vfilter: COLS must be 4 or 8");
  end

  logic [COLS*16-1:0] history_y [LUMA_DEPTH];
  logic [COLS*16-1:0] history_cb [CHROMA_DEPTH];
  logic [COLS*16-1:0] history_cr [CHROMA_DEPTH];

  logic signed [21:0] center_y [COLS];
  logic signed [21:0] side_y [COLS];
  logic signed [21:0] left_y [COLS];
  logic signed [21:0] right_y [COLS];
  logic signed [21:0] center_cb [COLS];
  logic signed [21:0] side_cb [COLS];
  logic signed [21:0] negative_cb [COLS];
  logic signed [21:0] center_cr [COLS];
  logic signed [21:0] side_cr [COLS];
  logic signed [21:0] negative_cr [COLS];

  logic signed [21:0] sum_center_y [COLS];
  logic signed [21:0] sum_side_y [COLS];
  logic signed [21:0] sum_left_y [COLS];
  logic signed [21:0] sum_right_y [COLS];
  logic signed [21:0] sum_center_cb [COLS];
  logic signed [21:0] sum_side_cb [COLS];
  logic signed [21:0] sum_negative_cb [COLS];
  logic signed [21:0] sum_center_cr [COLS];
  logic signed [21:0] sum_side_cr [COLS];
  logic signed [21:0] sum_negative_cr [COLS];

  logic [COLS*10-1:0] clipped_y;
  logic [COLS*10-1:0] clipped_cb;
  logic [COLS*10-1:0] clipped_cr;
  logic [COLS*20-1:0] delay_chroma [DELAY_DEPTH];

  logic               stage_valid;
  logic               stage_part;
  logic [3:0]         stage_index;
  logic [5:0]         stage_tag;
  logic               stage_output;

  // row history, one entry per part of every earlier step
  always_ff @(posedge clk) begin
    if (horizontal_valid) begin
      history_y[0] <= horizontal_y;
      history_cb[0] <= horizontal_cb;
      history_cr[0] <= horizontal_cr;
      for (int position = 1; position < LUMA_DEPTH; position++) begin
        history_y[position] <= history_y[position-1];
      end
      for (int position = 1; position < CHROMA_DEPTH; position++) begin
        history_cb[position] <= history_cb[position-1];
        history_cr[position] <= history_cr[position-1];
      end
    end
  end

  // vertical tap sums
  // luma row r is due at step r+7 and chroma row r at step r+5, so clipped
  // chroma waits two steps
  for (genvar column = 0; column < COLS; column++) begin : g_column
    logic [127:0] rows_y;
    logic [63:0]  rows_cb;
    logic [63:0]  rows_cr;

    for (genvar tap = 0; tap < 7; tap++) begin : g_luma_row
      assign rows_y[tap*16 +: 16] = history_y[(7-tap)*PARTS-1][column*16 +: 16];
    end
    assign rows_y[112 +: 16] = horizontal_y[column*16 +: 16];

    for (genvar tap = 0; tap < 3; tap++) begin : g_chroma_row
      assign rows_cb[tap*16 +: 16] = history_cb[(3-tap)*PARTS-1][column*16 +: 16];
      assign rows_cr[tap*16 +: 16] = history_cr[(3-tap)*PARTS-1][column*16 +: 16];
    end
    assign rows_cb[48 +: 16] = horizontal_cb[column*16 +: 16];
    assign rows_cr[48 +: 16] = horizontal_cr[column*16 +: 16];

    eng_vf_luma_taps u_luma (
      .rows            (rows_y),
      .fraction        (horizontal_fy),
      .positive_center (center_y[column]),
      .positive_side   (side_y[column]),
      .negative_left   (left_y[column]),
      .negative_right  (right_y[column])
    );

    eng_vf_chroma_taps u_cb (
      .rows            (rows_cb),
      .fraction        (horizontal_fy),
      .positive_center (center_cb[column]),
      .positive_side   (side_cb[column]),
      .negative        (negative_cb[column])
    );

    eng_vf_chroma_taps u_cr (
      .rows            (rows_cr),
      .fraction        (horizontal_fy),
      .positive_center (center_cr[column]),
      .positive_side   (side_cr[column]),
      .negative        (negative_cr[column])
    );

    always_ff @(posedge clk) begin
      if (horizontal_valid) begin
        sum_center_y[column] <= center_y[column];
        sum_side_y[column] <= side_y[column];
        sum_left_y[column] <= left_y[column];
        sum_right_y[column] <= right_y[column];
        sum_center_cb[column] <= center_cb[column];
        sum_side_cb[column] <= side_cb[column];
        sum_negative_cb[column] <= negative_cb[column];
        sum_center_cr[column] <= center_cr[column];
        sum_side_cr[column] <= side_cr[column];
        sum_negative_cr[column] <= negative_cr[column];
      end
    end

    eng_vf_round u_round_y (
      .positive_center (sum_center_y[column]),
      .positive_side   (sum_side_y[column]),
      .negative_left   (sum_left_y[column]),
      .negative_right  (sum_right_y[column]),
      .sample          (clipped_y[column*10 +: 10])
    );

    eng_vf_round u_round_cb (
      .positive_center (sum_center_cb[column]),
      .positive_side   (sum_side_cb[column]),
      .negative_left   (sum_negative_cb[column]),
      .negative_right  ('0),
      .sample          (clipped_cb[column*10 +: 10])
    );

    eng_vf_round u_round_cr (
      .positive_center (sum_center_cr[column]),
      .positive_side   (sum_side_cr[column]),
      .negative_left   (sum_negative_cr[column]),
      .negative_right  ('0),
      .sample          (clipped_cr[column*10 +: 10])
    );
  end

  // step tags
  always_ff @(posedge clk) begin
    if (horizontal_valid) begin
      stage_part <= horizontal_part;
      stage_index <= horizontal_index;
      stage_tag <= horizontal_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      pred_valid <= 1'b0;
    end else begin
      stage_valid <= horizontal_valid;
      pred_valid <= stage_output;
    end
  end

  assign stage_output = stage_valid & (stage_index >= 4'd7);

  // chroma delay and output registers
  always_ff @(posedge clk) begin
    if (stage_valid) begin
      delay_chroma[0] <= {clipped_cr, clipped_cb};
      for (int position = 1; position < DELAY_DEPTH; position++) begin
        delay_chroma[position] <= delay_chroma[position-1];
      end
    end
    if (stage_output) begin
      pred_row <= 3'(stage_index - 4'd7);
      pred_part <= stage_part;
      pred_tag <= stage_tag;
      pred_y <= clipped_y;
      {pred_cr, pred_cb} <= delay_chroma[DELAY_DEPTH-1];
    end
  end

endmodule
