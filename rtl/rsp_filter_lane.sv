// Filter lane for one sample part
module rsp_filter_lane
  import rsp_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     coef_clk,
  input  logic                                     acc_clk,
  input  logic signed [SAMPLE_W-1:0]               sample,
  input  logic                                     coef_load,
  input  logic                                     acc_clear,
  input  logic        [NUM_BASIS-1:0][SAMPLE_W-1:0] basis,
  output logic        [NUM_BASIS-1:0][COEF_W-1:0]   coef,
  output logic signed [SAMPLE_W-1:0]               residual
);

  localparam int PRODUCT_W = COEF_W + SAMPLE_W;
  localparam int ACC_W = 39;
  localparam int FIT_W = 38;
  localparam int ROUND_BIT = 14;
  localparam int FIT_KEEP = FIT_W - ROUND_BIT;
  localparam int DIFF_W = FIT_KEEP;

  // Each accumulator starts from half an LSB of the coefficient, so the
  // rounding needs no adder of its own. It is preset in a cycle of its own
  // to keep the wide preset select out of the adder path.
  localparam logic [ACC_W-1:0] ACC_START = ACC_W'(1) << ROUND_BIT;

  logic signed [PRODUCT_W-1:0] product [NUM_BASIS];
  logic [COEF_W-1:0]           coef_limited [NUM_BASIS];

  for (genvar k = 0; k < NUM_BASIS; k++) begin : g_basis
    logic [COEF_W-1:0]   operand;
    logic [ACC_W-1:0]    acc;
    logic [ACC_W-1:0]    acc_next;
    logic                overflow;

    // multiplier operand, sample during the sweep and coefficient after it
    always_ff @(posedge coef_clk) begin
      operand <= coef_load ? coef_limited[k] : COEF_W'(sample);
    end

    assign coef[k] = operand;

    rsp_mul #(.A_W(COEF_W), .B_W(SAMPLE_W)) u_mul (
      .clk     (clk),
      .a       (operand),
      .b       (basis[k]),
      .product (product[k])
    );

    // accumulate the projection
    rsp_prefix_add #(.W(ACC_W)) u_acc_add (
      .a        (acc),
      .b        (ACC_W'(product[k])),
      .carry_in (1'b0),
      .sum      (acc_next)
    );

    always_ff @(posedge acc_clk) begin
      acc <= acc_clear ? ACC_START : acc_next;
    end

    // saturate the rounded sum to a coefficient
    assign overflow = acc[ACC_W-1:ROUND_BIT+COEF_W+1] != {(ACC_W - ROUND_BIT - COEF_W - 1){acc[ROUND_BIT+COEF_W]}};

    always_comb begin
      if (!overflow) begin
        coef_limited[k] = acc[ROUND_BIT+COEF_W:ROUND_BIT+1];
      end else if (acc[ACC_W-1]) begin
        coef_limited[k] = {1'b1, {(COEF_W - 1){1'b0}}};
      end else begin
        coef_limited[k] = {1'b0, {(COEF_W - 1){1'b1}}};
      end
    end
  end

  // compress the fit terms into two rows
  logic [FIT_W-1:0] fit_sum;
  logic [FIT_W-1:0] fit_carry;
  logic [FIT_W-1:0] term;
  logic [FIT_W-1:0] partial;

  always_comb begin
    fit_sum = FIT_W'(product[0]);
    fit_carry = FIT_W'(product[1]);
    term = '0;
    partial = '0;
    for (int k = 2; k < NUM_BASIS; k++) begin
      term = FIT_W'(product[k]);
      partial = fit_sum ^ fit_carry ^ term;
      fit_carry = {(fit_sum[FIT_W-2:0] & fit_carry[FIT_W-2:0]) | (fit_sum[FIT_W-2:0] & term[FIT_W-2:0]) | (fit_carry[FIT_W-2:0] & term[FIT_W-2:0]), 1'b0};
      fit_sum = partial;
    end
  end

  // add the fit and keep the bits from the rounding bit up
  logic [FIT_W-1:0]    fit_total;
  logic [FIT_KEEP-1:0] fit;

  rsp_prefix_add #(.W(FIT_W)) u_fit_add (
    .a        (fit_sum),
    .b        (fit_carry),
    .carry_in (1'b0),
    .sum      (fit_total)
  );

  always_ff @(posedge clk) begin
    fit <= fit_total[FIT_W-1:ROUND_BIT];
  end

  // subtract the rounded fit
  // Rounding adds the bit below the kept LSB, and the subtraction adds one
  // through the inverted operand, so the carry in is the inverted round bit.
  logic [DIFF_W-1:0] difference;
  logic              clipped;

  rsp_prefix_add #(.W(DIFF_W)) u_sub (
    .a        (DIFF_W'(sample)),
    .b        (~{fit[FIT_KEEP-1], fit[FIT_KEEP-1:1]}),
    .carry_in (~fit[0]),
    .sum      (difference)
  );

  assign clipped = difference[DIFF_W-1:SAMPLE_W-1] != {(DIFF_W - SAMPLE_W + 1){difference[DIFF_W-1]}};

  always_ff @(posedge clk) begin
    if (!clipped) begin
      residual <= difference[SAMPLE_W-1:0];
    end else if (difference[DIFF_W-1]) begin
      residual <= {1'b1, {(SAMPLE_W - 1){1'b0}}};
    end else begin
      residual <= {1'b0, {(SAMPLE_W - 1){1'b1}}};
    end
  end

endmodule
