`timescale 1ns/1ps

module reset_grade_unit_tb;

  localparam string LEVEL = "fme_unit";
  localparam int ENGINES = 4;
  // ring seen from ring_in: nodes passed, hop of engine 0, edges from a word's
  // slot to engine 0's node and back to ring_out
  localparam int NODES = 5;
  localparam int HOP_BASE = 1;
  localparam int TAKE_BASE = 2;
  localparam int RETURN = 7;
  localparam int PORT_RESULTS = 8;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [35:0] scan_out;
  logic fill_valid = 1'b0;
  logic [255:0] fill_data = '0;
  logic fill_credit;
  logic fill_link_up;
  logic job_valid = 1'b0;
  logic [63:0] job_data = '0;
  logic job_ready;
  logic res_valid;
  logic [63:0] res_data;
  logic res_ready = 1'b1;
  logic [15:0] ring_in = 16'h0000;
  logic [15:0] ring_out;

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
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (36'd0),
    .scan_out     (scan_out)
  );

  // request toggles of the four weight senders, read only to steer each
  // reset to both values; every verdict comes from the ring
  function automatic bit request_parity(output bit agree);
    bit toggles [4];
`ifdef RESET_GRADE_NETLIST
    agree = 1'b1;
    return 1'b0;
`else
    toggles[0] = dut.u_engine0.u_ring_node.request;
    toggles[1] = dut.u_engine1.u_ring_node.request;
    toggles[2] = dut.u_engine2.u_ring_node.request;
    toggles[3] = dut.u_engine3.u_ring_node.request;
    agree = toggles[0] == toggles[1] && toggles[0] == toggles[2] && toggles[0] == toggles[3];
    return toggles[0];
`endif
  endfunction

  // the spine node answers with its ID
`ifdef RELEASE_3_1
  localparam logic [15:0] SPINE_ID = 16'hF3E7;
`else
  localparam logic [15:0] SPINE_ID = 16'hF3E3;
`endif

  task automatic check_ring_path();
    logic [15:0] value;
    ring_access(1'b0, 0, 0, 16'hC3C3, value);
    if (value !== SPINE_ID) begin
      bench_error($sformatf("spine ID reads %h, expected %h", value, SPINE_ID));
    end
  endtask

  // traffic at the ports: the reference cache sends rows on credits, the
  // integer search sends two jobs per block row of each area, and both start
  // again from row 0 and block row 0 of a new area after each reset
  bit traffic_on = 1'b0;
  // the first job of an area takes the lowest rows of its block row (rows 0 to 15 of
  // block row 0), so that it can start as early as the fill allows
  bit fast_first_job = 1'b0;
  // areas follow one another without a reset in every case
  bit areas_repeat = 1'b0;
  bit link_seen = 1'b0;
  int stream_gen = 0;
  int credits = 0;
  int rows_begun = 0;
  int row_beat = 6;
  int jobs_sent = 0;
  int job_beat = 0;
  bit job_built = 1'b0;
  int results = 0;
  int total_jobs = 0;
  int total_results = 0;
  int total_beats = 0;
  logic [63:0] job_words [0:32];

  logic [255:0] fill_word_last;

  function automatic logic [255:0] fill_word(input int row, input int slot);
    logic [255:0] word;
    for (int i = 0; i < 8; i++) begin
      word[32 * i +: 32] = $urandom();
    end
    word[255:240] = '0;
    word[241:240] = 2'(slot / 2);
    word[242] = slot[0];
    word[248:243] = 6'(row % 48);
    word[250:249] = 2'(stream_gen + row / 48);
    fill_word_last = word;
    return word;
  endfunction

  function automatic void build_job();
    int area;
    int brow;
    area = jobs_sent / 8;
    brow = (jobs_sent % 8) / 2;
    job_words[0] = '0;
    job_words[0][63] = 1'b1;
    job_words[0][62:47] = 16'(jobs_sent);
    job_words[0][46:45] = 2'(stream_gen + area);
    job_words[0][44:43] = 2'(brow);
    job_words[0][42:37] = 6'($urandom_range(4, 36));
    job_words[0][36:31] = 6'($urandom_range(8 * brow + 4, 8 * brow + 12));
    if (fast_first_job && jobs_sent % 8 == 0) begin
      job_words[0][36:31] = 6'(8 * brow + 4);
    end
    for (int b = 1; b <= 32; b++) begin
      job_words[b] = {$urandom(), $urandom()};
      job_words[b][63:60] = 4'd0;
    end
    record_job(job_words);
  endfunction

  function automatic bit traffic_running();
    return link_seen && jobs_sent > results && (row_beat < 6 || rows_begun < credits);
  endfunction

  function automatic bit traffic_ending();
    return 1'b0;
  endfunction

  function automatic bit jobs_running();
    return link_seen && jobs_sent > results;
  endfunction

  function automatic string traffic_total();
    return $sformatf("%0d jobs taken, %0d results and %0d fill beats", total_jobs, total_results, total_beats);
  endfunction

  function automatic string traffic_state();
    return $sformatf("%0d jobs sent, %0d results, %0d credits, %0d rows begun", jobs_sent, results, credits,
                     rows_begun);
  endfunction

  always @(posedge clk) begin
    // results
    if (res_valid === 1'b1 && res_ready) begin
      results++;
      total_results += traffic_on;
      take_result(res_data);
    end
    res_ready <= $urandom_range(0, 3) != 0;

    // jobs
    if (job_valid && job_ready === 1'b1) begin
      job_beat++;
      if (job_beat == 33) begin
        job_beat = 0;
        job_built = 1'b0;
        jobs_sent++;
        total_jobs++;
      end
    end
    if (rst_n !== 1'b1 || !traffic_on) begin
      job_valid <= 1'b0;
      job_beat = 0;
      job_built = 1'b0;
    end else begin
      if (!job_built) begin
        build_job();
        job_built = 1'b1;
      end
      job_valid <= 1'b1;
      job_data <= job_words[job_beat];
    end

    // window rows on credits
    if (fill_link_up !== 1'b1) begin
      if (link_seen) begin
        stream_gen = (stream_gen + 1) % 4;
        jobs_sent = 0;
        results = 0;
      end
      link_seen = 1'b0;
      credits = 0;
      rows_begun = 0;
      row_beat = 6;
      fill_valid <= 1'b0;
    end else begin
      link_seen = 1'b1;
      if (fill_credit === 1'b1) begin
        credits++;
      end
      if (rst_n === 1'b1 && traffic_on && (rows_begun < 24 || $urandom_range(0, 7) == 0)
          && (row_beat < 6 || rows_begun < credits)) begin
        if (row_beat == 6) begin
          rows_begun++;
          row_beat = 0;
        end
        fill_valid <= 1'b1;
        fill_data <= fill_word(rows_begun - 1, row_beat);
        record_fill(fill_word_last);
        row_beat++;
        total_beats++;
      end else begin
        fill_valid <= 1'b0;
      end
    end
  end

  `include "reset_grade_common.svh"

  // each engine's weight receiver, sender and sequencer as the both-resets
  // checks see them (the reads of STATUS still come from the ring)
