// Clutter map, sky130
module rsp_map_ram (
  input  logic       clk,
  input  logic       en,
  input  logic       we,
  input  logic [9:0] addr,
  input  logic [7:0] wdata,
  output logic [7:0] rdata
);

  // leave port 1 unused
  sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
    .clk0   (clk),
    .csb0   (~en),
    .web0   (~we),
    .wmask0 (1'b1),
    .addr0  (addr),
    .din0   (wdata),
    .dout0  (rdata),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (10'd0),
    .dout1  ()
  );

endmodule
