module fme_fill (
  input  logic              clk,
  input  logic              core_reset,
  input  logic              port_reset,
  input  logic              test_enable,
  input  logic              fill_valid,
  input  logic [255:0]      fill_data,
  output logic              fill_credit,
  output logic              fill_link_up,
  output logic [3:0]        engine_fill_valid,
  output logic [3:0][255:0] engine_fill_data,
  input  logic [3:0][3:0]   busy,
  input  logic              dispatched,
  input  logic [1:0]        last_gen,
  input  logic [1:0]        last_brow,
  output logic [1:0]        oldest_gen,
  output logic [15:0]       tag_errors,
  output logic [15:0]       down_beats
);

  logic         beat_valid;
  logic         beat_link_up;
  logic [255:0] beat_data;
  logic [1:0]   beat_comp;
  logic [5:0]   beat_row;
  logic [1:0]   beat_gen;
  logic [4:0]   beat_zero;
  logic         format_ok;
  logic         window_ok;
  logic         good;
  logic         tag_error;
  logic         down_beat;
  logic         tag_error_seen;
  logic         down_beat_seen;

  logic         started;
  logic [5:0]   oldest_row;
  logic [1:0]   gen_distance;
  logic [6:0]   window_end;
  logic [5:0]   beat_offset;
  logic [5:0]   newest_ahead;
  logic         newer_beat;
  logic [5:0]   newest_ahead_next;

  logic [6:0]   initial_credits;
  logic         initial_grant;
  logic [2:0]   oldest_band;
  logic [1:0]   last_reader;
  logic [1:0]   gen_ahead;
  logic         later_area;
  logic         stream_past;
  logic         readers_busy;
  logic         release_row;

  // port register
  always_ff @(posedge clk) begin
    if (core_reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_link_up <= fill_link_up;
  end

  always_ff @(posedge clk) begin
    if (fill_valid) begin
      beat_data <= fill_data;
    end
  end

  // tag checks
  assign beat_comp = beat_data[241:240];
  assign beat_row = beat_data[248:243];
  assign beat_gen = beat_data[250:249];
  assign beat_zero = beat_data[255:251];
  assign format_ok = beat_comp != 2'd3 && beat_row <= 6'd47 && beat_zero == 5'd0;

  // the 64 live rows run from the oldest unreleased row through the next area,
  // and into a third area only once the oldest row is past row 32
  assign gen_distance = beat_gen - oldest_gen;
  assign window_end = {1'b0, oldest_row} + 7'd15;

  always_comb begin
    case (gen_distance)
      2'd0: window_ok = beat_row >= oldest_row;
      2'd1: window_ok = {1'b0, beat_row} <= window_end;
      2'd2: window_ok = {1'b0, beat_row} + 7'd33 <= {1'b0, oldest_row};
      default: window_ok = 1'b0;
    endcase
  end

  assign good = beat_valid && beat_link_up && format_ok && (started ? window_ok : beat_row == 6'd0);
  assign tag_error = beat_valid && beat_link_up && !good;
  assign down_beat = beat_valid && !beat_link_up;

  // engine-facing registers
  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (core_reset) begin
        engine_fill_valid[e] <= 1'b0;
      end else begin
        engine_fill_valid[e] <= good;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      for (int e = 0; e < 4; e++) begin
        engine_fill_data[e] <= beat_data;
      end
    end
  end

  // drop counters
  always_ff @(posedge clk) begin
    if (core_reset) begin
      tag_error_seen <= 1'b0;
      down_beat_seen <= 1'b0;
    end else begin
      tag_error_seen <= tag_error;
      down_beat_seen <= down_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      tag_errors <= 16'd0;
    end else if (tag_error_seen && tag_errors != 16'hffff) begin
      tag_errors <= tag_errors + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      down_beats <= 16'd0;
    end else if (down_beat_seen && down_beats != 16'hffff) begin
      down_beats <= down_beats + 16'd1;
    end
  end

  // oldest live row
  logic oldest_clk;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      started <= 1'b0;
    end else if (good) begin
      started <= 1'b1;
    end
  end

  // port_reset reaches these enables, and synthesis leaves enables that share the reset's timing exception
  // ungated, so the gate is placed here
  fme_clock_gate u_gate_oldest (
    .clk         (clk),
    .enable      ((good && !started) || release_row),
    .reset       (core_reset),
    .test_enable (test_enable),
    .gated_clk   (oldest_clk)
  );

  always_ff @(posedge oldest_clk) begin
    if (core_reset) begin
      oldest_gen <= 2'd0;
      oldest_row <= 6'd0;
    end else if (good && !started) begin
      oldest_gen <= beat_gen;
      oldest_row <= 6'd0;
    end else if (release_row) begin
      oldest_gen <= oldest_gen + {1'b0, oldest_row == 6'd47};
      oldest_row <= oldest_row == 6'd47 ? 6'd0 : oldest_row + 6'd1;
    end
  end

  // row completion
  // rows from the oldest to this beat, 48 per area, modulo 64 as a good beat is within 63
  assign beat_offset = {gen_distance[0], 5'd0} + {gen_distance, 4'd0} + beat_row - oldest_row;
  assign newer_beat = good && started && beat_offset > newest_ahead;
  assign newest_ahead_next = newer_beat ? beat_offset : newest_ahead;

  // rows arrive in sequence order, so a row is complete once a beat of a later
  // row has arrived; counting its six beats is not enough, because a repeated
  // beat can fill the set early and the last beat of the cache would then fall
  // behind the window
  logic newest_clk;

  fme_clock_gate u_gate_newest (
    .clk         (clk),
    .enable      (newer_beat || release_row),
    .reset       (core_reset),
    .test_enable (test_enable),
    .gated_clk   (newest_clk)
  );

  always_ff @(posedge newest_clk) begin
    if (core_reset) begin
      newest_ahead <= 6'd0;
    end else if (newer_beat || release_row) begin
      newest_ahead <= newest_ahead_next - {5'd0, release_row};
    end
  end

  // row release
  assign oldest_band = oldest_row[5:3];
  assign last_reader = oldest_band > 3'd3 ? 2'd3 : oldest_band[1:0];
  assign gen_ahead = last_gen - oldest_gen;
  assign later_area = gen_ahead == 2'd1 || gen_ahead == 2'd2;
  assign stream_past = dispatched && ((gen_ahead == 2'd0 && last_brow > last_reader) || later_area);

  // the row before was released only once the stream had passed its readers and
  // they were idle, so of the block rows that read this row only the last can
  // still hold jobs
  assign readers_busy = busy[oldest_gen][last_reader];
  assign release_row = !port_reset && initial_credits == 7'd64 && newest_ahead != 6'd0
                       && stream_past && !readers_busy;

  // credits
  assign initial_grant = !port_reset && fill_link_up && initial_credits != 7'd64;

  logic credits_clk;

  fme_clock_gate u_gate_credits (
    .clk         (clk),
    .enable      (initial_grant),
    .reset       (core_reset),
    .test_enable (test_enable),
    .gated_clk   (credits_clk)
  );

  always_ff @(posedge credits_clk) begin
    if (core_reset) begin
      initial_credits <= 7'd0;
    end else if (initial_grant) begin
      initial_credits <= initial_credits + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (port_reset) begin
      fill_credit <= 1'b0;
      fill_link_up <= 1'b0;
    end else begin
      fill_credit <= initial_grant || release_row;
      fill_link_up <= 1'b1;
    end
  end

endmodule
