module ring_hop (
  input  logic        clk,
  input  logic        reset,
  input  logic [15:0] ring_in,
  output logic [15:0] ring_out,
  output logic [3:0]  address,
  input  logic [15:0] read_data,
  output logic        write,
  output logic [15:0] write_data
);

  logic        data_next;
  logic        selected;
  logic        write_command;
  logic        header;
  logic        read;
  logic [15:0] ring_next;

  // the word after a header is data whatever its bit 15
  assign header = ring_in[15] & ~data_next;
  assign read = data_next & selected & ~write_command;
  assign write = data_next & selected & write_command;
  assign write_data = ring_in;

  always_ff @(posedge clk) begin
    if (reset) begin
      data_next <= 1'b0;
    end else begin
      data_next <= header;
    end
  end

  always_ff @(posedge clk) begin
    if (header) begin
      selected <= ring_in[13:11] == 3'd0;
      write_command <= ring_in[14];
      address <= ring_in[3:0];
    end
  end

  always_comb begin
    ring_next = ring_in;
    if (header) begin
      ring_next[13:11] = ring_in[13:11] - 3'd1;
    end else if (read) begin
      ring_next = read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_out <= 16'd0;
    end else begin
      ring_out <= ring_next;
    end
  end

endmodule
