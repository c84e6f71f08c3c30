// write pins of one engine's six window macros, gathered where a bind can name them
module fill_window_pins (
  input logic [5:0]        enable,
  input logic [5:0]        write,
  input logic [5:0][5:0]   address,
  input logic [5:0][255:0] data
);
endmodule

// A beat counts as accepted on the rising clk edge at which the input register of
// fme_fill takes it with fill_valid high, if the spine's checks pass it, and every
// engine must write it to its window SRAM on the third rising edge after that one,
// which is edge 4 of the specification's count.
module fill_latency_check (
  input logic                   clk,
  input logic                   rst_n,
  input logic                   fill_valid,
  input logic [255:0]           fill_data,
  input logic                   fill_credit,
  input logic                   fill_link_up,
  input logic [3:0][5:0]        enable,
  input logic [3:0][5:0]        write,
  input logic [3:0][5:0][5:0]   address,
  input logic [3:0][5:0][255:0] data
);

  localparam int WRITE_EDGE = 4;
  localparam int LAST_TRANSFER_EDGE = 3;
  localparam int INITIAL_CREDITS = 64;
  localparam int HISTORY = 8;
  localparam int REPORTED = 12;
  localparam int FAR = 32'h3fff_ffff;

  // the first write that the first reset defines comes from the engine input
  // register that the reset cleared on edge 4
  localparam int FIRST_JUDGED_EDGE = 5;

  localparam int DROPPED = 0;
  localparam int ACCEPTED = 1;
  localparam int LOST = 2;

  int edge_count = 0;
  int fall_edge = FAR;
  bit reset_low = 1'b0;
  bit judging = 1'b0;

  // spine state, as its ports show it
  bit started = 1'b0;
  int first_sequence = 0;
  int credits = 0;

  int beat_edge [HISTORY];
  bit beat_valid [HISTORY];
  bit beat_link [HISTORY];
  int beat_fall [HISTORY];
  int beat_class [HISTORY];
  logic [255:0] beat_data [HISTORY];

  int checked = 0;
  int writes = 0;
  int lost_beats = 0;
  int lost_written = 0;
  int dropped_beats = 0;
  int failures = 0;

  initial begin
    for (int i = 0; i < HISTORY; i++) begin
      beat_edge[i] = -1;
      beat_valid[i] = 1'b0;
      beat_class[i] = DROPPED;
    end
  end

  function automatic string bank_name(int bank);
    case (bank)
      0: return "y_even";
      1: return "y_odd";
      2: return "cb_even";
      3: return "cb_odd";
      4: return "cr_even";
      default: return "cr_odd";
    endcase
  endfunction

  function automatic int beat_bank(logic [255:0] beat);
    return 2 * int'(beat[241:240]) + int'(beat[242]);
  endfunction

  function automatic logic [5:0] beat_entry(logic [255:0] beat);
    return 6'((48 * int'(beat[250:249]) + int'(beat[248:243])) % 64);
  endfunction

  function automatic string beat_text(int slot);
    return $sformatf("beat comp %0d bank %0d row %0d gen %0d taken on edge %0d", beat_data[slot][241:240],
                     beat_data[slot][242], beat_data[slot][248:243], beat_data[slot][250:249], beat_edge[slot]);
  endfunction

  function automatic void report(string message);
    failures++;
    if (failures <= REPORTED) begin
      $error("fill_latency: edge %0d: %s", edge_count, message);
    end
  endfunction

  // spine checks, as the Interface document gives them in section Credits and link.
  // A beat taken on edges 1 to 3 of a reset is lost with it, and may be written on
  // edge 4 or never.
  function automatic void classify(int slot);
    logic [255:0] beat;
    int sequence_number;
    int oldest;
    bit pass;

    beat = beat_data[slot];
    pass = 1'b0;
    if (beat_valid[slot] && beat_link[slot] && beat[241:240] != 2'd3 && beat[248:243] <= 6'd47 &&
        beat[255:251] == 5'd0) begin
      sequence_number = 48 * int'(beat[250:249]) + int'(beat[248:243]);
      if (!started) begin
        if (beat[248:243] == 6'd0) begin
          pass = 1'b1;
          started = 1'b1;
          first_sequence = sequence_number;
        end
      end else begin
        oldest = (first_sequence + (credits > INITIAL_CREDITS ? credits - INITIAL_CREDITS : 0)) % 192;
        pass = (sequence_number - oldest + 192) % 192 < 64;
      end
    end
    if (!pass) begin
      beat_class[slot] = DROPPED;
      if (judging && beat_valid[slot]) begin
        dropped_beats++;
      end
    end else if (beat_fall[slot] >= 1 && beat_fall[slot] <= LAST_TRANSFER_EDGE) begin
      beat_class[slot] = LOST;
      if (judging) begin
        lost_beats++;
      end
    end else begin
      beat_class[slot] = ACCEPTED;
    end
  endfunction

  function automatic void check_writes();
    int slot;
    int bank;
    logic [5:0] entry;
    logic [255:0] word;
    logic strobe;
    bit [3:0] done;
    int found;

    slot = (edge_count - WRITE_EDGE + 1) % HISTORY;
    if (beat_edge[slot] != edge_count - WRITE_EDGE + 1) begin
      report("no record of the beat of this write edge");
      return;
    end
    bank = beat_class[slot] == DROPPED ? -1 : beat_bank(beat_data[slot]);
    entry = beat_entry(beat_data[slot]);
    word = {16'd0, beat_data[slot][239:0]};
    done = '0;

    for (int engine = 0; engine < 4; engine++) begin
      for (int target = 0; target < 6; target++) begin
        strobe = enable[engine][target] & write[engine][target];
        if ($isunknown(strobe)) begin
          report($sformatf("E%0d %s: write strobe unknown", engine, bank_name(target)));
        end else if (strobe) begin
          writes++;
          if (target != bank) begin
            // name the beat that the write carries, if one of the last edges took it
            found = -1;
            for (int past = 0; past < HISTORY; past++) begin
              if (beat_valid[past] && beat_bank(beat_data[past]) == target &&
                  beat_entry(beat_data[past]) == address[engine][target] &&
                  {16'd0, beat_data[past][239:0]} == data[engine][target] &&
                  (found < 0 || beat_edge[past] > beat_edge[found])) begin
                found = past;
              end
            end
            if (found < 0) begin
              report($sformatf("E%0d %s: write of entry %0d with no beat that maps to it", engine,
                               bank_name(target), address[engine][target]));
            end else if (beat_class[found] == DROPPED) begin
              report($sformatf("E%0d %s: write of the %s, which the spine drops", engine, bank_name(target),
                               beat_text(found)));
            end else begin
              report($sformatf("E%0d %s: write of the %s on edge %0d of its count, not on edge %0d", engine,
                               bank_name(target), beat_text(found), edge_count - beat_edge[found] + 1,
                               WRITE_EDGE));
            end
          end else if (address[engine][target] !== entry || data[engine][target] !== word) begin
            report($sformatf("E%0d %s: %s written at entry %0d, expected %0d, data %s", engine, bank_name(target),
                             beat_text(slot), address[engine][target], entry,
                             data[engine][target] === word ? "right" : "wrong"));
          end else begin
            done[engine] = 1'b1;
          end
        end
      end
    end

    if (beat_class[slot] == ACCEPTED) begin
      for (int engine = 0; engine < 4; engine++) begin
        if (!done[engine]) begin
          report($sformatf("E%0d %s: %s not written on edge %0d", engine, bank_name(bank), beat_text(slot),
                           WRITE_EDGE));
        end
      end
      if (done == 4'hf) begin
        checked++;
      end
    end else if (beat_class[slot] == LOST && done != '0) begin
      lost_written++;
    end
  endfunction

  always @(posedge clk) begin
    int slot;

    edge_count++;

    // edges since the fall of rst_n, the first edge that samples it low being 1
    if (rst_n !== 1'b1) begin
      fall_edge = reset_low ? fall_edge + 1 : 1;
      reset_low = 1'b1;
    end else begin
      reset_low = 1'b0;
      if (fall_edge < FAR) begin
        fall_edge++;
      end
    end
    if (fall_edge == FIRST_JUDGED_EDGE) begin
      judging = 1'b1;
    end
    if (judging && ($isunknown(fill_valid) || $isunknown(fill_link_up) || $isunknown(fill_credit))) begin
      report("fill port unknown, so beats cannot be classified");
    end

    // a credit seen on this edge is a release that the beat of the last edge was checked against
    if (fill_link_up === 1'b1 && fill_credit === 1'b1) begin
      credits++;
    end
    classify((edge_count + HISTORY - 1) % HISTORY);
    if (fill_link_up !== 1'b1) begin
      started = 1'b0;
      credits = 0;
    end

    // beat taken on this edge
    slot = edge_count % HISTORY;
    beat_edge[slot] = edge_count;
    beat_valid[slot] = fill_valid === 1'b1;
    beat_link[slot] = fill_link_up === 1'b1;
    beat_fall[slot] = fall_edge;
    beat_data[slot] = fill_data;
    beat_class[slot] = DROPPED;

    if (judging) begin
      check_writes();
    end
  end

  final begin
    if (judging && failures == 0 && checked > 0) begin
      $display("fill_latency: pass, %0d beats written on edge %0d in all four engines, %0d writes, %0d beats dropped, %0d beats on edges 1 to 3 of a reset (%0d written)",
               checked, WRITE_EDGE, writes, dropped_beats, lost_beats, lost_written);
    end else begin
      $display("fill_latency: fail, %0d beats written on edge %0d in all four engines, %0d writes, %0d faults",
               checked, WRITE_EDGE, writes, failures);
      if (failures == 0) begin
        $error("fill_latency: no accepted beat was checked");
      end
    end
  end

endmodule

bind eng_window fill_window_pins u_fill_window_pins (
  .enable  ({u_ram_cr_odd.u_macro.ce_in, u_ram_cr_even.u_macro.ce_in, u_ram_cb_odd.u_macro.ce_in,
             u_ram_cb_even.u_macro.ce_in, u_ram_y_odd.u_macro.ce_in, u_ram_y_even.u_macro.ce_in}),
  .write   ({u_ram_cr_odd.u_macro.we_in, u_ram_cr_even.u_macro.we_in, u_ram_cb_odd.u_macro.we_in,
             u_ram_cb_even.u_macro.we_in, u_ram_y_odd.u_macro.we_in, u_ram_y_even.u_macro.we_in}),
  .address ({u_ram_cr_odd.u_macro.addr_in, u_ram_cr_even.u_macro.addr_in, u_ram_cb_odd.u_macro.addr_in,
             u_ram_cb_even.u_macro.addr_in, u_ram_y_odd.u_macro.addr_in, u_ram_y_even.u_macro.addr_in}),
  .data    ({u_ram_cr_odd.u_macro.wd_in, u_ram_cr_even.u_macro.wd_in, u_ram_cb_odd.u_macro.wd_in,
             u_ram_cb_even.u_macro.wd_in, u_ram_y_odd.u_macro.wd_in, u_ram_y_even.u_macro.wd_in})
);

bind fme_unit fill_latency_check u_fill_latency_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .fill_valid   (fill_valid),
  .fill_data    (fill_data),
  .fill_credit  (fill_credit),
  .fill_link_up (fill_link_up),
  .enable       ({u_engine3.u_window.u_fill_window_pins.enable, u_engine2.u_window.u_fill_window_pins.enable,
                  u_engine1.u_window.u_fill_window_pins.enable, u_engine0.u_window.u_fill_window_pins.enable}),
  .write        ({u_engine3.u_window.u_fill_window_pins.write, u_engine2.u_window.u_fill_window_pins.write,
                  u_engine1.u_window.u_fill_window_pins.write, u_engine0.u_window.u_fill_window_pins.write}),
  .address      ({u_engine3.u_window.u_fill_window_pins.address, u_engine2.u_window.u_fill_window_pins.address,
                  u_engine1.u_window.u_fill_window_pins.address, u_engine0.u_window.u_fill_window_pins.address}),
  .data         ({u_engine3.u_window.u_fill_window_pins.data, u_engine2.u_window.u_fill_window_pins.data,
                  u_engine1.u_window.u_fill_window_pins.data, u_engine0.u_window.u_fill_window_pins.data})
);