`ifdef RELEASE_3_1
`define RESET_GRADE_GATE job_gate
`else
`define RESET_GRADE_GATE weights_valid
`endif
`define RESET_GRADE_PROBE(ENGINE) \
    p.core_reset = ENGINE.u_ring_node.core_reset; \
    p.capture = ENGINE.u_ring_node.capture; \
    p.hold = ENGINE.u_ring_node.hold; \
    p.shadow = ENGINE.u_ring_node.shadow; \
    p.weights_valid = ENGINE.u_ring_node.weights_valid; \
    p.registers = {ENGINE.u_ring_node.weight_cr, ENGINE.u_ring_node.weight_cb, ENGINE.u_ring_node.weight_y}; \
    p.bit1 = ENGINE.u_ring_node.send_pending | (ENGINE.u_ring_node.request != ENGINE.u_ring_node.acknowledge_synced); \
    p.job_start = ENGINE.u_sequencer.pick_valid \
                  && int'(ENGINE.u_sequencer.phase[ENGINE.u_sequencer.pick_slot]) == PHASE_WAITING; \
    p.job_weights = ENGINE.u_sequencer.weights; \
    p.ring_reset = ENGINE.u_ring_node.ring_reset; \
    p.round_gate = ENGINE.u_ring_node.`RESET_GRADE_GATE; \
    p.job_waiting = (int'(ENGINE.u_sequencer.phase[0]) == PHASE_WAITING && ENGINE.u_sequencer.rows_ok[0]) \
                    || (int'(ENGINE.u_sequencer.phase[1]) == PHASE_WAITING && ENGINE.u_sequencer.rows_ok[1]);

  function automatic node_probe_t probe(input int e);
    node_probe_t p;
`ifdef RESET_GRADE_NETLIST
    p = '{default: 'x};
`else
    case (e)
      0: begin `RESET_GRADE_PROBE(dut.u_engine0) end
      1: begin `RESET_GRADE_PROBE(dut.u_engine1) end
      2: begin `RESET_GRADE_PROBE(dut.u_engine2) end
      default: begin `RESET_GRADE_PROBE(dut.u_engine3) end
    endcase
`endif
    return p;
  endfunction
`undef RESET_GRADE_PROBE
`undef RESET_GRADE_GATE

  initial begin
    #0.001;
    run_all();
  end

endmodule
