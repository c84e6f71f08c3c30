`timescale 1ns/1ps

module fme_unit_tb;

  import fme_ref_pkg::*;

  localparam int MAX_AREAS = 192;
  localparam int MAX_JOBS = 1536;
  localparam int MAX_STREAMS = 128;
  localparam int MAX_EPOCHS = 192;
  localparam int MAX_RING_COMMANDS = 4096;
  localparam int NONE = -1;
  localparam int FAR = 32'h3fff_ffff;

  // a command of this node is one idle word on the ring
  localparam int IDLE_WORD = 99;

  // reset sequence, in edges counted from the rst_n or ring_rst_n change
  localparam int LAST_TRANSFER_EDGE = 3;
  localparam int FIRST_RUN_EDGE = 4;
  localparam int FIRST_TRANSFER_EDGE = 6;
  localparam int RING_FIRST_TAKEN_EDGE = 4;

  // test mode bypasses the synchronizers and moves the clk sequence two edges earlier
  localparam int BYPASS_EDGES = 2;

  localparam int INITIAL_CREDITS = 64;
  localparam int RING_LATENCY = 7;

  // a result that has entered its skid register leaves behind at most the
  // output register and three other engines, and twice that is allowed
  localparam int SPINE_SLACK = 8;

  localparam int HANG_CYCLES = 8000;
  localparam int MIN_JOB_CYCLES = 440;
  localparam int WEIGHT_SETTLE_CYCLES = 360;
  localparam int WEIGHT_REACH_CYCLES = 90;

  // one-edge pulses on held jobs. a result reaches res_valid four edges after
  // its engine ends the job's quarter round, and a round is eight candidates of
  // 30 to 32 cycles
  localparam int PULSE_HOLD_CYCLES = 400;
  localparam int RESULT_AFTER_ROUND = 4;
  localparam int ROUND_MIN_CYCLES = 240;
  localparam int ROUND_MAX_CYCLES = 256;
  localparam int PULSE_SPREAD = 3;

  localparam int JOB_QUEUED = 0;
  localparam int JOB_SENDING = 1;
  localparam int JOB_SENT = 2;
  localparam int JOB_DONE = 3;
  localparam int JOB_LOST = 4;

  localparam int ITEM_NONE = 0;
  localparam int ITEM_JOB = 1;
  localparam int ITEM_RAW = 2;

  localparam int WHEN_ANY = 0;
  localparam int WHEN_UP = 1;
  localparam int WHEN_DOWN = 2;

  localparam int BEAT_NONE = 0;
  localparam int BEAT_GOOD = 1;
  localparam int BEAT_TAG_ERROR = 2;
  localparam int BEAT_DOWN = 3;
  localparam int BEAT_IN_RESET = 4;

  localparam int EPOCH_Y_CB = 0;
  localparam int EPOCH_CR = 1;
  localparam int EPOCH_RING_RESET = 2;

  // run settings
  string test_name;
  int seed;
  real period_ns;
  int rst_n_minimum_cycles = 0;
  real ring_phase_ns;

  // ports
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  logic fill_valid;
  logic [255:0] fill_data;
  logic fill_credit;
  logic fill_link_up;
  logic job_valid;
  logic [63:0] job_data;
  logic job_ready;
  logic res_valid;
  logic [63:0] res_data;
  logic res_ready;
  logic [15:0] ring_in;
  logic [15:0] ring_out;
  logic scan_en;
  logic test_mode;
  logic [35:0] scan_in;
  logic [35:0] scan_out;

  fme_unit dut (
    .clk          (clk),
    .ring_clk     (ring_clk),
    .rst_n        (rst_n),
    .ring_rst_n   (ring_rst_n),
    .fill_valid   (fill_valid),
    .fill_data    (fill_data),
    .fill_credit  (fill_credit),
    .fill_link_up (fill_link_up),
    .job_valid    (job_valid),
    .job_data     (job_data),
    .job_ready    (job_ready),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .res_ready    (res_ready),
    .ring_in      (ring_in),
    .ring_out     (ring_out),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // loop bounds are variables so that the simulator keeps these loops rolled
  int window_size;
  int block_size;
  int components;
  int candidates;
  int positions;

  // bookkeeping
  int errors;
  int cycle;
  int ring_cycle;
  bit judging;
  bit ring_judging;
  bit scramble;
  int max_cycles;
  bit verbose;

  // the steps, the clk agents and the ring master draw from streams of their
  // own, so that the order of processes on a shared edge does not move any draw
  localparam int STEPS = 0;
  localparam int AGENTS = 1;
  localparam int RING = 2;
  int unsigned random_state [0:2];

  // areas and the current stream
  plane_t area_plane [0:MAX_AREAS-1][0:2];
  int area_count;
  int stream_id;
  int stream_gen0;
  int stream_area [$];
  int stream_jobs [$];
  int stream_latest_key;
  int stream_floor [0:MAX_STREAMS-1][0:3];

  // jobs
  int job_count;
  int job_state [0:MAX_JOBS-1];
  int job_stream [0:MAX_JOBS-1];
  int job_area [0:MAX_JOBS-1];
  int job_position [0:MAX_JOBS-1];
  int job_brow [0:MAX_JOBS-1];
  int job_gen [0:MAX_JOBS-1];
  int job_x0 [0:MAX_JOBS-1];
  int job_y0 [0:MAX_JOBS-1];
  bit job_clamped [0:MAX_JOBS-1];
  int job_satd [0:MAX_JOBS-1][0:48][0:2];
  bit job_satd_known [0:MAX_JOBS-1][0:48];
  int job_tag [0:MAX_JOBS-1];
  int job_first_row [0:MAX_JOBS-1];
  int job_not_before [0:MAX_JOBS-1];
  int job_send_cycle [0:MAX_JOBS-1];
  int job_done_cycle [0:MAX_JOBS-1];
  int job_engine [0:MAX_JOBS-1];
  int job_guard [0:MAX_JOBS-1];
  int job_guard_row [0:MAX_JOBS-1];
  int job_guard_cycle [0:MAX_JOBS-1];
  bit job_no_gaps [0:MAX_JOBS-1];
  bit job_noise [0:MAX_JOBS-1];
  int job_bit63_beat [0:MAX_JOBS-1];
  logic [63:0] job_header [0:MAX_JOBS-1];
  bit job_fixed [0:MAX_JOBS-1];
  int job_fixed_weight [0:MAX_JOBS-1][0:2];
  block_t job_source [0:MAX_JOBS-1][0:2];
  int tag_owner [0:65535];
  int tag_base;

  // job port
  int job_queue [$];
  logic [63:0] raw_beat [$];
  int raw_not_before [$];
  int send_kind;
  int send_index;
  int send_beat;
  bit job_valid_drive;
  int job_gap_percent;
  int job_beats_taken;
  bit await_first_job_beat;
  bit first_beat_presented;

  // fill port
  int fill_credits;
  int fill_rows_started;
  int fill_rows_sent;
  int fill_row_beat;
  int fill_row_order [0:5];
  int fill_rate;
  int fill_hold_until;
  int fill_link_up_cycle;
  bit fill_link_seen;
  bit fill_valid_drive;
  int fill_beat_kind;
  int late_row;
  int late_slot;
  int late_cycles;
  int late_sent_cycle;
  int late_sent_count;
  bit late_waiting;
  logic [255:0] inject_data [$];
  int inject_when [$];
  int inject_kind [$];
  int tag_error_beats;
  int down_beats;
  int fill_beats_sent;
  bit fill_grant_short;

  // result port
  int res_ready_percent;
  bit res_ready_drive;
  bit result_waiting;
  logic [63:0] result_waiting_data;
  int results_total;
  int result_cycle [$];
  int port_results;
  int engine_results [0:3];
  int clamped_results;
  int mid_job_writes [0:3];
  int last_progress_cycle;

  // main reset tracking
  int main_low_edges;
  int main_high_edges;
  int main_pulse_edges;
  int main_cuts;
  int main_releases;
  real main_fall_time;
  int main_bypass;
  logic main_test_mode;

  // weights as the ring registers hold them, and the epochs that the shadows can show
  int weight_y_cb [0:3];
  int weight_cr [0:3];
  int epoch_count [0:3];
  int epoch_kind [0:3][0:MAX_EPOCHS-1];
  int epoch_start [0:3][0:MAX_EPOCHS-1];
  int epoch_settle [0:3][0:MAX_EPOCHS-1];
  int epoch_weight [0:3][0:MAX_EPOCHS-1][0:2];

  // ring master
  int ring_low_edges;
  int ring_high_edges;
  int ring_cuts;
  int ring_releases;
  real ring_fall_time;
  real last_ring_edge_time;
  bit ring_zero_mode;
  bit ring_idle_random;
  int ring_command_total;
  int ring_queue [$];
  int ring_command_write [0:MAX_RING_COMMANDS-1];
  int ring_command_node [0:MAX_RING_COMMANDS-1];
  int ring_command_reg [0:MAX_RING_COMMANDS-1];
  int ring_command_data [0:MAX_RING_COMMANDS-1];
  int ring_command_epoch [0:MAX_RING_COMMANDS-1];
  int ring_command_value [0:MAX_RING_COMMANDS-1];
  bit ring_command_done [0:MAX_RING_COMMANDS-1];
  bit ring_command_lost [0:MAX_RING_COMMANDS-1];
  int ring_command_data_cycle [0:MAX_RING_COMMANDS-1];
  int ring_in_flight [$];
  int ring_data_next;
  int ring_expect_due [$];
  logic [15:0] ring_expect_word [$];
  int ring_expect_command [$];
  int ring_expect_read [$];
  int ring_pulse_edges;
  int ring_command_data_edge [0:MAX_RING_COMMANDS-1];
  int ring_command_status [0:MAX_RING_COMMANDS-1];

  // the weight sender of each engine node as the specification describes it,
  // for bit 1 of STATUS. Edges are ring_cycle numbers at the node, which takes
  // a word that the bench drives on edge k on edge k + 3 + engine. A read
  // that the node takes on edge e returns the state after edge e - 1. A send
  // in flight shows up to and including edge sender_land, and the node sees
  // the shadow empty on edges sender_empty_first to sender_empty_last.
  int node_event_edge [0:3][$];
  int node_event_command [0:3][$];
  bit sender_due [0:3];
  bit sender_flight [0:3];
  int sender_land [0:3];
  int sender_empty_first [0:3];
  int sender_empty_last [0:3];
  int sender_open_edge [0:3];
  int sender_judge_from [0:3];
  real sender_drop_time [0:3];
  bit sender_resync;
  bit sender_doubt;

  // the clk side of the handshake, as the clk process tracks its reset
  bit clk_side_reset;
  real clk_clear_time;
  int clk_clear_edges;
  real clk_run_time;
  int clk_run_edges;
  real clk_edge_time;
  real clk_period_seen;

  // the reference functions are large once unrolled, so every call goes
  // through this class, whose methods the simulator does not copy into each
  // caller. The SATD of each position is kept, because a result may be
  // checked against several weight sets.
  class reference_model;
    static function void predict(int area, int component, int px, int py, output block_t prediction);
      predict_block(area_plane[area][component], component != 0, px >>> 2, py >>> 2, px & 3, py & 3,
                    prediction);
    endfunction

    static function int position_satd(int job, int dx, int dy, int component);
      int index;
      block_t prediction;

      index = 7 * (dy + 3) + dx + 3;
      if (!job_satd_known[job][index]) begin
        for (int part = 0; part < components; part++) begin
          predict(job_area[job], part, 4 * job_x0[job] + dx, 4 * job_y0[job] + dy, prediction);
          job_satd[job][index][part] = block_satd(job_source[job][part], prediction);
        end
        job_satd_known[job][index] = 1'b1;
      end
      return job_satd[job][index][component];
    endfunction

    static function logic [63:0] result(int job, int y, int cb, int cr);
      int best;
      int best_dx;
      int best_dy;
      int best_cost;
      int half_dx;
      int half_dy;
      int dx;
      int dy;
      int cost;

      best = 0;
      best_dx = 0;
      best_dy = 0;
      best_cost = 0;
      half_dx = 0;
      half_dy = 0;
      for (int index = 0; index < candidates; index++) begin
        if (index == 8) begin
          half_dx = best_dx;
          half_dy = best_dy;
        end
        candidate_offset(index, half_dx, half_dy, dx, dy);
        cost = weighted_cost(position_satd(job, dx, dy, 0), position_satd(job, dx, dy, 1),
                             position_satd(job, dx, dy, 2), y, cb, cr);
        if (index == 0 || cost < best_cost) begin
          best = index;
          best_dx = dx;
          best_dy = dy;
          best_cost = cost;
        end
      end
      return pack_result(job_tag[job], job_clamped[job], best, best_dx, best_dy, job_gen[job], job_brow[job],
                         best_cost);
    endfunction

    static function logic [63:0] source_beat(int job, int beat);
      return pack_source_beat(job_source[job][0], job_source[job][1], job_source[job][2], beat);
    endfunction
  endclass

  // The minimum length of rst_n in clk cycles for the speed grade that the clk
  // period selects (Specification, section Minimum lengths): 32 cycles at
  // 888.8 ps and 36 at 800.0 ps. Any other period has no minimum, and the run
  // fails as a bench error.
  function automatic int reset_minimum_cycles(input real period);
    if (period > 0.8883 && period < 0.8893) begin
      return 32;
    end
    if (period > 0.7995 && period < 0.8005) begin
      return 36;
    end
    return 0;
  endfunction

  // errors and randomness

  function automatic void fail(string message);
    errors = errors + 1;
    if (errors <= 40) begin
      $display("BENCH FAIL: cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic int unsigned random_word(int stream = STEPS);
    int unsigned value;
    value = random_state[stream];
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    random_state[stream] = value;
    return value;
  endfunction

  function automatic int random_range(int low, int high, int stream = STEPS);
    return low + int'(random_word(stream) % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent, int stream = STEPS);
    return int'(random_word(stream) % 100) < percent;
  endfunction

  function automatic int clip_sample(int value);
    return (value < 0) ? 0 : (value > 1023) ? 1023 : value;
  endfunction

  function automatic logic [63:0] random_long(int stream = STEPS);
    logic [63:0] value;
    value[31:0] = random_word(stream);
    value[63:32] = random_word(stream);
    return value;
  endfunction

  function automatic logic [255:0] random_wide(int stream = STEPS);
    logic [255:0] value;
    for (int i = 0; i < block_size; i++) begin
      value[32 * i +: 32] = random_word(stream);
    end
    return value;
  endfunction

  function automatic logic [63:0] job_beat(int job, int beat, int stream);
    logic [63:0] word;

    if (beat == 0) begin
      word = job_header[job];
      if (job_noise[job]) begin
        word[30:0] = 31'(random_word(stream));
      end
    end else begin
      word = reference_model::source_beat(job, beat);
      if (job_noise[job]) begin
        word[62:60] = 3'(random_word(stream));
      end
      if (job_bit63_beat[job] == beat) begin
        word[63] = 1'b1;
      end
    end
    return word;
  endfunction

  // edges of the clk reset in progress, or of the last one
  function automatic int last_transfer_edge();
    return LAST_TRANSFER_EDGE - main_bypass;
  endfunction

  function automatic int first_run_edge();
    return FIRST_RUN_EDGE - main_bypass;
  endfunction

  function automatic int first_transfer_edge();
    return FIRST_TRANSFER_EDGE - main_bypass;
  endfunction

  function automatic int max_reader(int row);
    return (row / 8 > 3) ? 3 : row / 8;
  endfunction

  function automatic int min_reader(int row);
    return (row < 24) ? 0 : (row - 16) / 8;
  endfunction

  function automatic bit job_needs_row(int job, int stream_row);
    return stream_row >= job_first_row[job] && stream_row < job_first_row[job] + 16;
  endfunction

  function automatic int pending_jobs();
    int count;
    count = 0;
    foreach (stream_jobs[i]) begin
      if (job_state[stream_jobs[i]] == JOB_SENT || job_state[stream_jobs[i]] == JOB_SENDING ||
          job_state[stream_jobs[i]] == JOB_QUEUED) begin
        count = count + 1;
      end
    end
    return count;
  endfunction

  function automatic int due_jobs();
    int count;
    count = 0;
    foreach (stream_jobs[i]) begin
      if (job_state[stream_jobs[i]] == JOB_SENT || job_state[stream_jobs[i]] == JOB_SENDING ||
          (job_state[stream_jobs[i]] == JOB_QUEUED && job_not_before[stream_jobs[i]] <= cycle)) begin
        count = count + 1;
      end
    end
    return count;
  endfunction

  // weight epochs

  function automatic void push_epoch(int engine, int kind, int start, int settle, int y, int cb, int cr);
    int n;
    n = epoch_count[engine];
    if (n >= MAX_EPOCHS) begin
      fail("too many weight epochs for the bench's tables");
      return;
    end
    epoch_kind[engine][n] = kind;
    epoch_start[engine][n] = start;
    epoch_settle[engine][n] = settle;
    epoch_weight[engine][n][0] = y;
    epoch_weight[engine][n][1] = cb;
    epoch_weight[engine][n][2] = cr;
    epoch_count[engine] = n + 1;
  endfunction

  // the weights a job may have copied: an epoch that a newer one had
  // replaced before the job was sent is out, and so is one that began after
  // the latest possible start of the job
  function automatic bit result_matches(int job, int engine, logic [63:0] seen,
                                        output logic [63:0] expected, output int choices,
                                        output bit mid_job);
    int first;
    int tried [$];
    bit superseded;
    bit matched;
    int key;
    int latest_start;
    logic [63:0] mask;
    logic [63:0] value;

    mask = 64'hffff_3fff_ffff_ffff;
    first = stream_floor[job_stream[job]][engine];
    latest_start = job_done_cycle[job] - MIN_JOB_CYCLES;
    matched = 1'b0;
    choices = 0;
    mid_job = 1'b0;
    expected = '0;
    for (int n = (first < 0 ? 0 : first); n < epoch_count[engine]; n++) begin
      if (epoch_start[engine][n] > latest_start) begin
        if (epoch_start[engine][n] <= job_done_cycle[job] && n > 0 &&
            (epoch_weight[engine][n][0] != epoch_weight[engine][n - 1][0] ||
             epoch_weight[engine][n][1] != epoch_weight[engine][n - 1][1] ||
             epoch_weight[engine][n][2] != epoch_weight[engine][n - 1][2])) begin
          mid_job = 1'b1;
        end
        continue;
      end
      superseded = 1'b0;
      for (int m = n + 1; m < epoch_count[engine]; m++) begin
        if (epoch_settle[engine][m] <= job_send_cycle[job]) begin
          superseded = 1'b1;
        end
      end
      if (superseded) begin
        continue;
      end
      key = epoch_weight[engine][n][0] * 65536 + epoch_weight[engine][n][1] * 256 +
            epoch_weight[engine][n][2];
      superseded = 1'b0;
      foreach (tried[i]) begin
        if (tried[i] == key) begin
          superseded = 1'b1;
        end
      end
      if (superseded) begin
        continue;
      end
      tried.push_back(key);
      choices = choices + 1;
      value = reference_model::result(job, epoch_weight[engine][n][0], epoch_weight[engine][n][1],
                                      epoch_weight[engine][n][2]);
      expected = value;
      if ((value & mask) === (seen & mask)) begin
        matched = 1'b1;
      end
    end
    return matched;
  endfunction

  // rows released and overwritten

  function automatic void guard_jobs(int stream_row, string reason);
    int job;
    foreach (stream_jobs[i]) begin
      job = stream_jobs[i];
      if (!job_needs_row(job, stream_row) && reason == "overwritten") begin
        continue;
      end
      if (reason == "released" && !(job_position[job] == stream_row / 48 &&
          job_brow[job] >= min_reader(stream_row % 48) && job_brow[job] <= max_reader(stream_row % 48))) begin
        continue;
      end
      case (job_state[job])
        JOB_SENT: begin
          if (job_guard[job] == NONE) begin
            job_guard[job] = results_total;
            job_guard_row[job] = stream_row;
            job_guard_cycle[job] = cycle;
          end
        end
        JOB_QUEUED, JOB_SENDING: begin
          fail($sformatf("stream row %0d %s before job tag %04h of area position %0d block row %0d was sent",
                         stream_row, reason, job_tag[job], job_position[job], job_brow[job]));
        end
        default: begin
        end
      endcase
    end
  endfunction

  function automatic bit row_releasable(int stream_row);
    int position;
    int row;
    int job;

    position = stream_row / 48;
    row = stream_row % 48;
    if (stream_latest_key <= 4 * position + max_reader(row)) begin
      return 1'b0;
    end
    foreach (stream_jobs[i]) begin
      job = stream_jobs[i];
      if (job_position[job] == position && job_brow[job] >= min_reader(row) &&
          job_brow[job] <= max_reader(row) && job_state[job] != JOB_DONE && job_state[job] != JOB_LOST) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // the initial grant comes on the cycles right after link-up, and every
  // later credit releases the next stream row by the release rule
  function automatic void credit_arrived();
    int stream_row;

    fill_credits = fill_credits + 1;
    if (fill_credits <= INITIAL_CREDITS) begin
      if (cycle != fill_link_up_cycle + fill_credits) begin
        fail($sformatf("initial credit %0d came %0d cycles after fill_link_up rose, not %0d", fill_credits,
                       cycle - fill_link_up_cycle, fill_credits));
      end
      return;
    end
    stream_row = fill_credits - INITIAL_CREDITS - 1;
    if (stream_latest_key <= 4 * (stream_row / 48) + max_reader(stream_row % 48)) begin
      fail($sformatf("credit %0d releases stream row %0d (area position %0d row %0d) before the job stream moved past its block rows",
                     fill_credits, stream_row, stream_row / 48, stream_row % 48));
    end
    if (stream_row >= fill_rows_sent) begin
      fail($sformatf("credit %0d releases stream row %0d before the cache has sent all six beats of it",
                     fill_credits, stream_row));
    end
    guard_jobs(stream_row, "released");
  endfunction

  // main domain monitor and agents

  function automatic void check_closed_ports(logic ready, logic valid, logic credit, logic link);
    if (ready !== 1'b0 || valid !== 1'b0 || credit !== 1'b0 || link !== 1'b0) begin
      fail($sformatf("port open during reset (%s edge %0d): job_ready %b res_valid %b fill_credit %b fill_link_up %b",
                     main_low_edges != 0 ? "assertion" : "release",
                     main_low_edges != 0 ? main_low_edges : main_high_edges, ready, valid, credit, link));
    end
  endfunction

  function automatic void main_cut();
    main_cuts = main_cuts + 1;
    if (!judging) begin
      judging = 1'b1;
      scramble = 1'b0;
    end

    // everything in flight is lost with the reset
    foreach (stream_jobs[i]) begin
      if (job_state[stream_jobs[i]] != JOB_DONE) begin
        job_state[stream_jobs[i]] = JOB_LOST;
      end
    end
    job_queue.delete();
    raw_beat.delete();
    raw_not_before.delete();
    send_kind = ITEM_NONE;
    stream_jobs.delete();
    stream_area.delete();
    stream_latest_key = NONE;
    stream_id = stream_id + 1;
    if (stream_id >= MAX_STREAMS) begin
      fail("too many streams for the bench's tables");
      $finish;
    end
    for (int engine = 0; engine < 4; engine++) begin
      stream_floor[stream_id][engine] = epoch_count[engine] - 1;
    end
    inject_data.delete();
    inject_when.delete();
    inject_kind.delete();
    result_waiting = 1'b0;
    port_results = 0;
    clamped_results = 0;
    tag_error_beats = 0;
    down_beats = 0;
    for (int engine = 0; engine < 4; engine++) begin
      engine_results[engine] = 0;
    end
  endfunction

  function automatic void main_release();
    int floor_epoch;

    main_releases = main_releases + 1;
    await_first_job_beat = 1'b1;
    first_beat_presented = job_valid_drive;

    // the node resends what its registers hold once the clk domain is out of reset
    for (int engine = 0; engine < 4; engine++) begin
      floor_epoch = 0;
      for (int n = 0; n < epoch_count[engine]; n++) begin
        if (epoch_start[engine][n] <= cycle - WEIGHT_REACH_CYCLES ||
            (epoch_kind[engine][n] == EPOCH_RING_RESET && epoch_start[engine][n] <= cycle)) begin
          floor_epoch = n;
        end
      end
      stream_floor[stream_id][engine] = floor_epoch;
      for (int n = floor_epoch; n < epoch_count[engine]; n++) begin
        if (epoch_settle[engine][n] != FAR && epoch_settle[engine][n] < cycle + WEIGHT_SETTLE_CYCLES) begin
          epoch_settle[engine][n] = cycle + WEIGHT_SETTLE_CYCLES;
        end
      end
      if (epoch_settle[engine][floor_epoch] > cycle + WEIGHT_SETTLE_CYCLES &&
          epoch_kind[engine][floor_epoch] != EPOCH_RING_RESET) begin
        epoch_settle[engine][floor_epoch] = cycle + WEIGHT_SETTLE_CYCLES;
      end
    end
  endfunction

  function automatic void check_result(logic [63:0] data);
    int job;
    int engine;
    logic [63:0] expected;
    int choices;
    bit mid_job;

    results_total = results_total + 1;
    result_cycle.push_back(cycle);
    last_progress_cycle = cycle;
    if ($isunknown(data)) begin
      fail($sformatf("result with unknown bits %h", data));
      return;
    end
    port_results = port_results + 1;
    engine = int'(data[47:46]);
    engine_results[engine] = engine_results[engine] + 1;
    if (data[45]) begin
      clamped_results = clamped_results + 1;
    end
    job = tag_owner[int'(data[63:48])];
    if (job == NONE) begin
      fail($sformatf("result with tag %04h that no job carries: %h", data[63:48], data));
      return;
    end
    case (job_state[job])
      JOB_DONE: begin
        fail($sformatf("second result for tag %04h: %h", data[63:48], data));
        return;
      end
      JOB_LOST: begin
        fail($sformatf("result for tag %04h of a job lost in a reset: %h", data[63:48], data));
        return;
      end
      JOB_SENT: begin
      end
      default: begin
        fail($sformatf("result for tag %04h before its job was sent: %h", data[63:48], data));
        return;
      end
    endcase

    // a job starts only once every row that it reads is complete
    if (job_first_row[job] + 16 > fill_rows_sent) begin
      fail($sformatf("result for tag %04h before every beat of stream rows %0d to %0d was sent (%0d rows complete)",
                     data[63:48], job_first_row[job], job_first_row[job] + 15, fill_rows_sent));
    end
    job_state[job] = JOB_DONE;
    job_done_cycle[job] = cycle;
    job_engine[job] = engine;
    if (verbose) begin
      $display("result tag %04h area position %0d block row %0d engine %0d sent at %0d", job_tag[job],
               job_position[job], job_brow[job], engine, job_send_cycle[job]);
    end
    if (job_fixed[job]) begin
      expected = reference_model::result(job, job_fixed_weight[job][0], job_fixed_weight[job][1],
                                         job_fixed_weight[job][2]);
      if ((expected & 64'hffff_3fff_ffff_ffff) !== (data & 64'hffff_3fff_ffff_ffff)) begin
        fail($sformatf("result for tag %04h (engine %0d) with weights %0d, %0d, %0d in the shadow: expected %h, seen %h",
                       data[63:48], engine, job_fixed_weight[job][0], job_fixed_weight[job][1],
                       job_fixed_weight[job][2], expected, data));
      end
    end else if (!result_matches(job, engine, data, expected, choices, mid_job)) begin
      fail($sformatf("result for tag %04h (area position %0d, block row %0d, engine %0d, %0d weight sets): expected %h, seen %h",
                     data[63:48], job_position[job], job_brow[job], engine, choices, expected, data));
    end
    if (mid_job) begin
      mid_job_writes[engine] = mid_job_writes[engine] + 1;
    end
    if (job_guard[job] != NONE && results_total - 1 - job_guard[job] > SPINE_SLACK) begin
      fail($sformatf("stream row %0d was released or overwritten at cycle %0d while job tag %04h needed it; its result left %0d results later",
                     job_guard_row[job], job_guard_cycle[job], job_tag[job], results_total - 1 - job_guard[job]));
    end
  endfunction

  function automatic void job_header_taken(int job);
    int key;

    job_state[job] = JOB_SENT;
    job_send_cycle[job] = cycle;
    key = 4 * job_position[job] + job_brow[job];
    if (key < stream_latest_key) begin
      fail("bench sent a job out of block-row order");
    end
    stream_latest_key = key;
    for (int row = job_first_row[job]; row < job_first_row[job] + 16; row++) begin
      if (row < fill_credits - 64) begin
        fail($sformatf("job tag %04h needs stream row %0d, which was released before the job arrived",
                       job_tag[job], row));
      end
    end
  endfunction

  function automatic void job_agent(logic ready);
    bit taken;
    logic [63:0] word;

    taken = job_valid_drive && ready === 1'b1;
    if (taken) begin
      job_beats_taken = job_beats_taken + 1;
      if (await_first_job_beat) begin
        await_first_job_beat = 1'b0;
        if (first_beat_presented && main_high_edges != first_transfer_edge()) begin
          fail($sformatf("first job beat after the reset was taken on release edge %0d, not on edge %0d",
                         main_high_edges, first_transfer_edge()));
        end
      end
      if (send_kind == ITEM_JOB) begin
        if (send_beat == 0) begin
          job_header_taken(send_index);
        end
        send_beat = send_beat + 1;
        if (send_beat == 33) begin
          send_kind = ITEM_NONE;
        end
      end else if (send_kind == ITEM_RAW) begin
        send_kind = ITEM_NONE;
      end
    end

    // the sender keeps a beat on the port until it is taken
    if (job_valid_drive && !taken && send_kind != ITEM_NONE) begin
      return;
    end

    if (send_kind == ITEM_NONE && job_queue.size() > 0) begin
      if (job_queue[0] >= 0) begin
        if (job_not_before[job_queue[0]] <= cycle) begin
          send_kind = ITEM_JOB;
          send_index = job_queue.pop_front();
          send_beat = 0;
          job_state[send_index] = JOB_SENDING;
        end
      end else if (raw_not_before[-job_queue[0] - 1] <= cycle) begin
        send_kind = ITEM_RAW;
        send_index = -job_queue.pop_front() - 1;
        send_beat = 0;
      end
    end

    if (send_kind != ITEM_NONE && !(send_kind == ITEM_JOB && job_no_gaps[send_index] == 1'b0 &&
                                    chance(job_gap_percent, AGENTS))) begin
      word = (send_kind == ITEM_JOB) ? job_beat(send_index, send_beat, AGENTS) : raw_beat[send_index];
      job_valid <= 1'b1;
      job_data <= word;
      job_valid_drive = 1'b1;
      if (await_first_job_beat && main_high_edges < first_transfer_edge()) begin
        first_beat_presented = 1'b1;
      end
    end else begin
      job_valid <= 1'b0;
      job_data <= random_long(AGENTS);
      job_valid_drive = 1'b0;
    end
  endfunction

  function automatic void drop_down_beats();
    for (int i = inject_when.size() - 1; i >= 0; i--) begin
      if (inject_when[i] == WHEN_DOWN) begin
        inject_data.delete(i);
        inject_when.delete(i);
        inject_kind.delete(i);
      end
    end
  endfunction

  // classify the beat that arrives on this edge for the drop counters: the
  // logic takes beats from release edge 4, and judges the link as the port shows it
  function automatic void fill_beat_arrival(logic link);
    bit in_reset;

    in_reset = (main_low_edges >= first_run_edge()) || (main_low_edges == 0 && main_high_edges < first_run_edge());
    if (fill_beat_kind == BEAT_NONE || in_reset) begin
      return;
    end
    if (link !== 1'b1) begin
      down_beats = down_beats + 1;
    end else if (fill_beat_kind == BEAT_TAG_ERROR) begin
      tag_error_beats = tag_error_beats + 1;
    end
  endfunction

  function automatic logic [255:0] window_beat(int area, int component, int bank, int row, int gen);
    logic [255:0] beat;
    beat = '0;
    for (int i = 0; i < window_size / 2; i++) begin
      beat[10 * i +: 10] = area_plane[area][component][row][24 * bank + i];
    end
    beat[241:240] = 2'(component);
    beat[242] = 1'(bank);
    beat[248:243] = 6'(row);
    beat[250:249] = 2'(gen);
    return beat;
  endfunction

  function automatic void fill_agent(logic credit, logic link);
    bit send;
    logic [255:0] beat;
    int stream_row;
    int position;
    int gen;
    int pick;
    int swap;

    fill_beat_arrival(link);

    if (link !== 1'b1) begin
      if (credit === 1'b1 && judging && main_low_edges == 0 && main_high_edges >= first_transfer_edge()) begin
        fail("fill_credit while fill_link_up is low");
      end
      fill_link_seen = 1'b0;
      fill_credits = 0;
      fill_beats_sent = 0;
      fill_rows_started = 0;
      fill_rows_sent = 0;
      fill_row_beat = 6;
      late_waiting = 1'b0;
    end else begin
      if (!fill_link_seen) begin
        fill_link_seen = 1'b1;
        fill_link_up_cycle = cycle;
        fill_grant_short = 1'b0;
        drop_down_beats();
      end
      if (credit === 1'b1) begin
        credit_arrived();
      end else if (credit !== 1'b0) begin
        fail("fill_credit unknown while the link is up");
      end else if (fill_credits < INITIAL_CREDITS && cycle > fill_link_up_cycle + fill_credits &&
                   !fill_grant_short) begin
        fill_grant_short = 1'b1;
        fail($sformatf("the initial grant stopped after %0d of its %0d credits", fill_credits, INITIAL_CREDITS));
      end
    end

    send = 1'b0;
    fill_beat_kind = BEAT_NONE;

    // injected beats go first
    for (int i = 0; i < inject_when.size(); i++) begin
      if (inject_when[i] == WHEN_ANY || (inject_when[i] == WHEN_UP && link === 1'b1) ||
          (inject_when[i] == WHEN_DOWN && link !== 1'b1)) begin
        beat = inject_data[i];
        fill_beat_kind = inject_kind[i];
        inject_data.delete(i);
        inject_when.delete(i);
        inject_kind.delete(i);
        send = 1'b1;
        break;
      end
    end

    // rows in sequence order, the six beats of a row in random order
    if (!send && link === 1'b1 && cycle >= fill_hold_until && chance(fill_rate, AGENTS)) begin
      if (fill_row_beat == 6 && fill_credits > fill_rows_started &&
          fill_rows_started < 48 * stream_area.size()) begin
        stream_row = fill_rows_started;
        fill_rows_started = fill_rows_started + 1;
        fill_row_beat = 0;
        for (int i = 0; i < 6; i++) begin
          fill_row_order[i] = i;
        end
        for (int i = 5; i > 0; i--) begin
          pick = random_range(0, i, AGENTS);
          swap = fill_row_order[i];
          fill_row_order[i] = fill_row_order[pick];
          fill_row_order[pick] = swap;
        end
        if (stream_row == late_row) begin
          for (int i = 0; i < 5; i++) begin
            if (fill_row_order[i] == late_slot) begin
              fill_row_order[i] = fill_row_order[5];
              fill_row_order[5] = late_slot;
            end
          end
        end
        if (stream_row >= 64) begin
          guard_jobs(stream_row - 64, "overwritten");
        end
      end
      if (fill_row_beat == 5 && fill_rows_started - 1 == late_row) begin
        // the last beat of this row waits, so that jobs on it are loaded first
        late_row = NONE;
        late_waiting = 1'b1;
        fill_hold_until = cycle + late_cycles;
      end else if (fill_row_beat < 6) begin
        stream_row = fill_rows_started - 1;
        position = stream_row / 48;
        gen = (stream_gen0 + position) % 4;
        beat = window_beat(stream_area[position], fill_row_order[fill_row_beat] / 2,
                           fill_row_order[fill_row_beat] % 2, stream_row % 48, gen);
        fill_row_beat = fill_row_beat + 1;
        if (fill_row_beat == 6) begin
          fill_rows_sent = fill_rows_started;
          if (late_waiting) begin
            late_waiting = 1'b0;
            late_sent_cycle = cycle;
            late_sent_count = late_sent_count + 1;
          end
        end
        fill_beat_kind = BEAT_GOOD;
        send = 1'b1;
        fill_beats_sent = fill_beats_sent + 1;
        if (fill_beats_sent > 6 * fill_credits) begin
          fail($sformatf("cache sent %0d beats on %0d credits", fill_beats_sent, fill_credits));
        end
      end
    end

    if (send) begin
      fill_valid <= 1'b1;
      fill_data <= beat;
      fill_valid_drive = 1'b1;
    end else begin
      fill_valid <= 1'b0;
      fill_data <= random_wide(AGENTS);
      fill_valid_drive = 1'b0;
    end
  endfunction

  function automatic void result_monitor(logic valid, logic [63:0] data);
    if (valid !== 1'b0 && valid !== 1'b1) begin
      fail("res_valid unknown");
      return;
    end
    if (result_waiting && (valid !== 1'b1 || data !== result_waiting_data)) begin
      fail($sformatf("result withdrawn or changed before it was taken: %h then valid %b %h",
                     result_waiting_data, valid, data));
    end
    result_waiting = 1'b0;
    if (valid === 1'b1) begin
      if (res_ready_drive) begin
        check_result(data);
      end else begin
        result_waiting = 1'b1;
        result_waiting_data = data;
      end
    end
  endfunction

  always @(posedge clk) begin
    logic sample_ready;
    logic sample_valid;
    logic [63:0] sample_data;
    logic sample_credit;
    logic sample_link;
    bit closed;

    cycle = cycle + 1;
    clk_period_seen = $realtime - clk_edge_time;
    clk_edge_time = $realtime;
    sample_ready = job_ready;
    sample_valid = res_valid;
    sample_data = res_data;
    sample_credit = fill_credit;
    sample_link = fill_link_up;

    // reset edges, in the sequence of the mode in which rst_n fell
    if (rst_n === 1'b0) begin
      if (main_low_edges == 0) begin
        main_test_mode = test_mode;
        main_bypass = (test_mode === 1'b1) ? BYPASS_EDGES : 0;
      end
      main_low_edges = main_low_edges + 1;
      main_high_edges = 0;
    end else begin
      if (main_low_edges != 0) begin
        main_pulse_edges = main_low_edges;
        main_low_edges = 0;
        main_high_edges = 0;
        if (judging && main_pulse_edges >= last_transfer_edge()) begin
          main_release();
        end
      end
      if (main_high_edges < FAR) begin
        main_high_edges = main_high_edges + 1;
      end
    end
    // the clk side of the weight handshake clears on the edge on which the
    // logic enters reset and takes a request again on the first edge on which
    // it runs; a pulse under the minimum leaves the sender model in doubt
    if (main_low_edges == first_run_edge()) begin
      clk_side_reset = 1'b1;
      clk_clear_time = $realtime;
      clk_clear_edges = 0;
      for (int engine = 0; engine < 4; engine++) begin
        sender_drop_time[engine] = -1000.0;
      end
    end
    if (main_low_edges == 0 && main_high_edges == 1 && main_pulse_edges < rst_n_minimum()) begin
      sender_doubt = 1'b1;
    end
    if (main_low_edges == 0 && main_high_edges == first_run_edge() && main_pulse_edges >= first_run_edge()) begin
      clk_side_reset = 1'b0;
      clk_run_time = $realtime;
      clk_run_edges = 0;
    end
    if ((main_low_edges != 0 || main_high_edges < first_transfer_edge()) && test_mode !== main_test_mode) begin
      fail("bench: test_mode changed during a reset of clk's domain");
    end

    // a pulse shorter than the cut edge closes the ports on the same edges as a
    // long one, counted from its fall, and they reopen as after a long one
    closed = (main_low_edges > last_transfer_edge()) ||
             (main_low_edges == 0 && main_high_edges < first_transfer_edge() &&
              main_pulse_edges + main_high_edges > last_transfer_edge());
    if (verbose && judging) begin
      $display("clk %0d low %0d high %0d ready %b valid %b credit %b link %b fill %b %h job %b %h res %b %h credits %0d rows %0d",
               cycle, main_low_edges, main_high_edges < 100 ? main_high_edges : 99, sample_ready, sample_valid,
               sample_credit, sample_link, fill_valid_drive, fill_data[255:240], job_valid_drive, job_data[63:47],
               res_ready_drive, sample_data[63:31], fill_credits, fill_rows_started);
    end

    if (scramble) begin
      job_valid <= 1'(random_word(AGENTS));
      job_data <= random_long(AGENTS);
      fill_valid <= 1'(random_word(AGENTS));
      fill_data <= random_wide(AGENTS);
      res_ready <= 1'(random_word(AGENTS));
    end else if (judging) begin
      if (closed) begin
        check_closed_ports(sample_ready, sample_valid, sample_credit, sample_link);
        fill_agent(1'b0, 1'b0);
        job_agent(1'b0);
      end else begin
        if (sample_ready !== 1'b0 && sample_ready !== 1'b1) begin
          fail("job_ready unknown");
        end
        if (sample_link !== 1'b0 && sample_link !== 1'b1) begin
          fail("fill_link_up unknown");
        end
        result_monitor(sample_valid, sample_data);
        fill_agent(sample_credit, sample_link);
        job_agent(sample_ready);
      end
      res_ready_drive = chance(res_ready_percent, AGENTS);
      res_ready <= res_ready_drive;

      // watchdogs
      if (due_jobs() == 0 || closed) begin
        last_progress_cycle = cycle;
      end
      if (cycle - last_progress_cycle > HANG_CYCLES) begin
        fail($sformatf("hang: no result for %0d cycles with %0d jobs outstanding", HANG_CYCLES, due_jobs()));
        foreach (stream_jobs[i]) begin
          if (job_state[stream_jobs[i]] != JOB_DONE) begin
            $display("  outstanding: tag %04h area position %0d block row %0d rows %0d to %0d, state %0d, sent at cycle %0d",
                     job_tag[stream_jobs[i]], job_position[stream_jobs[i]], job_brow[stream_jobs[i]],
                     job_first_row[stream_jobs[i]], job_first_row[stream_jobs[i]] + 15, job_state[stream_jobs[i]],
                     job_send_cycle[stream_jobs[i]]);
          end
        end
        $display("  fill: %0d credits, %0d rows begun", fill_credits, fill_rows_started);
        finish_run_now();
      end
    end
    if (main_low_edges == last_transfer_edge()) begin
      main_cut();
    end
    if (main_low_edges == 0 && main_pulse_edges < last_transfer_edge() &&
        main_pulse_edges + main_high_edges == last_transfer_edge()) begin
      main_cut();
      main_release();
    end
    if (cycle > max_cycles) begin
      fail($sformatf("run exceeded its %0d cycles", max_cycles));
      finish_run_now();
    end
  end

  // ring domain

  function automatic logic [15:0] ring_header(int write, int hop, int register);
    logic [15:0] word;
    word = '0;
    word[15] = 1'b1;
    word[14] = write[0];
    word[13:11] = hop[2:0];
    word[3:0] = register[3:0];
    return word;
  endfunction

  function automatic void ring_write_model(int command);
    int node;
    int engine;
    int epoch;

    node = ring_command_node[command];
    ring_command_epoch[command] = NONE;
    if (node < 1 || node > 4) begin
      return;
    end
    engine = node - 1;
    if (ring_command_reg[command] == 0) begin
      weight_y_cb[engine] = ring_command_data[command] & 16'hffff;
      epoch = epoch_count[engine];
      push_epoch(engine, EPOCH_Y_CB, cycle, FAR, weight_y_cb[engine] & 255, weight_y_cb[engine] >> 8,
                 weight_cr[engine]);
      ring_command_epoch[command] = epoch;
    end else if (ring_command_reg[command] == 1) begin
      weight_cr[engine] = ring_command_data[command] & 255;
      epoch = epoch_count[engine];
      push_epoch(engine, EPOCH_CR, cycle, cycle + WEIGHT_SETTLE_CYCLES, weight_y_cb[engine] & 255,
                 weight_y_cb[engine] >> 8, weight_cr[engine]);
      ring_command_epoch[command] = epoch;
    end
  endfunction

  function automatic void ring_cut();
    int command;
    int engine;

    ring_cuts = ring_cuts + 1;
    ring_judging = 1'b1;
    ring_zero_mode = 1'b1;
    ring_expect_due.delete();
    ring_expect_word.delete();
    ring_expect_command.delete();
    ring_expect_read.delete();
    ring_data_next = NONE;
    foreach (ring_in_flight[i]) begin
      command = ring_in_flight[i];
      ring_command_done[command] = 1'b1;
      ring_command_lost[command] = 1'b1;
      if (ring_command_epoch[command] != NONE) begin
        engine = ring_command_node[command] - 1;
        epoch_settle[engine][ring_command_epoch[command]] = FAR;
      end
    end
    ring_in_flight.delete();
  endfunction

  function automatic void ring_fall();
    for (int engine = 0; engine < 4; engine++) begin
      weight_y_cb[engine] = 16'h0204;
      weight_cr[engine] = 2;
      push_epoch(engine, EPOCH_RING_RESET, cycle, FAR, 4, 2, 2);
    end
  endfunction

  function automatic void ring_release();
    ring_releases = ring_releases + 1;
    for (int engine = 0; engine < 4; engine++) begin
      epoch_settle[engine][epoch_count[engine] - 1] = cycle + WEIGHT_SETTLE_CYCLES;
    end
  endfunction

  function automatic void ring_check(logic [15:0] word);
    int command;

    if (ring_expect_due.size() > 0 && ring_expect_due[0] == ring_cycle) begin
      command = ring_expect_command[0];
      if (ring_expect_read[0] != 0) begin
        if ($isunknown(word)) begin
          fail($sformatf("ring read of node %0d register %0d returned unknown bits", ring_command_node[command],
                         ring_command_reg[command]));
        end
        ring_command_value[command] = int'(word);
        ring_command_done[command] = 1'b1;
        ring_in_flight.delete(0);
        if (ring_command_status[command] != NONE && (word[15:2] !== 14'd0 ||
            (ring_command_status[command] != 2 && word[1] !== ring_command_status[command][0]))) begin
          fail($sformatf("E%0d STATUS reads %04h, expected update pending %0d", ring_command_node[command] - 1,
                         word, ring_command_status[command]));
        end
      end else begin
        if (word !== ring_expect_word[0]) begin
          fail($sformatf("ring_out %04h, expected %04h", word, ring_expect_word[0]));
        end
        if (command != NONE) begin
          ring_command_done[command] = 1'b1;
          ring_in_flight.delete(0);
        end
      end
      ring_zero_mode = 1'b0;
      void'(ring_expect_due.pop_front());
      void'(ring_expect_word.pop_front());
      void'(ring_expect_command.pop_front());
      void'(ring_expect_read.pop_front());
    end else if (ring_zero_mode) begin
      if (word !== 16'h0000) begin
        fail($sformatf("ring_out %04h while the ring is idle after its reset", word));
      end
    end else begin
      fail($sformatf("ring_out %04h with no word due", word));
    end
  endfunction

  function automatic void ring_expect(logic [15:0] word, int command, int read);
    ring_expect_due.push_back(ring_cycle + RING_LATENCY + 1);
    ring_expect_word.push_back(word);
    ring_expect_command.push_back(command);
    ring_expect_read.push_back(read);
  endfunction

  // weight sender model

  function automatic void sender_idle(int engine);
    sender_due[engine] = 1'b0;
    sender_flight[engine] = 1'b0;
    sender_land[engine] = 0;
    sender_empty_first[engine] = FAR;
    sender_empty_last[engine] = FAR;
    sender_open_edge[engine] = NONE;
  endfunction

  // every send has been acknowledged, so the model starts again from rest
  function automatic void sender_settle();
    for (int engine = 0; engine < 4; engine++) begin
      sender_idle(engine);
      sender_judge_from[engine] = ring_cycle + 1;
    end
    sender_resync = 1'b0;
  endfunction

  // 1 or 0 as a read taken on this edge must return it, 2 where either may come
  function automatic int sender_expect(int engine);
    if (ring_cycle == sender_open_edge[engine]) begin
      return 2;
    end
    if (ring_cycle < sender_judge_from[engine]) begin
      return 2;
    end
    return int'(sender_due[engine] || (sender_flight[engine] && ring_cycle <= sender_land[engine]));
  endfunction

  function automatic void sender_step(int engine, bit cr_written, bit ring_reset, bit cleared_2, bit cleared_3,
                                      bit ran_2);
    bit can_take;
    bit empty_before;
    bit landed_before;
    bit start;

    if (cr_written && sender_judge_from[engine] != FAR && sender_judge_from[engine] > ring_cycle &&
        sender_judge_from[engine] < ring_cycle + 8) begin
      sender_judge_from[engine] = ring_cycle + 8;
    end

    // a due send starts once no send is in flight; the clk side takes the
    // request within three of its edges, or on its first edge after a reset,
    // and the acknowledge reaches the node two edges later
    can_take = !clk_side_reset && rst_n === 1'b1;
    empty_before = sender_empty_first[engine] <= ring_cycle && ring_cycle <= sender_empty_last[engine];
    landed_before = sender_flight[engine] && sender_land[engine] < ring_cycle;
    if (ring_reset) begin
      if (sender_flight[engine] && sender_land[engine] == FAR) begin
        sender_drop_time[engine] = $realtime;
      end
      sender_due[engine] = 1'b1;
      sender_flight[engine] = 1'b0;
    end else begin
      start = (sender_due[engine] || empty_before) && (!sender_flight[engine] || landed_before);
      sender_due[engine] = cr_written || (sender_due[engine] && !start) || empty_before;
      if (start) begin
        sender_flight[engine] = 1'b1;
        sender_land[engine] = can_take ? ring_cycle + 2 : FAR;
        if (can_take && sender_empty_first[engine] != FAR && sender_empty_last[engine] == FAR) begin
          sender_empty_last[engine] = ring_cycle + 2;
        end
      end else if (landed_before) begin
        sender_flight[engine] = 1'b0;
      end
    end

    // after a clk reset the node sees the shadow empty; the edge after that
    // may show either value, and from the next one a send is due and in
    // flight until the clk side runs and takes it
    if (cleared_2) begin
      sender_empty_first[engine] = ring_cycle + 1;
      sender_empty_last[engine] = FAR;
      sender_open_edge[engine] = ring_cycle + 1;
    end
    if (cleared_3 && !ring_reset) begin
      sender_due[engine] = 1'b1;
      sender_flight[engine] = 1'b1;
      sender_land[engine] = FAR;
    end
    // the clk side takes the request on its first edge after the reset when
    // the request still stood two of its edges before, even where a ring
    // reset has dropped it since
    if (ran_2 && sender_flight[engine] && sender_land[engine] == FAR) begin
      sender_land[engine] = ring_cycle;
      if (sender_empty_first[engine] != FAR && sender_empty_last[engine] == FAR) begin
        sender_empty_last[engine] = ring_cycle;
      end
    end else if (ran_2 && sender_drop_time[engine] > clk_run_time - 2.0 * clk_period_seen - 0.0005 &&
                 sender_empty_first[engine] != FAR && sender_empty_last[engine] == FAR) begin
      sender_empty_last[engine] = ring_cycle;
    end

    if (ring_cycle + 1 == sender_judge_from[engine]) begin
      sender_idle(engine);
    end
  endfunction

  // the words that the nodes take on this edge, then each node's step
  function automatic void sender_edge(bit ring_reset);
    bit cleared_2;
    bit cleared_3;
    bit ran_2;
    bit cr_written;
    int command;

    // a pulse under the minimum leaves the model in doubt until both domains
    // run and the resends are over
    if (sender_doubt) begin
      sender_doubt = 1'b0;
      for (int engine = 0; engine < 4; engine++) begin
        sender_judge_from[engine] = FAR;
      end
      sender_resync = 1'b1;
    end
    if (sender_resync && !clk_side_reset && rst_n === 1'b1 && !ring_reset) begin
      for (int engine = 0; engine < 4; engine++) begin
        sender_judge_from[engine] = ring_cycle + 12;
      end
      sender_resync = 1'b0;
    end

    // ring edges since the clk side cleared its shadows, and since it ran again
    cleared_2 = 1'b0;
    cleared_3 = 1'b0;
    ran_2 = 1'b0;
    if (clk_clear_edges < 3 && $realtime > clk_clear_time) begin
      clk_clear_edges = clk_clear_edges + 1;
      cleared_2 = clk_clear_edges == 2;
      cleared_3 = clk_clear_edges == 3;
    end
    if (clk_run_edges < 2 && $realtime > clk_run_time) begin
      clk_run_edges = clk_run_edges + 1;
      ran_2 = clk_run_edges == 2;
    end

    for (int engine = 0; engine < 4; engine++) begin
      cr_written = 1'b0;
      while (node_event_edge[engine].size() > 0 && node_event_edge[engine][0] <= ring_cycle) begin
        command = node_event_command[engine][0];
        void'(node_event_edge[engine].pop_front());
        void'(node_event_command[engine].pop_front());
        if (ring_reset) begin
          continue;
        end
        if (ring_command_write[command] != 0) begin
          cr_written = cr_written || ring_command_reg[command] == 1;
        end else if (ring_command_reg[command] == 3) begin
          ring_command_status[command] = sender_expect(engine);
        end
      end
      sender_step(engine, cr_written, ring_reset, cleared_2, cleared_3, ran_2);
    end
  endfunction

  always @(posedge ring_clk) begin
    logic [15:0] sample_out;
    logic [15:0] word;
    bit taken_next;
    int command;
    int hop;

    ring_cycle = ring_cycle + 1;
    last_ring_edge_time = $realtime;
    sample_out = ring_out;

    if (ring_rst_n === 1'b0) begin
      if (ring_low_edges == 0 && ring_judging) begin
        ring_fall();
      end
      ring_low_edges = ring_low_edges + 1;
      ring_high_edges = 0;
    end else begin
      if (ring_low_edges != 0) begin
        ring_pulse_edges = ring_low_edges;
        ring_low_edges = 0;
        ring_high_edges = 0;
        if (ring_judging) begin
          ring_release();
        end
      end
      if (ring_high_edges < FAR) begin
        ring_high_edges = ring_high_edges + 1;
      end
    end

    if (ring_judging) begin
      ring_check(sample_out);
    end
    if (ring_low_edges == LAST_TRANSFER_EDGE) begin
      if (!ring_judging) begin
        for (int engine = 0; engine < 4; engine++) begin
          epoch_count[engine] = 0;
          push_epoch(engine, EPOCH_RING_RESET, cycle, FAR, 4, 2, 2);
        end
      end
      ring_cut();
    end
    sender_edge((ring_low_edges >= 4) || (ring_low_edges == 0 && ring_pulse_edges >= 4 && ring_high_edges <= 3));

    // the word driven now is sampled on the next edge
    taken_next = ring_judging && ring_low_edges == 0 && ring_high_edges + 1 >= RING_FIRST_TAKEN_EDGE;
    word = '0;
    if (!ring_judging) begin
      word = 16'(random_word(RING));
    end else if (!taken_next) begin
      // ring_in is ignored in reset, so anything may be sent
      word = (ring_low_edges >= LAST_TRANSFER_EDGE - 1) ? 16'(random_word(RING)) : 16'h0000;
    end else if (ring_data_next != NONE) begin
      command = ring_data_next;
      ring_data_next = NONE;
      word = 16'(ring_command_data[command]);
      hop = ring_command_node[command];
      ring_command_data_cycle[command] = cycle;
      ring_command_data_edge[command] = ring_cycle;
      if (hop >= 1 && hop <= 4) begin
        node_event_edge[hop - 1].push_back(ring_cycle + 2 + hop);
        node_event_command[hop - 1].push_back(command);
      end
      if (ring_command_write[command] != 0 || hop > 4) begin
        if (ring_command_write[command] != 0 && hop <= 4) begin
          ring_write_model(command);
        end
        ring_expect(word, command, 0);
      end else begin
        ring_expect(word, command, 1);
      end
    end else if (ring_queue.size() > 0 && ring_command_node[ring_queue[0]] == IDLE_WORD) begin
      command = ring_queue.pop_front();
      ring_command_data_edge[command] = ring_cycle;
      ring_command_done[command] = 1'b1;
      word = 16'h0000;
      ring_expect(word, NONE, 0);
    end else if (ring_queue.size() > 0) begin
      command = ring_queue.pop_front();
      hop = ring_command_node[command];
      word = ring_header(ring_command_write[command], hop, ring_command_reg[command]);
      ring_expect(ring_header(ring_command_write[command], (hop + 3) & 7, ring_command_reg[command]), NONE, 0);
      ring_in_flight.push_back(command);
      ring_data_next = command;
    end else begin
      word = ring_idle_random ? {1'b0, 15'(random_word(RING))} : 16'h0000;
      ring_expect(word, NONE, 0);
    end
    ring_in <= word;
    if (verbose && ring_judging) begin
      $display("ring %0d clk %0d low %0d high %0d in %04h out %04h", ring_cycle, cycle, ring_low_edges,
               ring_high_edges < 100 ? ring_high_edges : 99, word, sample_out);
    end
  end

  // rst_n_minimum_cycles for the run's period, taken on first use; any other
  // period ends the run as a bench error
  function automatic int rst_n_minimum();
    if (rst_n_minimum_cycles == 0) begin
      rst_n_minimum_cycles = reset_minimum_cycles(period_ns);
      if (rst_n_minimum_cycles == 0) begin
        fail($sformatf("bench: a clk period of %.4f ns is neither speed grade's, so rst_n has no minimum", period_ns));
        finish_run_now();
      end
    end
    return rst_n_minimum_cycles;
  endfunction

  function automatic void finish_run_now();
    $display("run %s seed %0d: %0d results, %0d cycles, %0d errors", test_name, seed, results_total, cycle, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endfunction

  // the steps of the runs are class methods, so that the simulator builds each once
  class scenarios;
    // reference windows and source blocks

    static function void make_area(int area, int style);
      int slope_row;
      int slope_column;
      int value;

      slope_row = random_range(2, 19);
      slope_column = random_range(2, 23);
      for (int component = 0; component < components; component++) begin
        for (int row = 0; row < window_size; row++) begin
          for (int column = 0; column < window_size; column++) begin
            if (style == 1) begin
              // full-range noise with clipped patches, to drive the filters to their limits
              value = random_range(-180, 1200);
            end else begin
              value = ((row * slope_row + column * (slope_column + component) + area * 97) % 640)
                      + 160 * component + random_range(-24, 24);
            end
            area_plane[area][component][row][column] = sample_t'(clip_sample(value));
          end
        end
      end
    endfunction

    static function int new_area(int style);
      int area;

      area = area_count;
      area_count = area_count + 1;
      if (area >= MAX_AREAS) begin
        fail("too many areas for the bench's tables");
        $finish;
      end
      make_area(area, style);
      stream_area.push_back(area);
      return stream_area.size() - 1;
    endfunction

    static function void make_source(int job, int x0, int y0, int style);
      block_t prediction;
      int px;
      int py;
      int noise;

      px = 4 * x0 + random_range(-3, 3);
      py = 4 * y0 + random_range(-3, 3);
      noise = (style == 0) ? 3 : (style == 1) ? 40 : 0;
      for (int component = 0; component < components; component++) begin
        reference_model::predict(job_area[job], component, px, py, prediction);
        for (int row = 0; row < block_size; row++) begin
          for (int column = 0; column < block_size; column++) begin
            if (style == 2) begin
              job_source[job][component][row][column] = sample_t'(random_range(0, 1023));
            end else begin
              job_source[job][component][row][column] =
                sample_t'(clip_sample(int'(prediction[row][column]) + random_range(-noise, noise)));
            end
          end
        end
      end
    endfunction

    // jobs

    // header x0 and y0 are taken as given, so a caller can place them out of range
    static function int add_job_at(int position, int brow, int x0, int y0, int not_before);
      int job;
      int gen;
      int x0_clamped;
      int y0_clamped;
      bit clamped;
      logic [63:0] header;

      job = job_count;
      job_count = job_count + 1;
      if (job >= MAX_JOBS) begin
        fail("too many jobs for the bench's tables");
        $finish;
      end
      gen = (stream_gen0 + position) % 4;
      job_state[job] = JOB_QUEUED;
      job_stream[job] = stream_id;
      job_area[job] = stream_area[position];
      job_position[job] = position;
      job_brow[job] = brow;
      job_tag[job] = (tag_base + job * 40503) & 16'hffff;
      tag_owner[job_tag[job]] = job;
      job_not_before[job] = not_before;
      job_send_cycle[job] = NONE;
      job_done_cycle[job] = NONE;
      job_engine[job] = NONE;
      job_guard[job] = NONE;
      job_guard_row[job] = NONE;
      job_guard_cycle[job] = NONE;
      job_no_gaps[job] = 1'b0;
      job_noise[job] = 1'b0;
      job_bit63_beat[job] = 0;
      job_fixed[job] = 1'b0;
      header = pack_header(job_tag[job], gen, brow, x0, y0);
      job_header[job] = header;
      clamp_position(x0 & 63, y0 & 63, brow, x0_clamped, y0_clamped, clamped);
      job_gen[job] = gen;
      job_x0[job] = x0_clamped;
      job_y0[job] = y0_clamped;
      job_clamped[job] = clamped;
      for (int index = 0; index < positions; index++) begin
        job_satd_known[job][index] = 1'b0;
      end
      job_first_row[job] = 48 * position + y0_clamped - 4;
      make_source(job, x0_clamped, y0_clamped, random_range(0, 9) == 0 ? 2 : random_range(0, 1));
      stream_jobs.push_back(job);
      job_queue.push_back(job);
      return job;
    endfunction

    static function int add_job(int position, int brow, int column, int not_before);
      int x0;
      int y0;
      x0 = 8 + 8 * column + random_range(-4, 4);
      y0 = 8 + 8 * brow + random_range(-4, 4);
      return add_job_at(position, brow, x0, y0, not_before);
    endfunction

    static function void add_area_jobs(int position, int first_brow, int last_brow, int not_before);
      for (int brow = first_brow; brow <= last_brow; brow++) begin
        for (int column = 0; column < 4; column++) begin
          void'(add_job(position, brow, column, not_before));
        end
      end
    endfunction

    static function void add_raw_beat(logic [63:0] beat, int not_before);
      raw_beat.push_back(beat);
      raw_not_before.push_back(not_before);
      job_queue.push_back(-(raw_beat.size()));
    endfunction

    // ring master tasks

    static function int new_command(int write, int node, int register, int data);
      int command;

      command = ring_command_total;
      ring_command_total = ring_command_total + 1;
      if (command >= MAX_RING_COMMANDS) begin
        fail("too many ring commands for the bench's tables");
        $finish;
      end
      ring_command_write[command] = write;
      ring_command_node[command] = node;
      ring_command_reg[command] = register;
      ring_command_data[command] = data;
      ring_command_epoch[command] = NONE;
      ring_command_done[command] = 1'b0;
      ring_command_lost[command] = 1'b0;
      ring_command_value[command] = NONE;
      ring_command_status[command] = NONE;
      return command;
    endfunction

    static task ring_command(int write, int node, int register, int data, output int value, output bit lost);
      int command;

      command = new_command(write, node, register, data);
      ring_queue.push_back(command);
      wait (ring_command_done[command]);
      value = ring_command_value[command];
      lost = ring_command_lost[command];
    endtask

    static task ring_write(int node, int register, int data);
      int value;
      bit lost;
      ring_command(1, node, register, data, value, lost);
    endtask

    static task ring_read(int node, int register, output int value);
      bit lost;
      ring_command(0, node, register, (ring_command_total * 40503 + 12345) & 16'hffff, value, lost);
      if (lost) begin
        value = NONE;
      end
    endtask

    static task ring_read_check(int node, int register, int expected, string name);
      int value;
      ring_read(node, register, value);
      if (value != expected) begin
        fail($sformatf("ring read of %s (node %0d register %0d): %04h, expected %04h", name, node, register,
                       value & 16'hffff, expected));
      end
    endtask

    // commands queued together follow each other on the ring
    static task ring_burst(int commands [$]);
      foreach (commands[i]) begin
        ring_queue.push_back(commands[i]);
      end
      foreach (commands[i]) begin
        wait (ring_command_done[commands[i]]);
        if (ring_command_lost[commands[i]]) begin
          fail($sformatf("ring burst: command %0d lost", i));
        end
      end
    endtask

    // STATUS of each engine in turn, read back to back; the sender model
    // judges each reply, and a ring reset may cut some
    static task poll_status(int count, output int ones);
      int commands [$];
      ones = 0;
      for (int i = 0; i < count; i++) begin
        commands.push_back(new_command(0, 1 + i % 4, 3, i));
        ring_queue.push_back(commands[i]);
      end
      foreach (commands[i]) begin
        wait (ring_command_done[commands[i]]);
      end
      foreach (commands[i]) begin
        if (!ring_command_lost[commands[i]] && ring_command_value[commands[i]] != NONE &&
            ring_command_value[commands[i]][1]) begin
          ones = ones + 1;
        end
      end
    endtask

    // WEIGHT_CR writes to one engine taken back to back, then its STATUS read
    // back to back after `gap` idle words. With nothing in flight a write
    // taken on edge w starts its send on w + 1, and the send shows in flight
    // up to edge s + 2 of its start s. A write taken on or after the start of
    // the send before it needs a send of its own, which starts on the edge
    // after that acknowledge.
    static task pending_trace(int engine, int writes, int gap);
      int commands [$];
      int first;
      int start;
      int land;
      int taken;
      int ones;
      int zeros;

      for (int k = 0; k < writes; k++) begin
        commands.push_back(new_command(1, engine + 1, 1, random_range(1, 255)));
      end
      for (int k = 0; k < gap; k++) begin
        commands.push_back(new_command(0, IDLE_WORD, 0, 0));
      end
      for (int k = 0; k < 4; k++) begin
        commands.push_back(new_command(0, engine + 1, 3, k));
      end
      ring_burst(commands);
      first = ring_command_data_edge[commands[0]];
      start = first + 1;
      land = start + 2;
      for (int k = 1; k < writes; k++) begin
        taken = ring_command_data_edge[commands[k]];
        if (taken >= start) begin
          start = (taken > land ? taken : land) + 1;
          land = start + 2;
        end
      end
      ones = 0;
      zeros = 0;
      for (int k = writes + gap; k < commands.size(); k++) begin
        taken = ring_command_data_edge[commands[k]];
        if (ring_command_value[commands[k]][1] != (taken <= land)) begin
          fail($sformatf("E%0d after %0d WEIGHT_CR writes, read %0d edges after the first: STATUS %04h, expected update pending %0d",
                         engine, writes, taken - first, ring_command_value[commands[k]], taken <= land));
        end
        if (taken <= land) begin
          ones = ones + 1;
        end else begin
          zeros = zeros + 1;
        end
      end
      if (ones == 0 || zeros == 0) begin
        fail("bench: a pending trace did not cover both values of bit 1");
      end
    endtask

    // a WEIGHT_Y_CB write to every engine, alone or behind a WEIGHT_CR write,
    // each followed by STATUS reads that must show nothing pending
    static task y_cb_without_send(bit behind_cr, int y, int cb, int cr);
      int commands [$];
      int reads [$];
      for (int engine = 0; engine < 4; engine++) begin
        commands = {};
        reads = {};
        if (behind_cr) begin
          commands.push_back(new_command(1, engine + 1, 1, cr));
        end
        commands.push_back(new_command(1, engine + 1, 0, (cb << 8) | y));
        for (int k = 0; k < 3; k++) begin
          reads.push_back(new_command(0, engine + 1, 3, k));
          commands.push_back(reads[k]);
        end
        ring_burst(commands);
        foreach (reads[k]) begin
          if (ring_command_value[reads[k]] != 1) begin
            fail($sformatf("E%0d STATUS %04h after WEIGHT_Y_CB%s, expected 0001", engine, ring_command_value[reads[k]],
                           behind_cr ? " behind a WEIGHT_CR word" : " alone"));
          end
        end
      end
    endtask

    // a read of one engine's STATUS whose data word the node takes on the given edge
    static task read_at(int engine, int target, output int value);
      int command;
      int driven;
      driven = target - 3 - engine;
      if (ring_cycle > driven - 2 || ring_queue.size() != 0 || ring_data_next != NONE) begin
        fail($sformatf("bench: a read for ring edge %0d cannot be placed at edge %0d", target, ring_cycle));
        finish_run_now();
      end
      while (ring_cycle < driven - 2) begin
        @(negedge ring_clk);
      end
      command = new_command(0, engine + 1, 3, 16'h3c3c);
      ring_queue.push_back(command);
      wait (ring_command_done[command]);
      value = ring_command_value[command];
      if (ring_command_lost[command] || ring_command_data_edge[command] != driven) begin
        fail($sformatf("bench: the read meant for ring edge %0d reached E%0d on edge %0d", target, engine,
                       ring_command_data_edge[command] + 3 + engine));
      end
    endtask

    // rst_n at its minimum, falling just after a rising clk edge, the latest
    // start of the reset sequence. The read of one engine's STATUS in the
    // first ring cycle after rst_n rises must find an update pending, and the
    // reads after it follow the resends until their acknowledge.
    static task main_reset_first_read(int engine, real after_ring_edge, string what);
      real fall;
      int target;
      int value;
      int ones;

      @(posedge ring_clk);
      fall = $realtime + 40.0 + after_ring_edge;
      fall = clk_edge_time + $ceil((fall - clk_edge_time) / clk_period_seen) * clk_period_seen + 0.15 * period_ns;
      target = ring_cycle + int'($floor((fall + rst_n_minimum() * period_ns - last_ring_edge_time) / 8.0)) + 1;
      fork
        begin
          #(fall - $realtime);
          rst_n = 1'b0;
          main_fall_time = $realtime;
          #(period_ns * rst_n_minimum());
          rst_n = 1'b1;
        end
        read_at(engine, target, value);
      join
      if (value == NONE || value[15:2] != 0 || value[1] != 1'b1) begin
        fail($sformatf("%s: E%0d STATUS %04h in the first ring cycle after rst_n, expected update pending",
                       what, engine, value & 16'hffff));
      end
      begin_stream(0);
      poll_status(16, ones);
      wait_ports_open();
      wait_cycles(WEIGHT_SETTLE_CYCLES);
    endtask

    // jobs on every engine whose results must use exactly these weights
    static task fixed_weight_jobs(int y, int cb, int cr);
      int position;
      int job;
      position = new_area(random_range(0, 1));
      for (int i = 0; i < 8; i++) begin
        job = add_job(position, 0, i % 4, 0);
        job_fixed[job] = 1'b1;
        job_fixed_weight[job][0] = y;
        job_fixed_weight[job][1] = cb;
        job_fixed_weight[job][2] = cr;
      end
      wait_idle();
    endtask

    static task write_weights(int engine, int y, int cb, int cr);
      ring_write(engine + 1, 0, (cb << 8) | y);
      ring_write(engine + 1, 1, cr);
    endtask

    // sequencing helpers

    static task wait_cycles(int count);
      repeat (count) @(negedge clk);
    endtask

    static task wait_ring_cycles(int count);
      repeat (count) @(negedge ring_clk);
    endtask

    // a time at least 0.15 ns from every edge of both clocks
    static task wait_clear_of_edges();
      real offset;
      real ring_next;
      @(posedge clk);
      offset = 0.37 * period_ns;
      ring_next = last_ring_edge_time + 8.0;
      if ($realtime + offset > ring_next - 0.15 && $realtime + offset < ring_next + 0.15) begin
        offset = 0.72 * period_ns;
      end
      #(offset);
    endtask

    static task main_reset_begin();
      int cuts;
      cuts = main_cuts;
      wait_clear_of_edges();
      rst_n = 1'b0;
      main_fall_time = $realtime;
      wait (main_cuts > cuts);
    endtask

    // called on the edge that put a beat on the port: the fall lands before the edge that takes it
    static task main_reset_before_next_edge();
      int cuts;
      cuts = main_cuts;
      #(0.37 * period_ns);
      rst_n = 1'b0;
      main_fall_time = $realtime;
      wait (main_cuts > cuts);
    endtask

    static task main_reset_end(int length);
      real remaining;
      remaining = main_fall_time + length * period_ns - $realtime;
      if (remaining > 0.0) begin
        #(remaining);
      end
      rst_n = 1'b1;
    endtask

    static task ring_reset_begin();
      int cuts;
      cuts = ring_cuts;
      @(posedge ring_clk);
      #(3.3);
      ring_rst_n = 1'b0;
      ring_fall_time = $realtime;
      wait (ring_cuts > cuts);
    endtask

    static task ring_reset_end(int length);
      real remaining;
      remaining = ring_fall_time + length * 8.0 - $realtime;
      if (remaining > 0.0) begin
        #(remaining);
      end
      ring_rst_n = 1'b1;
    endtask

    // both resets fall together and each is held for its minimum
    static task both_resets();
      int main_before;
      int ring_before;
      main_before = main_cuts;
      ring_before = ring_cuts;
      wait_clear_of_edges();
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      main_fall_time = $realtime;
      ring_fall_time = $realtime;
      wait (main_cuts > main_before && ring_cuts > ring_before);
    endtask

    static task release_both(int main_length, int ring_length);
      fork
        main_reset_end(main_length);
        ring_reset_end(ring_length);
      join
    endtask

    static task wait_ports_open();
      wait (main_low_edges == 0 && main_high_edges >= first_transfer_edge());
    endtask

    static task wait_idle();
      while (pending_jobs() != 0 || send_kind != ITEM_NONE) begin
        @(negedge clk);
      end
    endtask

    static task wait_job(int job);
      wait (job_state[job] == JOB_DONE || job_state[job] == JOB_LOST);
    endtask

    static function void begin_stream(int gen0);
      stream_gen0 = gen0 & 3;
    endfunction

    // fill beats with a bad tag, aimed at a live row so that a beat let through would corrupt it
    static function void inject_bad_beat(int flavour);
      logic [255:0] beat;
      int stream_row;
      int sequence_number;
      int gen;
      int row;

      stream_row = fill_rows_started - 2;
      if (stream_row < 0 || stream_row < fill_credits - 64 + 16) begin
        return;
      end
      sequence_number = (48 * stream_gen0 + stream_row) % 192;
      beat = random_wide();
      beat[241:240] = 2'(random_range(0, 2));
      beat[242] = 1'(random_word());
      beat[248:243] = 6'(sequence_number % 48);
      beat[250:249] = 2'(sequence_number / 48);
      beat[255:251] = '0;
      case (flavour)
        0: begin
          beat[241:240] = 2'd3;
        end
        1: begin
          for (gen = 0; gen < 4; gen++) begin
            row = (sequence_number - 48 * gen + 192) % 64;
            if (row >= 48) begin
              beat[248:243] = 6'(row);
              beat[250:249] = 2'(gen);
            end
          end
        end
        2: begin
          beat[251 + random_range(0, 4)] = 1'b1;
        end
        3: begin
          beat[248:243] = 6'(((sequence_number + 64) % 192) % 48);
          beat[250:249] = 2'(((sequence_number + 64) % 192) / 48);
        end
        default: begin
          beat[248:243] = 6'(((sequence_number + 128) % 192) % 48);
          beat[250:249] = 2'(((sequence_number + 128) % 192) / 48);
        end
      endcase
      inject_data.push_back(beat);
      inject_when.push_back(WHEN_UP);
      inject_kind.push_back(BEAT_TAG_ERROR);
    endfunction

    static function void inject_beat(logic [255:0] beat, int condition, int kind);
      inject_data.push_back(beat);
      inject_when.push_back(condition);
      inject_kind.push_back(kind);
    endfunction

    static function logic [255:0] tagged_junk(int comp, int bank, int row, int gen);
      logic [255:0] beat;
      beat = random_wide();
      beat[241:240] = 2'(comp);
      beat[242] = 1'(bank);
      beat[248:243] = 6'(row);
      beat[250:249] = 2'(gen);
      beat[255:251] = '0;
      return beat;
    endfunction

    // run start and end

    static task start_run(bit random_start);
      if (random_start) begin
        // the unit runs from whatever state it woke in, with junk on every input
        scramble = 1'b1;
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        wait_cycles(80);
        both_resets();
        release_both(rst_n_minimum(), 4);
      end else begin
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        main_fall_time = 0.0;
        ring_fall_time = 0.0;
        fork
          main_reset_end(rst_n_minimum());
          ring_reset_end(4);
        join
      end
      wait_ports_open();
      wait (ring_releases > 0);
      wait_cycles(WEIGHT_SETTLE_CYCLES);
      sender_settle();
    endtask

    static task check_registers();
      int value;
      int total;

      // counters cross as Gray codes and lag by a few ring cycles
      wait_ring_cycles(24);
      ring_read_check(0, 0, 16'hf3e3, "ID");
      ring_read_check(0, 1, 16'h0001, "STATUS");
      ring_read_check(0, 2, tag_error_beats > 65535 ? 65535 : tag_error_beats, "FILL_TAG_ERRORS");
      ring_read_check(0, 3, down_beats > 65535 ? 65535 : down_beats, "FILL_DOWN_BEATS");
      ring_read_check(0, 4, port_results & 16'hffff, "JOBS_DONE");
      ring_read_check(0, 5, clamped_results > 65535 ? 65535 : clamped_results, "CLAMPED_JOBS");
      ring_read_check(0, 6, 0, "unused register 6");
      ring_read_check(0, 15, 0, "unused register 15");
      total = 0;
      for (int engine = 0; engine < 4; engine++) begin
        ring_read_check(engine + 1, 0, weight_y_cb[engine], $sformatf("E%0d WEIGHT_Y_CB", engine));
        ring_read_check(engine + 1, 1, weight_cr[engine], $sformatf("E%0d WEIGHT_CR", engine));
        ring_read_check(engine + 1, 2, engine_results[engine] & 16'hffff, $sformatf("E%0d JOBS_DONE", engine));
        ring_read_check(engine + 1, 3, 1, $sformatf("E%0d STATUS", engine));
        ring_read_check(engine + 1, 4 + engine, 0, $sformatf("E%0d unused register", engine));
        total = total + engine_results[engine];
      end

      // read-only registers ignore writes, and a header past the last node acts nowhere
      ring_write(0, 0, 16'h1234);
      ring_read_check(0, 0, 16'hf3e3, "ID after a write");
      ring_write(2, 2, 16'h5a5a);
      ring_read_check(2, 2, engine_results[1] & 16'hffff, "E1 JOBS_DONE after a write");
      ring_write(3, 1, 16'hab00 | weight_cr[2]);
      ring_read_check(3, 1, weight_cr[2], "E2 WEIGHT_CR upper byte");
      for (int hop = 5; hop < 8; hop++) begin
        ring_read(hop, 0, value);
      end

      $display("registers: %0d results, %0d per engine %0d %0d %0d %0d, %0d clamped, %0d bad tags, %0d down beats",
               port_results, total, engine_results[0], engine_results[1], engine_results[2], engine_results[3],
               clamped_results, tag_error_beats, down_beats);
    endtask

    // rows that meet the release rule at the end must all have been released
    static task check_release_liveness();
      int released;
      int expected;

      wait_cycles(200);
      released = fill_credits - 64;
      expected = released < 0 ? 0 : released;
      while (row_releasable(expected)) begin
        expected = expected + 1;
      end
      if (fill_link_seen && released < expected) begin
        fail($sformatf("%0d rows released at the end, but %0d meet the release rule", released, expected));
      end
    endtask

    static task finish_run();
      wait_idle();
      check_release_liveness();
      check_registers();
      finish_run_now();
    endtask


    // runs

    static task run_throughput();
      int position;
      int value;
      int first;
      int last;
      int blocks;

      start_run(1'b0);
      fill_rate = 100;
      res_ready_percent = 90;
      job_gap_percent = 0;
      begin_stream(0);
      for (int area = 0; area < 5; area++) begin
        position = new_area(area == 2 ? 1 : 0);
        add_area_jobs(position, 0, 3, 0);
      end
      while (pending_jobs() > 0) begin
        wait_cycles(700);
        ring_read(0, 1, value);
        if (value != NONE && (value & 1) != 1) begin
          fail($sformatf("STATUS %04h shows the link down in mid-run", value));
        end
      end
      wait_idle();

      // steady state: the first area's results include the start-up and the last
    // area's include the drain, so the count runs from the first result after
    // the first area to the first result after the fourth, 48 blocks apart
    if (result_cycle.size() == 80) begin
      first = result_cycle[16];
      last = result_cycle[64];
      blocks = 48;
      $display("FIGURE cycles_per_block %.1f", real'(last - first) / real'(blocks));
      if (last - first > 128 * blocks) begin
        fail($sformatf("%.1f cycles per block, over the limit of 128", real'(last - first) / real'(blocks)));
      end

      // every engine keeps its own pace of one job in 512 cycles over the same span
      for (int engine = 0; engine < 4; engine++) begin
        int engine_first;
        int engine_last;
        int engine_jobs;
        engine_first = NONE;
        engine_last = NONE;
        engine_jobs = 0;
        foreach (stream_jobs[i]) begin
          if (job_engine[stream_jobs[i]] == engine && job_done_cycle[stream_jobs[i]] >= first &&
              job_done_cycle[stream_jobs[i]] <= last) begin
            if (engine_first == NONE || job_done_cycle[stream_jobs[i]] < engine_first) begin
              engine_first = job_done_cycle[stream_jobs[i]];
            end
            if (engine_last == NONE || job_done_cycle[stream_jobs[i]] > engine_last) begin
              engine_last = job_done_cycle[stream_jobs[i]];
            end
            engine_jobs = engine_jobs + 1;
          end
        end
        if (engine_jobs < 4) begin
          fail($sformatf("E%0d finished only %0d jobs in the steady state", engine, engine_jobs));
        end else begin
          $display("E%0d: %0d jobs, %.1f cycles per job", engine, engine_jobs,
                   real'(engine_last - engine_first) / real'(engine_jobs - 1));
          if (engine_last - engine_first > 512 * (engine_jobs - 1)) begin
            fail($sformatf("E%0d takes %.1f cycles per job, over 16 candidates of 32 cycles", engine,
                           real'(engine_last - engine_first) / real'(engine_jobs - 1)));
          end
        end
      end
    end else begin
      fail($sformatf("%0d results, expected 80", result_cycle.size()));
    end
    finish_run();
    endtask

    static task run_release_trickle();
      int position;
      int next;

      start_run(1'b0);
      fill_rate = 100;
      res_ready_percent = 80;
      begin_stream(1);
      next = cycle + 10;
      position = new_area(0);
      for (int brow = 0; brow < 4; brow++) begin
        for (int column = 0; column < 4; column++) begin
          void'(add_job(position, brow, column, next));
          next = next + 700;
        end
      end
      position = new_area(1);
      for (int brow = 0; brow < 4; brow++) begin
        void'(add_job(position, brow, random_range(0, 3), next));
        next = next + 700;
      end
      finish_run();
    endtask

    static task run_release_pause();
      int position;

      start_run(1'b0);
      fill_rate = 70;
      res_ready_percent = 60;
      job_gap_percent = 20;
      begin_stream(2);

      // the stream stops in the middle of block row 1 and in the middle of the next area
      position = new_area(0);
      add_area_jobs(position, 0, 0, 0);
      for (int column = 0; column < 3; column++) begin
        void'(add_job(position, 1, column, 0));
      end
      wait_idle();
      wait_cycles(3000);
      void'(add_job(position, 1, 3, 0));
      add_area_jobs(position, 2, 3, 0);
      position = new_area(1);
      add_area_jobs(position, 0, 1, 0);
      for (int column = 0; column < 2; column++) begin
        void'(add_job(position, 2, column, 0));
      end
      while (due_jobs() > 2) begin
        @(negedge clk);
      end
      wait_cycles(2500);
      void'(add_job(position, 2, 2, 0));
      void'(add_job(position, 2, 3, 0));
      add_area_jobs(position, 3, 3, 0);
      position = new_area(0);
      add_area_jobs(position, 0, 1, 0);
      wait_idle();

      // mode decision stops taking results, so the engines finish both of their
      // jobs behind full skid registers
      add_area_jobs(position, 2, 3, 0);
      position = new_area(1);
      add_area_jobs(position, 0, 1, 0);
      res_ready_percent = 0;
      wait_cycles(3000);
      res_ready_percent = 60;
      finish_run();
    endtask

    static task run_release_odd_area();
      int position;
      int brows [$];

      start_run(1'b0);
      fill_rate = 85;
      res_ready_percent = 70;
      job_gap_percent = 10;
      begin_stream(3);
      position = new_area(0);
      brows = '{0, 1, 1, 2, 3};
      foreach (brows[i]) void'(add_job(position, brows[i], random_range(0, 3), 0));
      position = new_area(1);
      brows = '{0, 0, 1, 2, 2, 3, 3};
      foreach (brows[i]) void'(add_job(position, brows[i], random_range(0, 3), 0));
      position = new_area(0);
      void'(add_job(position, 2, 1, 0));
      position = new_area(0);
      brows = '{0, 1, 3};
      foreach (brows[i]) void'(add_job(position, brows[i], random_range(0, 3), 0));

      // five areas of one job each: the fifth has the generation of the last
      // area above, whose rows are all still complete when it arrives
      wait_idle();
      for (int area = 0; area < 5; area++) begin
        position = new_area(area % 2);
        void'(add_job(position, 0, random_range(0, 3), 0));
      end
      finish_run();
    endtask

    static task run_release_last_area();
      int position;
      int credits;

      start_run(1'b0);
      fill_rate = 100;
      res_ready_percent = 75;
      begin_stream(0);
      position = new_area(0);
      add_area_jobs(position, 0, 3, 0);
      position = new_area(0);
      for (int brow = 0; brow < 4; brow++) begin
        void'(add_job(position, brow, 0, 0));
        void'(add_job(position, brow, 3, 0));
      end
      void'(add_job(position, 3, 2, 0));
      wait_idle();
      check_release_liveness();
      credits = fill_credits;
      wait_cycles(1500);
      if (fill_credits != credits) begin
        fail("rows of the last area were released with no later job");
      end

      // a job of a later area frees the last area's rows
      position = new_area(1);
      void'(add_job(position, 0, 1, 0));
      finish_run();
    endtask

    static task run_release_order();
      int position;

      start_run(1'b0);
      fill_rate = 100;
      res_ready_percent = 85;
      begin_stream(0);
      for (int area = 0; area < 4; area++) begin
        position = new_area(area % 2);
        add_area_jobs(position, 0, 1, 0);
      end
      position = new_area(0);
      add_area_jobs(position, 0, 3, 0);
      for (int area = 0; area < 2; area++) begin
        position = new_area(1);
        add_area_jobs(position, 0, 1, 0);
      end
      position = new_area(0);
      add_area_jobs(position, 0, 0, 0);
      finish_run();
    endtask

    static task run_held_job();
      int position;
      int lone;
      int held;
      int first;
      int used;

      start_run(1'b0);
      fill_rate = 100;
      res_ready_percent = 80;
      begin_stream(0);

      // a lone job of area n on E0, then a job of area n+1 whose rows only its completion frees
      position = new_area(0);
      lone = add_job(position, 0, 1, 0);
      while (job_state[lone] != JOB_SENT) begin
        @(negedge clk);
      end

      // E0 takes the next job only once it shows job_ready again after the first
      wait_cycles(33 + 40);
      position = new_area(1);
      held = add_job_at(position, 1, 20, 20, 0);
      wait_job(held);
      if (job_engine[lone] != 0 || job_engine[held] != 0) begin
        fail($sformatf("held-job case not formed: the lone job ran on E%0d and the held job on E%0d",
                       job_engine[lone], job_engine[held]));
      end

      // seven jobs fill seven slots, so the job of the next area lands beside a lone one
      position = new_area(0);
      for (int i = 0; i < 7; i++) begin
        void'(add_job(position, 0, i % 4, 0));
      end
      position = new_area(0);
      held = add_job_at(position, 1, 12 + random_range(0, 8), 20, 0);
      void'(add_job(position, 2, 0, 0));
      void'(add_job(position, 3, 0, 0));

      // the same with block row 3 on both sides
      position = new_area(1);
      lone = add_job(position, 3, 2, 0);
      position = new_area(0);
      held = add_job(position, 3, 1, 0);
      position = new_area(0);
      add_area_jobs(position, 0, 0, 0);
      wait_idle();

      // after a reset, eight jobs of the second area, two on each engine, wait for
      // their last row, the first of its entry in the new generation, whose luma
      // beat comes last and late
      late_beat_round(NONE, first);

      // then each other beat of that row. the jobs read no chroma of row 23, so
      // only the time of their results shows a job that started early
      for (int slot = 0; slot < 6; slot++) begin
        if (slot != first) begin
          late_beat_round(slot, used);
        end
      end
      finish_run();
    endtask

    static function void check_late_jobs(int jobs [$], int row);
      for (int engine = 0; engine < 4; engine++) begin
        int count;
        count = 0;
        foreach (jobs[i]) begin
          if (job_engine[jobs[i]] == engine) begin
            count = count + 1;
          end
        end
        if (count == 0) begin
          fail($sformatf("late-beat case not formed: E%0d took none of the jobs on row %0d", engine, row));
        end
      end
    endfunction

    // slot NONE draws a luma beat
    static task late_beat_round(int slot, output int used);
      int position;
      int jobs [$];

      main_reset_begin();
      begin_stream(0);
      main_reset_end(rst_n_minimum());
      wait_ports_open();
      void'(new_area(0));
      position = new_area(1);
      late_row = 48 + 23;
      late_slot = (slot == NONE) ? random_range(0, 1) : slot;
      late_cycles = 1500;
      used = late_slot;
      for (int i = 0; i < 8; i++) begin
        jobs.push_back(add_job_at(position, 0, 8 + 4 * i, 12, 0));
      end
      wait_idle();
      check_late_jobs(jobs, 23);
    endtask

    static task run_reset_mid_fill();
      int position;
      int releases;

      start_run(1'b0);
      fill_rate = 30;
      res_ready_percent = 80;
      begin_stream(0);
      position = new_area(0);
      add_area_jobs(position, 0, 3, 0);
      position = new_area(1);
      add_area_jobs(position, 0, 3, 0);

      // wait until the cache holds unused credits and is part way through a row
      wait (results_total >= 6);
      wait (fill_credits > fill_rows_started + 2 && fill_row_beat > 0 && fill_row_beat < 6);
      $display("reset in mid-fill: %0d credits, %0d rows begun, beat %0d of the row", fill_credits,
               fill_rows_started, fill_row_beat);
      releases = main_releases;
      main_reset_begin();

      // beats sent on old credits arrive during the reset
      for (int i = 0; i < 24; i++) begin
        inject_beat(tagged_junk(i % 3, i % 2, 20 + i, 1), WHEN_ANY, BEAT_IN_RESET);
      end

      // the restart reuses generation 0 with new content and holds the fill back,
      // so a stale written-row table would start jobs on old rows
      begin_stream(0);
      position = new_area(1);
      for (int column = 0; column < 4; column++) begin
        void'(add_job(position, 3, column, 0));
      end
      position = new_area(0);
      add_area_jobs(position, 0, 3, 0);
      position = new_area(0);
      add_area_jobs(position, 0, 0, 0);
      main_reset_end(40);
      wait (main_releases > releases && main_high_edges >= 1);
      fill_hold_until = cycle + 400;
      // beats while the link is still down carry the true row 0, since the one
      // that meets the link's rise may be taken as the first beat
      for (int i = 0; i < 12; i++) begin
        inject_beat(window_beat(stream_area[0], i % 3, i % 2, 0, stream_gen0), WHEN_DOWN, BEAT_DOWN);
      end
      finish_run();
    endtask

    static task run_reset_mid_traffic();
      int position;
      int value;
      int ones;

      start_run(1'b0);
      fill_rate = 100;
      res_ready_percent = 80;
      ring_idle_random = 1'b1;
      begin_stream(2);
      for (int area = 0; area < 3; area++) begin
        position = new_area(area % 2);
        add_area_jobs(position, 0, 3, 0);
      end
      for (int engine = 0; engine < 4; engine++) begin
        write_weights(engine, 8, 3, 5);
      end

      // rst_n alone in mid-traffic, with the restarted stream waiting on the
      // port through the reset and STATUS read all the while
      wait (results_total >= 20);
      fork
        begin
          main_reset_begin();
          begin_stream(0);
          for (int area = 0; area < 2; area++) begin
            position = new_area(area % 2);
            add_area_jobs(position, 0, 3, 0);
          end
          main_reset_end(random_range(rst_n_minimum(), 60));
        end
        poll_status(32, ones);
      join
      if (ones == 0) begin
        fail("rst_n in mid-traffic: no STATUS read showed an update pending");
      end
      ring_read_check(0, 0, 16'hf3e3, "ID after rst_n");

      // ring_rst_n alone in mid-traffic, with a read in the first ring cycle that it takes
      wait (results_total >= 40);
      fork
        ring_read(1, 2, value);
        ring_read(2, 2, value);
      join_none
      wait_ring_cycles(3);
      ring_reset_begin();
      fork
        ring_read_check(0, 0, 16'hf3e3, "ID in the first ring cycle after ring_rst_n");
        ring_read_check(1, 0, 16'h0204, "E0 WEIGHT_Y_CB after ring_rst_n");
        ring_read_check(4, 1, 16'h0002, "E3 WEIGHT_CR after ring_rst_n");
        poll_status(12, ones);
      join_none
      ring_reset_end(random_range(4, 9));
      while (ring_queue.size() != 0) begin
        @(negedge ring_clk);
      end

      // a second rst_n alone, now in mid-fill of a new area
      wait (results_total >= 48);
      main_reset_begin();
      begin_stream(0);
      position = new_area(1);
      add_area_jobs(position, 0, 3, 0);
      position = new_area(0);
      add_area_jobs(position, 0, 1, 0);
      main_reset_end(rst_n_minimum());

      // both resets together in mid-traffic
      wait (results_total >= 56);
      fork
        begin
          both_resets();
          begin_stream(3);
          position = new_area(0);
          add_area_jobs(position, 0, 3, 0);
          release_both(rst_n_minimum(), 4);
        end
        poll_status(32, ones);
      join

      // a third rst_n alone, taken in test mode, which opens the gate wrappers and
      // bypasses the synchronizers. registers behind the wrappers are clocked on
      // every edge in test mode, so the unit is idle and the cache holds back
      // until test mode ends, four cycles after the ports open
      wait_idle();
      fill_hold_until = FAR;
      wait_cycles(8);
      test_mode = 1'b1;
      wait_cycles(16);
      main_reset_begin();
      begin_stream(1);
      main_reset_end(rst_n_minimum());
      wait_ports_open();
      wait_cycles(4);
      test_mode = 1'b0;
      fill_hold_until = 0;
      for (int area = 0; area < 2; area++) begin
        position = new_area(area % 2);
        add_area_jobs(position, 0, 3, 0);
      end
      finish_run();
    endtask

    // rst_n falls in the cycle in which beat `offset` of a job is on the port
    static task reset_in_transfer(int offset, bit stale, int gen, output int taken_after);
      int position;
      int job;
      int lost;
      int taken_before;

      // block row 3 keeps the stream in order whatever the area already holds
      position = stream_area.size() - 1;
      lost = add_job(position, 3, random_range(0, 3), 0);
      job_no_gaps[lost] = 1'b1;
      wait (send_kind == ITEM_JOB && send_index == lost && send_beat == offset && job_valid_drive);
      taken_before = job_beats_taken;
      main_reset_before_next_edge();
      taken_after = job_beats_taken - taken_before;
      if (taken_after > last_transfer_edge()) begin
        fail($sformatf("%0d job beats taken after rst_n fell", taken_after));
      end

      // leftovers of the broken job come first and must be discarded
      if (stale) begin
        for (int beat = offset + 3; beat <= 32 && beat < offset + 9; beat++) begin
          add_raw_beat(job_beat(lost, beat, STEPS), 0);
        end
      end
      begin_stream(gen);
      position = new_area(offset % 2);
      job = add_job(position, 0, random_range(0, 3), 0);
      job = add_job(position, 1, random_range(0, 3), 0);
      main_reset_end(rst_n_minimum());
      wait_job(job);
    endtask

    static task run_reset_restart();
      int position;
      int taken;

      start_run(1'b0);
      fill_rate = 100;
      res_ready_percent = 80;
      begin_stream(0);
      position = new_area(0);
      add_area_jobs(position, 0, 1, 0);
      wait (results_total >= 3);
      reset_in_transfer(10, 1'b1, 0, taken);
      $display("rst_n after beat 10: %0d beats taken after the fall", taken);
      position = new_area(1);
      add_area_jobs(position, 0, 3, 0);
      finish_run();
    endtask

    // rst_n low across exactly one clk edge, which every controller takes as one
    // edge of core_reset, as it would a two-cycle pulse whose first edge it misses
    static task main_pulse(int pulse_edge);
      int cuts;
      cuts = main_cuts;
      @(negedge clk);
      while (cycle < pulse_edge - 1) begin
        @(negedge clk);
      end
      if (cycle != pulse_edge - 1) begin
        fail($sformatf("bench: pulse for edge %0d asked for at cycle %0d", pulse_edge, cycle));
      end
      #(0.3 * period_ns);
      rst_n = 1'b0;
      main_fall_time = $realtime;
      @(negedge clk);
      rst_n = 1'b1;
      wait (main_cuts > cuts);
    endtask

    // a new stream of eight jobs, two on each engine, held on the last beat of
    // row 23; the rows after it wait, so that no fill write moves a read
    static task held_jobs(output int jobs [$]);
      int position;
      int count;

      begin_stream(0);
      position = new_area(0);
      fill_hold_until = 0;
      late_row = 23;
      late_slot = random_range(0, 5);
      late_cycles = PULSE_HOLD_CYCLES;
      count = late_sent_count;
      jobs.delete();
      for (int i = 0; i < 8; i++) begin
        jobs.push_back(add_job_at(position, 0, 8 + 4 * i, 12, 0));
      end
      wait (late_sent_count > count);
      fill_hold_until = FAR;
    endtask

    static task run_reset_job();
      int position;
      int job;
      int taken;
      int jobs [$];
      string summary;
      int done [$];
      int result_edge [0:1];
      int round;
      int half_end [0:1];

      start_run(1'b0);
      fill_rate = 100;
      res_ready_percent = 85;
      begin_stream(0);
      position = new_area(0);
      job = add_job(position, 0, 0, 0);
      wait_job(job);
      summary = "";
      for (int offset = 0; offset <= 32; offset++) begin
        reset_in_transfer(offset, offset % 3 == 1, offset % 4, taken);
        summary = {summary, $sformatf(" %0d", taken)};
      end
      $display("beats taken after the fall, for a fall before beat 0 to 32:%s", summary);

      // held jobs without a pulse: the first result among the engines' first jobs
      // and among their second jobs, counted from the cycle that drives the late
      // beat, and the round time between them
      res_ready_percent = 100;
      main_reset_begin();
      main_reset_end(rst_n_minimum());
      held_jobs(jobs);
      wait_idle();
      check_late_jobs(jobs, 23);
      result_edge[0] = FAR;
      result_edge[1] = FAR;
      for (int engine = 0; engine < 4; engine++) begin
        done.delete();
        foreach (jobs[i]) begin
          if (job_engine[jobs[i]] == engine) begin
            done.push_back(job_done_cycle[jobs[i]] - late_sent_cycle);
          end
        end
        done.sort();
        if (done.size() != 2) begin
          fail($sformatf("bench: E%0d ran %0d of the held jobs, not two", engine, done.size()));
        end else begin
          result_edge[0] = done[0] < result_edge[0] ? done[0] : result_edge[0];
          result_edge[1] = done[1] < result_edge[1] ? done[1] : result_edge[1];
        end
      end
      round = result_edge[1] - result_edge[0];
      $display("held jobs: late beat driven at cycle %0d, first results of the two jobs on edges %0d and %0d after it",
               late_sent_cycle, result_edge[0], result_edge[1]);
      if (round < ROUND_MIN_CYCLES || round > ROUND_MAX_CYCLES) begin
        fail($sformatf("bench: the held jobs' results are %0d cycles apart, not one round of %0d to %0d, so the pulses below may miss the half rounds",
                       round, ROUND_MIN_CYCLES, ROUND_MAX_CYCLES));
      end

      // an engine runs half A, half B, quarter A, quarter B, so the half round of
      // a job ends two rounds before its quarter round. a one-edge pulse holds the
      // logic in reset on its edge 4 alone, and with offset 0 that edge is the one
      // on which the half round ends; the job that the pulse clears must stay gone
      for (int slot = 0; slot < 2; slot++) begin
        half_end[slot] = result_edge[slot] - RESULT_AFTER_ROUND - 2 * round;
      end
      main_reset_begin();
      main_reset_end(rst_n_minimum());
      for (int slot = 0; slot < 2; slot++) begin
        for (int offset = -PULSE_SPREAD; offset <= PULSE_SPREAD; offset++) begin
          held_jobs(jobs);
          main_pulse(late_sent_cycle + half_end[slot] - LAST_TRANSFER_EDGE + offset);
        end
      end
      fill_hold_until = 0;
      late_row = NONE;
      res_ready_percent = 85;
      begin_stream(1);
      position = new_area(0);
      add_area_jobs(position, 0, 3, 0);
      position = new_area(1);
      add_area_jobs(position, 0, 0, 0);
      finish_run();
    endtask

    // eight block-row-0 jobs of a new area fill every slot, so every engine runs two
    static task weight_check_jobs(int not_before);
      int position;
      position = new_area(random_range(0, 1));
      for (int i = 0; i < 8; i++) begin
        void'(add_job(position, 0, i % 4, not_before));
      end
      wait_idle();
    endtask

    static task write_all_weights(int y, int cb, int cr);
      for (int engine = 3; engine >= 0; engine--) begin
        ring_write(engine + 1, 0, (cb << 8) | y);
      end
      for (int engine = 3; engine >= 0; engine--) begin
        ring_write(engine + 1, 1, cr);
      end
    endtask

    // a reset of `kind` (0 rst_n, 1 ring_rst_n, 2 both) `offset` clk cycles after
    // the last weight word of a write entered the ring
    static task reset_in_weight_transfer(int kind, int offset);
      int command;
      int start;
      int y;
      int cb;
      int cr;

      y = random_range(0, 255);
      cb = random_range(0, 255);
      cr = random_range(1, 255);
      for (int engine = 3; engine >= 0; engine--) begin
        ring_write(engine + 1, 0, (cb << 8) | y);
      end
      for (int engine = 3; engine >= 1; engine--) begin
        ring_write(engine + 1, 1, cr);
      end
      command = ring_command_total;
      fork
        ring_write(1, 1, cr);
      join_none
      wait (ring_command_data_cycle[command] != NONE);
      start = ring_command_data_cycle[command];
      wait (cycle >= start + offset);
      case (kind)
        0: begin
          main_reset_begin();
          begin_stream(offset % 4);
          main_reset_end(rst_n_minimum());
        end
        1: begin
          ring_reset_begin();
          ring_reset_end(4);
        end
        default: begin
          both_resets();
          begin_stream(offset % 4);
          release_both(rst_n_minimum(), 4);
        end
      endcase
      while (ring_queue.size() != 0 || ring_in_flight.size() != 0) begin
        @(negedge ring_clk);
      end
      weight_check_jobs(cycle + WEIGHT_SETTLE_CYCLES);
    endtask

    static task run_reset_weights();
      int position;
      int job;

      start_run(1'b1);
      fill_rate = 100;
      res_ready_percent = 85;
      begin_stream(0);
      position = new_area(0);
      job = add_job(position, 0, 0, 0);
      wait_job(job);

      // bit 1 of STATUS after one, two and three WEIGHT_CR writes on every
      // engine, each read in both phases of the ring cycle
      for (int engine = 0; engine < 4; engine++) begin
        for (int writes = 1; writes <= 3; writes++) begin
          for (int gap = 0; gap < 2; gap++) begin
            pending_trace(engine, writes, gap);
            wait_ring_cycles(12);
          end
        end
      end

      // WEIGHT_Y_CB alone sends nothing, and one taken while a WEIGHT_CR word
      // is in flight waits for the next WEIGHT_CR write
      write_all_weights(5, 3, 2);
      wait_cycles(WEIGHT_SETTLE_CYCLES);
      y_cb_without_send(1'b0, 7, 6, 0);
      wait_cycles(WEIGHT_SETTLE_CYCLES);
      fixed_weight_jobs(5, 3, 2);
      y_cb_without_send(1'b1, 4, 1, 9);
      wait_cycles(WEIGHT_SETTLE_CYCLES);
      fixed_weight_jobs(7, 6, 9);
      for (int engine = 0; engine < 4; engine++) begin
        ring_write(engine + 1, 1, 8);
      end
      wait_cycles(WEIGHT_SETTLE_CYCLES);
      fixed_weight_jobs(4, 1, 8);

      // rst_n alone at its minimum length, falling across the ring cycle, from
      // both phases of the request toggle: a settled rst_n leaves it even, and
      // one WEIGHT_CR write makes it odd
      main_reset_first_read(0, 0.5, "rst_n after the weight writes");
      for (int phase = 0; phase < 8; phase++) begin
        main_reset_first_read(phase % 4, 0.5 + phase, $sformatf("rst_n from an even request, %0d ns into the ring cycle", phase));
        for (int engine = 0; engine < 4; engine++) begin
          ring_write(engine + 1, 1, random_range(1, 255));
        end
        wait_cycles(WEIGHT_SETTLE_CYCLES);
        main_reset_first_read((phase + 1) % 4, 0.5 + phase, $sformatf("rst_n from an odd request, %0d ns into the ring cycle", phase));
      end
      begin_stream(0);
      position = new_area(0);
      job = add_job(position, 0, 0, 0);
      wait_job(job);

      // weights 6, 3, 1, then rst_n alone: the next jobs use 6, 3, 1
      write_all_weights(6, 3, 1);
      main_reset_begin();
      begin_stream(1);
      main_reset_end(rst_n_minimum());
      weight_check_jobs(0);

      // ring_rst_n alone: the registers read 4, 2, 2 and jobs after the new word use them
      ring_reset_begin();
      ring_reset_end(4);
      ring_read_check(0, 0, 16'hf3e3, "ID after ring_rst_n");
      for (int engine = 0; engine < 4; engine++) begin
        ring_read_check(engine + 1, 0, 16'h0204, $sformatf("E%0d WEIGHT_Y_CB after ring_rst_n", engine));
        ring_read_check(engine + 1, 1, 16'h0002, $sformatf("E%0d WEIGHT_CR after ring_rst_n", engine));
      end
      weight_check_jobs(cycle + WEIGHT_SETTLE_CYCLES);

      // both together at their minimum
      write_all_weights(9, 7, 3);
      both_resets();
      begin_stream(2);
      release_both(rst_n_minimum(), 4);
      weight_check_jobs(cycle + WEIGHT_SETTLE_CYCLES);

      // each reset across the cycles of a ring-to-clk weight transfer
      for (int offset = 0; offset < 64; offset = offset + 4) begin
        reset_in_weight_transfer(0, offset);
      end
      for (int offset = 0; offset < 80; offset = offset + 9) begin
        reset_in_weight_transfer(1, offset + random_range(0, 8));
      end
      for (int offset = 0; offset < 80; offset = offset + 9) begin
        reset_in_weight_transfer(2, offset + random_range(0, 8));
      end
      finish_run();
    endtask

    static task run_weights_mid_job();
      int position;
      int seen;
      int waited;
      int cr;

      start_run(1'b0);
      fill_rate = 100;
      res_ready_percent = 85;
      begin_stream(1);
      for (int area = 0; area < 4; area++) begin
        position = new_area(area % 2);
        add_area_jobs(position, 0, 3, 0);
      end
      wait (results_total >= 4);

      // a result leaves its engine with the partner job in its last half, so a
      // WEIGHT_CR write right after it lands inside that job
      for (int engine = 0; engine < 4; engine++) begin
        for (int attempt = 0; attempt < 8 && mid_job_writes[engine] == 0; attempt++) begin
          if (pending_jobs() < 24) begin
            position = new_area(attempt % 2);
            add_area_jobs(position, 0, 3, 0);
          end
          seen = engine_results[engine];
          waited = 0;
          while (engine_results[engine] == seen && waited < 4000) begin
            @(negedge clk);
            waited = waited + 1;
          end
          if (engine == 2 && attempt == 0) begin
            // a second word while the first is still crossing
            ring_write(engine + 1, 1, random_range(1, 255));
          end
          cr = (weight_cr[engine] + random_range(1, 254)) % 256;
          ring_write(engine + 1, 1, cr);
          wait_cycles(600);
        end
      end
      wait_idle();
      for (int engine = 0; engine < 4; engine++) begin
        $display("E%0d: %0d results with a weight change in their last %0d cycles", engine, mid_job_writes[engine],
                 MIN_JOB_CYCLES);
        if (mid_job_writes[engine] == 0) begin
          fail($sformatf("no weight write fell in mid-job on E%0d", engine));
        end
      end
      finish_run();
    endtask

    static task run_fill_tags();
      int position;
      int job;
      int x0;
      int y0;
      int outside [$];

      start_run(1'b0);
      fill_rate = 80;
      res_ready_percent = 80;
      job_gap_percent = 10;
      begin_stream(1);

      // the first beat after link-up is not row 0, the next one is of component 3
      inject_beat(tagged_junk(0, 0, 5, 1), WHEN_UP, BEAT_TAG_ERROR);
      inject_beat(tagged_junk(3, 0, 0, 1), WHEN_UP, BEAT_TAG_ERROR);
      outside = '{0, 1, 3, 37, 40, 63};
      for (int area = 0; area < 3; area++) begin
        position = new_area(area % 2);
        for (int brow = 0; brow < 4; brow++) begin
          for (int column = 0; column < 4; column++) begin
            x0 = 8 + 8 * column + random_range(-4, 4);
            y0 = 8 + 8 * brow + random_range(-4, 4);
            case (random_range(0, 5))
              0: x0 = outside[random_range(0, 5)];
              1: y0 = chance(50) ? 8 * brow + 3 - random_range(0, 3) : 8 * brow + 13 + random_range(0, 30);
              2: begin
                x0 = outside[random_range(0, 5)];
                y0 = 63;
              end
              default: begin
              end
            endcase
            job = add_job_at(position, brow, x0, y0 & 63, 0);
            job_noise[job] = chance(50);
            job_bit63_beat[job] = chance(25) ? random_range(1, 32) : 0;
          end
        end
      end
      for (int i = 0; i < 30 && pending_jobs() > 6; i++) begin
        wait_cycles(random_range(60, 200));
        inject_bad_beat(i % 5);
      end
      finish_run();
    endtask
  endclass

  // start

  initial begin
    window_size = 48;
    block_size = 8;
    components = 3;
    candidates = 16;
    positions = 49;
    errors = 0;
    cycle = 0;
    ring_cycle = 0;
    judging = 1'b0;
    ring_judging = 1'b0;
    scramble = 1'b0;
    max_cycles = 400000;
    verbose = $test$plusargs("verbose");
    area_count = 0;
    stream_id = 0;
    stream_gen0 = 0;
    stream_latest_key = NONE;
    job_count = 0;
    send_kind = ITEM_NONE;
    send_index = NONE;
    send_beat = 0;
    job_valid_drive = 1'b0;
    job_gap_percent = 0;
    job_beats_taken = 0;
    await_first_job_beat = 1'b0;
    first_beat_presented = 1'b0;
    fill_credits = 0;
    fill_rows_started = 0;
    fill_rows_sent = 0;
    fill_row_beat = 6;
    fill_rate = 100;
    fill_hold_until = 0;
    late_row = NONE;
    late_slot = 0;
    late_cycles = 0;
    late_sent_cycle = NONE;
    late_sent_count = 0;
    late_waiting = 1'b0;
    fill_link_up_cycle = 0;
    fill_link_seen = 1'b0;
    fill_valid_drive = 1'b0;
    fill_beat_kind = BEAT_NONE;
    fill_beats_sent = 0;
    fill_grant_short = 1'b0;
    tag_error_beats = 0;
    down_beats = 0;
    res_ready_percent = 100;
    res_ready_drive = 1'b0;
    result_waiting = 1'b0;
    result_waiting_data = '0;
    results_total = 0;
    port_results = 0;
    clamped_results = 0;
    last_progress_cycle = 0;
    main_low_edges = 0;
    main_high_edges = FAR;
    main_pulse_edges = FAR;
    main_cuts = 0;
    main_releases = 0;
    main_fall_time = 0.0;
    main_bypass = 0;
    main_test_mode = 1'b0;
    ring_low_edges = 0;
    ring_high_edges = FAR;
    ring_cuts = 0;
    ring_releases = 0;
    ring_fall_time = 0.0;
    last_ring_edge_time = 0.0;
    ring_zero_mode = 1'b1;
    ring_idle_random = 1'b0;
    ring_command_total = 0;
    ring_data_next = NONE;
    ring_pulse_edges = 0;
    for (int engine = 0; engine < 4; engine++) begin
      sender_idle(engine);
      sender_judge_from[engine] = FAR;
      sender_drop_time[engine] = -1000.0;
    end
    sender_resync = 1'b0;
    sender_doubt = 1'b0;
    clk_side_reset = 1'b0;
    clk_clear_time = 0.0;
    clk_clear_edges = 3;
    clk_run_time = 0.0;
    clk_run_edges = 2;
    clk_edge_time = 0.0;
    clk_period_seen = 0.0;
    for (int engine = 0; engine < 4; engine++) begin
      engine_results[engine] = 0;
      mid_job_writes[engine] = 0;
      weight_y_cb[engine] = 16'h0204;
      weight_cr[engine] = 2;
      epoch_count[engine] = 0;
      push_epoch(engine, EPOCH_RING_RESET, 0, 0, 4, 2, 2);
      stream_floor[0][engine] = 0;
    end
    for (int i = 0; i < 65536; i++) begin
      tag_owner[i] = NONE;
    end
    for (int i = 0; i < MAX_RING_COMMANDS; i++) begin
      ring_command_data_cycle[i] = NONE;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "throughput";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8888;
    end
    for (int stream = 0; stream < 3; stream++) begin
      random_state[stream] = 32'h9e37_79b9 ^ ((seed * 3 + stream) * 32'h0101_0101 + 7);
      if (random_state[stream] == 0) begin
        random_state[stream] = 1;
      end
    end
    tag_base = random_range(0, 65535);
    ring_phase_ns = 0.5 + 0.01 * random_range(0, 700);

    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fill_valid = 1'b0;
    fill_data = '0;
    job_valid = 1'b0;
    job_data = '0;
    res_ready = 1'b0;
    ring_in = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    clk = 1'b0;
    ring_clk = 1'b0;
    $display("run %s seed %0d, clk period %.4f ns, ring_clk 8 ns from %.2f ns", test_name, seed, period_ns,
             ring_phase_ns);

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(ring_phase_ns);
        forever #4.0 ring_clk = ~ring_clk;
      end
      begin
        case (test_name)
          "throughput", "workload": scenarios::run_throughput();
          "release_trickle": scenarios::run_release_trickle();
          "release_pause": scenarios::run_release_pause();
          "release_odd_area": scenarios::run_release_odd_area();
          "release_last_area": scenarios::run_release_last_area();
          "release_order": scenarios::run_release_order();
          "held_job": scenarios::run_held_job();
          "reset_mid_fill": scenarios::run_reset_mid_fill();
          "reset_mid_traffic": scenarios::run_reset_mid_traffic();
          "reset_restart": scenarios::run_reset_restart();
          "reset_job": scenarios::run_reset_job();
          "reset_weights": scenarios::run_reset_weights();
          "weights_mid_job": scenarios::run_weights_mid_job();
          "fill_tags": scenarios::run_fill_tags();
          default: begin
            fail($sformatf("unknown test %s", test_name));
            finish_run_now();
          end
        endcase
      end
    join
  end

endmodule
