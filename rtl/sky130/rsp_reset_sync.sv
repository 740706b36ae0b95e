// Reset synchronizer, sky130
module rsp_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic first;
  logic second;

  sky130_fd_sc_hd__dfrtp_1 u_first (
    .CLK     (clk),
    .D       (1'b1),
    .RESET_B (rst_n),
    .Q       (first)
  );

  sky130_fd_sc_hd__dfrtp_1 u_second (
    .CLK     (clk),
    .D       (first),
    .RESET_B (rst_n),
    .Q       (second)
  );

  // take the reset from the pin in test mode
  sky130_fd_sc_hd__mux2_1 u_bypass (
    .A0 (second),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (rst_n_out)
  );

endmodule
