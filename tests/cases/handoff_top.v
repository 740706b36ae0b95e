// Hawea-RSP hand-off top

module handoff_top (
  input          clk_core,
  input          rst_core_n,
  input          clk_cfg,
  input          rst_cfg_n,
  input          in_valid,
  output         in_ready,
  input          in_gate,
  input          in_last,
  input  [31:0]  in_data,
  output         out_valid,
  input          out_ready,
  output [127:0] out_data,
  input          cfg_req,
  input          cfg_we,
  input  [11:0]  cfg_addr,
  input  [31:0]  cfg_wdata,
  output         cfg_ack,
  output [31:0]  cfg_rdata,
  input          test_mode,
  input          scan_en,
  input  [7:0]   scan_in,
  output [7:0]   scan_out
);

  hawea_rsp u_block (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_cfg    (clk_cfg),
    .rst_cfg_n  (rst_cfg_n),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_gate    (in_gate),
    .in_last    (in_last),
    .in_data    (in_data),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
