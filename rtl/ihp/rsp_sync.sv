// Two-flop synchronizer, IHP SG13G2
module rsp_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic first;

  sg13g2_dfrbp_1 u_first (
    .CLK     (clk),
    .D       (d),
    .RESET_B (rst_n),
    .Q       (first),
    .Q_N     ()
  );

  sg13g2_dfrbp_1 u_second (
    .CLK     (clk),
    .D       (first),
    .RESET_B (rst_n),
    .Q       (q),
    .Q_N     ()
  );

endmodule
