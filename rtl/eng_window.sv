module eng_window #(
  parameter int COLS = 4
) (
  input  logic         clk,
  input  logic         reset,

  input  logic         fill_beat_valid,
  input  logic [255:0] fill_beat_data,

  input  logic         cand_valid,
  output logic         cand_ready,
  input  logic [5:0]   cand_entry,
  input  logic [5:0]   cand_ix,
  input  logic [1:0]   cand_fx,
  input  logic [1:0]   cand_fy,
  input  logic [5:0]   cand_tag,

  output logic         aligned_valid,
  output logic         aligned_part,
  output logic [3:0]   aligned_index,
  output logic [1:0]   aligned_fx,
  output logic [1:0]   aligned_fy,
  output logic [5:0]   aligned_tag,
  output logic [149:0] aligned_y,
  output logic [109:0] aligned_cb,
  output logic [109:0] aligned_cr
);

  localparam int PARTS = 8 / COLS;

  if (COLS != 4 && COLS != 8) begin : g_cols_check
    $fatal(1, "eng_window: COLS must be 4 or 8");
  end

  logic [1:0]   fill_comp;
  logic         fill_bank;
  logic [5:0]   fill_row;
  logic [1:0]   fill_gen;
  logic [5:0]   fill_entry;
  logic         write_y_even;
  logic         write_y_odd;
  logic         write_cb_even;
  logic         write_cb_odd;
  logic         write_cr_even;
  logic         write_cr_odd;

  logic         push;
  logic         ready_y;
  logic         ready_cb;
  logic         ready_cr;

  logic         read_y_even;
  logic         read_y_odd;
  logic         read_cb_even;
  logic         read_cb_odd;
  logic         read_cr_even;
  logic         read_cr_odd;
  logic [5:0]   read_entry_y;
  logic [5:0]   read_entry_cb;
  logic [5:0]   read_entry_cr;

  logic [239:0] data_y_even;
  logic [239:0] data_y_odd;
  logic [239:0] data_cb_even;
  logic [239:0] data_cb_odd;
  logic [239:0] data_cr_even;
  logic [239:0] data_cr_odd;

  logic         capture_y;
  logic         capture_cb;
  logic         capture_cr;
  logic [3:0]   fetched_index;
  logic [5:0]   fetched_shift_y;
  logic [5:0]   fetched_shift_cb;
  logic [5:0]   fetched_shift_cr;
  logic [1:0]   fetched_fx;
  logic [1:0]   fetched_fy;
  logic [5:0]   fetched_tag;
  logic [149:0] shifted_y;
  logic [109:0] shifted_cb;
  logic [109:0] shifted_cr;

  logic         valid_y;
  logic         valid_cb;
  logic         valid_cr;
  logic         part;
  logic         last_part;
  logic         chroma_step;
  logic         consume_y;
  logic         next_part;
  logic         consume_chroma;
  logic         free_y;
  logic         free_cb;
  logic         free_cr;

  // fill write port
  assign fill_comp = fill_beat_data[241:240];
  assign fill_bank = fill_beat_data[242];
  assign fill_row = fill_beat_data[248:243];
  assign fill_gen = fill_beat_data[250:249];
  assign fill_entry = fill_row + 6'(fill_gen * 6'd48);

  assign write_y_even = fill_beat_valid & (fill_comp == 2'd0) & ~fill_bank;
  assign write_y_odd = fill_beat_valid & (fill_comp == 2'd0) & fill_bank;
  assign write_cb_even = fill_beat_valid & (fill_comp == 2'd1) & ~fill_bank;
  assign write_cb_odd = fill_beat_valid & (fill_comp == 2'd1) & fill_bank;
  assign write_cr_even = fill_beat_valid & (fill_comp == 2'd2) & ~fill_bank;
  assign write_cr_odd = fill_beat_valid & (fill_comp == 2'd2) & fill_bank;

  // candidate intake
  assign cand_ready = ready_y & ready_cb & ready_cr;
  assign push = cand_valid & cand_ready;

  // row walkers
  // luma walks rows 0 to 14 (iy-3 to iy+11) and chroma rows 2 to 12 (iy-1 to iy+9)
  eng_win_walker #(
    .FIRST_ROW     (0),
    .LAST_ROW      (14),
    .COLUMN_OFFSET (3)
  ) u_walker_y (
    .clk           (clk),
    .reset         (reset),
    .push          (push),
    .push_entry    (cand_entry),
    .push_ix       (cand_ix),
    .push_fx       (cand_fx),
    .push_fy       (cand_fy),
    .push_tag      (cand_tag),
    .ready         (ready_y),
    .write_even    (write_y_even),
    .write_odd     (write_y_odd),
    .read_even     (read_y_even),
    .read_odd      (read_y_odd),
    .read_entry    (read_entry_y),
    .row_free      (free_y),
    .capture       (capture_y),
    .fetched_index (fetched_index),
    .fetched_shift (fetched_shift_y),
    .fetched_fx    (fetched_fx),
    .fetched_fy    (fetched_fy),
    .fetched_tag   (fetched_tag)
  );

  eng_win_walker #(
    .FIRST_ROW     (2),
    .LAST_ROW      (12),
    .COLUMN_OFFSET (1)
  ) u_walker_cb (
    .clk           (clk),
    .reset         (reset),
    .push          (push),
    .push_entry    (cand_entry),
    .push_ix       (cand_ix),
    .push_fx       (cand_fx),
    .push_fy       (cand_fy),
    .push_tag      (cand_tag),
    .ready         (ready_cb),
    .write_even    (write_cb_even),
    .write_odd     (write_cb_odd),
    .read_even     (read_cb_even),
    .read_odd      (read_cb_odd),
    .read_entry    (read_entry_cb),
    .row_free      (free_cb),
    .capture       (capture_cb),
    .fetched_index (),
    .fetched_shift (fetched_shift_cb),
    .fetched_fx    (),
    .fetched_fy    (),
    .fetched_tag   ()
  );

  eng_win_walker #(
    .FIRST_ROW     (2),
    .LAST_ROW      (12),
    .COLUMN_OFFSET (1)
  ) u_walker_cr (
    .clk           (clk),
    .reset         (reset),
    .push          (push),
    .push_entry    (cand_entry),
    .push_ix       (cand_ix),
    .push_fx       (cand_fx),
    .push_fy       (cand_fy),
    .push_tag      (cand_tag),
    .ready         (ready_cr),
    .write_even    (write_cr_even),
    .write_odd     (write_cr_odd),
    .read_even     (read_cr_even),
    .read_odd      (read_cr_odd),
    .read_entry    (read_entry_cr),
    .row_free      (free_cr),
    .capture       (capture_cr),
    .fetched_index (),
    .fetched_shift (fetched_shift_cr),
    .fetched_fx    (),
    .fetched_fy    (),
    .fetched_tag   ()
  );

  // window banks
  // a fill write wins the bank for its cycle and the walker reads in a later one
  fme_sram_window u_ram_y_even (
    .clk        (clk),
    .enable     (write_y_even | read_y_even),
    .write      (write_y_even),
    .address    (write_y_even ? fill_entry : read_entry_y),
    .write_data (fill_beat_data[239:0]),
    .read_data  (data_y_even)
  );

  fme_sram_window u_ram_y_odd (
    .clk        (clk),
    .enable     (write_y_odd | read_y_odd),
    .write      (write_y_odd),
    .address    (write_y_odd ? fill_entry : read_entry_y),
    .write_data (fill_beat_data[239:0]),
    .read_data  (data_y_odd)
  );

  fme_sram_window u_ram_cb_even (
    .clk        (clk),
    .enable     (write_cb_even | read_cb_even),
    .write      (write_cb_even),
    .address    (write_cb_even ? fill_entry : read_entry_cb),
    .write_data (fill_beat_data[239:0]),
    .read_data  (data_cb_even)
  );

  fme_sram_window u_ram_cb_odd (
    .clk        (clk),
    .enable     (write_cb_odd | read_cb_odd),
    .write      (write_cb_odd),
    .address    (write_cb_odd ? fill_entry : read_entry_cb),
    .write_data (fill_beat_data[239:0]),
    .read_data  (data_cb_odd)
  );

  fme_sram_window u_ram_cr_even (
    .clk        (clk),
    .enable     (write_cr_even | read_cr_even),
    .write      (write_cr_even),
    .address    (write_cr_even ? fill_entry : read_entry_cr),
    .write_data (fill_beat_data[239:0]),
    .read_data  (data_cr_even)
  );

  fme_sram_window u_ram_cr_odd (
    .clk        (clk),
    .enable     (write_cr_odd | read_cr_odd),
    .write      (write_cr_odd),
    .address    (write_cr_odd ? fill_entry : read_entry_cr),
    .write_data (fill_beat_data[239:0]),
    .read_data  (data_cr_odd)
  );

  // aligners
  eng_win_aligner #(
    .SAMPLES (15)
  ) u_aligner_y (
    .even    (data_y_even),
    .odd     (data_y_odd),
    .shift   (fetched_shift_y),
    .aligned (shifted_y)
  );

  eng_win_aligner #(
    .SAMPLES (11)
  ) u_aligner_cb (
    .even    (data_cb_even),
    .odd     (data_cb_odd),
    .shift   (fetched_shift_cb),
    .aligned (shifted_cb)
  );

  eng_win_aligner #(
    .SAMPLES (11)
  ) u_aligner_cr (
    .even    (data_cr_even),
    .odd     (data_cr_odd),
    .shift   (fetched_shift_cr),
    .aligned (shifted_cr)
  );

  // aligned row registers
  // after part 0 the row moves down by COLS samples, so the filter always takes
  // its columns from the bottom of the register and needs no part select
  always_ff @(posedge clk) begin
    if (capture_y) begin
      aligned_y <= shifted_y;
      aligned_index <= fetched_index;
      aligned_fx <= fetched_fx;
      aligned_fy <= fetched_fy;
      aligned_tag <= fetched_tag;
      chroma_step <= (fetched_index >= 4'd2) & (fetched_index <= 4'd12);
    end else if (next_part) begin
      aligned_y <= aligned_y >> (COLS * 10);
    end
    if (capture_cb) begin
      aligned_cb <= shifted_cb;
    end else if (next_part & chroma_step) begin
      aligned_cb <= aligned_cb >> (COLS * 10);
    end
    if (capture_cr) begin
      aligned_cr <= shifted_cr;
    end else if (next_part & chroma_step) begin
      aligned_cr <= aligned_cr >> (COLS * 10);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_y <= 1'b0;
      valid_cb <= 1'b0;
      valid_cr <= 1'b0;
    end else begin
      valid_y <= capture_y | (valid_y & ~consume_y);
      valid_cb <= capture_cb | (valid_cb & ~consume_chroma);
      valid_cr <= capture_cr | (valid_cr & ~consume_chroma);
    end
  end

  // row hand-off to the filters
  // luma steps 0, 1, 13 and 14 carry no chroma row, so the chroma registers may
  // already hold the next candidate's first row while they pass
  assign aligned_valid = valid_y & (~chroma_step | (valid_cb & valid_cr));
  assign last_part = (PARTS == 1) | part;
  assign consume_y = aligned_valid & last_part;
  assign next_part = aligned_valid & ~last_part;
  assign consume_chroma = consume_y & chroma_step;
  assign free_y = ~valid_y | consume_y;
  assign free_cb = ~valid_cb | consume_chroma;
  assign free_cr = ~valid_cr | consume_chroma;
  assign aligned_part = part;

  always_ff @(posedge clk) begin
    if (reset) begin
      part <= 1'b0;
    end else if (aligned_valid) begin
      part <= ~last_part;
    end
  end

endmodule
