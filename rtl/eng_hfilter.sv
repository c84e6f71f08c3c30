module eng_hfilter #(
  parameter int COLS = 4
) (
  input  logic               clk,
  input  logic               reset,

  input  logic               aligned_valid,
  input  logic               aligned_part,
  input  logic [3:0]         aligned_index,
  input  logic [1:0]         aligned_fx,
  input  logic [1:0]         aligned_fy,
  input  logic [5:0]         aligned_tag,
  input  logic [149:0]       aligned_y,
  input  logic [109:0]       aligned_cb,
  input  logic [109:0]       aligned_cr,

  output logic               horizontal_valid,
  output logic               horizontal_part,
  output logic [3:0]         horizontal_index,
  output logic [1:0]         horizontal_fy,
  output logic [5:0]         horizontal_tag,
  output logic [COLS*16-1:0] horizontal_y,
  output logic [COLS*16-1:0] horizontal_cb,
  output logic [COLS*16-1:0] horizontal_cr
);

  localparam int LUMA_SPAN = COLS + 7;
  localparam int CHROMA_SPAN = COLS + 3;

  if (COLS != 4 && COLS != 8) begin : g_cols_check
    $fatal(1, "eng_hfilter: COLS must be 4 or 8");
  end

  logic [LUMA_SPAN*10-1:0]   span_y;
  logic [CHROMA_SPAN*10-1:0] span_cb;
  logic [CHROMA_SPAN*10-1:0] span_cr;

  logic [15:0] center_y [COLS];
  logic [15:0] side_y [COLS];
  logic [13:0] left_y [COLS];
  logic [13:0] right_y [COLS];
  logic [15:0] center_cb [COLS];
  logic [15:0] side_cb [COLS];
  logic [12:0] negative_cb [COLS];
  logic [15:0] center_cr [COLS];
  logic [15:0] side_cr [COLS];
  logic [12:0] negative_cr [COLS];

  logic [15:0] sum_center_y [COLS];
  logic [15:0] sum_side_y [COLS];
  logic [13:0] sum_left_y [COLS];
  logic [13:0] sum_right_y [COLS];
  logic [15:0] sum_center_cb [COLS];
  logic [15:0] sum_side_cb [COLS];
  logic [12:0] sum_negative_cb [COLS];
  logic [15:0] sum_center_cr [COLS];
  logic [15:0] sum_side_cr [COLS];
  logic [12:0] sum_negative_cr [COLS];

  logic        stage_valid;
  logic        stage_part;
  logic [3:0]  stage_index;
  logic [1:0]  stage_fy;
  logic [5:0]  stage_tag;

  // the window moves the second part down, so both parts start at sample 0
  assign span_y = aligned_y[LUMA_SPAN*10-1:0];
  assign span_cb = aligned_cb[CHROMA_SPAN*10-1:0];
  assign span_cr = aligned_cr[CHROMA_SPAN*10-1:0];

  // tap sums
  // up to four terms are added per group in the first stage and the groups are
  // combined in the second
  for (genvar column = 0; column < COLS; column++) begin : g_column
    eng_hf_luma_taps u_luma (
      .samples         (span_y[column*10 +: 80]),
      .fraction        (aligned_fx),
      .positive_center (center_y[column]),
      .positive_side   (side_y[column]),
      .negative_left   (left_y[column]),
      .negative_right  (right_y[column])
    );

    eng_hf_chroma_taps u_cb (
      .samples         (span_cb[column*10 +: 40]),
      .fraction        (aligned_fx),
      .positive_center (center_cb[column]),
      .positive_side   (side_cb[column]),
      .negative        (negative_cb[column])
    );

    eng_hf_chroma_taps u_cr (
      .samples         (span_cr[column*10 +: 40]),
      .fraction        (aligned_fx),
      .positive_center (center_cr[column]),
      .positive_side   (side_cr[column]),
      .negative        (negative_cr[column])
    );

    always_ff @(posedge clk) begin
      if (aligned_valid) begin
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

    // groups combined, then shifted by 2
    always_ff @(posedge clk) begin
      if (stage_valid) begin
        horizontal_y[column*16 +: 16] <= 16'((18'(sum_center_y[column]) + 18'(sum_side_y[column]) - 18'(sum_left_y[column]) - 18'(sum_right_y[column])) >> 2);
        horizontal_cb[column*16 +: 16] <= 16'((18'(sum_center_cb[column]) + 18'(sum_side_cb[column]) - 18'(sum_negative_cb[column])) >> 2);
        horizontal_cr[column*16 +: 16] <= 16'((18'(sum_center_cr[column]) + 18'(sum_side_cr[column]) - 18'(sum_negative_cr[column])) >> 2);
      end
    end
  end

  // row tags
  always_ff @(posedge clk) begin
    if (aligned_valid) begin
      stage_part <= aligned_part;
      stage_index <= aligned_index;
      stage_fy <= aligned_fy;
      stage_tag <= aligned_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      horizontal_part <= stage_part;
      horizontal_index <= stage_index;
      horizontal_fy <= stage_fy;
      horizontal_tag <= stage_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      horizontal_valid <= 1'b0;
    end else begin
      stage_valid <= aligned_valid;
      horizontal_valid <= stage_valid;
    end
  end

endmodule
