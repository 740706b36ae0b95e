// Autocorrelation accumulator
module rsp_accum
  import rsp_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,
  input  logic                       pass_start,
  input  logic                       res_valid,
  input  logic                       res_last,
  input  logic signed [SAMPLE_W-1:0] res_h_re,
  input  logic signed [SAMPLE_W-1:0] res_h_im,
  input  logic signed [SAMPLE_W-1:0] res_v_re,
  input  logic signed [SAMPLE_W-1:0] res_v_im,
  output logic                       sums_valid,
  output logic [SUM_W-1:0]           r0_h,
  output logic [SUM_W-1:0]           r0_v,
  output logic signed [SUM_W-1:0]    r1_h_re,
  output logic signed [SUM_W-1:0]    r1_h_im,
  output logic signed [SUM_W-1:0]    r1_v_re,
  output logic signed [SUM_W-1:0]    r1_v_im,
  output logic signed [SUM_W-1:0]    cx_re,
  output logic signed [SUM_W-1:0]    cx_im
);

  localparam int PRODUCT_W = 2 * SAMPLE_W;
  localparam int DIGITS = SAMPLE_W / 2;
  localparam int OPERANDS = 4;
  localparam int SUMS = 8;

  // operand registers, in the order H re, H im, V re, V im
  logic                operand_clk;
  logic [SAMPLE_W-1:0] operand [OPERANDS];

  rsp_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (res_valid),
    .test_enable (test_mode),
    .gclk        (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand[0] <= res_h_re;
    operand[1] <= res_h_im;
    operand[2] <= res_v_re;
    operand[3] <= res_v_im;
  end

  // track residuals through the multipliers
  // fresh is set by a pass start and cleared as the next residual reaches
  // the digit registers, whose previous residual it then empties.
  logic operand_valid;
  logic operand_last;
  logic fresh;
  logic stage_valid;
  logic stage_last;
  logic product_valid;
  logic product_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_last <= 1'b0;
      fresh <= 1'b1;
      stage_valid <= 1'b0;
      stage_last <= 1'b0;
      product_valid <= 1'b0;
      product_last <= 1'b0;
      sums_valid <= 1'b0;
    end else begin
      operand_valid <= res_valid;
      operand_last <= res_valid & res_last;
      fresh <= pass_start | (fresh & ~operand_valid);
      stage_valid <= operand_valid & ~pass_start;
      stage_last <= operand_last & ~pass_start;
      product_valid <= stage_valid & ~pass_start;
      product_last <= stage_last & ~pass_start;
      sums_valid <= product_last & ~pass_start;
    end
  end

  // recode the operands into radix-4 Booth digits
  logic [DIGITS-1:0] one_next [OPERANDS];
  logic [DIGITS-1:0] two_next [OPERANDS];

  for (genvar j = 0; j < OPERANDS; j++) begin : g_recode
    logic [SAMPLE_W:0] window;

    assign window = {operand[j], 1'b0};

    for (genvar i = 0; i < DIGITS; i++) begin : g_digit
      assign one_next[j][i] = window[2*i+1] ^ window[2*i];
      assign two_next[j][i] = (window[2*i+2] & ~window[2*i+1] & ~window[2*i]) | (~window[2*i+2] & window[2*i+1] & window[2*i]);
    end
  end

  // digit registers
  // These are the internal pipeline stage of every multiplier and squarer.
  // The previous residual moves along with them.
  logic                digit_clk;
  logic [SAMPLE_W-1:0] current [OPERANDS];
  logic [SAMPLE_W-1:0] previous [OPERANDS];
  logic [DIGITS-1:0]   one [OPERANDS];
  logic [DIGITS-1:0]   two [OPERANDS];
  logic [DIGITS-1:0]   sign [OPERANDS];

  rsp_clock_gate u_digit_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (test_mode),
    .gclk        (digit_clk)
  );

  always_ff @(posedge digit_clk) begin
    for (int j = 0; j < OPERANDS; j++) begin
      current[j] <= operand[j];
      one[j] <= one_next[j];
      two[j] <= two_next[j];
      previous[j] <= fresh ? '0 : current[j];
    end
  end

  for (genvar j = 0; j < OPERANDS; j++) begin : g_sign
    for (genvar i = 0; i < DIGITS; i++) begin : g_digit
      assign sign[j][i] = current[j][2*i+1];
    end
  end

  // product rows of each sum
  logic [PRODUCT_W-1:0] first_sum [SUMS];
  logic [PRODUCT_W-1:1] first_carry [SUMS];
  logic [PRODUCT_W-1:0] second_sum [SUMS];
  logic [PRODUCT_W-1:1] second_carry [SUMS];

  // square the residuals for the powers
  for (genvar p = 0; p < 2; p++) begin : g_power
    rsp_accum_square #(.W(SAMPLE_W)) u_first (
      .clk       (clk),
      .low       (current[2*p][SAMPLE_W-3:0]),
      .one       (one[2*p]),
      .two       (two[2*p]),
      .sign      (sign[2*p][DIGITS-1:1]),
      .sum_row   (first_sum[p]),
      .carry_row (first_carry[p])
    );

    rsp_accum_square #(.W(SAMPLE_W)) u_second (
      .clk       (clk),
      .low       (current[2*p+1][SAMPLE_W-3:0]),
      .one       (one[2*p+1]),
      .two       (two[2*p+1]),
      .sign      (sign[2*p+1][DIGITS-1:1]),
      .sum_row   (second_sum[p]),
      .carry_row (second_carry[p])
    );
  end

  // multiply by the previous residual for lag one
  // The current residual gives the digits and the previous one the
  // multiplicand. The imaginary part subtracts its second product.
  for (genvar p = 0; p < 2; p++) begin : g_lag
    localparam int RE = 2 * p;
    localparam int IM = 2 * p + 1;
    localparam int REAL = 2 + 2 * p;
    localparam int IMAG = 3 + 2 * p;

    rsp_accum_mul #(.W(SAMPLE_W), .NEGATE(1'b0)) u_real_first (
      .clk          (clk),
      .multiplicand (previous[RE]),
      .one          (one[RE]),
      .two          (two[RE]),
      .sign         (sign[RE]),
      .sum_row      (first_sum[REAL]),
      .carry_row    (first_carry[REAL])
    );

    rsp_accum_mul #(.W(SAMPLE_W), .NEGATE(1'b0)) u_real_second (
      .clk          (clk),
      .multiplicand (previous[IM]),
      .one          (one[IM]),
      .two          (two[IM]),
      .sign         (sign[IM]),
      .sum_row      (second_sum[REAL]),
      .carry_row    (second_carry[REAL])
    );

    rsp_accum_mul #(.W(SAMPLE_W), .NEGATE(1'b0)) u_imag_first (
      .clk          (clk),
      .multiplicand (previous[RE]),
      .one          (one[IM]),
      .two          (two[IM]),
      .sign         (sign[IM]),
      .sum_row      (first_sum[IMAG]),
      .carry_row    (first_carry[IMAG])
    );

    rsp_accum_mul #(.W(SAMPLE_W), .NEGATE(1'b1)) u_imag_second (
      .clk          (clk),
      .multiplicand (previous[IM]),
      .one          (one[RE]),
      .two          (two[RE]),
      .sign         (sign[RE]),
      .sum_row      (second_sum[IMAG]),
      .carry_row    (second_carry[IMAG])
    );
  end

  // multiply H by V for the cross-correlation
  // Digits come from V for the real part and from H for the imaginary
  // part, so that each digit register drives four products.
  rsp_accum_mul #(.W(SAMPLE_W), .NEGATE(1'b0)) u_cross_real_first (
    .clk          (clk),
    .multiplicand (current[0]),
    .one          (one[2]),
    .two          (two[2]),
    .sign         (sign[2]),
    .sum_row      (first_sum[6]),
    .carry_row    (first_carry[6])
  );

  rsp_accum_mul #(.W(SAMPLE_W), .NEGATE(1'b0)) u_cross_real_second (
    .clk          (clk),
    .multiplicand (current[1]),
    .one          (one[3]),
    .two          (two[3]),
    .sign         (sign[3]),
    .sum_row      (second_sum[6]),
    .carry_row    (second_carry[6])
  );

  rsp_accum_mul #(.W(SAMPLE_W), .NEGATE(1'b0)) u_cross_imag_first (
    .clk          (clk),
    .multiplicand (current[2]),
    .one          (one[1]),
    .two          (two[1]),
    .sign         (sign[1]),
    .sum_row      (first_sum[7]),
    .carry_row    (first_carry[7])
  );

  rsp_accum_mul #(.W(SAMPLE_W), .NEGATE(1'b1)) u_cross_imag_second (
    .clk          (clk),
    .multiplicand (current[3]),
    .one          (one[0]),
    .two          (two[0]),
    .sign         (sign[0]),
    .sum_row      (second_sum[7]),
    .carry_row    (second_carry[7])
  );

  // accumulate
  logic [SUM_W-1:0] sums [SUMS];

  for (genvar i = 0; i < SUMS; i++) begin : g_sum
    rsp_accum_sum #(.PRODUCT_W(PRODUCT_W), .SUM_W(SUM_W)) u_sum (
      .clk          (clk),
      .test_mode    (test_mode),
      .clear        (pass_start),
      .add          (product_valid),
      .first_sum    (first_sum[i]),
      .first_carry  (first_carry[i]),
      .second_sum   (second_sum[i]),
      .second_carry (second_carry[i]),
      .sum          (sums[i])
    );
  end

  assign r0_h = sums[0];
  assign r0_v = sums[1];
  assign r1_h_re = sums[2];
  assign r1_h_im = sums[3];
  assign r1_v_re = sums[4];
  assign r1_v_im = sums[5];
  assign cx_re = sums[6];
  assign cx_im = sums[7];

endmodule
