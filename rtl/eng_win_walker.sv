module eng_win_walker #(
  parameter int FIRST_ROW = 0,
  parameter int LAST_ROW = 14,
  parameter int COLUMN_OFFSET = 3
) (
  input  logic       clk,
  input  logic       reset,

  input  logic       push,
  input  logic [5:0] push_entry,
  input  logic [5:0] push_ix,
  input  logic [1:0] push_fx,
  input  logic [1:0] push_fy,
  input  logic [5:0] push_tag,
  output logic       ready,

  input  logic       write_even,
  input  logic       write_odd,
  output logic       read_even,
  output logic       read_odd,
  output logic [5:0] read_entry,

  input  logic       row_free,
  output logic       capture,
  output logic [3:0] fetched_index,
  output logic [5:0] fetched_shift,
  output logic [1:0] fetched_fx,
  output logic [1:0] fetched_fy,
  output logic [5:0] fetched_tag
);

  typedef struct packed {
    logic [5:0] entry;
    logic [5:0] ix;
    logic [1:0] fx;
    logic [1:0] fy;
    logic [5:0] tag;
  } command_t;

  command_t   incoming;
  command_t   slot [2];
  command_t   head;
  logic       head_pointer;
  logic       tail_pointer;
  logic [1:0] count;
  logic       active;
  logic       pop;

  logic [3:0] row;
  logic       last_row;
  logic       issued_even;
  logic       issued_odd;
  logic       full_even;
  logic       full_odd;
  logic       done_even;
  logic       done_odd;
  logic       advance;

  // two-entry command queue
  // slots never move, so a pop only turns the head pointer
  assign incoming = '{entry: push_entry, ix: push_ix, fx: push_fx, fy: push_fy, tag: push_tag};
  assign ready = count != 2'd2;
  assign active = count != 2'd0;
  assign head = slot[head_pointer];

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 2'd0;
      head_pointer <= 1'b0;
      tail_pointer <= 1'b0;
    end else begin
      count <= count + 2'(push) - 2'(pop);
      head_pointer <= head_pointer ^ pop;
      tail_pointer <= tail_pointer ^ push;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      slot[tail_pointer] <= incoming;
    end
  end

  // bank reads
  // a bank may read the next row in the cycle in which its output is captured,
  // which gives each row two chances before the filter needs it
  assign capture = full_even & full_odd & row_free;
  assign read_even = active & ~issued_even & (~full_even | capture) & ~write_even;
  assign read_odd = active & ~issued_odd & (~full_odd | capture) & ~write_odd;
  assign read_entry = head.entry + 6'(row);

  assign done_even = issued_even | read_even;
  assign done_odd = issued_odd | read_odd;
  assign advance = active & done_even & done_odd;
  assign last_row = row == 4'(LAST_ROW);
  assign pop = advance & last_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      row <= 4'(FIRST_ROW);
      issued_even <= 1'b0;
      issued_odd <= 1'b0;
      full_even <= 1'b0;
      full_odd <= 1'b0;
    end else begin
      if (advance) begin
        row <= last_row ? 4'(FIRST_ROW) : row + 4'd1;
      end
      issued_even <= done_even & ~advance;
      issued_odd <= done_odd & ~advance;
      full_even <= read_even | (full_even & ~capture);
      full_odd <= read_odd | (full_odd & ~capture);
    end
  end

  // row held at the bank outputs
  always_ff @(posedge clk) begin
    if (advance) begin
      fetched_index <= row;
      fetched_shift <= head.ix - 6'(COLUMN_OFFSET);
      fetched_fx <= head.fx;
      fetched_fy <= head.fy;
      fetched_tag <= head.tag;
    end
  end

endmodule
