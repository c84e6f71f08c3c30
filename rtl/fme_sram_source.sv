module fme_sram_source (
  input  logic        clk,
  input  logic        write,
  input  logic [5:0]  write_address,
  input  logic [59:0] write_data,
  input  logic        read,
  input  logic [5:0]  read_address,
  output logic [59:0] read_data
);

  logic [63:0] macro_read_data;

  fakeregfile_64x64 u_macro (
    .wclk      (clk),
    .wen_in    (write),
    .waddr_in  (write_address),
    .wdata_in  ({4'd0, write_data}),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (read),
    .raddr_in  (read_address),
    .rdata_out (macro_read_data)
  );

  assign read_data = macro_read_data[59:0];

endmodule
