`timescale 1ns/100fs

module four_state_unit_tb;

  localparam real CLK_HALF_NS = 0.4444;
  localparam real RING_HALF_NS = 4.0;
  localparam int RESET_CYCLES = 32;
  localparam int RING_RESET_CYCLES = 4;
  localparam int WATCH_CYCLES = 256;
  localparam int RING_WATCH_CYCLES = 32;
  localparam int MAX_REPORTS = 10;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [35:0] scan_in = 36'h0;
  logic [35:0] scan_out;
  logic fill_valid = 1'b0;
  logic [255:0] fill_data = {8{32'h5A3C_96E1}};
  logic fill_credit;
  logic fill_link_up;
  logic job_valid = 1'b0;
  logic [63:0] job_data = 64'h8123_4567_89AB_CDEF;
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
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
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
    .ring_out     (ring_out)
  );

  always #(CLK_HALF_NS) clk = ~clk;
  always #(RING_HALF_NS) ring_clk = ~ring_clk;

  // sampling
  // Outputs are sampled on the falling edge, half a cycle after the port flops
  // change. A domain is watched from the end of its first reset to the end of
  // the run, so the later resets of one domain are watched through as well.
  bit watch_main = 1'b0;
  bit watch_ring = 1'b0;
  int main_samples = 0;
  int ring_samples = 0;
  int unknown_samples = 0;

  task automatic report_unknown(string name);
    unknown_samples++;
    if (unknown_samples <= MAX_REPORTS) begin
      $display("four_state: %s unknown at %0.3f ns", name, $realtime);
    end
  endtask

  always @(negedge clk) begin
    if (watch_main) begin
      main_samples++;
      if ($isunknown(job_ready)) report_unknown("job_ready");
      if ($isunknown(res_valid)) report_unknown("res_valid");
      if ($isunknown(fill_credit)) report_unknown("fill_credit");
      if ($isunknown(fill_link_up)) report_unknown("fill_link_up");
    end
  end

  always @(negedge ring_clk) begin
    if (watch_ring) begin
      ring_samples++;
      if ($isunknown(ring_out)) report_unknown("ring_out");
    end
  end

  // resets
  task automatic main_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  initial begin
    // both domains from power-up
    fork
      begin
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
        watch_main = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        watch_ring = 1'b1;
      end
    join
    repeat (WATCH_CYCLES) @(negedge clk);

    // main domain alone
    main_reset();
    repeat (WATCH_CYCLES) @(negedge clk);

    // ring domain alone
    ring_reset();
    repeat (RING_WATCH_CYCLES) @(negedge ring_clk);

    if (unknown_samples > 0) begin
      $error("four_state fme_unit: fail, %0d unknown samples", unknown_samples);
    end else begin
      $display("four_state fme_unit: pass, %0d clk and %0d ring_clk samples without X",
        main_samples, ring_samples);
    end
    $finish;
  end

endmodule
