`timescale 1ns/1ps

module reset_grade_engine_tb;

  localparam string LEVEL = "fme_engine";
  localparam int ENGINES = 1;
  // ring seen from ring_in: nodes passed, hop of engine 0, edges from a word's
  // slot to engine 0's node and back to ring_out
  localparam int NODES = 1;
  localparam int HOP_BASE = 0;
  localparam int TAKE_BASE = 0;
  localparam int RETURN = 1;
  localparam int AREA_BEATS = 288;
  localparam int AREA_JOBS = 8;
  localparam int PORT_RESULTS = 4;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [7:0] scan_out;
  logic fill_valid = 1'b0;
  logic [255:0] fill_data = '0;
  logic job_valid = 1'b0;
  logic [63:0] job_data = '0;
  logic job_ready;
  logic res_valid;
  logic [63:0] res_data;
  logic [15:0] ring_in = 16'h0000;
  logic [15:0] ring_out;

  fme_engine dut (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .rst_n      (rst_n),
    .ring_rst_n (ring_rst_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out),
    .fill_valid (fill_valid),
    .fill_data  (fill_data),
    .job_valid  (job_valid),
    .job_data   (job_data),
    .job_ready  (job_ready),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_ready  (1'b1),
    .ring_in    (ring_in),
    .ring_out   (ring_out)
  );

  // request toggle of the weight sender, read only to steer each reset to
  // both values; every verdict comes from the ring
  function automatic bit request_parity(output bit agree);
    agree = 1'b1;
`ifdef RESET_GRADE_NETLIST
    return 1'b0;
