module fme_engine #(
  parameter int COLS = 4
) (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         fill_valid,
  input  logic [255:0] fill_data,

  input  logic         job_valid,
  input  logic [63:0]  job_data,
  output logic         job_ready,

  output logic         res_valid,
  output logic [63:0]  res_data,
  input  logic         res_ready,

  input  logic [15:0]  ring_in,
  output logic [15:0]  ring_out
);

  if (COLS != 4 && COLS != 8) begin : g_cols_check
    $fatal(1, "fme_engine: COLS must be 4 or 8");
  end

  // chains are stitched after synthesis
  assign scan_out = 8'd0;

  // resets
  logic port_reset;
  logic core_reset;
  logic ring_core_reset;
  logic test_enable;

  fme_reset_ctrl u_reset_main (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .port_reset (port_reset),
    .core_reset (core_reset)
  );

  fme_reset_ctrl u_reset_ring (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .port_reset (),
    .core_reset (ring_core_reset)
  );

  assign test_enable = scan_en | test_mode;

  // input registers
  logic         fill_beat_valid;
  logic [255:0] fill_beat_data;
  logic         job_beat_valid;
  logic [63:0]  job_beat_data;
  logic         res_ready_seen;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fill_beat_valid <= 1'b0;
      job_beat_valid <= 1'b0;
      res_ready_seen <= 1'b0;
    end else begin
      fill_beat_valid <= fill_valid;
      job_beat_valid <= job_valid;
      res_ready_seen <= res_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid) begin
      fill_beat_data <= fill_data;
    end
  end

  always_ff @(posedge clk) begin
    if (job_valid) begin
      job_beat_data <= job_data;
    end
  end

  // output registers
  logic        job_ready_next;
  logic        res_send;
  logic [63:0] res_send_data;

  always_ff @(posedge clk) begin
    if (port_reset) begin
      job_ready <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      job_ready <= job_ready_next;
      res_valid <= res_send;
    end
  end

  always_ff @(posedge clk) begin
    if (res_send) begin
      res_data <= res_send_data;
    end
  end

  // candidate path
  logic               cand_valid;
  logic               cand_ready;
  logic [5:0]         cand_entry;
  logic [5:0]         cand_ix;
  logic [1:0]         cand_fx;
  logic [1:0]         cand_fy;
  logic [5:0]         cand_tag;

  logic               aligned_valid;
  logic               aligned_part;
  logic [3:0]         aligned_index;
  logic [1:0]         aligned_fx;
  logic [1:0]         aligned_fy;
  logic [5:0]         aligned_tag;
  logic [149:0]       aligned_y;
  logic [109:0]       aligned_cb;
  logic [109:0]       aligned_cr;

  logic               horizontal_valid;
  logic               horizontal_part;
  logic [3:0]         horizontal_index;
  logic [1:0]         horizontal_fy;
  logic [5:0]         horizontal_tag;
  logic [COLS*16-1:0] horizontal_y;
  logic [COLS*16-1:0] horizontal_cb;
  logic [COLS*16-1:0] horizontal_cr;

  logic               pred_valid;
  logic [2:0]         pred_row;
  logic               pred_part;
  logic [COLS*10-1:0] pred_y;
  logic [COLS*10-1:0] pred_cb;
  logic [COLS*10-1:0] pred_cr;
  logic [5:0]         pred_tag;

  eng_window #(
    .COLS (COLS)
  ) u_window (
    .clk             (clk),
    .reset           (core_reset),
    .fill_beat_valid (fill_beat_valid),
    .fill_beat_data  (fill_beat_data),
    .cand_valid      (cand_valid),
    .cand_ready      (cand_ready),
    .cand_entry      (cand_entry),
    .cand_ix         (cand_ix),
    .cand_fx         (cand_fx),
    .cand_fy         (cand_fy),
    .cand_tag        (cand_tag),
    .aligned_valid   (aligned_valid),
    .aligned_part    (aligned_part),
    .aligned_index   (aligned_index),
    .aligned_fx      (aligned_fx),
    .aligned_fy      (aligned_fy),
    .aligned_tag     (aligned_tag),
    .aligned_y       (aligned_y),
    .aligned_cb      (aligned_cb),
    .aligned_cr      (aligned_cr)
  );

  eng_hfilter #(
    .COLS (COLS)
  ) u_hfilter (
    .clk              (clk),
    .reset            (core_reset),
    .aligned_valid    (aligned_valid),
    .aligned_part     (aligned_part),
    .aligned_index    (aligned_index),
    .aligned_fx       (aligned_fx),
    .aligned_fy       (aligned_fy),
    .aligned_tag      (aligned_tag),
    .aligned_y        (aligned_y),
    .aligned_cb       (aligned_cb),
    .aligned_cr       (aligned_cr),
    .horizontal_valid (horizontal_valid),
    .horizontal_part  (horizontal_part),
    .horizontal_index (horizontal_index),
    .horizontal_fy    (horizontal_fy),
    .horizontal_tag   (horizontal_tag),
    .horizontal_y     (horizontal_y),
    .horizontal_cb    (horizontal_cb),
    .horizontal_cr    (horizontal_cr)
  );

  eng_vfilter #(
    .COLS (COLS)
  ) u_vfilter (
    .clk              (clk),
    .reset            (core_reset),
    .horizontal_valid (horizontal_valid),
    .horizontal_part  (horizontal_part),
    .horizontal_index (horizontal_index),
    .horizontal_fy    (horizontal_fy),
    .horizontal_tag   (horizontal_tag),
    .horizontal_y     (horizontal_y),
    .horizontal_cb    (horizontal_cb),
    .horizontal_cr    (horizontal_cr),
    .pred_valid       (pred_valid),
    .pred_row         (pred_row),
    .pred_part        (pred_part),
    .pred_y           (pred_y),
    .pred_cb          (pred_cb),
    .pred_cr          (pred_cr),
    .pred_tag         (pred_tag)
  );

  // difference, transform and cost
  logic             source_write;
  logic [5:0]       source_write_address;
  logic [59:0]      source_write_data;
  logic             refill_start;
  logic             refill_slot;
  logic             final_accept;
  logic             refill_busy;
  logic             source_ready;

  logic             satd_valid;
  logic [19:0]      satd_y;
  logic [19:0]      satd_cb;
  logic [19:0]      satd_cr;
  logic [5:0]       satd_tag;

  logic [1:0][23:0] slot_weights;
  logic [1:0][20:0] slot_info;
  logic             half_valid;
  logic             half_slot;
  logic [2:0]       half_index;
  logic             result_valid;
  logic             result_slot;
  logic [63:0]      result_data;

  eng_satd #(
    .COLS (COLS)
  ) u_satd (
    .clk                  (clk),
    .core_reset           (core_reset),
    .test_enable          (test_enable),
    .source_write         (source_write),
    .source_write_address (source_write_address),
    .source_write_data    (source_write_data),
    .refill_start         (refill_start),
    .refill_slot          (refill_slot),
    .final_accept         (final_accept),
    .refill_busy          (refill_busy),
    .source_ready         (source_ready),
    .pred_valid           (pred_valid),
    .pred_row             (pred_row),
    .pred_part            (pred_part),
    .pred_y               (pred_y),
    .pred_cb              (pred_cb),
    .pred_cr              (pred_cr),
    .pred_tag             (pred_tag),
    .satd_valid           (satd_valid),
    .satd_y               (satd_y),
    .satd_cb              (satd_cb),
    .satd_cr              (satd_cr),
    .satd_tag             (satd_tag)
  );

  eng_cost u_cost (
    .clk          (clk),
    .core_reset   (core_reset),
    .satd_valid   (satd_valid),
    .satd_y       (satd_y),
    .satd_cb      (satd_cb),
    .satd_cr      (satd_cr),
    .satd_tag     (satd_tag),
    .slot_weights (slot_weights),
    .slot_info    (slot_info),
    .half_valid   (half_valid),
    .half_slot    (half_slot),
    .half_index   (half_index),
    .result_valid (result_valid),
    .result_slot  (result_slot),
    .result_data  (result_data)
  );

  // jobs and rounds
  logic [23:0] weights;
  logic        weights_valid;
  logic        job_done;

  eng_sequencer u_sequencer (
    .clk                  (clk),
    .core_reset           (core_reset),
    .fill_beat_valid      (fill_beat_valid),
    .fill_beat_data       (fill_beat_data),
    .job_beat_valid       (job_beat_valid),
    .job_beat_data        (job_beat_data),
    .job_ready            (job_ready_next),
    .res_ready            (res_ready_seen),
    .res_send             (res_send),
    .res_data             (res_send_data),
    .job_done             (job_done),
    .weights              (weights),
    .weights_valid        (weights_valid),
    .cand_valid           (cand_valid),
    .cand_ready           (cand_ready),
    .cand_entry           (cand_entry),
    .cand_ix              (cand_ix),
    .cand_fx              (cand_fx),
    .cand_fy              (cand_fy),
    .cand_tag             (cand_tag),
    .source_write         (source_write),
    .source_write_address (source_write_address),
    .source_write_data    (source_write_data),
    .refill_start         (refill_start),
    .refill_slot          (refill_slot),
    .final_accept         (final_accept),
    .refill_busy          (refill_busy),
    .source_ready         (source_ready),
    .slot_weights         (slot_weights),
    .slot_info            (slot_info),
    .half_valid           (half_valid),
    .half_slot            (half_slot),
    .half_index           (half_index),
    .result_valid         (result_valid),
    .result_slot          (result_slot),
    .result_data          (result_data)
  );

  // register ring
  eng_ring_node u_ring_node (
    .ring_clk      (ring_clk),
    .ring_reset    (ring_core_reset),
    .clk           (clk),
    .core_reset    (core_reset),
    .ring_in       (ring_in),
    .ring_out      (ring_out),
    .weights       (weights),
    .weights_valid (weights_valid),
    .job_done      (job_done)
  );

endmodule
