module fme_sram_window (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [239:0] write_data,
  output logic [239:0] read_data
);

  logic [255:0] macro_read_data;

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   ({16'd0, write_data}),
    .rd_out  (macro_read_data)
  );

  assign read_data = macro_read_data[239:0];

endmodule
