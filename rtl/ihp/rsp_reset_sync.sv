// Reset synchronizer, IHP SG13G2
module rsp_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic first;
  logic second;

  sg13g2_dfrbp_1 u_first (
    .CLK     (clk),
    .D       (1'b1),
    .RESET_B (rst_n),
    .Q       (first),
    .Q_N     ()
  );

  sg13g2_dfrbp_1 u_second (
    .CLK     (clk),
    .D       (first),
    .RESET_B (rst_n),
    .Q       (second),
    .Q_N     ()
  );

  // take the reset from the pin in test mode
  sg13g2_mux2_1 u_bypass (
    .A0 (second),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (rst_n_out)
  );

endmodule