`else
    return dut.u_ring_node.request;
`endif
  endfunction

  // WEIGHT_CR holds its reset value
  task automatic check_ring_path();
    logic [15:0] value;
    ring_access(1'b0, 0, 1, 16'hC3C3, value);
    if (value !== 16'h0002) begin
      bench_error($sformatf("WEIGHT_CR reads %h, expected 0002", value));
    end
  endtask

  // traffic as the spine sends it: one area of window rows and eight jobs
  // after each reset, jobs started on job_ready at least four cycles apart
  bit traffic_on = 1'b0;
  // the first job of an area takes the lowest rows of its block row (rows 0 to 15 of
  // block row 0), so that it can start as early as the fill allows
  bit fast_first_job = 1'b0;
  // a new area once the last one has ended, without a reset between them
  bit areas_repeat = 1'b0;
  bit traffic_open = 1'b0;
  int area_gen = 0;
  int fill_beats = 0;
  int jobs_started = 0;
  int results = 0;
  int total_jobs = 0;
  int total_results = 0;
  int total_beats = 0;
  int job_beat = 33;
  longint cycle = 0;
  longint last_start = -100;
  logic [63:0] job_words [0:32];

  logic [255:0] fill_word_last;

  function automatic logic [255:0] fill_word(input int beat);
    logic [255:0] word;
    int row;
    int slot;
    row = beat / 6;
    slot = beat % 6;
    for (int i = 0; i < 8; i++) begin
      word[32 * i +: 32] = $urandom();
    end
    word[255:240] = '0;
    word[241:240] = 2'(slot / 2);
    word[242] = slot[0];
    word[248:243] = 6'(row);
    word[250:249] = 2'(area_gen);
    fill_word_last = word;
    return word;
  endfunction

  function automatic void build_job();
    int brow;
    brow = jobs_started / 2;
    job_words[0] = '0;
    job_words[0][63] = 1'b1;
    job_words[0][62:47] = 16'(jobs_started);
    job_words[0][46:45] = 2'(area_gen);
    job_words[0][44:43] = 2'(brow);
    job_words[0][42:37] = 6'($urandom_range(4, 36));
    job_words[0][36:31] = 6'($urandom_range(8 * brow + 4, 8 * brow + 12));
    if (fast_first_job && jobs_started == 0) begin
      job_words[0][36:31] = 6'(8 * brow + 4);
    end
    for (int b = 1; b <= 32; b++) begin
      job_words[b] = {$urandom(), $urandom()};
      job_words[b][63:60] = 4'd0;
    end
    record_job(job_words);
  endfunction

  function automatic bit traffic_running();
    return traffic_open && jobs_started > results && fill_beats < AREA_BEATS;
  endfunction

  function automatic bit traffic_ending();
    return fill_beats >= AREA_BEATS - 40;
  endfunction

  function automatic bit jobs_running();
    return traffic_open && jobs_started > results;
  endfunction

  function automatic string traffic_total();
    return $sformatf("%0d jobs started, %0d results and %0d fill beats", total_jobs, total_results, total_beats);
  endfunction

  function automatic string traffic_state();
    return $sformatf("%0d jobs started, %0d results, %0d fill beats", jobs_started, results, fill_beats);
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (res_valid === 1'b1) begin
      results++;
      total_results += traffic_on;
      take_result(res_data);
    end
    if (rst_n !== 1'b1 || !traffic_on) begin
      traffic_open = 1'b0;
      fill_valid <= 1'b0;
      job_valid <= 1'b0;
      job_beat = 33;
    end else if (!traffic_open) begin
      if (job_ready === 1'b1) begin
        traffic_open = 1'b1;
        area_gen = (area_gen + 1) % 4;
        fill_beats = 0;
        jobs_started = 0;
        results = 0;
      end
    end else begin
      // rows 0 to 23 at full rate so that block row 0 starts early, the rest slowly
      if (fill_beats < AREA_BEATS && (fill_beats < 144 || $urandom_range(0, 11) == 0)) begin
        fill_valid <= 1'b1;
        fill_data <= fill_word(fill_beats);
        record_fill(fill_word_last);
        fill_beats++;
        total_beats++;
      end else begin
        fill_valid <= 1'b0;
      end

      // jobs
      if (job_beat < 33) begin
        job_valid <= 1'b1;
        job_data <= job_words[job_beat];
        job_beat++;
      end else if (jobs_started < AREA_JOBS && job_ready === 1'b1 && cycle >= last_start + 4) begin
        build_job();
        job_valid <= 1'b1;
        job_data <= job_words[0];
        job_beat = 1;
        jobs_started++;
        total_jobs++;
        last_start = cycle;
      end else begin
        job_valid <= 1'b0;
      end
      if (areas_repeat && jobs_started >= AREA_JOBS && results >= AREA_JOBS && fill_beats >= AREA_BEATS
          && job_beat >= 33) begin
        traffic_open = 1'b0;
      end
    end
  end

  `include "reset_grade_common.svh"

  // the engine's weight receiver, sender and sequencer as the both-resets
  // checks see them (the reads of STATUS still come from the ring)
  function automatic node_probe_t probe(input int e);
    node_probe_t p;
`ifdef RESET_GRADE_NETLIST
    p = '{default: 'x};
`else
    p.core_reset = dut.u_ring_node.core_reset;
    p.capture = dut.u_ring_node.capture;
    p.hold = dut.u_ring_node.hold;
    p.shadow = dut.u_ring_node.shadow;
    p.weights_valid = dut.u_ring_node.weights_valid;
    p.registers = {dut.u_ring_node.weight_cr, dut.u_ring_node.weight_cb, dut.u_ring_node.weight_y};
    p.bit1 = dut.u_ring_node.send_pending | (dut.u_ring_node.request != dut.u_ring_node.acknowledge_synced);
    p.job_start = dut.u_sequencer.pick_valid && int'(dut.u_sequencer.phase[dut.u_sequencer.pick_slot]) == PHASE_WAITING;
    p.job_weights = dut.u_sequencer.weights;
    p.ring_reset = dut.u_ring_node.ring_reset;
`ifdef RELEASE_3_1
    p.round_gate = dut.u_ring_node.job_gate;
`else
    p.round_gate = dut.u_ring_node.weights_valid;
`endif
    p.job_waiting = (int'(dut.u_sequencer.phase[0]) == PHASE_WAITING && dut.u_sequencer.rows_ok[0])
                    || (int'(dut.u_sequencer.phase[1]) == PHASE_WAITING && dut.u_sequencer.rows_ok[1]);
`endif
    return p;
  endfunction

  initial begin
    #0.001;
    run_all();
  end

endmodule
