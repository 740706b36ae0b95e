// Regression clutter filter
module rsp_filter
  import rsp_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,
  input  logic [1:0]                    dwell,
  input  logic                          full_passes,

  input  logic                          gate_ready,
  input  logic [GATE_W-1:0]             head_gate,
  input  logic                          head_last,
  output logic                          rd_en,
  output logic [PULSE_W-1:0]            rd_pulse,
  input  logic [31:0]                   rd_h,
  input  logic [31:0]                   rd_v,
  output logic                          gate_release,

  input  logic                          table_en,
  input  logic                          table_we,
  input  logic [7:0]                    table_addr,
  input  logic [31:0]                   table_wdata,
  output logic [31:0]                   table_rdata,

  output logic                          pass_start,
  output logic                          res_valid,
  output logic                          res_last,
  output logic signed [SAMPLE_W-1:0]    res_h_re,
  output logic signed [SAMPLE_W-1:0]    res_h_im,
  output logic signed [SAMPLE_W-1:0]    res_v_re,
  output logic signed [SAMPLE_W-1:0]    res_v_im,
  input  logic                          sums_valid,
  output logic [COEF_W*4*NUM_BASIS-1:0] coefs,
  output logic                          coefs_valid,

  output logic                          seed_req,
  output logic [GATE_W-1:0]             seed_gate,
  input  logic                          seed_valid,
  input  logic [ORDER_W-1:0]            seed_order,
  input  logic                          seed_hold,
  output logic                          decide_req,
  output logic [ORDER_W-1:0]            pass_order,
  input  logic                          decide_valid,
  input  logic [ORDER_W-1:0]            next_order,

  output logic                          handoff,
  output logic [GATE_W-1:0]             handoff_gate,
  output logic                          handoff_last,
  output logic [ORDER_W-1:0]            handoff_order,
  output logic [1:0]                    handoff_refine,
  input  logic                          moments_ready,
  output logic                          idle
);

  localparam int LANES = 4;

  // pass sequencer
  logic                 table_read;
  logic [PULSE_W-1:0]   table_pulse;
  logic [NUM_BASIS-1:0] basis_enable;
  logic                 sample_load;
  logic                 coef_load;
  logic                 acc_enable;
  logic                 acc_clear;

  rsp_filter_sequencer u_sequencer (
    .clk            (clk),
    .rst_n          (rst_n),
    .dwell          (dwell),
    .full_passes    (full_passes),
    .gate_ready     (gate_ready),
    .rd_en          (rd_en),
    .rd_pulse       (rd_pulse),
    .gate_release   (gate_release),
    .table_read     (table_read),
    .table_pulse    (table_pulse),
    .basis_enable   (basis_enable),
    .sample_load    (sample_load),
    .coef_load      (coef_load),
    .acc_enable     (acc_enable),
    .acc_clear      (acc_clear),
    .pass_start     (pass_start),
    .res_valid      (res_valid),
    .res_last       (res_last),
    .sums_valid     (sums_valid),
    .coefs_valid    (coefs_valid),
    .seed_req       (seed_req),
    .seed_valid     (seed_valid),
    .seed_order     (seed_order),
    .seed_hold      (seed_hold),
    .decide_req     (decide_req),
    .pass_order     (pass_order),
    .decide_valid   (decide_valid),
    .next_order     (next_order),
    .handoff        (handoff),
    .handoff_order  (handoff_order),
    .handoff_refine (handoff_refine),
    .moments_ready  (moments_ready),
    .idle           (idle)
  );

  assign seed_gate = head_gate;
  assign handoff_gate = head_gate;
  assign handoff_last = head_last;

  // basis table, port A shared with the register port while idle
  logic        port_a_en;
  logic        port_a_we;
  logic [7:0]  port_a_addr;
  logic [31:0] port_a_rdata;
  logic        port_b_en;
  logic [7:0]  port_b_addr;
  logic [31:0] port_b_rdata;

  assign port_a_en = idle ? table_en : table_read;
  assign port_a_we = idle & table_we;
  assign port_a_addr = idle ? table_addr : {table_pulse, 1'b0};
  assign port_b_en = table_read;
  assign port_b_addr = {table_pulse, 1'b1};

  rsp_table_ram u_table (
    .clk     (clk),
    .a_en    (port_a_en),
    .a_we    (port_a_we),
    .a_addr  (port_a_addr),
    .a_wdata (table_wdata),
    .a_rdata (port_a_rdata),
    .b_en    (port_b_en),
    .b_addr  (port_b_addr),
    .b_rdata (port_b_rdata)
  );

  // read registers at the table pins
  // The macro data settles only after the falling edge, so the registers
  // take it with no logic in front and load only in the cycle after a read.
  logic        port_a_read;
  logic        port_b_read;
  logic        port_a_clk;
  logic        port_b_clk;
  logic [31:0] word_a;
  logic [31:0] word_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_a_read <= 1'b0;
      port_b_read <= 1'b0;
    end else begin
      port_a_read <= port_a_en & ~port_a_we;
      port_b_read <= port_b_en;
    end
  end

  rsp_clock_gate u_port_a_gate (
    .clk         (clk),
    .enable      (port_a_read),
    .test_enable (test_mode),
    .gclk        (port_a_clk)
  );

  rsp_clock_gate u_port_b_gate (
    .clk         (clk),
    .enable      (port_b_read),
    .test_enable (test_mode),
    .gclk        (port_b_clk)
  );

  always_ff @(posedge port_a_clk) begin
    word_a <= port_a_rdata;
  end

  always_ff @(posedge port_b_clk) begin
    word_b <= port_b_rdata;
  end

  assign table_rdata = word_a;

  // basis operands, b0 and b1 from even words and b2 and b3 from odd words
  logic [NUM_BASIS-1:0][SAMPLE_W-1:0] basis;

  for (genvar k = 0; k < NUM_BASIS; k++) begin : g_basis
    logic [SAMPLE_W-1:0] value;

    assign value = (k < 2) ? word_a[SAMPLE_W*(k%2)+:SAMPLE_W] : word_b[SAMPLE_W*(k%2)+:SAMPLE_W];

    always_ff @(posedge clk) begin
      basis[k] <= basis_enable[k] ? value : '0;
    end
  end

  // clock gates of the operand and accumulator banks
  logic coef_clk;
  logic acc_clk;

  rsp_clock_gate u_coef_gate (
    .clk         (clk),
    .enable      (sample_load | coef_load),
    .test_enable (test_mode),
    .gclk        (coef_clk)
  );

  rsp_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (acc_enable | acc_clear),
    .test_enable (test_mode),
    .gclk        (acc_clk)
  );

  // lanes in coefficient order: H real, H imaginary, V real, V imaginary
  logic [SAMPLE_W-1:0] residual [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [31:0]                      word;
    logic [SAMPLE_W-1:0]              sample;
    logic [NUM_BASIS-1:0][COEF_W-1:0] coef;

    assign word = (lane < 2) ? rd_h : rd_v;
    assign sample = (lane % 2 == 0) ? word[31:16] : word[15:0];

    rsp_filter_lane u_lane (
      .clk          (clk),
      .coef_clk     (coef_clk),
      .acc_clk      (acc_clk),
      .sample       (sample),
      .coef_load    (coef_load),
      .acc_clear    (acc_clear),
      .basis        (basis),
      .coef         (coef),
      .residual     (residual[lane])
    );

    for (genvar k = 0; k < NUM_BASIS; k++) begin : g_coef
      assign coefs[COEF_W*(LANES*k+lane)+:COEF_W] = coef[k];
    end
  end

  assign res_h_re = residual[0];
  assign res_h_im = residual[1];
  assign res_v_re = residual[2];
  assign res_v_im = residual[3];

endmodule
