module fme_unit (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic         fill_valid,
  input  logic [255:0] fill_data,
  output logic         fill_credit,
  output logic         fill_link_up,
  input  logic         job_valid,
  input  logic [63:0]  job_data,
  output logic         job_ready,
  output logic         res_valid,
  output logic [63:0]  res_data,
  input  logic         res_ready,
  input  logic [15:0]  ring_in,
  output logic [15:0]  ring_out,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  logic              port_reset;
  logic              core_reset;
  logic              ring_port_reset;
  logic              ring_reset;

  logic [3:0]        engine_fill_valid;
  logic [3:0][255:0] engine_fill_data;
  logic [3:0]        engine_job_valid;
  logic [3:0][63:0]  engine_job_data;
  logic [3:0]        engine_job_ready;
  logic [3:0]        engine_res_valid;
  logic [3:0][63:0]  engine_res_data;
  logic [3:0]        engine_res_ready;
  logic [15:0]       node_chain;
  logic [3:0][15:0]  engine_ring;

  logic [3:0]        finished;
  logic [3:0][1:0]   finished_gen;
  logic [3:0][1:0]   finished_brow;
  logic [3:0][3:0]   busy;
  logic              dispatched;
  logic [1:0]        last_gen;
  logic [1:0]        last_brow;
  logic [1:0]        oldest_gen;
  logic [3:0]        holding;
  logic [15:0]       clamped_jobs;
  logic [15:0]       tag_errors;
  logic [15:0]       down_beats;
  logic [15:0]       jobs_done;
  logic              test_enable;

  // resets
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
    .port_reset (ring_port_reset),
    .core_reset (ring_reset)
  );

  // spine units
  fme_dispatch u_dispatch (
    .clk              (clk),
    .core_reset       (core_reset),
    .port_reset       (port_reset),
    .job_valid        (job_valid),
    .job_data         (job_data),
    .job_ready        (job_ready),
    .engine_job_valid (engine_job_valid),
    .engine_job_data  (engine_job_data),
    .engine_job_ready (engine_job_ready),
    .oldest_gen       (oldest_gen),
    .finished         (finished),
    .finished_gen     (finished_gen),
    .finished_brow    (finished_brow),
    .busy             (busy),
    .dispatched       (dispatched),
    .last_gen         (last_gen),
    .last_brow        (last_brow),
    .holding          (holding),
    .clamped_jobs     (clamped_jobs)
  );

  // every clock gate opens in test
  assign test_enable = scan_en | test_mode;

  fme_fill u_fill (
    .clk               (clk),
    .core_reset        (core_reset),
    .port_reset        (port_reset),
    .test_enable       (test_enable),
    .fill_valid        (fill_valid),
    .fill_data         (fill_data),
    .fill_credit       (fill_credit),
    .fill_link_up      (fill_link_up),
    .engine_fill_valid (engine_fill_valid),
    .engine_fill_data  (engine_fill_data),
    .busy              (busy),
    .dispatched        (dispatched),
    .last_gen          (last_gen),
    .last_brow         (last_brow),
    .oldest_gen        (oldest_gen),
    .tag_errors        (tag_errors),
    .down_beats        (down_beats)
  );

  fme_result_arbiter u_result_arbiter (
    .clk              (clk),
    .core_reset       (core_reset),
    .port_reset       (port_reset),
    .test_enable      (test_enable),
    .engine_res_valid (engine_res_valid),
    .engine_res_data  (engine_res_data),
    .engine_res_ready (engine_res_ready),
    .res_valid        (res_valid),
    .res_data         (res_data),
    .res_ready        (res_ready),
    .finished         (finished),
    .finished_gen     (finished_gen),
    .finished_brow    (finished_brow),
    .jobs_done        (jobs_done)
  );

  fme_ring u_ring (
    .ring_clk        (ring_clk),
    .ring_reset      (ring_reset),
    .ring_port_reset (ring_port_reset),
    .clk             (clk),
    .core_reset      (core_reset),
    .ring_in         (ring_in),
    .ring_out        (ring_out),
    .chain_out       (node_chain),
    .chain_in        (engine_ring[3]),
    .link_up         (fill_link_up),
    .holding         (holding),
    .tag_errors      (tag_errors),
    .down_beats      (down_beats),
    .jobs_done       (jobs_done),
    .clamped_jobs    (clamped_jobs)
  );

  // engines: E0 lower left, E1 upper left, E2 lower right, E3 upper right
  fme_engine u_engine0 (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .rst_n      (rst_n),
    .ring_rst_n (ring_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:0]),
    .scan_out   (scan_out[7:0]),
    .ring_in    (node_chain),
    .ring_out   (engine_ring[0]),
    .fill_valid (engine_fill_valid[0]),
    .fill_data  (engine_fill_data[0]),
    .job_valid  (engine_job_valid[0]),
    .job_data   (engine_job_data[0]),
    .job_ready  (engine_job_ready[0]),
    .res_valid  (engine_res_valid[0]),
    .res_data   (engine_res_data[0]),
    .res_ready  (engine_res_ready[0])
  );

  fme_engine u_engine1 (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .rst_n      (rst_n),
    .ring_rst_n (ring_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:8]),
    .scan_out   (scan_out[15:8]),
    .ring_in    (engine_ring[0]),
    .ring_out   (engine_ring[1]),
    .fill_valid (engine_fill_valid[1]),
    .fill_data  (engine_fill_data[1]),
    .job_valid  (engine_job_valid[1]),
    .job_data   (engine_job_data[1]),
    .job_ready  (engine_job_ready[1]),
    .res_valid  (engine_res_valid[1]),
    .res_data   (engine_res_data[1]),
    .res_ready  (engine_res_ready[1])
  );

  fme_engine u_engine2 (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .rst_n      (rst_n),
    .ring_rst_n (ring_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[23:16]),
    .scan_out   (scan_out[23:16]),
    .ring_in    (engine_ring[1]),
    .ring_out   (engine_ring[2]),
    .fill_valid (engine_fill_valid[2]),
    .fill_data  (engine_fill_data[2]),
    .job_valid  (engine_job_valid[2]),
    .job_data   (engine_job_data[2]),
    .job_ready  (engine_job_ready[2]),
    .res_valid  (engine_res_valid[2]),
    .res_data   (engine_res_data[2]),
    .res_ready  (engine_res_ready[2])
  );

  fme_engine u_engine3 (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .rst_n      (rst_n),
    .ring_rst_n (ring_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[31:24]),
    .scan_out   (scan_out[31:24]),
    .ring_in    (engine_ring[2]),
    .ring_out   (engine_ring[3]),
    .fill_valid (engine_fill_valid[3]),
    .fill_data  (engine_fill_data[3]),
    .job_valid  (engine_job_valid[3]),
    .job_data   (engine_job_data[3]),
    .job_ready  (engine_job_ready[3]),
    .res_valid  (engine_res_valid[3]),
    .res_data   (engine_res_data[3]),
    .res_ready  (engine_res_ready[3])
  );

  // spine chains are stitched after synthesis
  assign scan_out[35:32] = 4'd0;

endmodule
