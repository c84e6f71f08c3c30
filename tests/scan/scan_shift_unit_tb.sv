`timescale 1ns/1ps

module scan_shift_unit_tb;

  localparam int CHAINS = 36;
  localparam int ENGINE_CHAINS = 32;
  localparam int SPINE_RING_CHAIN = 35;
  localparam int WINDOW = 256;
  localparam int MAX_CYCLES = 4096;
  localparam real SHIFT_HALF_NS = 5.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [35:0] scan_in = 36'h0;
  logic [35:0] scan_out;
  logic fill_credit;
  logic fill_link_up;
  logic job_ready;
  logic res_valid;
  logic [63:0] res_data;
  logic [15:0] ring_out;

  fme_unit dut (
    .clk          (clk),
    .ring_clk     (ring_clk),
    .rst_n        (1'b1),
    .ring_rst_n   (1'b1),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .fill_valid   (1'b0),
    .fill_data    ({8{32'h5A3C_96E1}}),
    .fill_credit  (fill_credit),
    .fill_link_up (fill_link_up),
    .job_valid    (1'b0),
    .job_data     (64'h8123_4567_89AB_CDEF),
    .job_ready    (job_ready),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .res_ready    (1'b1),
    .ring_in      (16'h0000),
    .ring_out     (ring_out)
  );

  // chain 7 of each engine and the last spine chain shift on ring_clk
  function automatic bit on_ring_clk(int chain);
    return (chain < ENGINE_CHAINS) ? (chain % 8 == 7) : (chain == SPINE_RING_CHAIN);
  endfunction

  // expected chains
  int length [CHAINS];
  bit inverted [CHAINS];
  int cycles = 0;
  bit settings_ok = 1'b1;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int invert;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert)) begin
        $display("scan: no expected length or polarity for chain %0d", chain);
        settings_ok = 1'b0;
      end
      inverted[chain] = (invert != 0);
      if (length[chain] + WINDOW > cycles) begin
        cycles = length[chain] + WINDOW;
      end
    end
    if (cycles > MAX_CYCLES) begin
      $display("scan: %0d shift cycles needed, over %0d", cycles, MAX_CYCLES);
      settings_ok = 1'b0;
    end
  end

  // patterns
  bit pattern [CHAINS][MAX_CYCLES];
  logic observed [CHAINS][MAX_CYCLES];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic logic [31:0] lfsr = 32'h1F2E_3D4C + 32'(chain) * 32'h0101_0101;
      for (int cycle = 0; cycle < MAX_CYCLES; cycle++) begin
        pattern[chain][cycle] = lfsr[0];
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      end
    end
  end

  // shifting
  // Each chain is strobed and driven on the falling edge of its own clock, so
  // observed[t] is the value that the tester sees just before rising edge t,
  // and a chain of L flops gives observed[t] = pattern[t - L].
  int clk_cycle = 0;
  int ring_cycle = 0;
  bit started = 1'b0;

  always #(SHIFT_HALF_NS) clk = ~clk;
  always #(SHIFT_HALF_NS) ring_clk = ~ring_clk;

  always @(negedge clk) begin
    if (started && clk_cycle < cycles) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!on_ring_clk(chain)) begin
          observed[chain][clk_cycle] = scan_out[chain];
          scan_in[chain] = pattern[chain][clk_cycle];
        end
      end
      clk_cycle++;
    end
  end

  always @(negedge ring_clk) begin
    if (started && ring_cycle < cycles) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (on_ring_clk(chain)) begin
          observed[chain][ring_cycle] = scan_out[chain];
          scan_in[chain] = pattern[chain][ring_cycle];
        end
      end
      ring_cycle++;
    end
  end

  // judging
  function automatic bit shifts_as(int chain, int delay, bit invert);
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (observed[chain][cycle] !== (pattern[chain][cycle - delay] ^ invert)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string polarity(bit invert);
    return invert ? "inverted" : "true";
  endfunction

  initial begin
    automatic int failed = 0;
    automatic int flops = 0;

    #1;
    if (!settings_ok) begin
      $error("scan: fail, settings incomplete");
      $finish;
    end
    started = 1'b1;
    wait (clk_cycle == cycles && ring_cycle == cycles);

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic string clock_name = on_ring_clk(chain) ? "ring_clk" : "clk";
      flops += length[chain];
      if (shifts_as(chain, length[chain], inverted[chain])) begin
        $display("scan chain %0d (%s): length %0d, %s, pass", chain, clock_name, length[chain],
          polarity(inverted[chain]));
      end else begin
        automatic string found = "no shift of the pattern found";
        failed++;
        for (int delay = 1; delay <= cycles - WINDOW; delay++) begin
          if (shifts_as(chain, delay, 1'b0) || shifts_as(chain, delay, 1'b1)) begin
            found = $sformatf("shifts as %0d flops, %s", delay, polarity(shifts_as(chain, delay, 1'b1)));
            break;
          end
        end
        $display("scan chain %0d (%s): length %0d, %s expected, %s, fail", chain, clock_name, length[chain],
          polarity(inverted[chain]), found);
      end
    end

    if (failed > 0) begin
      $error("scan: fail, %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("scan: pass, %0d chains, %0d flops, %0d shift cycles at 10 ns", CHAINS, flops, cycles);
    end
    $finish;
  end

endmodule
