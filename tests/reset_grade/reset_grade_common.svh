  localparam real RING_PERIOD_NS = 8.0;
  localparam int RING_RESET_CYCLES = 4;
  localparam int SETTLE_POLLS = 24;
  localparam int MAX_DETAILS = 8;

  localparam int ALONE = 0;
  localparam int WITH_RING = 1;
  localparam int MID_TRAFFIC = 2;
  localparam int TRANSFER = 3;
  localparam int BOTH_TRAFFIC = 4;
  localparam int RING_ALONE = 5;
  localparam int PORTS = 6;
  localparam int KINDS = 7;
  // a run without +kind takes the cases below RING_ALONE
  localparam int DEFAULT_KINDS = 5;
  localparam int TRANSFER_CYCLES = 6;

  // the weight word that both resets leave: Cr 2, Cb 2, Y 4
  localparam logic [23:0] RESET_WORD = 24'h020204;
  // eng_sequencer's phase in which a job waits for its half round
  localparam int PHASE_WAITING = 2;

  // one engine's node and sequencer, sampled on an edge before it acts
  typedef struct {
    logic        core_reset;
    logic        capture;        // the clk side takes the held word on this clk edge
    logic [23:0] hold;           // the held word on the ring side
    logic [23:0] shadow;
    logic        weights_valid;
    logic [23:0] registers;      // WEIGHT_CR, WEIGHT_Y_CB as one word
    logic        bit1;           // STATUS bit 1 as a read taken on this ring edge returns it
    logic        job_start;      // a job copies the shadow on this clk edge
    logic [23:0] job_weights;
    logic        ring_reset;     // the ring domain's reset at the node
    logic        round_gate;     // what the sequencer's round start takes (job_gate from 3.1, else weights_valid)
    logic        job_waiting;    // a job waits for its half round with its rows complete
  } node_probe_t;

  function automatic bit both_resets(input int kind);
    return kind == WITH_RING || kind == BOTH_TRAFFIC || kind == PORTS;
  endfunction

  function automatic bit in_traffic(input int kind);
    return kind == MID_TRAFFIC || kind == BOTH_TRAFFIC || kind == RING_ALONE || kind == PORTS;
  endfunction

  function automatic bit whole(input real value);
    return value - $floor(value + 0.5) < 1.0e-6 && $floor(value + 0.5) - value < 1.0e-6;
  endfunction

  // run settings
  real period_ns;
  int reset_cycles;
  real ring_lead_ns;
  real phase_step_ns;
  int phases;
  real period_asked_ns;
  bit fixed_phase;
  bit expect_two_sends;
  int ring_reset_cycles;
  string kinds_run;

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
    // a bad input for the both-resets checks: expect two sends after every
    // reset of both domains, as if the clk side never took the held word
    expect_two_sends = $test$plusargs("expect_two_sends");
    // ring_rst_n with rst_n: 4 ring cycles (the minimum) unless given
    if (!$value$plusargs("ring_rst_cycles=%d", ring_reset_cycles)) begin
      ring_reset_cycles = RING_RESET_CYCLES;
    end
    // one case alone, by its name in the report
    if (!$value$plusargs("kind=%s", kinds_run)) begin
      kinds_run = "";
    end
    phases = int'($floor(RING_PERIOD_NS / phase_step_ns + 0.5));
    // the half period runs in whole ps, as in the locked benches, so 888.8 ps
    // runs as 888 ps
    period_asked_ns = period_ns;
    period_ns = 2.0 * $floor(period_ns * 500.0 + 0.5) / 1000.0;
    // where 8 ns is a whole number of clk periods, the clk phase at each ring
    // edge stays fixed; otherwise it drifts through the run (888 ps: 8 ps a
    // ring cycle), and a fall that would land within 1.5 ps of a clk edge is
    // moved 4 ps later
    fixed_phase = whole(RING_PERIOD_NS / period_ns);
    if (!(period_ns > 0.1 && reset_cycles > 0 && phase_step_ns > 0.0 && phases > 0)) begin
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
  int words_taken [KINDS];
  int falls_after_result = 0;
  int bench_errors = 0;
  int details = 0;
  string kind_name [KINDS] = '{"alone", "with_ring_rst_n", "mid_traffic", "weight_transfer", "both_in_traffic",
                               "ring_alone", "both_at_ports"};

  // +kind takes one name or several, separated by commas
  function automatic bit selected(input int kind);
    string list;
    string name;
    if (kinds_run == "") begin
      return kind < DEFAULT_KINDS;
    end
    list = {",", kinds_run, ","};
    name = {",", kind_name[kind], ","};
    for (int i = 0; i + name.len() <= list.len(); i++) begin
      if (list.substr(i, i + name.len() - 1) == name) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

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

  // weights before a reset of both domains: WEIGHT_Y_CB and WEIGHT_CR of every
  // engine written to values other than the reset word, then WEIGHT_CR again
  // where the request toggle must change
  task automatic load_weights(input bit parity);
    logic [15:0] value;
    bit agree;
    for (int e = 0; e < ENGINES; e++) begin
      ring_access(1'b1, HOP_BASE + e, 0, {8'($urandom_range(3, 255)), 8'($urandom_range(5, 255))}, value);
      ring_access(1'b1, HOP_BASE + e, 1, {8'd0, 8'($urandom_range(3, 255))}, value);
    end
    settle("weights before both resets");
    if (request_parity(agree) != parity) begin
      for (int e = 0; e < ENGINES; e++) begin
        ring_access(1'b1, HOP_BASE + e, 1, {8'd0, 8'($urandom_range(3, 255))}, value);
      end
      settle("weights before both resets");
    end
    if (request_parity(agree) != parity || !agree) begin
      bench_error($sformatf("request toggle not at %0d before the reset", parity));
    end
    for (int e = 0; e < ENGINES; e++) begin
      if (probe(e).registers == RESET_WORD || probe(e).shadow !== probe(e).registers) begin
        bench_error($sformatf("engine %0d: weights %h, shadow %h before both resets", e, probe(e).registers,
                              probe(e).shadow));
      end
    end
  endtask

  // both-resets observation: every capture by the clk side and every job start
  // from the fall of rst_n, and every ring edge on which a read returns bit 1
  // as 1, until the reset's checks have run
  bit watching = 1'b0;
  real capture_time [ENGINES][$];
  logic [23:0] capture_word [ENGINES][$];
  real job_time [ENGINES][$];
  logic [23:0] job_word [ENGINES][$];
  real bit1_time [ENGINES][$];
  // the round gate by the clk edges on which it read a new value, the first
  // clk edge that saw the node's ring reset, and the edges on which a job
  // waited for its half round with its rows complete
  real gate_time [ENGINES][$];
  logic gate_value [ENGINES][$];
  real ring_reset_time [ENGINES];
  real waiting_time [ENGINES][$];

  always @(posedge clk) begin
    node_probe_t p;
    if (watching) begin
      for (int e = 0; e < ENGINES; e++) begin
        p = probe(e);
        if (p.capture === 1'b1 && p.core_reset === 1'b0) begin
          capture_time[e].push_back($realtime);
          capture_word[e].push_back(p.hold);
        end
        if (p.job_start === 1'b1) begin
          job_time[e].push_back($realtime);
          job_word[e].push_back(p.job_weights);
        end
        if (gate_value[e].size() == 0 || p.round_gate !== gate_value[e][gate_value[e].size() - 1]) begin
          gate_time[e].push_back($realtime);
          gate_value[e].push_back(p.round_gate);
        end
        if (p.ring_reset === 1'b1 && ring_reset_time[e] < 0.0) begin
          ring_reset_time[e] = $realtime;
        end
        if (p.job_waiting === 1'b1) begin
          waiting_time[e].push_back($realtime);
        end
      end
    end
  end

  function automatic bit near(input real a, input real b);
    return a - b < 0.002 && b - a < 0.002;
  endfunction

  // the round gate as the clk edge at time t sampled it
  function automatic logic gate_at(input int e, input real t);
    logic value;
    value = 1'bx;
    for (int k = 0; k < gate_time[e].size() && gate_time[e][k] <= t + 0.0005; k++) begin
      value = gate_value[e][k];
    end
    return value;
  endfunction

  // the first clk edge after time t on which the round gate reads value, or -1
  function automatic real gate_reads(input int e, input real t, input logic value);
    for (int k = 0; k < gate_time[e].size(); k++) begin
      if (gate_time[e][k] > t + 0.0005 && gate_value[e][k] === value) begin
        return gate_time[e][k];
      end
    end
    return -1.0;
  endfunction

  function automatic bit waited(input int e, input real from, input real to);
    for (int k = 0; k < waiting_time[e].size(); k++) begin
      if (waiting_time[e][k] > from + 0.0005 && waiting_time[e][k] < to - 0.0005) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(posedge ring_clk) begin
    if (watching) begin
      for (int e = 0; e < ENGINES; e++) begin
        if (probe(e).bit1 === 1'b1) begin
          bit1_time[e].push_back($realtime);
        end
      end
    end
  end

  // figures of the both-resets checks, by kind and request parity
  string check_prefix = "";
  int both_checks = 0;
  int both_wrong = 0;
  int early_resets [KINDS][2];
  real early_fall_min [KINDS][2];
  real early_fall_max [KINDS][2];
  int early_to_resend_min [KINDS];
  int early_to_resend_max [KINDS];
  int rise_to_early_max [KINDS];
  int rise_to_resend_max [KINDS];
  int rise_to_job_min [KINDS];
  int jobs_after_rise [KINDS];
  int bit1_last_count [KINDS][16];
  int falls_moved = 0;
  int pre_word_jobs [KINDS];
  int gate_open_max [KINDS];

  function automatic void both_check(input bit ok, input string what);
    both_checks++;
    if (!ok) begin
      both_wrong++;
      details++;
      if (details <= MAX_DETAILS) begin
        $display("reset_grade: %s%s", check_prefix, what);
      end
    end
  endfunction

  // clk edges from the first one after the rise of rst_n (edge 1) to time t
  function automatic int edges_after_rise(input real first_edge, input real t);
    return int'($floor((t - first_edge) / period_ns + 0.5)) + 1;
  endfunction

  function automatic bit job_after(input real t);
    for (int e = 0; e < ENGINES; e++) begin
      for (int k = 0; k < job_time[e].size(); k++) begin
        if (job_time[e][k] > t) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // the checks of one reset of both domains, for every engine
  task automatic check_both(input int kind, input bit parity, input real fall_offset, input bit took_word,
                            input logic [23:0] pre_word [ENGINES], input real rise_seen, input real first_edge,
                            input longint open_edge);
    for (int e = 0; e < ENGINES; e++) begin
      node_probe_t p;
      int first_after;
      int resend;
      bit early;
      int last_one;
      bit gap;
      string where;
      where = $sformatf("%s, %s request, fall %0.3f ns after a ring edge, engine %0d", kind_name[kind],
                        parity ? "odd" : "even", fall_offset, e);
      p = probe(e);
      first_after = -1;
      resend = -1;
      for (int k = 0; k < capture_time[e].size(); k++) begin
        if (capture_time[e][k] > rise_seen) begin
          if (first_after < 0) begin
            first_after = k;
          end
          if (resend < 0 && capture_word[e][k] === RESET_WORD) begin
            resend = k;
          end
          // the shadow takes a whole word, the one before the reset or the reset word
          both_check(capture_word[e][k] === RESET_WORD || (resend < 0 && capture_word[e][k] === pre_word[e]),
                     $sformatf("%s: the clk side took %h at %0.3f ns (before the reset %h)", where,
                               capture_word[e][k], capture_time[e][k], pre_word[e]));
        end
      end
      both_check(resend >= 0, $sformatf("%s: the reset word never reached the shadow", where));
      early = first_after >= 0 && first_after != resend;
      // the capture of the word before the reset happens where the bench's
      // reading of the edges says (or never, with expect_two_sends)
      both_check(early == (took_word && !expect_two_sends),
                 $sformatf("%s: the clk side %s the word before the reset, expected %s", where,
                           early ? "took" : "did not take", took_word && !expect_two_sends ? "taken" : "not taken"));
      both_check(p.shadow === RESET_WORD && p.registers === RESET_WORD && p.weights_valid === 1'b1,
                 $sformatf("%s: after the resend shadow %h, weights %h, loaded %b", where, p.shadow, p.registers,
                           p.weights_valid));
      // no job starts on the word from before the reset
      for (int k = 0; k < job_time[e].size(); k++) begin
        if (job_time[e][k] > rise_seen) begin
          both_check(job_word[e][k] === RESET_WORD,
                     $sformatf("%s: a job started at %0.3f ns on %h", where, job_time[e][k], job_word[e][k]));
          if (job_word[e][k] !== RESET_WORD) begin
            pre_word_jobs[kind]++;
          end
          jobs_after_rise[kind]++;
          rise_to_job_min[kind] = (rise_to_job_min[kind] < 0) ? edges_after_rise(first_edge, job_time[e][k])
                                : (edges_after_rise(first_edge, job_time[e][k]) < rise_to_job_min[kind]
                                   ? edges_after_rise(first_edge, job_time[e][k]) : rise_to_job_min[kind]);
        end
      end
`ifdef RELEASE_3_1
      // the gate stays clear from the reset until the reset word is in the
      // shadow, and opens on the next edge
      if (resend >= 0) begin
        real opened;
        opened = gate_reads(e, rise_seen, 1'b1);
        both_check(gate_at(e, rise_seen) === 1'b0 && near(opened, capture_time[e][resend] + period_ns),
                   $sformatf("%s: the gate read %b at the rise and 1 from %0.3f ns, the reset word landed at %0.3f ns",
                             where, gate_at(e, rise_seen), opened, capture_time[e][resend]));
        if (opened > 0.0 && edges_after_rise(first_edge, opened) > gate_open_max[kind]) begin
          gate_open_max[kind] = edges_after_rise(first_edge, opened);
        end
      end
`endif
      // bit 1 from the first ring edge that samples ring_rst_n high (edge 1):
      // 1 on edges 1 to 6 after a capture of the word before the reset, 1 to 9
      // after two sends (Interface, Update pending)
      last_one = 0;
      gap = 1'b0;
      for (int k = 0; k < bit1_time[e].size(); k++) begin
        int n;
        n = int'($floor((bit1_time[e][k] - edge_time[open_edge]) / RING_PERIOD_NS + 0.5)) + 1;
        if (n >= 1) begin
          gap = gap || n != last_one + 1;
          last_one = n;
        end
      end
      both_check(!gap && last_one == ((took_word && !expect_two_sends) ? 6 : 9),
                 $sformatf("%s: bit 1 read 1 up to ring edge %0d%s, expected %0d", where, last_one,
                           gap ? " with gaps" : "", (took_word && !expect_two_sends) ? 6 : 9));
      bit1_last_count[kind][last_one < 16 ? last_one : 15]++;
      // figures
      if (resend >= 0) begin
        int n_resend;
        n_resend = edges_after_rise(first_edge, capture_time[e][resend]);
        rise_to_resend_max[kind] = n_resend > rise_to_resend_max[kind] ? n_resend : rise_to_resend_max[kind];
        if (early) begin
          int n_early;
          int span;
          n_early = edges_after_rise(first_edge, capture_time[e][first_after]);
          span = n_resend - n_early;
          rise_to_early_max[kind] = n_early > rise_to_early_max[kind] ? n_early : rise_to_early_max[kind];
          early_to_resend_min[kind] = (early_to_resend_min[kind] < 0 || span < early_to_resend_min[kind])
                                      ? span : early_to_resend_min[kind];
          early_to_resend_max[kind] = span > early_to_resend_max[kind] ? span : early_to_resend_max[kind];
        end
      end
      if (early && e == 0) begin
        early_resets[kind][parity]++;
        early_fall_min[kind][parity] = fall_offset < early_fall_min[kind][parity] ? fall_offset
                                     : early_fall_min[kind][parity];
        early_fall_max[kind][parity] = fall_offset > early_fall_max[kind][parity] ? fall_offset
                                     : early_fall_max[kind][parity];
      end
    end
  endtask

  // figures of ring_rst_n alone
  int alone_checks = 0;
  int stall_min = -1;
  int stall_max = -1;
  int clear_after_fall_min = -1;
  int clear_after_fall_max = -1;
  int stale_captures = 0;
  int held_resets = 0;
  int jobs_before_clear = 0;
  int jobs_in_stall = 0;
  int jobs_after_open = 0;
  int jobs_before_resend = 0;

  function automatic void keep_range(input int value, inout int low, inout int high);
    low = (low < 0 || value < low) ? value : low;
    high = value > high ? value : high;
  endfunction

  // the checks of one reset of the ring domain alone, for every engine. From
  // release 3.1 no job starts from the edge on which the gate clears until the
  // reset word has reached the shadow, and a job that started on that edge or
  // before keeps the old word; before 3.1 jobs run on the old word until the
  // reset word lands.
  task automatic check_ring_alone(input int kind, input bit parity, input real fall_offset,
                                  input logic [23:0] pre_word [ENGINES], input real fall);
    for (int e = 0; e < ENGINES; e++) begin
      node_probe_t p;
      int resend;
      real landed;
      real start_again;
      bit held;
      string where;
      where = $sformatf("%s, %s request, fall %0.3f ns after a ring edge, engine %0d", kind_name[kind],
                        parity ? "odd" : "even", fall_offset, e);
      p = probe(e);
      resend = -1;
      for (int k = 0; k < capture_time[e].size(); k++) begin
        if (resend < 0 && capture_word[e][k] === RESET_WORD) begin
          resend = k;
        end
        both_check(capture_word[e][k] === RESET_WORD || (resend < 0 && capture_word[e][k] === pre_word[e]),
                   $sformatf("%s: the clk side took %h at %0.3f ns (before the reset %h)", where,
                             capture_word[e][k], capture_time[e][k], pre_word[e]));
        if (resend < 0 && capture_word[e][k] === pre_word[e]) begin
          stale_captures++;
        end
      end
      both_check(resend >= 0, $sformatf("%s: the reset word never reached the shadow", where));
      both_check(p.shadow === RESET_WORD && p.registers === RESET_WORD && p.weights_valid === 1'b1
                 && p.round_gate === 1'b1,
                 $sformatf("%s: after the resend shadow %h, weights %h, loaded %b, round gate %b", where, p.shadow,
                           p.registers, p.weights_valid, p.round_gate));
      if (resend < 0) begin
        continue;
      end
      landed = capture_time[e][resend];
      alone_checks++;
`ifdef RELEASE_3_1
      begin
        real cleared_seen;
        real clear_edge;
        real opened;
        int stall;
        // the gate takes the synchronized reset on the third clk edge that
        // sees the ring reset, and reads clear from the fourth
        cleared_seen = gate_reads(e, fall, 1'b0);
        clear_edge = cleared_seen - period_ns;
        both_check(gate_at(e, fall) === 1'b1, $sformatf("%s: the gate was not set when ring_rst_n fell", where));
        both_check(ring_reset_time[e] > 0.0 && cleared_seen > 0.0
                   && near(cleared_seen, ring_reset_time[e] + 3.0 * period_ns),
                   $sformatf("%s: the ring reset was seen at %0.3f ns and the gate read clear from %0.3f ns", where,
                             ring_reset_time[e], cleared_seen));
        if (cleared_seen < 0.0) begin
          continue;
        end
        opened = gate_reads(e, cleared_seen, 1'b1);
        start_again = landed + period_ns;
        both_check(near(opened, start_again),
                   $sformatf("%s: the gate read 1 again at %0.3f ns, the reset word landed at %0.3f ns", where, opened,
                             landed));
        stall = int'($floor((start_again - clear_edge) / period_ns + 0.5));
        keep_range(stall, stall_min, stall_max);
        keep_range(int'($floor((clear_edge - fall) / period_ns + 0.5)), clear_after_fall_min, clear_after_fall_max);
        for (int k = 0; k < job_time[e].size(); k++) begin
          if (job_time[e][k] <= clear_edge + 0.0005) begin
            jobs_before_clear++;
            both_check(job_word[e][k] === pre_word[e],
                       $sformatf("%s: a job started at %0.3f ns, up to the gate's clear, on %h", where,
                                 job_time[e][k], job_word[e][k]));
          end else if (job_time[e][k] < start_again - 0.0005) begin
            jobs_in_stall++;
            both_check(1'b0, $sformatf("%s: a job started at %0.3f ns on %h, after the gate's clear at %0.3f ns and before the reset word landed at %0.3f ns",
                                       where, job_time[e][k], job_word[e][k], clear_edge, landed));
          end else begin
            jobs_after_open++;
            both_check(job_word[e][k] === RESET_WORD,
                       $sformatf("%s: a job started at %0.3f ns, after the reset word landed, on %h", where,
                                 job_time[e][k], job_word[e][k]));
          end
        end
        held = waited(e, clear_edge, start_again);
      end
`else
      for (int k = 0; k < job_time[e].size(); k++) begin
        if (job_time[e][k] <= landed + 0.0005) begin
          jobs_before_resend++;
          both_check(job_word[e][k] === pre_word[e],
                     $sformatf("%s: a job started at %0.3f ns, before the reset word landed, on %h", where,
                               job_time[e][k], job_word[e][k]));
        end else begin
          jobs_after_open++;
          both_check(job_word[e][k] === RESET_WORD,
                     $sformatf("%s: a job started at %0.3f ns, after the reset word landed, on %h", where,
                               job_time[e][k], job_word[e][k]));
        end
      end
      held = 1'b0;
`endif
      held_resets += held;
    end
  endtask

  // both resets judged at the ports: the first results after the rise must
  // equal the reference model's with the reset weights
  localparam int PORT_TIMEOUT_CYCLES = 8000;
  bit judging = 1'b0;
  real port_time [$];
  logic [63:0] port_results [$];
  logic [23:0] port_pre_word [ENGINES];
  int port_judged = 0;
  int port_on_pre_word = 0;
  int port_other = 0;
  int port_telling = 0;
  int port_extra_writes [2];

  // window samples and jobs as the traffic sends them, by area generation
  fme_ref_pkg::plane_t model_plane [4][3];
  logic [63:0] model_job [int][0:32];

  function automatic void record_fill(input logic [255:0] word);
    int gen;
    int comp;
    int row;
    int column;
    gen = int'(word[250:249]);
    comp = int'(word[241:240]);
    row = int'(word[248:243]);
    column = word[242] ? 24 : 0;
    if (comp < 3 && row < 48) begin
      for (int i = 0; i < 24; i++) begin
        model_plane[gen][comp][row][column + i] = word[10 * i +: 10];
      end
    end
  endfunction

  function automatic int job_key(input int gen, input int tag);
    return 65536 * (gen & 3) + (tag & 16'hffff);
  endfunction

  function automatic void record_job(input logic [63:0] words [0:32]);
    model_job[job_key(int'(words[0][46:45]), int'(words[0][62:47]))] = words;
  endfunction

  function automatic void take_result(input logic [63:0] data);
    if (judging) begin
      port_time.push_back($realtime);
      port_results.push_back(data);
    end
  endfunction

  function automatic logic [63:0] model_result(input int key, input logic [23:0] weights);
    fme_ref_pkg::block_t source [3];
    fme_ref_pkg::plane_t plane_y;
    fme_ref_pkg::plane_t plane_cb;
    fme_ref_pkg::plane_t plane_cr;
    logic [63:0] words [0:32];
    int gen;
    words = model_job[key];
    gen = key / 65536;
    for (int index = 0; index < 192; index++) begin
      source[index / 64][(index % 64) / 8][index % 8] = words[1 + index / 6][10 * (index % 6) +: 10];
    end
    plane_y = model_plane[gen][0];
    plane_cb = model_plane[gen][1];
    plane_cr = model_plane[gen][2];
    return fme_ref_pkg::job_result(plane_y, plane_cb, plane_cr, source[0], source[1], source[2], words[0],
                                   int'(weights[7:0]), int'(weights[15:8]), int'(weights[23:16]));
  endfunction

  // weights other than the reset word in every engine, written through the
  // ring alone; a second WEIGHT_CR write turns the request toggle the other way
  task automatic load_weights_at_ports(input bit extra_write);
    logic [15:0] value;
    logic [7:0] y;
    logic [7:0] cb;
    logic [7:0] cr;
    for (int e = 0; e < ENGINES; e++) begin
      y = 8'($urandom_range(5, 255));
      cb = 8'($urandom_range(3, 255));
      cr = 8'($urandom_range(3, 255));
      ring_access(1'b1, HOP_BASE + e, 0, {cb, y}, value);
      ring_access(1'b1, HOP_BASE + e, 1, {8'd0, cr}, value);
      port_pre_word[e] = {cr, cb, y};
    end
    settle("weights before both resets");
    if (extra_write) begin
      for (int e = 0; e < ENGINES; e++) begin
        cr = 8'($urandom_range(3, 255));
        ring_access(1'b1, HOP_BASE + e, 1, {8'd0, cr}, value);
        port_pre_word[e][23:16] = cr;
      end
      settle("weights before both resets");
    end
    port_extra_writes[extra_write]++;
  endtask

  task automatic judge_at_ports(input bit extra_write, input real fall_offset, input real rise_seen);
    int seen;
    seen = 0;
    for (int wait_cycles = 0; wait_cycles < PORT_TIMEOUT_CYCLES && seen < PORT_RESULTS; wait_cycles++) begin
      @(posedge clk);
      seen = 0;
      foreach (port_time[k]) begin
        seen += port_time[k] > rise_seen;
      end
    end
    judging = 1'b0;
    both_check(seen >= PORT_RESULTS, $sformatf("both_at_ports, fall %0.3f ns after a ring edge: %0d results within %0d clk cycles of the settle, expected %0d",
                                               fall_offset, seen, PORT_TIMEOUT_CYCLES, PORT_RESULTS));
    seen = 0;
    foreach (port_results[k]) begin
      logic [63:0] data;
      logic [63:0] expected;
      logic [63:0] pre_result;
      int engine;
      int key;
      if (port_time[k] <= rise_seen || seen >= PORT_RESULTS) begin
        continue;
      end
      seen++;
      data = port_results[k];
      engine = ENGINES > 1 ? int'(data[47:46]) : 0;
      data[47:46] = 2'd0;
      key = job_key(int'(data[34:33]), int'(data[63:48]));
      if (!model_job.exists(key)) begin
        both_check(1'b0, $sformatf("both_at_ports, fall %0.3f ns after a ring edge: result %h at %0.3f ns for no job sent",
                                   fall_offset, port_results[k], port_time[k]));
        continue;
      end
      expected = model_result(key, RESET_WORD);
      pre_result = model_result(key, port_pre_word[engine]);
      port_judged++;
      port_telling += expected !== pre_result;
      if (data !== expected) begin
        if (data === pre_result) begin
          port_on_pre_word++;
        end else begin
          port_other++;
        end
      end
      both_check(data === expected,
                 $sformatf("both_at_ports, %s, fall %0.3f ns after a ring edge, engine %0d: result %h at %0.3f ns, the model gives %h with the reset weights and %h with %h from before the reset",
                           extra_write ? "two WEIGHT_CR writes" : "one WEIGHT_CR write", fall_offset, engine, data,
                           port_time[k], expected, pre_result, port_pre_word[engine]));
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
    bit took_expected;
    real fall;
    real fall_offset;
    real rise;
    real ring_rise;
    real rise_seen;
    real ring_rise_seen;
    real first_edge;
    int engines [$];
    int ring_edge_count;
    logic [15:0] expected;
    logic [15:0] value;
    logic [15:0] write_data;
    logic [23:0] pre_word [ENGINES];

    engines = {group};
    if (ENGINES > 1) begin
      engines.push_back(group + 2);
    end
    check_prefix = both_resets(kind) && kind != PORTS ? "both resets: " : "";

    if (kind == PORTS) begin
      load_weights_at_ports(parity);
    end else if (both_resets(kind) || kind == RING_ALONE) begin
      load_weights(parity);
    end else begin
      steer_request(parity);
    end
    // With ring_rst_n held 32 ring cycles or more the first jobs start so
    // late that an engine's area can end its fill before the next fall, so
    // the wait then ends before the last beats.
    if (in_traffic(kind)) begin
      repeat ($urandom_range(100, 700)) begin
        if (ring_reset_cycles >= 32 && traffic_ending()) begin
          break;
        end
        @(posedge clk);
      end
    end

    first = ring_edge + 16;
    fall_offset = phase_step_ns * (real'(phase) + 0.5);
    fall = ring_time(first) + fall_offset;
    if (!fixed_phase && clk_distance(fall) < 0.0015) begin
      fall += 0.004;
      fall_offset += 0.004;
      falls_moved++;
    end
    rise = fall + reset_cycles * period_ns;
    first_edge = clk_edge_after(rise);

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
    took_word = 1'b0;
    if (both_resets(kind)) begin
      ring_rise = fall + ring_reset_cycles * RING_PERIOD_NS;
      open_edge = edge_after(ring_rise);
      take = open_edge + 4 + TAKE_BASE + group + (ENGINES > 1 ? 2 : 0);
      ring_edge_count = int'(take - open_edge) + 1;
      ring_reset_edge = edge_after(fall) + 3;
      resend_edge = edge_after(clk_edge_after(fall) + 3 * period_ns) + 2;
      request_sampled = clk_edge_after(rise) + period_ns;
      took_word = ring_time(ring_reset_edge) > request_sampled
                  && (parity || (resend_edge < ring_reset_edge && ring_time(resend_edge) < request_sampled));
      took_expected = took_word && !expect_two_sends;
      expected = {14'd0, ring_edge_count <= (took_expected ? 6 : 9), took_expected || ring_edge_count >= 7};
      // at the ports the request toggle is not known, so either sequence is
      // accepted, and bit 0 of the read tells which one ran
      if (kind == PORTS) begin
        took_word = 1'b0;
      end else begin
        words_taken[kind] += took_word;
      end
    end else if (kind == RING_ALONE) begin
      open_edge = edge_after(fall + ring_reset_cycles * RING_PERIOD_NS);
      take = -1;
      expected = 16'h0000;
    end else begin
      open_edge = edge_after(rise);
      take = open_edge;
      expected = 16'h0002;
    end
    if (kind != RING_ALONE) begin
      foreach (engines[k]) begin
        place_command(1'b0, HOP_BASE + engines[k], 3, 16'hC3C3, take - TAKE_BASE - engines[k]);
      end
    end

    if (clk_distance(fall) < 0.0015) begin
      bench_error($sformatf("rst_n would fall %0.3f ns from a clk edge", clk_distance(fall)));
    end

    // pins
    #(fall - $realtime);
    if (kind == MID_TRAFFIC && results > 0) begin
      falls_after_result++;
    end
    if (kind == RING_ALONE || kind == PORTS ? !jobs_running() : in_traffic(kind) && !traffic_running()) begin
      bench_error($sformatf("%s were not running when the reset fell (%s)",
                            kind == RING_ALONE || kind == PORTS ? "jobs" : "jobs and fills", traffic_state()));
    end
    if (kind == PORTS) begin
      port_time.delete();
      port_results.delete();
      judging = 1'b1;
    end else if (both_resets(kind) || kind == RING_ALONE) begin
      for (int e = 0; e < ENGINES; e++) begin
        pre_word[e] = probe(e).registers;
        capture_time[e].delete();
        capture_word[e].delete();
        job_time[e].delete();
        job_word[e].delete();
        bit1_time[e].delete();
        gate_time[e] = '{$realtime};
        gate_value[e] = '{probe(e).round_gate};
        waiting_time[e].delete();
        ring_reset_time[e] = -1.0;
      end
      watching = 1'b1;
    end
    if (kind != RING_ALONE) begin
      rst_n = 1'b0;
    end
    if (both_resets(kind) || kind == RING_ALONE) begin
      ring_rst_n = 1'b0;
    end
    ring_rise_seen = 0.0;
    rise_seen = fall;
    fork
      begin
        if (kind != RING_ALONE) begin
          #(reset_cycles * period_ns);
          rst_n = 1'b1;
          rise_seen = $realtime;
        end
      end
      begin
        if (both_resets(kind) || kind == RING_ALONE) begin
          #(ring_reset_cycles * RING_PERIOD_NS);
          ring_rst_n = 1'b1;
          ring_rise_seen = $realtime;
        end
      end
    join

    // replies
    resets_run[kind][parity]++;
    if (kind == RING_ALONE) begin
      engines.delete();
      // the ring carries commands again from edge 4 after the release
      repeat (4) @(posedge ring_clk);
    end
    foreach (engines[k]) begin
      take_reply(1'b0, HOP_BASE + engines[k], 3, 16'hC3C3, take - TAKE_BASE - engines[k], value);
      reads_run[kind][parity]++;
      if (kind == PORTS && (value === 16'h0002 || value === 16'h0003)) begin
        words_taken[kind] += value[0];
      end else if (value !== expected) begin
        reads_wrong[kind][parity]++;
        phase_wrong[kind][parity][phase] = 1'b1;
        if (kind == TRANSFER) begin
          transfer_wrong[offset]++;
        end
        details++;
        if (details <= MAX_DETAILS) begin
          $display("reset_grade: %s, %s request, transfer cycle %0d, ring phase %0.3f ns, engine %0d: STATUS %h, expected %h",
                   kind_name[kind], parity ? "odd" : "even", kind == TRANSFER ? offset : 0,
                   fall_offset, engines[k], value, expected);
        end
      end
    end

    // the read came in the first ring cycle after the release
    if (kind == RING_ALONE) begin
    end else if (both_resets(kind)) begin
      if (!(edge_time[open_edge - 1] < ring_rise_seen && ring_rise_seen < edge_time[open_edge])) begin
        bench_error($sformatf("ring_rst_n rose at %0.3f ns, outside the ring cycle before edge %0d", ring_rise_seen,
                              open_edge));
      end
    end else if (!(edge_time[take - 1] < rise_seen && rise_seen < edge_time[take])) begin
      bench_error($sformatf("rst_n rose at %0.3f ns, outside the ring cycle before edge %0d", rise_seen, take));
    end

    settle($sformatf("after %s reset", kind_name[kind]));
    if (both_resets(kind)) begin
      // in traffic, wait for the first job after the rise
      if (in_traffic(kind) && kind != PORTS) begin
        for (int wait_cycles = 0; wait_cycles < 2000 && !job_after(rise_seen); wait_cycles++) begin
          @(posedge clk);
        end
        both_check(job_after(rise_seen), $sformatf("%s: no job started within 2000 clk cycles of the settle",
                                                   kind_name[kind]));
      end
      if (kind == PORTS) begin
        judge_at_ports(parity, fall_offset, rise_seen);
      end else begin
        check_both(kind, parity, fall_offset, took_word, pre_word, rise_seen, first_edge, open_edge);
      end
      watching = 1'b0;
    end else if (kind == RING_ALONE) begin
      // in traffic, wait for a job after the latest resend
      real landed;
      landed = fall;
      for (int e = 0; e < ENGINES; e++) begin
        for (int k = 0; k < capture_time[e].size(); k++) begin
          if (capture_word[e][k] === RESET_WORD && capture_time[e][k] > landed) begin
            landed = capture_time[e][k];
          end
        end
      end
      for (int wait_cycles = 0; wait_cycles < 2000 && !job_after(landed); wait_cycles++) begin
        @(posedge clk);
      end
      both_check(job_after(landed), $sformatf("%s: no job started within 2000 clk cycles of the settle",
                                              kind_name[kind]));
      check_ring_alone(kind, parity, fall_offset, pre_word, fall);
      watching = 1'b0;
    end
  endtask

  task automatic sweep(input int kind);
    int groups;
    int offsets;
    groups = (ENGINES > 1) ? 2 : 1;
    offsets = (kind == TRANSFER) ? TRANSFER_CYCLES : 1;
    traffic_on = in_traffic(kind);
    fast_first_job = kind == BOTH_TRAFFIC || kind == PORTS;
    areas_repeat = kind == RING_ALONE || kind == PORTS;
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
    fast_first_job = 1'b0;
    areas_repeat = 1'b0;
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
      if (kind >= DEFAULT_KINDS && !selected(kind)) begin
        continue;
      end
      for (int parity = 0; parity < 2; parity++) begin
        line = "";
        listed = phase_wrong[kind][parity];
        foreach (listed[phase]) begin
          line = {line, $sformatf(" %0.3f", phase_step_ns * (real'(phase) + 0.5))};
        end
        $display("%s %s %6d %6d %6d %s", padded(kind_name[kind], 16),
                 padded(kind == PORTS ? (parity ? "2 writes" : "1 write") : (parity ? "odd" : "even"), 8),
                 resets_run[kind][parity], reads_run[kind][parity], reads_wrong[kind][parity], line);
        if (resets_run[kind][parity] == 0 && selected(kind)) begin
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
    for (int kind = 0; kind < KINDS; kind++) begin
      int both;
      if (!both_resets(kind) || kind == PORTS || !selected(kind)) begin
        continue;
      end
      both = resets_run[kind][0] + resets_run[kind][1];
      $display("both resets, %s: the clk side took the word from before the reset in %0d of %0d resets (predicted %0d)",
               kind_name[kind], early_resets[kind][0] + early_resets[kind][1], both, words_taken[kind]);
      for (int parity = 0; parity < 2; parity++) begin
        if (early_resets[kind][parity] > 0) begin
          $display("both resets, %s, %s request: taken at %0d falls, %0.3f to %0.3f ns after a ring edge",
                   kind_name[kind], parity ? "odd" : "even", early_resets[kind][parity], early_fall_min[kind][parity],
                   early_fall_max[kind][parity]);
        end
      end
      if (early_resets[kind][0] + early_resets[kind][1] > 0) begin
        $display("both resets, %s: that word taken on clk edge %0d after the rise at the latest, the reset word %0d to %0d clk cycles later",
                 kind_name[kind], rise_to_early_max[kind], early_to_resend_min[kind], early_to_resend_max[kind]);
      end
      $display("both resets, %s: the reset word in the shadow by clk edge %0d after the rise of rst_n at the latest",
               kind_name[kind], rise_to_resend_max[kind]);
      line = "";
      for (int n = 0; n < 16; n++) begin
        if (bit1_last_count[kind][n] > 0) begin
          line = {line, $sformatf(" edge %0d: %0d", n, bit1_last_count[kind][n])};
        end
      end
      $display("both resets, %s: last ring edge after the release on which bit 1 reads 1, engines at each:%s",
               kind_name[kind], line);
      if (in_traffic(kind)) begin
        $display("both resets, %s: %0d jobs started after the rise, the first on clk edge %0d after the rise at the earliest; %0d jobs on a word other than the reset word",
                 kind_name[kind], jobs_after_rise[kind], rise_to_job_min[kind], pre_word_jobs[kind]);
        if (jobs_after_rise[kind] == 0) begin
          bench_error($sformatf("both resets, %s: no job started after a rise", kind_name[kind]));
        end
      end
      if (words_taken[kind] == 0 || words_taken[kind] == both) begin
        bench_error($sformatf("both resets, %s: only one of the two sequences after the release was reached",
                              kind_name[kind]));
      end
`ifdef RELEASE_3_1
      $display("both resets, %s: the gate opened one clk edge after the reset word landed, by clk edge %0d after the rise at the latest",
               kind_name[kind], gate_open_max[kind]);
`endif
    end
    if (selected(RING_ALONE)) begin
      int alone;
      alone = resets_run[RING_ALONE][0] + resets_run[RING_ALONE][1];
`ifdef RELEASE_3_1
      $display("ring_rst_n alone: %0d resets, %0d ring cycles; the gate cleared %0d to %0d clk cycles after the fall; stall from the gate's clear to the first edge on which a round may start, %0d to %0d clk cycles",
               alone, ring_reset_cycles, clear_after_fall_min, clear_after_fall_max, stall_min, stall_max);
      $display("ring_rst_n alone: %0d jobs up to the gate's clear on their copy of the old word, %0d between the clear and the resend, %0d after it; a job held by the gate at %0d of %0d engine resets; %0d captures of the old word before the resend",
               jobs_before_clear, jobs_in_stall, jobs_after_open, held_resets, alone_checks, stale_captures);
      if (held_resets == 0) begin
        bench_error("ring_rst_n alone: no job waited for the resend");
      end
`else
      $display("ring_rst_n alone: %0d resets, %0d ring cycles; %0d jobs on the old word up to the resend, %0d after it; %0d captures of the old word before the resend",
               alone, ring_reset_cycles, jobs_before_resend, jobs_after_open, stale_captures);
`endif
      if (jobs_after_open == 0) begin
        bench_error("ring_rst_n alone: no job started after a resend");
      end
    end
    if (selected(PORTS)) begin
      $display("both resets at the ports: %0d resets (%0d with one WEIGHT_CR write, %0d with two), ring_rst_n %0d ring cycles; the first read after the release found the old word taken in %0d of %0d reads",
               resets_run[PORTS][0] + resets_run[PORTS][1], port_extra_writes[0], port_extra_writes[1],
               ring_reset_cycles, words_taken[PORTS], reads_run[PORTS][0] + reads_run[PORTS][1]);
      $display("both resets at the ports: %0d results judged, the first %0d after each rise; %0d equal the model's with the weights from before the reset, %0d differ from both; %0d of them tell the two words apart",
               port_judged, PORT_RESULTS, port_on_pre_word, port_other, port_telling);
      if (words_taken[PORTS] == 0 || port_telling == 0) begin
        bench_error("both resets at the ports: no reset took the old word, or no result tells the two words apart");
      end
    end
    if (!fixed_phase) begin
      $display("falls moved 4 ps away from a clk edge: %0d", falls_moved);
    end
    if (wrong == 0 && both_wrong == 0 && bench_errors == 0) begin
      $display("reset_grade %s: pass, %0d resets, %0d reads, %0d both-reset checks", LEVEL, resets, reads, both_checks);
    end else begin
      $display("reset_grade %s: fail, %0d of %0d reads wrong, %0d of %0d both-reset checks wrong, %0d bench errors",
               LEVEL, wrong, reads, both_wrong, both_checks, bench_errors);
      $error("reset_grade %s: fail", LEVEL);
    end
  endtask

  // whole run
  task automatic run_all();
    logic [15:0] value;
    $display("reset_grade %s: clk %0.3f ns (%0.4f asked), rst_n %0d cycles (%0.3f ns), ring_rst_n with it %0d ring cycles, ring edges %s, %0d ring phases %0.3f ns apart%s",
             LEVEL, period_ns, period_asked_ns, reset_cycles, reset_cycles * period_ns, ring_reset_cycles,
             fixed_phase ? $sformatf("%0.3f ns ahead of a clk edge", ring_lead_ns) : "drifting against clk edges",
             phases, phase_step_ns, expect_two_sends ? ", two sends expected after both resets (bad input)" : "");
`ifdef RELEASE_3_1
    $display("reset_grade %s: release 3.1 probes (job_gate) and ID", LEVEL);
`endif
`ifdef RESET_GRADE_NETLIST
    $display("reset_grade %s: netlist, judged at the ports", LEVEL);
    for (int kind = 0; kind < KINDS; kind++) begin
      if (selected(kind) && kind != PORTS) begin
        bench_error($sformatf("case %s needs the RTL's probes", kind_name[kind]));
        report();
        $finish;
      end
    end
`endif
    for (int kind = 0; kind < KINDS; kind++) begin
      early_to_resend_min[kind] = -1;
      rise_to_job_min[kind] = -1;
      early_fall_min[kind] = '{RING_PERIOD_NS, RING_PERIOD_NS};
    end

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
`ifdef RESET_GRADE_NETLIST
    // A four-state netlist can leave the weight handshake unknown after the
    // reset from power-up (STATUS bit 0 read X), which the RTL does not. A
    // second reset of both domains, with the ring running, clears it.
    repeat (12) @(posedge ring_clk);
    #(RING_PERIOD_NS / 2.0);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RING_RESET_CYCLES * RING_PERIOD_NS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
`endif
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
      if (selected(kind)) begin
        sweep(kind);
      end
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
