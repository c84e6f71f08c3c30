  localparam real RING_PERIOD_NS = 8.0;
  localparam int RING_RESET_CYCLES = 4;
  localparam int SETTLE_POLLS = 24;
  localparam int MAX_DETAILS = 8;

  localparam int ALONE = 0;
  localparam int WITH_RING = 1;
  localparam int MID_TRAFFIC = 2;
  localparam int TRANSFER = 3;
  localparam int KINDS = 4;
  localparam int TRANSFER_CYCLES = 6;

  function automatic bit whole(input real value);
    return value - $floor(value + 0.5) < 1.0e-6 && $floor(value + 0.5) - value < 1.0e-6;
  endfunction

  // run settings
  real period_ns;
  int reset_cycles;
  real ring_lead_ns;
  real phase_step_ns;
  int phases;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8;
    end
    if (!$value$plusargs("rst_cycles=%d", reset_cycles)) begin
      reset_cycles = 36;
    end
    if (!$value$plusargs("ring_lead_ns=%f", ring_lead_ns)) begin
      ring_lead_ns = 0.03;
    end
    if (!$value$plusargs("phase_step_ns=%f", phase_step_ns)) begin
      phase_step_ns = 0.1;
    end
    phases = int'($floor(RING_PERIOD_NS / phase_step_ns + 0.5));
    // the clk phase at each ring edge must stay fixed, so 8 ns must be a whole
    // number of clk periods and the half period a whole number of ps
    if (!(period_ns > 0.1 && reset_cycles > 0 && phase_step_ns > 0.0 && phases > 0
          && whole(RING_PERIOD_NS / period_ns) && whole(period_ns * 500.0))) begin
      $display("reset_grade %s: fail, period %0.3f ns, %0d cycles, phase step %0.3f ns", LEVEL, period_ns,
               reset_cycles, phase_step_ns);
      $error("reset_grade %s: bad settings", LEVEL);
      $finish;
    end
  end

  // clocks
  // ring edges lead a clk edge by ring_lead_ns, where 8 ns is a whole number
  // of clk periods; a ring edge just ahead of clk edge 4 of the reset gives the
  // longest wait for bit 1
  initial begin
    #0;
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(RING_PERIOD_NS / 2.0 + period_ns / 2.0 - ring_lead_ns);
        forever begin
          #(RING_PERIOD_NS / 2.0);
          ring_clk = ~ring_clk;
        end
      end
    join_none
  end

  // results
  int resets_run [KINDS][2];
  int reads_run [KINDS][2];
  int reads_wrong [KINDS][2];
  bit phase_wrong [KINDS][2][int];
  int transfer_wrong [TRANSFER_CYCLES];
  int words_taken = 0;
  int falls_after_result = 0;
  int bench_errors = 0;
  int details = 0;
  string kind_name [KINDS] = '{"alone", "with_ring_rst_n", "mid_traffic", "weight_transfer"};

  function automatic void bench_error(input string message);
    bench_errors++;
    $display("reset_grade: bench error at %0.3f ns: %s", $realtime, message);
  endfunction

  // ring master
  // A word in slot s is driven after ring edge s - 1 and taken by the first
  // ring register on edge s. The word of slot s comes back at ring_out on edge
  // s + RETURN.
  longint ring_edge = 0;
  real edge_time [longint];
  logic [15:0] slot_word [longint];
  logic [15:0] returned [longint];
  longint next_free_slot = 0;

  always @(posedge ring_clk) begin
    longint now;
    now = ring_edge + 1;
    returned[now - RETURN] = ring_out;
    edge_time[now] = $realtime;
    if (slot_word.exists(now + 1)) begin
      ring_in <= slot_word[now + 1];
      slot_word.delete(now + 1);
    end else begin
      ring_in <= 16'h0000;
    end
    returned.delete(now - RETURN - 256);
    edge_time.delete(now - 256);
    ring_edge = now;
  end

  real last_clk_edge = 0.0;

  always @(posedge clk) begin
    last_clk_edge = $realtime;
  end

  function automatic real clk_edge_after(input real t);
    real edge_at;
    edge_at = last_clk_edge;
    while (edge_at <= t + 0.0005) begin
      edge_at += period_ns;
    end
    return edge_at;
  endfunction

  function automatic real clk_distance(input real t);
    real cycles;
    cycles = t / period_ns - 0.5;
    cycles = cycles - $floor(cycles);
    return (cycles < 0.5 ? cycles : 1.0 - cycles) * period_ns;
  endfunction

  function automatic real ring_time(input longint edge_index);
    return edge_time[ring_edge] + RING_PERIOD_NS * real'(edge_index - ring_edge);
  endfunction

  // first ring edge after time t
  function automatic longint edge_after(input real t);
    longint n;
    n = ring_edge;
    while (ring_time(n) <= t) begin
      n++;
    end
    return n;
  endfunction

  function automatic logic [15:0] header_word(input bit write, input int hop, input int address);
    logic [15:0] header;
    header = 16'h8000;
    header[14] = write;
    header[13:11] = 3'(hop);
    header[3:0] = 4'(address);
    return header;
  endfunction

  function automatic void place_command(input bit write, input int hop, input int address, input logic [15:0] data,
                                        input longint data_slot);
    if (data_slot - 1 < ring_edge + 2 || slot_word.exists(data_slot - 1) || slot_word.exists(data_slot)) begin
      bench_error($sformatf("ring slots %0d and %0d are taken or past (edge %0d)", data_slot - 1, data_slot,
                            ring_edge));
      return;
    end
    slot_word[data_slot - 1] = header_word(write, hop, address);
    slot_word[data_slot] = data;
    if (next_free_slot <= data_slot) begin
      next_free_slot = data_slot + 1;
    end
  endfunction

  // the header must come back with its hop count lowered once per node
  task automatic take_reply(input bit write, input int hop, input int address, input logic [15:0] data,
                            input longint data_slot, output logic [15:0] value);
    logic [15:0] echo;
    wait (ring_edge >= data_slot + RETURN);
    echo = header_word(write, hop - NODES, address);
    if (returned[data_slot - 1] !== echo) begin
      bench_error($sformatf("header of slot %0d came back as %h, expected %h", data_slot - 1,
                            returned[data_slot - 1], echo));
    end
    value = returned[data_slot];
    if (write && value !== data) begin
      bench_error($sformatf("write data of slot %0d came back as %h, expected %h", data_slot, value, data));
    end
  endtask

  task automatic ring_access(input bit write, input int hop, input int address, input logic [15:0] data,
                             output logic [15:0] value);
    longint slot;
    slot = (next_free_slot > ring_edge + 3) ? next_free_slot : ring_edge + 3;
    place_command(write, hop, address, data, slot);
    take_reply(write, hop, address, data, slot, value);
  endtask

  // STATUS of every engine, back to back
  task automatic read_all_status(output logic [15:0] values [ENGINES]);
    longint slot [ENGINES];
    longint first;
    first = (next_free_slot > ring_edge + 3) ? next_free_slot : ring_edge + 3;
    for (int e = 0; e < ENGINES; e++) begin
      slot[e] = first + 2 * e;
      place_command(1'b0, HOP_BASE + e, 3, 16'hC3C3, slot[e]);
    end
    for (int e = 0; e < ENGINES; e++) begin
      take_reply(1'b0, HOP_BASE + e, 3, 16'hC3C3, slot[e], values[e]);
    end
  endtask

  // every engine loaded and no update pending
  task automatic settle(input string what);
    logic [15:0] values [ENGINES];
    bit settled;
    settled = 1'b0;
    for (int poll = 0; poll < SETTLE_POLLS && !settled; poll++) begin
      read_all_status(values);
      settled = 1'b1;
      for (int e = 0; e < ENGINES; e++) begin
        settled = settled && values[e] === 16'h0001;
      end
    end
    if (!settled) begin
      bench_error($sformatf("%s: STATUS of engine 0 still %h after %0d polls", what, values[0], SETTLE_POLLS));
    end
  endtask

  // a WEIGHT_CR write flips the request toggle, and a settled rst_n leaves it even
  task automatic steer_request(input bit parity);
    logic [15:0] value;
    bit agree;
    if (request_parity(agree) != parity) begin
      for (int e = 0; e < ENGINES; e++) begin
        ring_access(1'b1, HOP_BASE + e, 1, {8'd0, 8'($urandom_range(1, 255))}, value);
      end
      settle("request steering");
    end
    if (request_parity(agree) != parity || !agree) begin
      bench_error($sformatf("request toggle not at %0d before the reset", parity));
    end
  endtask

  // one reset
  // rst_n falls in the ring cycle after edge `first`, phase_step_ns * (phase +
  // 0.5) after it. In a weight transfer the WEIGHT_CR data word reaches the
  // nodes `offset` ring edges before `first`. The engines of the group are
  // read so that each node takes the data word on edge `take`.
  task automatic run_reset(input int kind, input int group, input bit parity, input int offset, input int phase);
    longint first;
    longint open_edge;
    longint take;
    longint ring_reset_edge;
    longint resend_edge;
    real request_sampled;
    bit took_word;
    real fall;
    real rise;
    real ring_rise;
    real rise_seen;
    real ring_rise_seen;
    int engines [$];
    int ring_edge_count;
    logic [15:0] expected;
    logic [15:0] value;
    logic [15:0] write_data;

    engines = {group};
    if (ENGINES > 1) begin
      engines.push_back(group + 2);
    end

    steer_request(parity);
    if (kind == MID_TRAFFIC) begin
      repeat ($urandom_range(100, 700)) @(posedge clk);
    end

    first = ring_edge + 16;
    fall = ring_time(first) + phase_step_ns * (real'(phase) + 0.5);
    rise = fall + reset_cycles * period_ns;

    if (kind == TRANSFER) begin
      write_data = {8'd0, 8'($urandom_range(1, 255))};
      foreach (engines[k]) begin
        place_command(1'b1, HOP_BASE + engines[k], 1, write_data, first - offset - TAKE_BASE - engines[k]);
      end
    end

    // with both resets the read comes on the earliest edge on which the ring
    // carries it to the node, and STATUS follows the resend (Interface, Update
    // pending). The second send and bit 0 depend on whether the clk side took
    // the held word after rst_n, before the ring reset returned the request
    // to 0; the clk side samples the request on edge 2 of its release.
    if (kind == WITH_RING) begin
      ring_rise = fall + RING_RESET_CYCLES * RING_PERIOD_NS;
      open_edge = edge_after(ring_rise);
      take = open_edge + 4 + TAKE_BASE + group + (ENGINES > 1 ? 2 : 0);
      ring_edge_count = int'(take - open_edge) + 1;
      ring_reset_edge = edge_after(fall) + 3;
      resend_edge = edge_after(clk_edge_after(fall) + 3 * period_ns) + 2;
      request_sampled = clk_edge_after(rise) + period_ns;
      took_word = ring_time(ring_reset_edge) > request_sampled
                  && (parity || (resend_edge < ring_reset_edge && ring_time(resend_edge) < request_sampled));
      expected = {14'd0, ring_edge_count <= (took_word ? 6 : 9), took_word || ring_edge_count >= 7};
      words_taken += took_word;
    end else begin
      open_edge = edge_after(rise);
      take = open_edge;
      expected = 16'h0002;
    end
    foreach (engines[k]) begin
      place_command(1'b0, HOP_BASE + engines[k], 3, 16'hC3C3, take - TAKE_BASE - engines[k]);
    end

    if (clk_distance(fall) < 0.0015) begin
      bench_error($sformatf("rst_n would fall %0.3f ns from a clk edge", clk_distance(fall)));
    end

    // pins
    #(fall - $realtime);
    if (kind == MID_TRAFFIC && results > 0) begin
      falls_after_result++;
    end
    if (kind == MID_TRAFFIC && !traffic_running()) begin
      bench_error($sformatf("jobs and fills were not both running when rst_n fell (%s)", traffic_state()));
    end
    rst_n = 1'b0;
    if (kind == WITH_RING) begin
      ring_rst_n = 1'b0;
    end
    ring_rise_seen = 0.0;
    fork
      begin
        #(reset_cycles * period_ns);
        rst_n = 1'b1;
        rise_seen = $realtime;
      end
      begin
        if (kind == WITH_RING) begin
          #(RING_RESET_CYCLES * RING_PERIOD_NS);
          ring_rst_n = 1'b1;
          ring_rise_seen = $realtime;
        end
      end
    join

    // replies
    resets_run[kind][parity]++;
    foreach (engines[k]) begin
      take_reply(1'b0, HOP_BASE + engines[k], 3, 16'hC3C3, take - TAKE_BASE - engines[k], value);
      reads_run[kind][parity]++;
      if (value !== expected) begin
        reads_wrong[kind][parity]++;
        phase_wrong[kind][parity][phase] = 1'b1;
        if (kind == TRANSFER) begin
          transfer_wrong[offset]++;
        end
        details++;
        if (details <= MAX_DETAILS) begin
          $display("reset_grade: %s, %s request, transfer cycle %0d, ring phase %0.3f ns, engine %0d: STATUS %h, expected %h",
                   kind_name[kind], parity ? "odd" : "even", kind == TRANSFER ? offset : 0,
                   phase_step_ns * (real'(phase) + 0.5), engines[k], value, expected);
        end
      end
    end

    // the read came in the first ring cycle after the release
    if (kind == WITH_RING) begin
      if (!(edge_time[open_edge - 1] < ring_rise_seen && ring_rise_seen < edge_time[open_edge])) begin
        bench_error($sformatf("ring_rst_n rose at %0.3f ns, outside the ring cycle before edge %0d", ring_rise_seen,
                              open_edge));
      end
    end else if (!(edge_time[take - 1] < rise_seen && rise_seen < edge_time[take])) begin
      bench_error($sformatf("rst_n rose at %0.3f ns, outside the ring cycle before edge %0d", rise_seen, take));
    end

    settle($sformatf("after %s reset", kind_name[kind]));
  endtask

  task automatic sweep(input int kind);
    int groups;
    int offsets;
    groups = (ENGINES > 1) ? 2 : 1;
    offsets = (kind == TRANSFER) ? TRANSFER_CYCLES : 1;
    traffic_on = kind == MID_TRAFFIC;
    for (int group = 0; group < groups; group++) begin
      for (int parity = 0; parity < 2; parity++) begin
        for (int offset = 0; offset < offsets; offset++) begin
          for (int phase = 0; phase < phases; phase++) begin
            run_reset(kind, group, parity[0], offset, phase);
          end
        end
      end
    end
    traffic_on = 1'b0;
  endtask

  // report
  function automatic string padded(input string text, input int width);
    string result;
    result = text;
    while (result.len() < width) begin
      result = {result, " "};
    end
    return result;
  endfunction

  task automatic report();
    int resets;
    int reads;
    int wrong;
    string line;
    bit listed [int];
    resets = 0;
    reads = 0;
    wrong = 0;
    $display("case             request  resets  reads  wrong  wrong ring phases (ns after a ring edge)");
    for (int kind = 0; kind < KINDS; kind++) begin
      for (int parity = 0; parity < 2; parity++) begin
        line = "";
        listed = phase_wrong[kind][parity];
        foreach (listed[phase]) begin
          line = {line, $sformatf(" %0.3f", phase_step_ns * (real'(phase) + 0.5))};
        end
        $display("%s %s %6d %6d %6d %s", padded(kind_name[kind], 16), padded(parity ? "odd" : "even", 8),
                 resets_run[kind][parity], reads_run[kind][parity], reads_wrong[kind][parity], line);
        if (resets_run[kind][parity] == 0) begin
          bench_error($sformatf("no reset of case %s ran", kind_name[kind]));
        end
        resets += resets_run[kind][parity];
        reads += reads_run[kind][parity];
        wrong += reads_wrong[kind][parity];
      end
    end
    line = "";
    for (int offset = 0; offset < TRANSFER_CYCLES; offset++) begin
      line = {line, $sformatf(" %0d", transfer_wrong[offset])};
    end
    $display("weight transfer, wrong reads with rst_n in ring cycle 0 to %0d after the write:%s", TRANSFER_CYCLES - 1,
             line);
    $display("mid-traffic sweep: %s, %0d of %0d resets after the first result since the previous one",
             traffic_total(), falls_after_result, resets_run[MID_TRAFFIC][0] + resets_run[MID_TRAFFIC][1]);
    $display("with both resets the clk side took the held word before the ring reset in %0d of %0d resets",
             words_taken, resets_run[WITH_RING][0] + resets_run[WITH_RING][1]);
    if (words_taken == 0 || words_taken == resets_run[WITH_RING][0] + resets_run[WITH_RING][1]) begin
      bench_error("both resets: only one of the two sequences after the release was reached");
    end
    if (wrong == 0 && bench_errors == 0) begin
      $display("reset_grade %s: pass, %0d resets, %0d reads", LEVEL, resets, reads);
    end else begin
      $display("reset_grade %s: fail, %0d of %0d reads wrong, %0d bench errors", LEVEL, wrong, reads, bench_errors);
      $error("reset_grade %s: fail", LEVEL);
    end
  endtask

  // whole run
  task automatic run_all();
    logic [15:0] value;
    $display("reset_grade %s: clk %0.3f ns, rst_n %0d cycles (%0.2f ns), ring edges %0.3f ns ahead of a clk edge, %0d ring phases %0.3f ns apart",
             LEVEL, period_ns, reset_cycles, reset_cycles * period_ns, ring_lead_ns, phases, phase_step_ns);

    // both domains from power-up
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        #(reset_cycles * period_ns + 0.15);
        rst_n = 1'b1;
      end
      begin
        #(RING_RESET_CYCLES * RING_PERIOD_NS + 8.5);
        ring_rst_n = 1'b1;
      end
    join
    repeat (12) @(posedge ring_clk);
    check_ring_path();
    for (int e = 0; e < ENGINES; e++) begin
      ring_access(1'b0, HOP_BASE + e, 0, 16'hC3C3, value);
      if (value !== 16'h0204) begin
        bench_error($sformatf("engine %0d WEIGHT_Y_CB reads %h after start-up, expected 0204", e, value));
      end
    end
    settle("start-up");

    for (int kind = 0; kind < KINDS; kind++) begin
      sweep(kind);
    end
    report();
    $finish;
  endtask

  // watchdog
  initial begin
    longint limit_us;
    if (!$value$plusargs("watchdog_us=%d", limit_us)) begin
      limit_us = 100000;
    end
    #(limit_us * 1000.0);
    $display("reset_grade %s: fail, watchdog after %0d us", LEVEL, limit_us);
    $error("reset_grade %s: watchdog", LEVEL);
    $finish;
  end
