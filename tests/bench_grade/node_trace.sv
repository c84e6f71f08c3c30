// Trace of the weight handshake of each ring node, bound into every fme_engine
// of a bench. It prints one line for each change of the handshake's state, of
// either reset pin and of the two controllers' core resets, and one line for
// each STATUS read that the node answers, with the edge counts of both clocks
// since time 0 (ring edges counted as the benches count them).
// +trace_fall=K prints from the K-th fall of rst_n for +trace_span_ns (120 ns
// by default); +trace_falls lists every fall of rst_n with its number.
// It reads the design and changes nothing. make bench-grade-trace uses it.
module node_trace (
  input logic        clk,
  input logic        ring_clk,
  input logic        rst_n,
  input logic        ring_rst_n,
  input logic        core_reset,
  input logic        ring_core_reset,
  input logic        send_pending,
  input logic        request,
  input logic        acknowledge_synced,
  input logic        loaded_synced,
  input logic        start_send,
  input logic        request_synced,
  input logic        request_seen,
  input logic        weights_valid,
  input logic        hop_read,
  input logic [3:0]  hop_address,
  input logic [15:0] read_data
);

  int trace_fall;
  real span_ns;
  bit list_falls;
  int falls;
  real from_ns;
  real to_ns;
  longint clk_edges;
  longint ring_edges;
  logic [12:0] state;
  logic [12:0] last_state;

  initial begin
    if (!$value$plusargs("trace_fall=%d", trace_fall)) begin
      trace_fall = 0;
    end
    if (!$value$plusargs("trace_span_ns=%f", span_ns)) begin
      span_ns = 120.0;
    end
    list_falls = $test$plusargs("trace_falls");
    falls = 0;
    from_ns = -1.0;
    to_ns = -2.0;
    clk_edges = 0;
    ring_edges = 0;
    last_state = 'x;
  end

  function automatic bit shown();
    return $realtime >= from_ns && $realtime <= to_ns;
  endfunction

  always @(negedge rst_n) begin
    falls++;
    if (list_falls) begin
      $display("TRACE %m fall %0d of rst_n at t=%0.3f", falls, $realtime);
    end
    if (falls == trace_fall) begin
      from_ns = $realtime;
      to_ns = $realtime + span_ns;
      $display("TRACE %m fall %0d of rst_n at t=%0.3f, traced for %0.1f ns", falls, $realtime, span_ns);
    end
  end

  always @(posedge clk) begin
    clk_edges = clk_edges + 1;
  end

  // a read whose data word the node takes on this edge returns the register as it stands before it
  always @(posedge ring_clk) begin
    if (shown() && hop_read && hop_address == 4'd3) begin
      $display("TRACE %m t=%0.3f clk %0d ring %0d: STATUS read taken, bit 1 = %b", $realtime, clk_edges,
               ring_edges + 1, read_data[1]);
    end
    ring_edges = ring_edges + 1;
  end

  assign state = {rst_n, ring_rst_n, core_reset, ring_core_reset, send_pending, request, acknowledge_synced,
                  loaded_synced, start_send, request_synced, request_seen, weights_valid,
                  send_pending | (request != acknowledge_synced)};

  always @(state) begin
    #0;
    if (shown() && state !== last_state) begin
      $display("TRACE %m t=%0.3f clk %0d ring %0d: rst_n %b ring_rst_n %b core_reset %b ring_core_reset %b | ring: send_pending %b request %b acknowledge_synced %b loaded_synced %b start_send %b | clk: request_synced %b request_seen %b weights_valid %b | bit 1 %b",
               $realtime, clk_edges, ring_edges, state[12], state[11], state[10], state[9], state[8], state[7],
               state[6], state[5], state[4], state[3], state[2], state[1], state[0]);
    end
    last_state = state;
  end

endmodule

bind fme_engine node_trace u_node_trace (
  .clk                (clk),
  .ring_clk           (ring_clk),
  .rst_n              (rst_n),
  .ring_rst_n         (ring_rst_n),
  .core_reset         (core_reset),
  .ring_core_reset    (ring_core_reset),
  .send_pending       (u_ring_node.send_pending),
  .request            (u_ring_node.request),
  .acknowledge_synced (u_ring_node.acknowledge_synced),
  .loaded_synced      (u_ring_node.loaded_synced),
  .start_send         (u_ring_node.start_send),
  .request_synced     (u_ring_node.request_synced),
  .request_seen       (u_ring_node.request_seen),
  .weights_valid      (u_ring_node.weights_valid),
  .hop_read           (u_ring_node.u_hop.read),
  .hop_address        (u_ring_node.u_hop.address),
  .read_data          (u_ring_node.read_data)
);
