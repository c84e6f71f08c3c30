module fme_reset_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic port_reset,
  output logic core_reset
);

  logic rst_n_synced;
  logic test_mode_n;
  logic request;
  logic request_d1;
  logic request_d2;

  fme_sync u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_synced)
  );

  // test mode hands the reset to the tester
  // the select is built from cells, since synthesis made it an OA222 whose consensus term ties rst_n to the
  // port flops in functional mode, where case analysis on test_mode cannot cut it
  INVx1_ASAP7_75t_R u_select_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AOI22x1_ASAP7_75t_R u_select (
    .A1 (test_mode_n),
    .A2 (rst_n_synced),
    .B1 (test_mode),
    .B2 (rst_n),
    .Y  (request)
  );

  always_ff @(posedge clk) begin
    request_d1 <= request;
    request_d2 <= request_d1;
  end

  // ports close one cycle before the core enters reset and open one cycle after it leaves
  assign port_reset = request | request_d1 | request_d2;
  assign core_reset = request_d1;

endmodule
