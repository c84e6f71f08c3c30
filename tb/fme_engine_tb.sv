`timescale 1ns/1ps

module fme_engine_tb;

  import fme_ref_pkg::*;

  localparam int MAX_JOBS = 1024;
  localparam int MAX_REPORTS = 40;
  localparam int RING_SLOTS = 64;
  localparam logic [23:0] RESET_WEIGHTS = 24'h020204;
  localparam int BURST_BEATS = 200;
  // a word leaves the ring node on the ring edge before clk edge c1 and loads
  // into the shadow on c3, after the two synchronizer flops; a job whose last
  // fill beat is driven on edge f copies the shadow on f + 5
  localparam int WEIGHT_SWITCH_OFFSET = -2;

  // a weight word is taken to reach the shadow within this time of its
  // write or reset; the handshake needs about four ring cycles
  localparam real WEIGHT_SETTLE_NS = 128.0;

  // a result reaches res_valid two edges after the engine ends the job's
  // quarter round, and a pulse across one edge holds the logic in reset on
  // its edge 4 alone
  localparam int RESULT_AFTER_ROUND = 2;
  localparam int PULSE_LOGIC_EDGE = 4;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // job states
  localparam int JOB_NEW = 0;
  localparam int JOB_QUEUED = 1;
  localparam int JOB_SENDING = 2;
  localparam int JOB_HELD = 3;
  localparam int JOB_DONE = 4;
  localparam int JOB_DROPPED = 5;

  // source styles
  localparam int SOURCE_EXACT = 0;
  localparam int SOURCE_NEAR = 1;
  localparam int SOURCE_NOISY = 2;
  localparam int SOURCE_RANDOM = 3;
  localparam int SOURCE_FLAT = 4;

  // ring word kinds
  localparam int WORD_IDLE = 0;
  localparam int WORD_HEADER = 1;
  localparam int WORD_DATA = 2;

  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic fill_valid;
  logic [255:0] fill_data;
  logic job_valid;
  logic [63:0] job_data;
  logic job_ready;
  logic res_valid;
  logic [63:0] res_data;
  logic res_ready;
  logic [15:0] ring_in;
  logic [15:0] ring_out;

  fme_engine dut (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .rst_n      (rst_n),
    .ring_rst_n (ring_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .fill_valid (fill_valid),
    .fill_data  (fill_data),
    .job_valid  (job_valid),
    .job_data   (job_data),
    .job_ready  (job_ready),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_ready  (res_ready),
    .ring_in    (ring_in),
    .ring_out   (ring_out)
  );

  // loop bounds are variables so that the simulator keeps these loops
  // rolled; unrolled, the window loops make the bench too large to compile
  int window_size;
  int block_size;
  int bank_width;
  int beats_per_row;

  // run settings
  longint cycle;
  real clk_edge_time;
  longint ring_cycle;
  string test_name;
  int seed;
  real period_ns;
  int rst_n_minimum;
  longint unsigned rng_state;
  int unsigned area_salt;
  int error_count;
  bit finishing;

  // statistics
  int results_checked;
  int strict_checks;
  int loose_checks;
  int file_checks;
  int jobs_made;

  // random numbers, own generator so that every simulator draws the same
  function automatic int unsigned random_word();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[47:16];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  function automatic real random_fraction();
    return real'(random_word() % 1000) / 1000.0;
  endfunction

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

  // reporting
  function automatic void fail(input string message);
    error_count++;
    if (error_count <= MAX_REPORTS) begin
      $display("ERROR %s clk %0d ring %0d t=%0.3f ns: %s", test_name, cycle, ring_cycle, $realtime, message);
    end
  endfunction

  function automatic string result_text(input logic [63:0] beat);
    return $sformatf("%h (tag %h clamped %0d best %0d dx %0d dy %0d gen %0d brow %0d cost %0d engine %0d bit30 %0d)",
                     beat, beat[63:48], beat[45], beat[44:41], $signed(beat[40:38]), $signed(beat[37:35]),
                     beat[34:33], beat[32:31], beat[29:0], beat[47:46], beat[30]);
  endfunction

  // window as written by the fill beats, by component, ring entry and column
  logic [9:0] window_memory [0:2][0:63][0:47];

  function automatic void window_planes(input int gen, ref plane_t plane_y, ref plane_t plane_cb,
                                        ref plane_t plane_cr);
    int entry;
    for (int row = 0; row < window_size; row++) begin
      entry = (48 * gen + row) % 64;
      for (int col = 0; col < window_size; col++) begin
        plane_y[row][col] = window_memory[0][entry][col];
        plane_cb[row][col] = window_memory[1][entry][col];
        plane_cr[row][col] = window_memory[2][entry][col];
      end
    end
  endfunction

  function automatic void record_fill(input logic [255:0] beat);
    int comp;
    int entry;
    int bank;
    comp = int'(beat[241:240]);
    bank = int'(beat[242]);
    entry = (48 * int'(beat[250:249]) + int'(beat[248:243])) % 64;
    if (comp < 3) begin
      for (int i = 0; i < bank_width; i++) begin
        window_memory[comp][entry][24 * bank + i] = beat[10 * i +: 10];
      end
    end
  endfunction

  // synthetic area content, a different style for each area
  function automatic int unsigned mix(input int unsigned a, input int unsigned b, input int unsigned c,
                                      input int unsigned d);
    int unsigned h;
    h = (a * 32'h9E3779B1) ^ (b * 32'h85EBCA77) ^ (c * 32'hC2B2AE3D) ^ (d * 32'h27D4EB2F) ^ area_salt;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    h = h * 32'h297A2D39;
    h = h ^ (h >> 15);
    return h;
  endfunction

  function automatic int triangle(input int x);
    int t;
    t = x % 512;
    return (t < 256) ? 4 * t : 4 * (511 - t);
  endfunction

  function automatic sample_t area_sample(input int area, input int comp, input int row, input int col);
    int unsigned h;
    int value;
    h = mix(area, comp, row, col);
    case (mix(area, 7, 7, 7) % 4)
      0: value = int'(h % 1024);
      1: value = 200 + 9 * col + 5 * row + 60 * comp + int'(h % 41);
      2: value = (((col / 3) + (row / 2)) % 2 == 1) ? 1023 - int'(h % 16) : int'(h % 16);
      default: value = triangle(11 * col + 7 * row + 100 * comp + int'(area)) + int'(h % 9);
    endcase
    if (value > 1023) begin
      value = 1023;
    end
    return sample_t'(value);
  endfunction

  function automatic void area_planes(input int area, ref plane_t plane_y, ref plane_t plane_cb,
                                      ref plane_t plane_cr);
    for (int row = 0; row < window_size; row++) begin
      for (int col = 0; col < window_size; col++) begin
        plane_y[row][col] = area_sample(area, 0, row, col);
        plane_cb[row][col] = area_sample(area, 1, row, col);
        plane_cr[row][col] = area_sample(area, 2, row, col);
      end
    end
  endfunction

  function automatic logic [255:0] area_fill_beat(input int area, input int comp, input int bank, input int row);
    logic [255:0] beat;
    beat = '0;
    for (int i = 0; i < bank_width; i++) begin
      beat[10 * i +: 10] = area_sample(area, comp, row, 24 * bank + i);
    end
    beat[241:240] = comp[1:0];
    beat[242] = bank[0];
    beat[248:243] = row[5:0];
    beat[250:249] = area[1:0];
    return beat;
  endfunction

  // jobs
  logic [63:0] job_beat [0:MAX_JOBS-1][0:32];
  int job_area [0:MAX_JOBS-1];
  int job_brow [0:MAX_JOBS-1];
  int job_state [0:MAX_JOBS-1];
  longint job_start_edge [0:MAX_JOBS-1];
  longint job_last_edge [0:MAX_JOBS-1];
  longint job_result_edge [0:MAX_JOBS-1];
  real job_header_time [0:MAX_JOBS-1];
  real job_result_time [0:MAX_JOBS-1];
  bit job_fixed [0:MAX_JOBS-1];
  logic [23:0] job_weights [0:MAX_JOBS-1];
  bit job_has_file_result [0:MAX_JOBS-1];
  logic [63:0] job_file_result [0:MAX_JOBS-1];
  int next_job;
  int dispatch_queue [$];
  int result_order [$];

  function automatic int new_job_id();
    int id;
    id = next_job;
    if (id >= MAX_JOBS) begin
      fail("bench: job table full");
      id = MAX_JOBS - 1;
    end else begin
      next_job++;
    end
    jobs_made++;
    job_state[id] = JOB_NEW;
    job_fixed[id] = 1'b0;
    job_has_file_result[id] = 1'b0;
    job_start_edge[id] = -1;
    job_last_edge[id] = -1;
    job_result_edge[id] = -1;
    return id;
  endfunction

  function automatic int job_tag(input int id);
    return (int'(random_word() % 64) << 10) | id;
  endfunction

  function automatic int build_job(input int area, input int brow, input int x0, input int y0, input int style);
    plane_t plane_y;
    plane_t plane_cb;
    plane_t plane_cr;
    block_t pred [0:2];
    block_t source [0:2];
    int id;
    int x0_clamped;
    int y0_clamped;
    bit clamped;
    int px;
    int py;
    int noise;
    int value;

    id = new_job_id();
    job_area[id] = area;
    job_brow[id] = brow;
    area_planes(area, plane_y, plane_cb, plane_cr);
    clamp_position(x0, y0, brow, x0_clamped, y0_clamped, clamped);
    px = 4 * x0_clamped + random_range(-3, 3);
    py = 4 * y0_clamped + random_range(-3, 3);
    predict_block(plane_y, 1'b0, px >>> 2, py >>> 2, px & 3, py & 3, pred[0]);
    predict_block(plane_cb, 1'b1, px >>> 2, py >>> 2, px & 3, py & 3, pred[1]);
    predict_block(plane_cr, 1'b1, px >>> 2, py >>> 2, px & 3, py & 3, pred[2]);

    noise = (style == SOURCE_NEAR) ? 6 : 150;
    for (int comp = 0; comp < 3; comp++) begin
      for (int r = 0; r < block_size; r++) begin
        for (int c = 0; c < block_size; c++) begin
          case (style)
            SOURCE_EXACT: value = int'(pred[comp][r][c]);
            SOURCE_RANDOM: value = int'(random_word() % 1024);
            SOURCE_FLAT: value = 512;
            default: value = int'(pred[comp][r][c]) + random_range(-noise, noise);
          endcase
          value = (value < 0) ? 0 : (value > 1023) ? 1023 : value;
          source[comp][r][c] = sample_t'(value);
        end
      end
    end

    job_beat[id][0] = pack_header(job_tag(id), area & 3, brow, x0, y0);
    for (int b = 1; b <= 4 * block_size; b++) begin
      job_beat[id][b] = pack_source_beat(source[0], source[1], source[2], b);
    end
    return id;
  endfunction

  // the same job under a new tag
  function automatic int copy_job(input int id);
    int copy;
    copy = new_job_id();
    job_area[copy] = job_area[id];
    job_brow[copy] = job_brow[id];
    job_fixed[copy] = job_fixed[id];
    job_weights[copy] = job_weights[id];
    for (int b = 0; b <= 4 * block_size; b++) begin
      job_beat[copy][b] = job_beat[id][b];
    end
    job_beat[copy][0][62:47] = 16'(job_tag(copy));
    return copy;
  endfunction

  // jobs are built by one process, so that the builder is compiled once
  // rather than inlined at every caller
  bit build_request = 1'b0;
  int build_args [0:4];
  int build_reply;

  always begin
    wait (build_request);
    build_reply = build_job(build_args[0], build_args[1], build_args[2], build_args[3], build_args[4]);
    build_request = 1'b0;
  end

  task automatic make_job(input int area, input int brow, input int x0, input int y0, input int style,
                          output int id);
    build_args = '{area, brow, x0, y0, style};
    build_request = 1'b1;
    wait (!build_request);
    id = build_reply;
  endtask

  task automatic random_job(input int area, input int brow, input int clamp_percent, output int id);
    int x0;
    int y0;
    if (chance(clamp_percent)) begin
      x0 = chance(50) ? random_range(0, 63) : random_range(4, 36);
      y0 = random_range(0, 63);
    end else begin
      x0 = random_range(4, 36);
      y0 = random_range(8 * brow + 4, 8 * brow + 12);
    end
    make_job(area, brow, x0, y0, random_range(SOURCE_EXACT, SOURCE_FLAT), id);
  endtask

  function automatic void job_source(input int id, ref block_t source_y, ref block_t source_cb,
                                     ref block_t source_cr);
    logic [63:0] beat;
    logic [9:0] value;
    for (int k = 0; k < 3 * block_size * block_size; k++) begin
      beat = job_beat[id][1 + k / 6];
      value = beat[10 * (k % 6) +: 10];
      case (k / 64)
        0: source_y[(k % 64) / 8][k % 8] = value;
        1: source_cb[(k % 64) / 8][k % 8] = value;
        default: source_cr[(k % 64) / 8][k % 8] = value;
      endcase
    end
  endfunction

  function automatic void queue_job(input int id);
    job_state[id] = JOB_QUEUED;
    dispatch_queue.push_back(id);
  endfunction

  function automatic void fix_weights(input int id, input logic [23:0] weights);
    job_fixed[id] = 1'b1;
    job_weights[id] = weights;
  endfunction

  // the node's weight registers as written over the ring
  logic [7:0] ring_y;
  logic [7:0] ring_cb;
  logic [7:0] ring_cr;

  // weight words that may reach the clk shadow: each may land from its time
  // on, and has landed WEIGHT_SETTLE_NS later unless a newer one follows
  real weight_event_time [$];
  logic [23:0] weight_event_value [$];

  function automatic void weight_event(input logic [23:0] value);
    weight_event_time.push_back($realtime);
    weight_event_value.push_back(value);
  endfunction

  function automatic void allowed_weights(input int id, output logic [23:0] options [$]);
    int first;
    bit seen;
    options = {};
    first = 0;
    for (int i = 0; i < weight_event_time.size(); i++) begin
      if (weight_event_time[i] + WEIGHT_SETTLE_NS <= job_header_time[id]) begin
        first = i;
      end
    end
    for (int i = first; i < weight_event_time.size(); i++) begin
      if (weight_event_time[i] <= job_result_time[id]) begin
        seen = 1'b0;
        foreach (options[k]) begin
          if (options[k] == weight_event_value[i]) begin
            seen = 1'b1;
          end
        end
        if (!seen) begin
          options.push_back(weight_event_value[i]);
        end
      end
    end
  endfunction

  function automatic logic [63:0] model_result(input int id, input logic [23:0] weights);
    plane_t plane_y;
    plane_t plane_cb;
    plane_t plane_cr;
    block_t source_y;
    block_t source_cb;
    block_t source_cr;
    window_planes(int'(job_beat[id][0][46:45]), plane_y, plane_cb, plane_cr);
    job_source(id, source_y, source_cb, source_cr);
    return job_result(plane_y, plane_cb, plane_cr, source_y, source_cb, source_cr, job_beat[id][0],
                      int'(weights[7:0]), int'(weights[15:8]), int'(weights[23:16]));
  endfunction

  function automatic void check_result(input int id, input logic [63:0] seen);
    logic [23:0] options [$];
    logic [63:0] expected;
    logic [63:0] first_expected;
    bit matched;

    results_checked++;
    if (job_has_file_result[id]) begin
      file_checks++;
      expected = model_result(id, job_weights[id]);
      if (expected !== job_file_result[id]) begin
        fail($sformatf("job %0d: reference package %s differs from the case file %s", id,
                       result_text(expected), result_text(job_file_result[id])));
      end
      if (seen !== job_file_result[id]) begin
        fail($sformatf("job %0d result %s, expected %s", id, result_text(seen), result_text(job_file_result[id])));
      end
      return;
    end

    if (job_fixed[id]) begin
      options = {job_weights[id]};
    end else begin
      allowed_weights(id, options);
    end
    if (options.size() == 0) begin
      fail($sformatf("job %0d ran with no weight word sent since the last reset", id));
      return;
    end
    if (options.size() == 1) begin
      strict_checks++;
    end else begin
      loose_checks++;
    end

    matched = 1'b0;
    foreach (options[k]) begin
      expected = model_result(id, options[k]);
      if (k == 0) begin
        first_expected = expected;
      end
      if (expected === seen) begin
        matched = 1'b1;
      end
    end
    if (!matched) begin
      fail($sformatf("job %0d result %s, expected %s with weights %h (%0d sets allowed)", id, result_text(seen),
                     result_text(first_expected), options[0], options.size()));
    end
  endfunction

  // clk domain: reset tracking, the spine's side of the links and the checks
  bit main_rst_prev;
  int main_low_edges;
  int main_high_edges;
  int main_pulse_edges;
  bit judging;
  bit ports_closed;
  bit spine_running;
  bit link_up;

  int sending_id;
  int beat_index;
  longint last_start_edge;
  int job_gap_percent;

  bit skid_full;
  longint skid_fill_edge;
  int drain_percent;
  bit reset_ready_level;
  bit ready_seen [0:2];
  longint last_result_edge;
  int results_since_reset;

  logic [255:0] fill_queue [$];

  // reference cache and row release, by absolute row sequence 48 area + row
  bit cache_enabled;
  longint next_seq;
  longint oldest_seq;
  longint stream_end_seq;
  longint cache_limit_seq;
  int cache_row_gap;
  longint cache_next_edge;
  bit same_bank_order;
  int last_beat_slot;
  int max_dispatched_key;

  function automatic int outstanding_in_engine();
    int count;
    count = 0;
    for (int id = 0; id < next_job; id++) begin
      if ((job_state[id] == JOB_SENDING || job_state[id] == JOB_HELD) && job_start_edge[id] + 1 <= cycle - 2) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic bit engine_taking_job();
    for (int id = 0; id < next_job; id++) begin
      if (job_state[id] == JOB_SENDING && cycle >= job_start_edge[id] + 3) begin
        return 1'b1;
      end
      if (job_state[id] == JOB_HELD && cycle >= job_start_edge[id] + 3 && cycle <= job_last_edge[id] + 3) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void track_main_reset();
    int close_edge;
    int open_edge;
    int clear_edge;
    if (rst_n !== 1'b1) begin
      main_low_edges = main_rst_prev ? 1 : main_low_edges + 1;
      main_high_edges = 0;
    end else begin
      if (!main_rst_prev) begin
        main_pulse_edges = main_low_edges;
        main_high_edges = 1;
      end else begin
        main_high_edges++;
      end
    end
    main_rst_prev = (rst_n === 1'b1);

    if (!main_rst_prev && main_low_edges == 4) begin
      judging = 1'b1;
    end

    // the clk side of the weight handshake clears on the edge on which the
    // logic enters reset and takes a request again on the first edge on which
    // it runs; a pulse under the minimum leaves the sender model in doubt
    clear_edge = test_mode ? 2 : 4;
    if (!main_rst_prev && main_low_edges == clear_edge) begin
      clk_side_reset = 1'b1;
      sender_drop_time = -1000.0;
      clk_clear_time = $realtime;
      clk_clear_edges = 0;
    end
    if (main_rst_prev && main_high_edges == 1 && main_pulse_edges < rst_n_minimum) begin
      sender_doubt = 1'b1;
    end
    if (main_rst_prev && main_high_edges == clear_edge && main_pulse_edges >= clear_edge) begin
      clk_side_reset = 1'b0;
      clk_run_time = $realtime;
      clk_run_edges = 0;
    end

    // test mode bypasses the synchronizer, so the ports close and open two edges earlier
    close_edge = test_mode ? 2 : 4;
    open_edge = test_mode ? 3 : 5;
    ports_closed = judging && ((!main_rst_prev && main_low_edges >= close_edge)
                               || (main_rst_prev && main_pulse_edges >= 3 && main_high_edges <= open_edge));
    spine_running = judging && main_rst_prev && main_high_edges >= open_edge;

    // the spine's own reset closes its ports on edge 3, like the engine's
    link_up = spine_running || (judging && !main_rst_prev && main_low_edges < 3);
  endfunction

  function automatic void spine_reset_actions();
    // the spine's port flops clear on edge 3, its logic and the engine's on edge 4
    if (!main_rst_prev && main_low_edges == 3) begin
      reset_ready_level = chance(50);
      job_valid <= 1'b0;
      fill_valid <= 1'b0;
      fill_queue = {};
      cache_enabled = 1'b0;
      if (sending_id >= 0) begin
        job_state[sending_id] = JOB_DROPPED;
        sending_id = -1;
      end
      foreach (dispatch_queue[k]) begin
        job_state[dispatch_queue[k]] = JOB_DROPPED;
      end
      dispatch_queue = {};
      for (int id = 0; id < next_job; id++) begin
        if (job_state[id] == JOB_HELD) begin
          job_state[id] = JOB_DROPPED;
        end
      end
    end
    if (!main_rst_prev && main_low_edges == 4) begin
      weight_event_time = {};
      weight_event_value = {};
      skid_full = 1'b0;
      results_since_reset = 0;
      last_result_edge = -100;
    end
    if (main_rst_prev && main_high_edges == 4 && main_pulse_edges >= 4) begin
      weight_event({ring_cr, ring_cb, ring_y});
    end
  endfunction

  function automatic void check_ports();
    if (!judging) begin
      return;
    end
    if (ports_closed) begin
      if (job_ready !== 1'b0) begin
        fail($sformatf("job_ready %b while the port reset is active", job_ready));
      end
      if (res_valid !== 1'b0) begin
        fail($sformatf("res_valid %b while the port reset is active", res_valid));
      end
      return;
    end
    if ($isunknown(job_ready) || $isunknown(res_valid)) begin
      fail($sformatf("unknown job_ready %b or res_valid %b", job_ready, res_valid));
      return;
    end
    if (res_valid && $isunknown(res_data)) begin
      fail($sformatf("unknown res_data %h", res_data));
    end
  endfunction

  function automatic void take_result();
    int id;
    if (!judging || ports_closed || res_valid !== 1'b1) begin
      return;
    end
    if (skid_full) begin
      fail("res_valid while the skid register is full (res_ready low)");
    end
    if (!ready_seen[1]) begin
      fail("res_valid although res_ready was low two cycles before");
    end
    if (cycle - last_result_edge < 4) begin
      fail($sformatf("res_valid %0d cycles after the previous result", cycle - last_result_edge));
    end
    last_result_edge = cycle;
    skid_full = 1'b1;
    skid_fill_edge = cycle;
    results_since_reset++;

    id = -1;
    for (int k = 0; k < next_job; k++) begin
      if (job_state[k] == JOB_HELD && job_beat[k][0][62:47] == res_data[63:48]) begin
        id = k;
      end
    end
    if (id < 0) begin
      fail($sformatf("result with no job of its tag: %s", result_text(res_data)));
      return;
    end
    job_state[id] = JOB_DONE;
    job_result_edge[id] = cycle;
    job_result_time[id] = $realtime;
    result_order.push_back(id);
    check_result(id, res_data);
  endfunction

  // job_ready is high exactly while a slot is free and no job is being
  // received, as seen through the two port registers
  function automatic bit engine_settled_with_free_slot();
    int held;
    if (!spine_running || main_high_edges < (test_mode ? 4 : 6) || cycle <= last_result_edge) begin
      return 1'b0;
    end
    held = 0;
    for (int id = 0; id < next_job; id++) begin
      if (job_state[id] == JOB_SENDING) begin
        return 1'b0;
      end
      if (job_state[id] == JOB_HELD) begin
        held++;
        if (cycle < job_last_edge[id] + 4) begin
          return 1'b0;
        end
      end
    end
    return held < 2;
  endfunction

  function automatic void check_job_ready();
    if (!judging || ports_closed) begin
      return;
    end
    if (job_ready === 1'b1) begin
      if (outstanding_in_engine() >= 2) begin
        fail("job_ready high while the engine holds two jobs");
      end
      if (engine_taking_job()) begin
        fail("job_ready high while a job is being received");
      end
    end else if (engine_settled_with_free_slot()) begin
      fail("job_ready low while the engine has a free slot");
    end
  endfunction

  function automatic void drive_results();
    if (!link_up) begin
      skid_full = 1'b0;
      res_ready <= reset_ready_level;
    end else begin
      if (skid_full && cycle > skid_fill_edge && chance(drain_percent)) begin
        skid_full = 1'b0;
      end
      res_ready <= !skid_full;
    end
    ready_seen[2] = ready_seen[1];
    ready_seen[1] = ready_seen[0];
    ready_seen[0] = (res_ready === 1'b1);
  endfunction

  function automatic void drive_jobs();
    int id;
    if (!link_up) begin
      return;
    end
    if (sending_id >= 0) begin
      id = sending_id;
      if (chance(job_gap_percent)) begin
        job_valid <= 1'b0;
      end else begin
        job_valid <= 1'b1;
        job_data <= job_beat[id][beat_index];
        beat_index++;
        if (beat_index == 33) begin
          job_state[id] = JOB_HELD;
          job_last_edge[id] = cycle;
          sending_id = -1;
        end
      end
    end else if (dispatch_queue.size() > 0 && job_ready === 1'b1
                 && cycle - last_start_edge >= 4) begin
      id = dispatch_queue.pop_front();
      job_state[id] = JOB_SENDING;
      job_start_edge[id] = cycle;
      job_header_time[id] = $realtime + period_ns;
      last_start_edge = cycle;
      if (job_area[id] >= 0 && job_area[id] * 4 + job_brow[id] > max_dispatched_key) begin
        max_dispatched_key = job_area[id] * 4 + job_brow[id];
      end
      job_valid <= 1'b1;
      job_data <= job_beat[id][0];
      sending_id = id;
      beat_index = 1;
    end else begin
      job_valid <= 1'b0;
    end
  endfunction

  // the oldest unreleased row goes once the stream has passed every block
  // row that reads it and none of their dispatched jobs is still running
  function automatic void release_rows();
    int area;
    int row;
    int first_brow;
    int last_brow;
    bit busy;
    if (!spine_running || oldest_seq >= next_seq) begin
      return;
    end
    area = int'(oldest_seq / 48);
    row = int'(oldest_seq % 48);
    first_brow = (row < 24) ? 0 : (row - 24) / 8 + 1;
    last_brow = (row / 8 > 3) ? 3 : row / 8;
    if (max_dispatched_key <= area * 4 + last_brow) begin
      return;
    end
    busy = 1'b0;
    for (int id = 0; id < next_job; id++) begin
      if ((job_state[id] == JOB_SENDING || job_state[id] == JOB_HELD) && job_area[id] == area
          && job_brow[id] >= first_brow && job_brow[id] <= last_brow) begin
        busy = 1'b1;
      end
    end
    if (!busy) begin
      oldest_seq++;
    end
  endfunction

  function automatic void run_cache();
    int area;
    int row;
    int slots [0:5];
    int pick;
    int swap;
    if (!spine_running || !cache_enabled || fill_queue.size() >= 6) begin
      return;
    end
    if (next_seq >= stream_end_seq || next_seq >= oldest_seq + 64 || next_seq >= cache_limit_seq
        || cycle < cache_next_edge) begin
      return;
    end
    area = int'(next_seq / 48);
    row = int'(next_seq % 48);

    // six beats of the row in any order
    for (int i = 0; i < 6; i++) begin
      slots[i] = i;
    end
    for (int i = 5; i > 0; i--) begin
      pick = random_range(0, i);
      swap = slots[i];
      slots[i] = slots[pick];
      slots[pick] = swap;
    end
    if (same_bank_order) begin
      for (int i = 0; i < 6; i++) begin
        if (slots[i] == last_beat_slot) begin
          slots[i] = slots[0];
          slots[0] = last_beat_slot;
        end
      end
    end
    for (int i = 0; i < beats_per_row; i++) begin
      fill_queue.push_back(area_fill_beat(area, slots[i] / 2, slots[i] % 2, row));
    end
    last_beat_slot = slots[5];
    next_seq++;
    cache_next_edge = cycle + cache_row_gap;
  endfunction

  function automatic void drive_fill();
    logic [255:0] beat;
    if (!link_up) begin
      return;
    end
    if (fill_queue.size() > 0) begin
      beat = fill_queue.pop_front();
      fill_valid <= 1'b1;
      fill_data <= beat;
      record_fill(beat);
    end else begin
      fill_valid <= 1'b0;
    end
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;
    clk_period_seen = $realtime - clk_edge_time;
    clk_edge_time = $realtime;
    if (!finishing) begin
      track_main_reset();
      check_ports();
      take_result();
      check_job_ready();
      spine_reset_actions();
      drive_results();
      drive_jobs();
      release_rows();
      run_cache();
      drive_fill();
    end
  end

  // ring domain: the ring master and the checks of the node
  bit ring_rst_prev;
  int ring_low_edges;
  int ring_high_edges;
  int ring_pulse_edges;
  bit ring_judging;
  real last_ring_edge_time;

  logic [15:0] ring_tx_word [$];
  int ring_tx_kind [$];
  int ring_tx_slot [$];
  logic [15:0] ring_driven_word;
  int ring_driven_kind;
  int ring_driven_slot;
  logic [15:0] ring_last_header;
  bit ring_expect_valid;
  logic [15:0] ring_expect_word;
  bit ring_expect_any;
  int ring_expect_slot;
  logic [15:0] ring_reply [0:RING_SLOTS-1];
  bit ring_reply_done [0:RING_SLOTS-1];
  bit ring_reply_lost [0:RING_SLOTS-1];
  int ring_next_slot;
  longint cr_capture_cycle;
  real cr_capture_time;
  longint ring_reply_edge [0:RING_SLOTS-1];
  longint ring_release_edge;
  logic [15:0] ring_expect_mask;

  // the weight sender as the specification describes it, for bit 1 of
  // STATUS. Edges are ring_cycle numbers, and a read whose data word the node
  // takes on edge e returns the state after edge e - 1. A send in flight
  // shows up to and including edge sender_land, and the node sees the shadow
  // empty on edges sender_empty_first to sender_empty_last.
  bit sender_due;
  bit sender_flight;
  longint sender_land;
  longint sender_empty_first;
  longint sender_empty_last;
  longint sender_open_edge;
  longint sender_judge_from;
  bit sender_resync;
  bit sender_doubt;
  bit sender_cr_written;
  real sender_drop_time;

  // the clk side of the handshake, as the clk process tracks its reset
  bit clk_side_reset;
  real clk_clear_time;
  int clk_clear_edges;
  real clk_run_time;
  int clk_run_edges;
  real clk_period_seen;

  function automatic void sender_idle();
    sender_due = 1'b0;
    sender_flight = 1'b0;
    sender_land = 0;
    sender_empty_first = NEVER;
    sender_empty_last = NEVER;
    sender_open_edge = -1;
  endfunction

  // every send has been acknowledged, so the model starts again from rest
  function automatic void sender_settle();
    sender_idle();
    sender_resync = 1'b0;
    sender_judge_from = ring_cycle + 1;
  endfunction

  // 1 or 0 as a read taken on this edge must return it, 2 where either may come
  function automatic int sender_expect();
    if (ring_cycle == sender_open_edge) begin
      return 2;
    end
    if (ring_cycle < sender_judge_from) begin
      return 2;
    end
    return int'(sender_due || (sender_flight && ring_cycle <= sender_land));
  endfunction

  function automatic void sender_step(input bit ring_reset);
    longint now_edge;
    bit can_take;
    bit empty_before;
    bit landed_before;
    bit start;
    bit cleared_2;
    bit cleared_3;
    bit ran_2;
    now_edge = ring_cycle;

    // a pulse under the minimum leaves the model in doubt until both domains
    // run and the resends are over
    if (sender_doubt) begin
      sender_doubt = 1'b0;
      sender_judge_from = NEVER;
      sender_resync = 1'b1;
    end
    if (sender_resync && !clk_side_reset && rst_n === 1'b1 && !ring_reset) begin
      sender_judge_from = now_edge + 12;
      sender_resync = 1'b0;
    end
    if (sender_cr_written && sender_judge_from != NEVER && sender_judge_from > now_edge
        && sender_judge_from < now_edge + 8) begin
      sender_judge_from = now_edge + 8;
    end

    // ring edges since the clk side cleared its shadow, and since it ran again
    cleared_2 = 1'b0;
    cleared_3 = 1'b0;
    ran_2 = 1'b0;
    if (clk_clear_edges < 3 && $realtime > clk_clear_time) begin
      clk_clear_edges++;
      cleared_2 = clk_clear_edges == 2;
      cleared_3 = clk_clear_edges == 3;
    end
    if (clk_run_edges < 2 && $realtime > clk_run_time) begin
      clk_run_edges++;
      ran_2 = clk_run_edges == 2;
    end

    // a due send starts once no send is in flight; the clk side takes the
    // request within three of its edges, or on its first edge after a reset,
    // and the acknowledge reaches the node two edges later
    can_take = !clk_side_reset && rst_n === 1'b1;
    empty_before = sender_empty_first <= now_edge && now_edge <= sender_empty_last;
    landed_before = sender_flight && sender_land < now_edge;
    if (ring_reset) begin
      if (sender_flight && sender_land == NEVER) begin
        sender_drop_time = $realtime;
      end
      sender_due = 1'b1;
      sender_flight = 1'b0;
    end else begin
      start = (sender_due || empty_before) && (!sender_flight || landed_before);
      sender_due = sender_cr_written || (sender_due && !start) || empty_before;
      if (start) begin
        sender_flight = 1'b1;
        sender_land = can_take ? now_edge + 2 : NEVER;
        if (can_take && sender_empty_first != NEVER && sender_empty_last == NEVER) begin
          sender_empty_last = now_edge + 2;
        end
      end else if (landed_before) begin
        sender_flight = 1'b0;
      end
    end

    // after a clk reset the node sees the shadow empty; the edge after that
    // may show either value, and from the next one a send is due and in
    // flight until the clk side runs and takes it
    if (cleared_2) begin
      sender_empty_first = now_edge + 1;
      sender_empty_last = NEVER;
      sender_open_edge = now_edge + 1;
    end
    if (cleared_3 && !ring_reset) begin
      sender_due = 1'b1;
      sender_flight = 1'b1;
      sender_land = NEVER;
    end
    // the clk side takes the request on its first edge after the reset when
    // the request still stood two of its edges before, even where a ring
    // reset has dropped it since
    if (ran_2 && sender_flight && sender_land == NEVER) begin
      sender_land = now_edge;
      if (sender_empty_first != NEVER && sender_empty_last == NEVER) begin
        sender_empty_last = now_edge;
      end
    end else if (ran_2 && sender_drop_time > clk_run_time - 2.0 * clk_period_seen - 0.0005
                 && sender_empty_first != NEVER && sender_empty_last == NEVER) begin
      sender_empty_last = now_edge;
    end

    if (now_edge + 1 == sender_judge_from) begin
      sender_idle();
    end
    sender_cr_written = 1'b0;
  endfunction

  function automatic void track_ring_reset();
    if (ring_rst_n !== 1'b1) begin
      ring_low_edges = ring_rst_prev ? 1 : ring_low_edges + 1;
      ring_high_edges = 0;
    end else begin
      if (!ring_rst_prev) begin
        ring_pulse_edges = ring_low_edges;
        ring_high_edges = 1;
        ring_release_edge = ring_cycle;
      end else begin
        ring_high_edges++;
      end
    end
    ring_rst_prev = (ring_rst_n === 1'b1);

    if (!ring_rst_prev && ring_low_edges == 1) begin
      ring_tx_word = {};
      ring_tx_kind = {};
      ring_tx_slot = {};
      for (int s = 0; s < RING_SLOTS; s++) begin
        if (!ring_reply_done[s]) begin
          ring_reply_lost[s] = 1'b1;
          ring_reply_done[s] = 1'b1;
        end
      end
    end
    if (!ring_rst_prev && ring_low_edges == 4) begin
      ring_judging = 1'b1;
      ring_y = RESET_WEIGHTS[7:0];
      ring_cb = RESET_WEIGHTS[15:8];
      ring_cr = RESET_WEIGHTS[23:16];
    end
    if (ring_rst_prev && ring_high_edges == 4 && ring_pulse_edges >= 4) begin
      weight_event(RESET_WEIGHTS);
    end
  endfunction

  function automatic logic [15:0] ring_register(input int address, output bit any);
    any = 1'b0;
    case (address)
      0: return {ring_cb, ring_y};
      1: return {8'd0, ring_cr};
      2, 3: begin
        any = 1'b1;
        return 16'd0;
      end
      default: return 16'd0;
    endcase
  endfunction

  function automatic void ring_capture();
    bit running;
    bit any;
    int address;
    running = ring_judging && ring_rst_prev && ring_high_edges >= 5;
    ring_expect_valid = 1'b0;
    ring_expect_any = 1'b0;
    ring_expect_mask = 16'hFFFF;
    ring_expect_slot = -1;
    if (ring_driven_slot >= 0) begin
      ring_reply_edge[ring_driven_slot] = ring_cycle;
    end
    if (!running) begin
      if (ring_driven_slot >= 0 && !ring_reply_done[ring_driven_slot]) begin
        ring_reply_lost[ring_driven_slot] = 1'b1;
        ring_reply_done[ring_driven_slot] = 1'b1;
      end
      return;
    end
    ring_expect_valid = 1'b1;
    ring_expect_slot = ring_driven_slot;
    ring_expect_word = ring_driven_word;
    case (ring_driven_kind)
      WORD_HEADER: begin
        ring_last_header = ring_driven_word;
        ring_expect_word[13:11] = ring_driven_word[13:11] - 3'd1;
      end
      WORD_DATA: begin
        if (ring_last_header[13:11] == 3'd0) begin
          address = int'(ring_last_header[3:0]);
          if (ring_last_header[14]) begin
            if (address == 0) begin
              ring_y = ring_driven_word[7:0];
              ring_cb = ring_driven_word[15:8];
              if (!spine_running) begin
                weight_event({ring_cr, ring_cb, ring_y});
              end
            end
            if (address == 1) begin
              ring_cr = ring_driven_word[7:0];
              cr_capture_cycle = cycle;
              cr_capture_time = $realtime;
              weight_event({ring_cr, ring_cb, ring_y});
              sender_cr_written = 1'b1;
            end
          end else begin
            ring_expect_word = ring_register(address, any);
            ring_expect_any = any;

            // STATUS: bit 0 is not modelled, bit 1 follows the sender
            if (address == 3) begin
              ring_expect_any = 1'b0;
              ring_expect_word[1] = sender_expect() == 1;
              ring_expect_mask = sender_expect() == 2 ? 16'hFFFC : 16'hFFFE;
            end
          end
        end
      end
      default: begin
      end
    endcase
  endfunction

  function automatic void ring_check();
    bit zero_window;
    zero_window = ring_judging && ((!ring_rst_prev && ring_low_edges >= 5)
                                   || (ring_rst_prev && ring_pulse_edges >= 4 && ring_high_edges <= 5));
    if (zero_window) begin
      if (ring_out !== 16'd0) begin
        fail($sformatf("ring_out %h while the ring domain is in reset", ring_out));
      end
      return;
    end
    if (!ring_expect_valid) begin
      return;
    end
    if ($isunknown(ring_out)) begin
      fail($sformatf("unknown ring_out %h", ring_out));
    end else if (!ring_expect_any && (ring_out & ring_expect_mask) !== (ring_expect_word & ring_expect_mask)) begin
      fail($sformatf("ring_out %h, expected %h under mask %h", ring_out, ring_expect_word, ring_expect_mask));
    end
    if (ring_expect_slot >= 0) begin
      ring_reply[ring_expect_slot] = ring_out;
      ring_reply_done[ring_expect_slot] = 1'b1;
    end
  endfunction

  function automatic void ring_drive();
    bit ready;
    logic [31:0] idle;
    ready = ring_rst_prev && ring_high_edges >= 4;
    ring_driven_slot = -1;
    if (!ready) begin
      ring_driven_word = 16'd0;
      ring_driven_kind = WORD_IDLE;
    end else if (ring_tx_word.size() > 0) begin
      ring_driven_word = ring_tx_word.pop_front();
      ring_driven_kind = ring_tx_kind.pop_front();
      ring_driven_slot = ring_tx_slot.pop_front();
    end else begin
      idle = random_word();
      ring_driven_word = {1'b0, idle[14:0]};
      ring_driven_kind = WORD_IDLE;
    end
    ring_in <= ring_driven_word;
  endfunction

  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    last_ring_edge_time = $realtime;
    if (!finishing) begin
      track_ring_reset();
      ring_check();
      ring_capture();
      sender_step((!ring_rst_prev && ring_low_edges >= 4)
                  || (ring_rst_prev && ring_pulse_edges >= 4 && ring_high_edges <= 3));
      ring_drive();
    end
  end

  // ring commands from the test
  task automatic ring_command(input bit write, input int hop, input int address, input logic [15:0] data,
                              output logic [15:0] reply, output bit lost);
    int slot;
    int waited;
    logic [15:0] header;
    slot = ring_next_slot;
    ring_next_slot = (ring_next_slot + 1) % RING_SLOTS;
    ring_reply_done[slot] = 1'b0;
    ring_reply_lost[slot] = 1'b0;
    header = 16'h8000;
    header[14] = write;
    header[13:11] = hop[2:0];
    header[3:0] = address[3:0];
    @(negedge ring_clk);
    ring_tx_word.push_back(header);
    ring_tx_kind.push_back(WORD_HEADER);
    ring_tx_slot.push_back(-1);
    ring_tx_word.push_back(data);
    ring_tx_kind.push_back(WORD_DATA);
    ring_tx_slot.push_back(slot);
    waited = 0;
    while (!ring_reply_done[slot]) begin
      @(negedge ring_clk);
      waited++;
      if (waited > 64) begin
        fail($sformatf("ring command %h gave no reply", header));
        ring_reply_lost[slot] = 1'b1;
        ring_reply_done[slot] = 1'b1;
      end
    end
    reply = ring_reply[slot];
    lost = ring_reply_lost[slot];
  endtask

  task automatic ring_write(input int address, input logic [15:0] data);
    logic [15:0] reply;
    bit lost;
    ring_command(1'b1, 0, address, data, reply, lost);
    if (lost) begin
      fail($sformatf("ring write of register %0d lost", address));
    end
  endtask

  task automatic ring_read(input int address, output logic [15:0] value);
    bit lost;
    ring_command(1'b0, 0, address, 16'h5A5A, value, lost);
    if (lost) begin
      fail($sformatf("ring read of register %0d lost", address));
    end
  endtask

  task automatic expect_register(input int address, input logic [15:0] expected, input string what);
    logic [15:0] value;
    ring_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register %0d reads %h, expected %h", what, address, value, expected));
    end
  endtask

  task automatic expect_loaded(input string what);
    logic [15:0] value;
    ring_read(3, value);
    if (value[0] !== 1'b1) begin
      fail($sformatf("%s: STATUS reads %h, weights not loaded", what, value));
    end
  endtask

  // commands sent back to back from one falling edge, each after its own
  // number of idle words; burst_edge gives the edge on which the node took
  // each data word
  bit burst_write [$];
  int burst_address [$];
  logic [15:0] burst_data [$];
  int burst_gap [$];
  logic [15:0] burst_reply [$];
  longint burst_edge [$];

  function automatic void burst_add(input bit write, input int address, input logic [15:0] data, input int gap);
    burst_write.push_back(write);
    burst_address.push_back(address);
    burst_data.push_back(data);
    burst_gap.push_back(gap);
  endfunction

  task automatic ring_burst();
    int slots [$];
    int waited;
    bit done;
    logic [15:0] header;
    @(negedge ring_clk);
    foreach (burst_write[k]) begin
      repeat (burst_gap[k]) begin
        ring_tx_word.push_back(16'h0000);
        ring_tx_kind.push_back(WORD_IDLE);
        ring_tx_slot.push_back(-1);
      end
      header = 16'h8000;
      header[14] = burst_write[k];
      header[3:0] = burst_address[k][3:0];
      slots.push_back(ring_next_slot);
      ring_reply_done[ring_next_slot] = 1'b0;
      ring_reply_lost[ring_next_slot] = 1'b0;
      ring_tx_word.push_back(header);
      ring_tx_kind.push_back(WORD_HEADER);
      ring_tx_slot.push_back(-1);
      ring_tx_word.push_back(burst_data[k]);
      ring_tx_kind.push_back(WORD_DATA);
      ring_tx_slot.push_back(ring_next_slot);
      ring_next_slot = (ring_next_slot + 1) % RING_SLOTS;
    end
    waited = 0;
    done = 1'b0;
    while (!done) begin
      @(negedge ring_clk);
      waited++;
      done = 1'b1;
      foreach (slots[k]) begin
        done = done && ring_reply_done[slots[k]];
      end
      if (!done && waited > 64 + 4 * slots.size()) begin
        fail("ring burst gave no reply");
        finish_run();
      end
    end
    burst_reply = {};
    burst_edge = {};
    foreach (slots[k]) begin
      if (ring_reply_lost[slots[k]]) begin
        fail($sformatf("ring burst: command %0d lost", k));
      end
      burst_reply.push_back(ring_reply[slots[k]]);
      burst_edge.push_back(ring_reply_edge[slots[k]]);
    end
    burst_write = {};
    burst_address = {};
    burst_data = {};
    burst_gap = {};
  endtask

  // a read whose data word the node takes on the given edge
  task automatic ring_read_at(input int address, input longint target, output logic [15:0] value);
    int slot;
    logic [15:0] header;
    if (ring_cycle > target - 3 || ring_tx_word.size() > 0) begin
      fail($sformatf("bench: a read for ring edge %0d cannot be placed at edge %0d", target, ring_cycle));
      finish_run();
    end
    while (ring_cycle < target - 3) begin
      @(negedge ring_clk);
    end
    slot = ring_next_slot;
    ring_next_slot = (ring_next_slot + 1) % RING_SLOTS;
    ring_reply_done[slot] = 1'b0;
    ring_reply_lost[slot] = 1'b0;
    header = 16'h8000;
    header[3:0] = address[3:0];
    ring_tx_word.push_back(header);
    ring_tx_kind.push_back(WORD_HEADER);
    ring_tx_slot.push_back(-1);
    ring_tx_word.push_back(16'hC3C3);
    ring_tx_kind.push_back(WORD_DATA);
    ring_tx_slot.push_back(slot);
    while (!ring_reply_done[slot]) begin
      @(negedge ring_clk);
    end
    value = ring_reply[slot];
    if (ring_reply_lost[slot] || ring_reply_edge[slot] != target) begin
      fail($sformatf("bench: the read meant for ring edge %0d reached the node on edge %0d", target,
                     ring_reply_edge[slot]));
    end
  endtask

  function automatic void expect_pending(input logic [15:0] value, input bit pending, input string what);
    if (value[15:2] !== 14'd0 || value[1] !== pending) begin
      fail($sformatf("%s: STATUS reads %h, expected update pending %b", what, value, pending));
    end
  endfunction

  // WEIGHT_CR writes taken back to back, then STATUS read back to back after
  // `gap` idle words. With nothing in flight a write taken on edge w starts
  // its send on w + 1, and the send shows in flight up to edge s + 2 of its
  // start s. A write taken on or after the start of the send before it needs
  // a send of its own, which starts on the edge after that acknowledge.
  task automatic pending_trace(input int writes, input int gap);
    longint start;
    longint land;
    int ones;
    int zeros;
    for (int k = 0; k < writes; k++) begin
      burst_add(1'b1, 1, {8'd0, 8'(random_range(1, 255))}, 0);
    end
    for (int k = 0; k < 4; k++) begin
      burst_add(1'b0, 3, 16'h5A5A, k == 0 ? gap : 0);
    end
    ring_burst();
    start = burst_edge[0] + 1;
    land = start + 2;
    for (int k = 1; k < writes; k++) begin
      if (burst_edge[k] >= start) begin
        start = (burst_edge[k] > land ? burst_edge[k] : land) + 1;
        land = start + 2;
      end
    end
    ones = 0;
    zeros = 0;
    for (int k = writes; k < burst_edge.size(); k++) begin
      expect_pending(burst_reply[k], burst_edge[k] <= land,
                     $sformatf("%0d WEIGHT_CR writes, read %0d edges after the first", writes,
                               burst_edge[k] - burst_edge[0]));
      if (burst_edge[k] <= land) begin
        ones++;
      end else begin
        zeros++;
      end
    end
    if (ones == 0 || zeros == 0) begin
      fail("bench: a pending trace did not cover both values of bit 1");
    end
  endtask

  // rst_n falls now and stays low for exactly its minimum; a read in the
  // first ring cycle after it rises must find an update pending
  task automatic main_reset_with_read(input string what);
    real rise;
    longint target;
    logic [15:0] value;
    rst_n = 1'b0;
    rise = $realtime + period_ns * rst_n_minimum;
    target = ring_cycle + longint'($floor((rise - last_ring_edge_time) / 8.0)) + 1;
    fork
      begin
        #(period_ns * rst_n_minimum);
        rst_n = 1'b1;
      end
      ring_read_at(3, target, value);
    join
    expect_pending(value, 1'b1, $sformatf("%s, first ring cycle after rst_n", what));
  endtask

  // the fall comes just after a rising clk edge, which is the latest start of
  // the reset sequence; the reads after the first follow the resend until
  // its acknowledge
  task automatic main_reset_first_read(input real after_ring_edge, input string what);
    int ones;
    @(posedge ring_clk);
    #(after_ring_edge);
    @(posedge clk);
    #(period_ns * 0.15);
    main_reset_with_read(what);
    read_status_burst(8, ones);
    if (burst_reply[7][1] !== 1'b0) begin
      fail($sformatf("%s: update still pending after eight more reads", what));
    end
    wait_ports_open();
    wait_settle();
  endtask

  // a read whose data word the node takes on the sixth edge after ring_rst_n
  // rises, the first that the ring master can place
  task automatic ring_reset_first_read(input string what);
    logic [15:0] value;
    while (ring_rst_prev) begin
      @(negedge ring_clk);
    end
    while (!ring_rst_prev) begin
      @(negedge ring_clk);
    end
    ring_read_at(3, ring_release_edge + 5, value);
    expect_pending(value, 1'b1, $sformatf("%s, first read after ring_rst_n", what));
  endtask

  // STATUS read back to back; the sender model judges each reply
  task automatic read_status_burst(input int count, output int ones);
    for (int k = 0; k < count; k++) begin
      burst_add(1'b0, 3, 16'h5A5A, 0);
    end
    ring_burst();
    ones = 0;
    foreach (burst_reply[k]) begin
      if (burst_reply[k][1] === 1'b1) begin
        ones++;
      end
    end
  endtask

  // STATUS read over and over, across a reset of the ring too
  task automatic poll_status(input int count, output int ones);
    logic [15:0] reply;
    bit lost;
    ones = 0;
    repeat (count) begin
      ring_command(1'b0, 0, 3, 16'h5A5A, reply, lost);
      if (!lost && reply[1] === 1'b1) begin
        ones++;
      end
    end
  endtask

  // weights written while the engine is idle and waited for
  task automatic set_weights(input logic [23:0] weights);
    ring_write(0, weights[15:0]);
    ring_write(1, {8'd0, weights[23:16]});
    wait_settle();
  endtask

  task automatic wait_settle();
    #(WEIGHT_SETTLE_NS);
    repeat (2) @(negedge clk);
  endtask

  function automatic logic [23:0] current_weights();
    return {ring_cr, ring_cb, ring_y};
  endfunction

  // test helpers
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit jobs_pending();
    if (dispatch_queue.size() > 0 || sending_id >= 0) begin
      return 1'b1;
    end
    for (int id = 0; id < next_job; id++) begin
      if (job_state[id] == JOB_HELD) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic wait_idle(input int limit, input string what);
    int waited;
    waited = 0;
    while (jobs_pending()) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: jobs still pending after %0d cycles", what, limit));
        dump_state();
        finish_run();
      end
    end
  endtask

  task automatic wait_result(input int id, input int limit, input string what);
    int waited;
    waited = 0;
    while (job_state[id] != JOB_DONE) begin
      @(negedge clk);
      waited++;
      if (waited > limit || job_state[id] == JOB_DROPPED) begin
        fail($sformatf("%s: no result for job %0d after %0d cycles", what, id, waited));
        dump_state();
        finish_run();
      end
    end
  endtask

  task automatic wait_state(input int id, input int state);
    int waited;
    waited = 0;
    while (job_state[id] != state) begin
      @(negedge clk);
      waited++;
      if (waited > 5000) begin
        fail($sformatf("job %0d never reached state %0d", id, state));
        finish_run();
      end
    end
  endtask

  task automatic wait_fill_done(input int limit);
    int waited;
    waited = 0;
    while (fill_queue.size() > 0 || (cache_enabled && next_seq < stream_end_seq && next_seq < oldest_seq + 64
                                     && next_seq < cache_limit_seq)) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail("fill did not drain");
        finish_run();
      end
    end
  endtask

  // a new stream of areas, starting with row 0 of first_area
  function automatic void start_stream(input int first_area, input int areas);
    next_seq = 48 * first_area;
    oldest_seq = 48 * first_area;
    stream_end_seq = 48 * (first_area + areas);
    cache_limit_seq = stream_end_seq;
    cache_next_edge = 0;
    max_dispatched_key = -1;
    cache_enabled = 1'b1;
  endfunction

  function automatic void extend_stream(input int areas);
    stream_end_seq += 48 * areas;
    cache_limit_seq = stream_end_seq;
  endfunction

  function automatic int stream_area();
    return int'(next_seq / 48);
  endfunction

  task automatic wait_ports_open();
    int waited;
    waited = 0;
    while (!spine_running) begin
      @(negedge clk);
      waited++;
      if (waited > 2000) begin
        fail("ports never opened after reset");
        finish_run();
      end
    end
  endtask

  task automatic wait_ring_running();
    int waited;
    waited = 0;
    while (!(ring_judging && ring_rst_prev && ring_high_edges >= 5)) begin
      @(negedge ring_clk);
      waited++;
      if (waited > 200) begin
        fail("ring domain never left reset");
        finish_run();
      end
    end
  endtask

  // reset pins change away from the rising edge
  task automatic pulse_main_reset(input int length);
    @(posedge clk);
    #(period_ns * (0.15 + 0.7 * random_fraction()));
    rst_n = 1'b0;
    #(period_ns * length);
    rst_n = 1'b1;
  endtask

  task automatic clear_ring_edge();
    while ($realtime - last_ring_edge_time < 0.5 || last_ring_edge_time + 8.0 - $realtime < 0.5) begin
      #0.25;
    end
  endtask

  task automatic pulse_ring_reset(input int length);
    @(posedge ring_clk);
    #(8.0 * (0.1 + 0.8 * random_fraction()));
    ring_rst_n = 1'b0;
    #(8.0 * length);
    ring_rst_n = 1'b1;
  endtask

  // both pins fall together, each for its own minimum length
  task automatic pulse_both_resets();
    @(negedge clk);
    #(period_ns * 0.3 * random_fraction());
    clear_ring_edge();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        #(period_ns * rst_n_minimum);
        rst_n = 1'b1;
      end
      begin
        #(8.0 * 4);
        ring_rst_n = 1'b1;
      end
    join
  endtask

  function automatic void dump_state();
    $display("state: queue %0d, sending %0d, skid %0d, fill queue %0d, cache %0d next %0d oldest %0d end %0d",
             dispatch_queue.size(), sending_id, skid_full, fill_queue.size(), cache_enabled, next_seq, oldest_seq,
             stream_end_seq);
    for (int id = 0; id < next_job; id++) begin
      if (job_state[id] == JOB_HELD || job_state[id] == JOB_SENDING) begin
        $display("  job %0d area %0d brow %0d header %h started at clk %0d, last beat %0d", id, job_area[id],
                 job_brow[id], job_beat[id][0], job_start_edge[id], job_last_edge[id]);
      end
    end
  endfunction

  task automatic finish_run();
    if (finishing) begin
      return;
    end
    $display("summary %s: %0d jobs made, %0d results checked", test_name, jobs_made, results_checked);
    $display("  %0d against one weight set, %0d against several, %0d from case files", strict_checks, loose_checks,
             file_checks);
    finishing = 1'b1;
    if (error_count == 0 && results_checked == 0) begin
      fail("no result was checked");
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
    end
    $finish;
  endtask

  // end of run: every job answered and the counters agree
  task automatic close_run(input int limit);
    logic [15:0] value;
    wait_idle(limit, "end of run");
    wait_cycles(40);
    #(WEIGHT_SETTLE_NS);
    ring_read(2, value);
    if (value !== 16'(results_since_reset)) begin
      fail($sformatf("JOBS_DONE reads %0d, %0d results since reset", value, results_since_reset));
    end
    expect_register(3, 16'h0001, "end of run");
    finish_run();
  endtask

  // the ring clock starts at a random phase, so the first reset is counted in its edges
  task automatic release_ring_reset(input int edges);
    repeat (edges) @(posedge ring_clk);
    #(8.0 * (0.1 + 0.8 * random_fraction()));
    ring_rst_n = 1'b1;
  endtask

  // runs
  task automatic start_up(input bit ring_first, input bit main_first);
    // both domains start from whatever state the simulator gives
    if (main_first && !ring_first) begin
      ring_rst_n = 1'b1;
      #(period_ns * (rst_n_minimum + 0.1 + 0.3 * random_fraction()));
      rst_n = 1'b1;
      wait_cycles(20);
      pulse_ring_reset(4);
    end else if (ring_first && !main_first) begin
      rst_n = 1'b1;
      release_ring_reset(4);
      wait_cycles(20);
      pulse_main_reset(rst_n_minimum);
    end else begin
      fork
        begin
          #(period_ns * (rst_n_minimum + 0.1 + random_range(0, 16) + 0.3 * random_fraction()));
          rst_n = 1'b1;
        end
        release_ring_reset(random_range(4, 6));
      join
    end
    wait_ports_open();
    wait_ring_running();
    wait_settle();
    sender_settle();
  endtask

  task automatic stream_jobs(input int first_area, input int areas, input int per_brow, input int clamp_percent,
                             input bit random_counts);
    int id;
    int count;
    for (int area = first_area; area < first_area + areas; area++) begin
      for (int brow = 0; brow < 4; brow++) begin
        count = random_counts ? random_range(0, per_brow) : per_brow;
        for (int k = 0; k < count; k++) begin
          random_job(area, brow, clamp_percent, id);
          queue_job(id);
        end
      end
    end
  endtask

  task automatic run_workload();
    longint first_edge;
    longint last_edge;
    int first;
    int last;
    real figure;
    start_up(1'b0, 1'b0);
    start_stream(0, 4);
    stream_jobs(0, 4, 2, 0, 1'b0);
    wait_idle(60000, "workload");

    // cycles between the results of consecutive jobs over 16, at steady state:
    // from the fourth result to the third from last, so that the start-up and
    // the lone jobs at the end of the stream are left out
    first = 3;
    last = result_order.size() - 3;
    if (last - first < 8) begin
      fail("workload: too few results for the figure");
    end else begin
      first_edge = job_result_edge[result_order[first]];
      last_edge = job_result_edge[result_order[last]];
      figure = real'(last_edge - first_edge) / real'(16 * (last - first));
      $display("FIGURE cycles_per_candidate %0.2f", figure);
      if (figure > 32.0) begin
        fail($sformatf("workload: %0.2f cycles per candidate, over the limit of 32", figure));
      end
    end
    close_run(20000);
  endtask

  task automatic run_cases();
    string names [0:4];
    logic [255:0] fill_words [0:287];
    logic [63:0] job_words [0:399];
    logic [23:0] weights;
    int count;
    int base;
    int id;
    names = '{"smooth", "flat", "ties", "clip", "random"};
    start_up(1'b0, 1'b0);
    weights = RESET_WEIGHTS;
    foreach (names[n]) begin
      // all ones is no legal beat, so words left unread show up
      for (int i = 0; i < 288; i++) begin
        fill_words[i] = '1;
      end
      for (int i = 0; i < 400; i++) begin
        job_words[i] = '1;
      end
      $readmemh({"tests/cases/", names[n], ".fill.hex"}, fill_words);
      $readmemh({"tests/cases/", names[n], ".jobs.hex"}, job_words);
      for (int i = 0; i < 288; i++) begin
        if (fill_words[i][241:240] == 2'd3 || fill_words[i][255:251] != 5'd0) begin
          fail($sformatf("case %s: fill word %0d missing or malformed", names[n], i));
          finish_run();
        end
      end
      count = int'(job_words[0][7:0]);
      if (job_words[0][63:8] != '0 || count < 1 || count > 11 || job_words[35 * count] === '1
          || job_words[35 * count + 1] !== '1) begin
        fail($sformatf("case %s: job file does not hold its job count", names[n]));
        finish_run();
      end

      wait_idle(20000, names[n]);
      for (int i = 0; i < 288; i++) begin
        fill_queue.push_back(fill_words[i]);
      end
      for (int j = 0; j < count; j++) begin
        base = 1 + 35 * j;
        if (job_words[base][23:0] !== weights) begin
          wait_idle(20000, names[n]);
          weights = job_words[base][23:0];
          set_weights(weights);
        end
        id = new_job_id();
        job_area[id] = -1;
        job_brow[id] = int'(job_words[base + 1][44:43]);
        for (int b = 0; b < 33; b++) begin
          job_beat[id][b] = job_words[base + 1 + b];
        end
        fix_weights(id, weights);
        job_has_file_result[id] = 1'b1;
        job_file_result[id] = job_words[base + 34];
        queue_job(id);
      end
    end
    close_run(20000);
  endtask

  task automatic run_random();
    int areas;
    int area;
    logic [23:0] weights;
    start_up(1'b0, 1'b0);
    area = random_range(0, 3);
    start_stream(area, 1);
    for (int round = 0; round < 6; round++) begin
      job_gap_percent = random_range(0, 40);
      drain_percent = random_range(5, 100);
      areas = random_range(1, 2);
      if (round > 0) begin
        wait_idle(30000, "random");
        weights = {8'(random_range(0, 255)), 8'(random_range(0, 255)), 8'(random_range(0, 255))};
        set_weights(weights);
        extend_stream(areas);
      end else begin
        extend_stream(areas - 1);
      end
      stream_jobs(area, areas, 4, 15, 1'b1);
      area += areas;
    end
    close_run(40000);
  endtask

  task automatic run_clamp();
    int id;
    int xs [0:7];
    int ys [0:7];
    int area;
    xs = '{0, 3, 4, 36, 37, 63, 1, 20};
    start_up(1'b0, 1'b0);
    area = random_range(0, 3);
    start_stream(area, 2);
    for (int a = area; a < area + 2; a++) begin
      for (int brow = 0; brow < 4; brow++) begin
        ys = '{0, 8 * brow + 3, 8 * brow + 4, 8 * brow + 12, 8 * brow + 13, 63, 8 * brow + 8, 8 * brow};
        for (int k = 0; k < 2; k++) begin
          make_job(a, brow, xs[random_range(0, 7)], ys[random_range(0, 7)],
                   random_range(SOURCE_EXACT, SOURCE_NOISY), id);
          queue_job(id);
        end
      end
    end
    close_run(30000);
  endtask

  task automatic run_held();
    int decoy;
    int area;
    int first;
    int second;
    int waited;
    logic [255:0] beat;
    start_up(1'b0, 1'b0);

    // a decoy window, made invalid by a reset, stays in the banks; the reset
    // is taken in test mode, where the ports close and open two edges earlier
    decoy = random_range(0, 3);
    start_stream(decoy, 1);
    wait_fill_done(2000);
    wait_cycles(10);
    test_mode = 1'b1;
    pulse_main_reset(rst_n_minimum);
    wait_ports_open();
    wait_cycles(4);
    test_mode = 1'b0;

    // jobs wait for their rows, which come slowly and one beat short
    area = decoy + 4;
    start_stream(area, 2);
    cache_limit_seq = 48 * area;
    make_job(area, 0, random_range(4, 36), 8, SOURCE_NEAR, first);
    make_job(area, 1, random_range(4, 36), 16, SOURCE_NOISY, second);
    fix_weights(first, current_weights());
    fix_weights(second, current_weights());
    queue_job(first);
    queue_job(second);
    wait_cycles(400);
    if (job_state[first] == JOB_DONE || job_state[second] == JOB_DONE) begin
      fail("held: a job finished before any of its rows was written");
    end
    cache_row_gap = 30;
    cache_limit_seq = 48 * area + 20;
    wait_result(first, 3000, "held: job on complete rows");
    if (job_state[second] == JOB_DONE) begin
      fail("held: job finished without rows 20 to 27");
    end

    // rows 20 to 27, the last one without its final beat
    cache_limit_seq = 48 * area + 27;
    wait_fill_done(3000);
    cache_enabled = 1'b0;
    for (int slot = 0; slot < 6; slot++) begin
      beat = area_fill_beat(area, slot / 2, slot % 2, 27);
      if (slot < 5) begin
        fill_queue.push_back(beat);
      end
    end
    wait_cycles(800);
    if (job_state[second] == JOB_DONE) begin
      fail("held: job finished with a row one beat short");
    end
    fill_queue.push_back(beat);
    next_seq = 48 * area + 28;
    cache_row_gap = 0;
    cache_limit_seq = stream_end_seq;
    cache_enabled = 1'b1;
    wait_result(second, 3000, "held: job after its last beat");

    // a job of the next area needs rows that only the running job frees
    area = area + 1;
    make_job(area - 1, 3, random_range(4, 36), random_range(28, 36), SOURCE_NOISY, first);
    make_job(area, 3, random_range(4, 36), 36, SOURCE_NOISY, second);
    wait_idle(3000, "held");
    queue_job(first);
    queue_job(second);
    wait_result(first, 3000, "held: running job beside a held one");
    wait_result(second, 4000, "held: job on rows freed by the first");
    wait_idle(3000, "held");

    // let the skid register drain first, because with a drain chance of 0 it never would
    wait_cycles(10);

    // both slots finish behind a full skid register, and the older result leaves first
    begin
      int blocker;
      drain_percent = 0;
      make_job(area, 3, random_range(4, 36), random_range(28, 36), SOURCE_NOISY, blocker);
      make_job(area, 3, random_range(4, 36), random_range(28, 36), SOURCE_NEAR, first);
      make_job(area, 3, random_range(4, 36), random_range(28, 36), SOURCE_RANDOM, second);
      queue_job(blocker);
      queue_job(first);
      queue_job(second);
      wait_state(blocker, JOB_DONE);
      wait_state(second, JOB_HELD);
      wait_cycles(2000);
      if (job_state[first] == JOB_DONE || job_state[second] == JOB_DONE) begin
        fail("held: a result left while res_ready was low");
      end
      drain_percent = 100;
      wait_result(second, 3000, "held: second of two finished jobs");
      if (job_state[first] != JOB_DONE || job_result_edge[first] > job_result_edge[second]) begin
        fail($sformatf("held: job %0d finished last but left before job %0d", second, first));
      end
    end
    close_run(20000);
  endtask

  task automatic run_collide();
    int area;
    start_up(1'b0, 1'b0);
    area = random_range(0, 3);
    same_bank_order = 1'b1;
    start_stream(area, 4);
    stream_jobs(area, 4, 2, 0, 1'b0);

    // fill comes in bursts while candidates are being read
    while (jobs_pending()) begin
      cache_enabled = 1'b0;
      wait_cycles(random_range(60, 200));
      cache_enabled = 1'b1;
      wait_cycles(random_range(20, 120));
    end
    cache_enabled = 1'b1;
    wait_idle(20000, "collide");

    // a lone job, then its copy while one bank takes a write in every cycle
    area += 4;
    start_stream(area, 1);
    wait_fill_done(3000);
    begin
      int alone;
      int copy;
      longint alone_cycles;
      longint burst_cycles;
      make_job(area, 1, random_range(4, 36), random_range(12, 20), SOURCE_NEAR, alone);
      fix_weights(alone, current_weights());
      copy = copy_job(alone);
      queue_job(alone);
      wait_result(alone, 3000, "collide: lone job");
      alone_cycles = job_result_edge[alone] - job_start_edge[alone];
      queue_job(copy);
      wait_state(copy, JOB_SENDING);
      for (int i = 0; i < BURST_BEATS; i++) begin
        fill_queue.push_back(area_fill_beat(area, 0, 0, 8 + i % 24));
      end
      wait_result(copy, 3000, "collide: job under a write burst");
      burst_cycles = job_result_edge[copy] - job_start_edge[copy];
      $display("collide: lone job %0d cycles, under %0d writes to one bank %0d cycles", alone_cycles,
               BURST_BEATS, burst_cycles);
      if (burst_cycles < alone_cycles + BURST_BEATS / 2) begin
        fail($sformatf("collide: %0d cycles under writes against %0d alone, the reads were not held",
                       burst_cycles, alone_cycles));
      end
    end

    // rewrites of rows in short bursts on one bank, so that rows reach the filters with gaps
    stream_jobs(area, 1, 2, 0, 1'b0);
    while (jobs_pending()) begin
      int slot;
      int length;
      slot = random_range(0, 5);
      length = random_range(1, 12);
      for (int i = 0; i < length; i++) begin
        fill_queue.push_back(area_fill_beat(area, slot / 2, slot % 2, random_range(0, 47)));
      end
      wait_cycles(length + random_range(0, 10));
    end
    close_run(20000);
  endtask

  // a job waits for the last beat of its last row, which is driven on clk edge
  // c1 + offset, c1 being the first clk edge after the ring edge that follows the
  // data word of a WEIGHT_CR write
  task automatic weight_race(input int area, input int row, input int offset, input logic [23:0] old_weights,
                             input logic [23:0] new_weights);
    int id;
    longint first_edge;
    real half_period;
    logic [255:0] beat;
    logic [15:0] reply;
    bit lost;
    cache_limit_seq = 48 * area + row;
    make_job(area, (row - 15) / 8, random_range(4, 36), row - 11, SOURCE_RANDOM, id);
    wait_fill_done(2000);
    for (int slot = 0; slot < 5; slot++) begin
      fill_queue.push_back(area_fill_beat(area, slot / 2, slot % 2, row));
    end
    beat = area_fill_beat(area, 2, 1, row);
    next_seq = 48 * area + row + 1;
    queue_job(id);
    wait_state(id, JOB_HELD);
    wait_cycles(40);
    cr_capture_cycle = -1;
    fork
      ring_command(1'b1, 0, 1, {8'd0, new_weights[23:16]}, reply, lost);
      begin
        while (cr_capture_cycle < 0) begin
          @(negedge clk);
        end
        // the clock toggles on whole picoseconds
        half_period = real'(int'(period_ns * 500.0)) / 1000.0;
        first_edge = cycle + longint'($floor((cr_capture_time + 8.0 - clk_edge_time) / (2.0 * half_period))) + 1;
        while (cycle < first_edge + offset - 1) begin
          @(negedge clk);
        end
        fill_queue.push_back(beat);
      end
    join
    fix_weights(id, offset >= WEIGHT_SWITCH_OFFSET ? new_weights : old_weights);
    wait_result(id, 3000, $sformatf("weights: job racing a weight word, offset %0d", offset));
  endtask

  task automatic run_weights();
    logic [15:0] value;
    logic [23:0] first_weights;
    logic [23:0] second_weights;
    int area;
    int id;
    int other;
    start_up(1'b0, 1'b0);

    // registers after reset, read-only and unknown addresses
    expect_register(0, RESET_WEIGHTS[15:0], "reset value");
    expect_register(1, {8'd0, RESET_WEIGHTS[23:16]}, "reset value");
    expect_register(2, 16'h0000, "no job yet");
    expect_loaded("after reset");
    expect_register(9, 16'h0000, "unknown register");
    ring_write(2, 16'hFFFF);
    ring_write(3, 16'hFFFF);
    ring_write(12, 16'hFFFF);
    expect_register(2, 16'h0000, "write to JOBS_DONE");
    expect_loaded("write to STATUS");
    ring_write(1, 16'hA5C3);
    expect_register(1, 16'h00C3, "upper byte of WEIGHT_CR");

    // commands for other nodes pass unchanged
    begin
      logic [15:0] reply;
      bit lost;
      ring_command(1'b1, 3, 0, 16'h7777, reply, lost);
      ring_command(1'b0, 1, 0, 16'h1234, reply, lost);
      if (reply !== 16'h1234) begin
        fail($sformatf("read for hop 1 replaced the data word with %h", reply));
      end
    end
    expect_register(0, RESET_WEIGHTS[15:0], "after commands for other nodes");

    // bit 1 of STATUS after one, two and three WEIGHT_CR writes, each read in
    // both phases of the ring cycle
    for (int writes = 1; writes <= 3; writes++) begin
      for (int gap = 0; gap < 2; gap++) begin
        pending_trace(writes, gap);
        wait_settle();
      end
    end
    ring_write(1, {8'd0, RESET_WEIGHTS[23:16]});
    wait_settle();

    area = random_range(0, 3);
    start_stream(area, 2);
    wait_fill_done(3000);

    // a running job keeps the weights it started with
    first_weights = 24'h030204;
    second_weights = 24'h01F003;
    set_weights(first_weights);
    make_job(area, 1, random_range(4, 36), random_range(12, 20), SOURCE_NOISY, id);
    fix_weights(id, first_weights);
    queue_job(id);
    wait_state(id, JOB_HELD);
    wait_cycles(100);
    ring_write(0, second_weights[15:0]);
    ring_write(1, {8'd0, second_weights[23:16]});
    wait_result(id, 3000, "weights: job across a weight write");
    wait_settle();
    make_job(area, 1, random_range(4, 36), random_range(12, 20), SOURCE_NOISY, id);
    fix_weights(id, second_weights);
    queue_job(id);
    wait_result(id, 3000, "weights: job after a weight write");

    // a write in the first job's half round, the partner starts later
    make_job(area, 2, random_range(4, 36), random_range(20, 28), SOURCE_RANDOM, id);
    make_job(area, 2, random_range(4, 36), random_range(20, 28), SOURCE_NOISY, other);
    fix_weights(id, second_weights);
    queue_job(id);
    queue_job(other);
    wait_state(other, JOB_HELD);
    wait_cycles(60);
    first_weights = 24'h80FF01;
    ring_write(0, first_weights[15:0]);
    ring_write(1, {8'd0, first_weights[23:16]});
    wait_idle(4000, "weights: pair across a weight write");
    wait_settle();

    // WEIGHT_Y_CB alone sends nothing, and bit 1 stays 0
    for (int gap = 0; gap < 2; gap++) begin
      burst_add(1'b1, 0, 16'h2222, 0);
      for (int k = 0; k < 3; k++) begin
        burst_add(1'b0, 3, 16'h5A5A, k == 0 ? gap : 0);
      end
      ring_burst();
      for (int k = 1; k < 4; k++) begin
        expect_pending(burst_reply[k], 1'b0, "WEIGHT_Y_CB alone");
      end
    end
    wait_settle();
    make_job(area, 3, random_range(4, 36), random_range(28, 36), SOURCE_NOISY, id);
    fix_weights(id, first_weights);
    queue_job(id);
    wait_result(id, 3000, "weights: WEIGHT_Y_CB alone");
    ring_write(1, 16'h0011);
    wait_settle();
    make_job(area, 3, random_range(4, 36), random_range(28, 36), SOURCE_NOISY, id);
    fix_weights(id, 24'h112222);
    queue_job(id);
    wait_result(id, 3000, "weights: after WEIGHT_CR");

    // writes while a word is in flight, the newest wins
    ring_write(1, 16'h0005);
    ring_write(0, 16'h0709);
    ring_write(1, 16'h000D);
    wait_settle();
    expect_register(0, 16'h0709, "after back-to-back writes");
    make_job(area, 3, random_range(4, 36), random_range(28, 36), SOURCE_RANDOM, id);
    fix_weights(id, 24'h0D0709);
    queue_job(id);
    wait_idle(4000, "weights: after back-to-back writes");

    // WEIGHT_Y_CB taken while a WEIGHT_CR word is in flight: bit 1 falls with
    // the acknowledge, the shadow keeps the old luma and Cb weights, and the
    // next WEIGHT_CR write carries them
    burst_add(1'b1, 1, 16'h0008, 0);
    burst_add(1'b1, 0, 16'h0403, 0);
    for (int k = 0; k < 3; k++) begin
      burst_add(1'b0, 3, 16'h5A5A, 0);
    end
    ring_burst();
    for (int k = 2; k < 5; k++) begin
      expect_pending(burst_reply[k], 1'b0, "WEIGHT_Y_CB while a WEIGHT_CR word is in flight");
    end
    wait_settle();
    make_job(area, 3, random_range(4, 36), random_range(28, 36), SOURCE_NOISY, id);
    fix_weights(id, 24'h080709);
    queue_job(id);
    wait_result(id, 3000, "weights: WEIGHT_Y_CB behind a WEIGHT_CR word");
    ring_write(1, 16'h000A);
    wait_settle();
    make_job(area, 3, random_range(4, 36), random_range(28, 36), SOURCE_NOISY, id);
    fix_weights(id, 24'h0A0403);
    queue_job(id);

    // jobs that start just before and just after a new word reaches the shadow;
    // a reset first clears the written-row tables, because these rows are filled
    // out of the stream's order
    wait_idle(4000, "weights: before the race");
    pulse_main_reset(rst_n_minimum);
    wait_ports_open();
    wait_settle();
    begin
      logic [23:0] old_weights;
      old_weights = current_weights();
      area += 1;
      start_stream(area, 1);
      for (int offset = -4; offset <= 0; offset++) begin
        weight_race(area, 23 + offset, offset, old_weights, {8'(old_weights[23:16] + 8'd97), old_weights[15:0]});
        wait_settle();
        old_weights = current_weights();
      end
      cache_limit_seq = stream_end_seq;
    end

    // WEIGHT_Y_CB alone, then rst_n alone: the word sent after the reset carries
    // the registers; the rounds differ in the number of words sent before them
    for (int round = 0; round < 3; round++) begin
      wait_idle(4000, "weights: before rst_n");
      ring_write(0, 16'h3344 + 16'(round * 16'h1111));
      wait_settle();
      pulse_main_reset(rst_n_minimum);
      area += 1;
      start_stream(area, 1);
      make_job(area, 0, random_range(4, 36), random_range(4, 12), SOURCE_NOISY, id);
      fix_weights(id, current_weights());
      queue_job(id);
      wait_result(id, 4000, "weights: job after WEIGHT_Y_CB alone and rst_n");
      for (int write = 0; write <= round; write++) begin
        ring_write(1, 16'h0021 + 16'(write));
        wait_settle();
      end
    end
    close_run(20000);
  endtask

  // a lone job is started on rows that are complete, then rst_n falls in
  // the given cycle of its transfer (0 is the header's); the next job is
  // offered as soon as job_ready rises and its rows follow from the first
  // cycle after the reset
  task automatic reset_during_job(input int offset, inout int area);
    int id;
    int after;
    make_job(area, random_range(0, 1), random_range(4, 36), random_range(4, 12), SOURCE_NOISY, id);
    while (job_ready !== 1'b1 || cycle - last_start_edge < 4) begin
      @(negedge clk);
    end
    if (offset < 0) begin
      #(period_ns * 0.3 * random_fraction());
      rst_n = 1'b0;
      @(negedge clk);
      repeat (-offset - 1) begin
        @(negedge clk);
      end
      queue_job(id);
      #(period_ns * rst_n_minimum - period_ns * (-offset));
    end else begin
      queue_job(id);
      while (job_start_edge[id] < 0) begin
        @(negedge clk);
      end
      while (cycle < job_start_edge[id] + offset) begin
        @(negedge clk);
      end
      #(period_ns * 0.3 * random_fraction());
      rst_n = 1'b0;
      #(period_ns * rst_n_minimum);
    end
    rst_n = 1'b1;

    area += 1;
    start_stream(area, 1);
    make_job(area, 0, random_range(4, 36), random_range(4, 12), SOURCE_NEAR, after);
    fix_weights(after, current_weights());
    queue_job(after);
    wait_result(after, 4000, $sformatf("job after rst_n in cycle %0d of a transfer", offset));
  endtask

  // a pulse across one edge is what the controller sees of a two-cycle pulse
  // whose first edge is missed, so its one cycle of core_reset must still
  // clear every control register
  task automatic pulse_at_result(input int area, input int model_first, input int model_second, input int slot,
                                 input longint delay [0:1], input int offset, inout bit taken, inout bit lost);
    int pair [0:1];
    longint pulse_edge;
    start_stream(area, 1);
    wait_fill_done(2000);
    pair[0] = copy_job(model_first);
    pair[1] = copy_job(model_second);
    queue_job(pair[0]);
    queue_job(pair[1]);
    while (job_start_edge[pair[0]] < 0) begin
      @(negedge clk);
    end

    // with offset 0 the logic's one reset edge is the one on which the slot's
    // quarter round ends
    pulse_edge = job_start_edge[pair[0]] + delay[slot] - RESULT_AFTER_ROUND - (PULSE_LOGIC_EDGE - 1) + offset;
    while (cycle < pulse_edge - 1) begin
      @(negedge clk);
    end
    #(period_ns * 0.3 * random_fraction());
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;

    // a result can leave up to edge 3 of the pulse and never after it
    while (cycle < pulse_edge + 2) begin
      @(negedge clk);
    end
    foreach (pair[k]) begin
      if (job_state[pair[k]] == JOB_HELD) begin
        job_state[pair[k]] = JOB_DROPPED;
      end else if (job_result_edge[pair[k]] != job_start_edge[pair[0]] + delay[k]) begin
        fail($sformatf("bench: result of slot %0d at clk %0d, not at %0d as in the run without a pulse", k,
                       job_result_edge[pair[k]], job_start_edge[pair[0]] + delay[k]));
      end
    end
    if (job_state[pair[slot]] == JOB_DONE) begin
      taken = 1'b1;
    end else begin
      lost = 1'b1;
    end
    // the ports are closed on edges 4 to 6
    for (int edge_index = PULSE_LOGIC_EDGE; edge_index <= PULSE_LOGIC_EDGE + 2; edge_index++) begin
      if (res_valid !== 1'b0 || job_ready !== 1'b0) begin
        fail($sformatf("res_valid %b, job_ready %b on edge %0d of a one-edge rst_n pulse", res_valid,
                       job_ready, edge_index));
      end
      @(negedge clk);
    end
    wait_cycles(40);
    wait_settle();
    expect_loaded("after a one-edge rst_n pulse");
  endtask

  task automatic run_reset_main();
    int area;
    logic [23:0] weights;
    start_up(1'b0, 1'b1);

    // mid-traffic, twice
    area = random_range(0, 3);
    for (int round = 0; round < 2; round++) begin
      job_gap_percent = 20;
      drain_percent = 30;
      start_stream(area, 2);
      stream_jobs(area, 2, 2, 10, 1'b0);
      wait_cycles(random_range(400, 1500));
      begin
        int ones;
        fork
          pulse_main_reset(round == 0 ? rst_n_minimum : random_range(rst_n_minimum + 1, 60));
          read_status_burst(40, ones);
        join
        if (ones == 0) begin
          fail("rst_n in mid-traffic: no STATUS read showed an update pending");
        end
      end
      area += 2;
    end
    job_gap_percent = 0;
    drain_percent = 100;

    // each cycle of a job transfer, and the weights after each reset
    start_stream(area, 1);
    wait_fill_done(2000);
    for (int offset = -2; offset <= 35; offset++) begin
      if (offset % 8 == 0) begin
        weights = {8'(random_range(0, 255)), 8'(random_range(0, 255)), 8'(random_range(0, 255))};
        set_weights(weights);
      end
      reset_during_job(offset, area);
    end

    // one-edge pulses around the end of each slot's quarter round, placed by
    // the results of a pair that runs without one
    begin
      int first;
      int second;
      longint delay [0:1];
      bit taken;
      bit lost;
      area += 1;
      start_stream(area, 1);
      wait_fill_done(2000);
      make_job(area, 0, random_range(4, 36), random_range(4, 12), SOURCE_NOISY, first);
      make_job(area, 0, random_range(4, 36), random_range(4, 12), SOURCE_NEAR, second);
      fix_weights(first, current_weights());
      fix_weights(second, current_weights());
      queue_job(first);
      queue_job(second);
      wait_result(second, 4000, "pair before the one-edge pulses");
      delay[0] = job_result_edge[first] - job_start_edge[first];
      delay[1] = job_result_edge[second] - job_start_edge[first];
      for (int slot = 0; slot < 2; slot++) begin
        taken = 1'b0;
        lost = 1'b0;
        for (int offset = -2; offset <= 3; offset++) begin
          pulse_at_result(area, first, second, slot, delay, offset, taken, lost);
        end
        if (!taken || !lost) begin
          fail($sformatf("bench: the pulses of slot %0d missed the last edge on which its result can leave", slot));
        end
      end
    end

    // weights 6, 3, 1 survive rst_n alone
    set_weights(24'h010306);
    pulse_main_reset(rst_n_minimum);
    area += 1;
    start_stream(area, 1);
    begin
      int id;
      make_job(area, 0, random_range(4, 36), 4, SOURCE_NOISY, id);
      fix_weights(id, 24'h010306);
      queue_job(id);
    end
    close_run(20000);
  endtask

  // rst_n, ring_rst_n or both fall at the given clk cycle after the data
  // word of a WEIGHT_CR write reached the node
  task automatic reset_in_transfer(input int which, input int offset, inout int area);
    logic [23:0] weights;
    logic [15:0] reply;
    bit lost;
    int id;
    weights = {8'(random_range(1, 255)), 8'(random_range(0, 255)), 8'(random_range(0, 255))};
    ring_write(0, weights[15:0]);
    cr_capture_cycle = -1;
    fork
      ring_command(1'b1, 0, 1, {8'd0, weights[23:16]}, reply, lost);
      begin
        while (cr_capture_cycle < 0) begin
          @(negedge clk);
        end
        while (cycle < cr_capture_cycle + offset) begin
          @(negedge clk);
        end
        #(period_ns * 0.3 * random_fraction());
        if (which != 0) begin
          clear_ring_edge();
        end
        case (which)
          0: begin
            main_reset_with_read($sformatf("rst_n %0d cycles into a weight transfer", offset));
          end
          1: begin
            ring_rst_n = 1'b0;
            #(8.0 * 4);
            ring_rst_n = 1'b1;
          end
          default: begin
            rst_n = 1'b0;
            ring_rst_n = 1'b0;
            fork
              begin
                #(period_ns * rst_n_minimum);
                rst_n = 1'b1;
              end
              begin
                #(8.0 * 4);
                ring_rst_n = 1'b1;
              end
            join
          end
        endcase
      end
    join
    if (which != 0) begin
      ring_reset_first_read($sformatf("reset %0d at %0d cycles into a weight transfer", which, offset));
      weights = RESET_WEIGHTS;
    end
    if (which != 1) begin
      area += 1;
      start_stream(area, 1);
    end else begin
      wait_ring_running();
      wait_settle();
    end
    make_job(area, 0, random_range(4, 36), random_range(4, 12), SOURCE_NOISY, id);
    fix_weights(id, weights);
    queue_job(id);
    wait_result(id, 5000, $sformatf("job after reset %0d at %0d cycles into a weight transfer", which, offset));
    wait_ring_running();
  endtask

  task automatic run_reset_weights();
    int area;
    int id;
    start_up(1'b0, 1'b0);
    area = random_range(0, 3);
    start_stream(area, 1);
    wait_fill_done(2000);

    // a job before any ring write runs on the reset word
    make_job(area, 0, random_range(4, 36), random_range(4, 12), SOURCE_NOISY, id);
    fix_weights(id, RESET_WEIGHTS);
    queue_job(id);
    wait_result(id, 3000, "reset weights: job before any ring write");

    // rst_n alone at its minimum length, falling across the ring cycle, from
    // both phases of the request toggle: a settled rst_n leaves it even, and
    // one WEIGHT_CR write makes it odd
    main_reset_first_read(0.5, "rst_n after start-up");
    for (int phase = 0; phase < 8; phase++) begin
      main_reset_first_read(0.5 + phase, $sformatf("rst_n from an even request, %0d ns into the ring cycle",
                                                   phase));
      ring_write(1, {8'd0, 8'(random_range(1, 255))});
      wait_settle();
      main_reset_first_read(0.5 + phase, $sformatf("rst_n from an odd request, %0d ns into the ring cycle",
                                                   phase));
    end
    area += 1;
    start_stream(area, 1);
    wait_fill_done(2000);

    for (int offset = 0; offset < 40; offset++) begin
      reset_in_transfer(0, offset, area);
    end
    close_run(20000);
  endtask

  task automatic run_reset_ring();
    int area;
    int id;
    start_up(1'b1, 1'b0);
    area = random_range(0, 3);
    start_stream(area, 2);

    // mid-traffic: jobs in the clk domain go on across the ring reset
    job_gap_percent = 20;
    drain_percent = 50;
    stream_jobs(area, 2, 2, 10, 1'b0);
    for (int round = 0; round < 3; round++) begin
      int ones;
      wait_cycles(random_range(200, 900));
      fork
        pulse_ring_reset(round == 0 ? 4 : random_range(4, 7));
        ring_reset_first_read("ring_rst_n in mid-traffic");
      join
      poll_status(10, ones);
      if (ones != 0) begin
        fail("ring_rst_n in mid-traffic: an update still pending long after the reset");
      end
    end
    wait_idle(20000, "ring reset in mid-traffic");
    job_gap_percent = 0;
    drain_percent = 100;

    // the first ring access after the reset
    pulse_ring_reset(4);
    ring_reset_first_read("ring_rst_n alone");
    wait_ring_running();
    expect_register(0, RESET_WEIGHTS[15:0], "first access after ring reset");
    expect_register(1, {8'd0, RESET_WEIGHTS[23:16]}, "after ring reset");

    // weights 6, 3, 1 give way to 4, 2, 2 after ring_rst_n alone
    set_weights(24'h010306);
    make_job(area + 1, 2, random_range(4, 36), random_range(20, 28), SOURCE_NOISY, id);
    fix_weights(id, 24'h010306);
    queue_job(id);
    wait_result(id, 3000, "ring reset: job with weights 6, 3, 1");
    pulse_ring_reset(4);
    wait_ring_running();
    wait_settle();
    make_job(area + 1, 2, random_range(4, 36), random_range(20, 28), SOURCE_NOISY, id);
    fix_weights(id, RESET_WEIGHTS);
    queue_job(id);
    wait_result(id, 3000, "ring reset: job with weights 4, 2, 2");

    // each cycle of a weight transfer
    area += 1;
    for (int offset = 0; offset < 44; offset++) begin
      reset_in_transfer(1, offset, area);
    end
    close_run(20000);
  endtask

  task automatic run_reset_both();
    int area;
    start_up(1'b0, 1'b0);
    area = random_range(0, 3);

    // mid-traffic
    job_gap_percent = 10;
    drain_percent = 60;
    start_stream(area, 2);
    stream_jobs(area, 2, 2, 10, 1'b0);
    wait_cycles(random_range(500, 1500));
    begin
      int ones;
      fork
        pulse_both_resets();
        poll_status(40, ones);
      join
      if (ones == 0) begin
        fail("both resets in mid-traffic: no STATUS read showed an update pending");
      end
    end
    area += 2;
    job_gap_percent = 0;
    drain_percent = 100;
    start_stream(area, 1);
    stream_jobs(area, 1, 1, 0, 1'b0);
    wait_idle(10000, "after both resets");

    // each cycle of a weight transfer
    for (int offset = 0; offset < 44; offset++) begin
      reset_in_transfer(2, offset, area);
    end
    close_run(20000);
  endtask

  // watchdog, well above the longest run
  initial begin
    longint limit_ns;
    if (!$value$plusargs("watchdog_ns=%d", limit_ns)) begin
      limit_ns = 120000;
    end
    #(limit_ns * 1.0);
    fail($sformatf("watchdog: run still going after %0d ns", limit_ns));
    dump_state();
    finish_run();
  end

  initial begin
    clk = 1'b0;
    ring_clk = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'd0;
    fill_valid = 1'b0;
    fill_data = '0;
    job_valid = 1'b0;
    job_data = '0;
    res_ready = 1'b1;
    ring_in = 16'd0;

    build_request = 1'b0;
    build_reply = 0;
    window_size = 48;
    block_size = 8;
    bank_width = 24;
    beats_per_row = 6;
    cycle = 0;
    ring_cycle = 0;
    error_count = 0;
    finishing = 1'b0;
    results_checked = 0;
    strict_checks = 0;
    loose_checks = 0;
    file_checks = 0;
    jobs_made = 0;
    next_job = 0;
    main_rst_prev = 1'b1;
    main_low_edges = 0;
    main_high_edges = 0;
    main_pulse_edges = 0;
    judging = 1'b0;
    ports_closed = 1'b0;
    spine_running = 1'b0;
    sending_id = -1;
    beat_index = 0;
    last_start_edge = -100;
    job_gap_percent = 0;
    skid_full = 1'b0;
    skid_fill_edge = 0;
    drain_percent = 100;
    reset_ready_level = 1'b1;
    ready_seen = '{1'b1, 1'b1, 1'b1};
    last_result_edge = -100;
    results_since_reset = 0;
    cache_enabled = 1'b0;
    next_seq = 0;
    oldest_seq = 0;
    stream_end_seq = 0;
    cache_limit_seq = 0;
    cache_row_gap = 0;
    cache_next_edge = 0;
    same_bank_order = 1'b0;
    last_beat_slot = 0;
    max_dispatched_key = -1;
    ring_rst_prev = 1'b1;
    ring_low_edges = 0;
    ring_high_edges = 0;
    ring_pulse_edges = 0;
    ring_judging = 1'b0;
    ring_y = RESET_WEIGHTS[7:0];
    ring_cb = RESET_WEIGHTS[15:8];
    ring_cr = RESET_WEIGHTS[23:16];
    ring_driven_word = 16'd0;
    ring_driven_kind = WORD_IDLE;
    ring_driven_slot = -1;
    ring_last_header = 16'd0;
    ring_expect_valid = 1'b0;
    ring_expect_any = 1'b0;
    ring_expect_mask = 16'hFFFF;
    ring_expect_slot = -1;
    ring_next_slot = 0;
    cr_capture_cycle = -1;
    ring_release_edge = 0;
    sender_idle();
    sender_judge_from = NEVER;
    sender_resync = 1'b0;
    sender_doubt = 1'b0;
    sender_cr_written = 1'b0;
    sender_drop_time = -1000.0;
    clk_period_seen = 0.0;
    clk_side_reset = 1'b0;
    clk_clear_time = 0.0;
    clk_clear_edges = 3;
    clk_run_time = 0.0;
    clk_run_edges = 2;
    for (int s = 0; s < RING_SLOTS; s++) begin
      ring_reply_done[s] = 1'b1;
      ring_reply_lost[s] = 1'b0;
    end
    for (int comp = 0; comp < 3; comp++) begin
      for (int entry = 0; entry < 64; entry++) begin
        for (int col = 0; col < window_size; col++) begin
          window_memory[comp][entry][col] = 10'd0;
        end
      end
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8888;
    end
    rng_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hD1B54A32D192ED03);
    void'(random_word());
    area_salt = random_word();
    $display("run %s seed %0d clk period %0.4f ns", test_name, seed, period_ns);
    rst_n_minimum = reset_minimum_cycles(period_ns);
    if (rst_n_minimum == 0) begin
      fail($sformatf("bench: a clk period of %0.4f ns is neither speed grade's, so rst_n has no minimum",
                     period_ns));
      finish_run();
    end

    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(8.0 * random_fraction() + 0.3);
        forever begin
          #4.0;
          ring_clk = ~ring_clk;
        end
      end
    join_none

    case (test_name)
      "workload": run_workload();
      "cases": run_cases();
      "random": run_random();
      "clamp": run_clamp();
      "held": run_held();
      "collide": run_collide();
      "weights": run_weights();
      "reset_main": run_reset_main();
      "reset_weights": run_reset_weights();
      "reset_ring": run_reset_ring();
      "reset_both": run_reset_both();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

endmodule
