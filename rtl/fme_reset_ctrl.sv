module fme_reset_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic port_reset,
  output logic core_reset
);

  logic rst_n_synced;
  logic request;
  logic request_d1;
  logic request_d2;

  fme_sync u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_synced)
  );

  // test mode hands the reset to the tester
  assign request = test_mode ? ~rst_n : ~rst_n_synced;

  always_ff @(posedge clk) begin
    request_d1 <= request;
    request_d2 <= request_d1;
  end

  // ports close one cycle before the core enters reset and open one cycle after it leaves
  assign port_reset = request | request_d1 | request_d2;
  assign core_reset = request_d1;

endmodule
