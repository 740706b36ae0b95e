// Hawea-RSP shared constants
package rsp_pkg;

  // sizing
  localparam int NUM_BASIS = 3;

  // widths
  localparam int SAMPLE_W = 16;
  localparam int COEF_W = 20;
  localparam int SUM_W = 40;
  localparam int ENERGY_W = 41;
  localparam int SLOT_W = 6;
  localparam int PULSE_W = 7;
  localparam int GATE_W = 10;
  localparam int ORDER_W = 3;

  // register word addresses
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h001;
  localparam logic [11:0] REG_DWELL = 12'h002;
  localparam logic [11:0] REG_NOISE_H = 12'h003;
  localparam logic [11:0] REG_NOISE_V = 12'h004;
  localparam logic [11:0] REG_CSR_SHIFT = 12'h005;
  localparam logic [11:0] REG_WIDTH_SHIFT = 12'h006;
  localparam logic [11:0] REG_Z_CAL = 12'h007;
  localparam logic [11:0] REG_ZDR_CAL = 12'h008;
  localparam logic [11:0] REG_RANGE_START = 12'h009;
  localparam logic [11:0] REG_RANGE_STEP = 12'h00A;
  localparam logic [11:0] REG_DROPPED = 12'h00B;
  localparam logic [11:0] REG_ID = 12'h0FF;
  localparam logic [31:0] ID_VALUE = 32'h4857_5253;

  // record fields
  localparam int REC_Z = 0;
  localparam int REC_V = 16;
  localparam int REC_W = 32;
  localparam int REC_ZDR = 48;
  localparam int REC_RHOHV = 64;
  localparam int REC_PHIDP = 80;
  localparam int REC_GATE = 96;
  localparam int REC_ORDER = 106;
  localparam int REC_REFINE = 109;
  localparam int REC_LAST = 111;
  localparam int REC_FLOOR_H = 112;
  localparam int REC_FLOOR_V = 113;

endpackage
