// Carry-save Booth multiplier
module rsp_accum_mul #(
  parameter int W = 16,
  parameter bit NEGATE = 1'b0
) (
  input  logic             clk,
  input  logic [W-1:0]     multiplicand,
  input  logic [W/2-1:0]   one,
  input  logic [W/2-1:0]   two,
  input  logic [W/2-1:0]   sign,
  output logic [2*W-1:0]   sum_row,
  output logic [2*W-1:1]   carry_row
);

  localparam int P = 2 * W;
  localparam int DIGITS = W / 2;
  localparam int ROWS = DIGITS + 1;

  // form partial product rows
  // NEGATE flips every digit sign, which gives the negated product.
  logic [DIGITS-1:0] negative;
  logic [P-1:0]      partial [ROWS];

  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
    logic [W:0] magnitude;
    logic [W:0] selected;

    assign negative[i] = sign[i] ^ NEGATE;
    assign magnitude = ({(W + 1){one[i]}} & {multiplicand[W-1], multiplicand}) | ({(W + 1){two[i]}} & {multiplicand, 1'b0});
    assign selected = magnitude ^ {(W + 1){negative[i]}};

    if (i == 0) begin : g_first
      assign partial[i] = P'({~selected[W], selected[W], selected[W], selected[W-1:0]});
    end else if (i < DIGITS - 1) begin : g_middle
      assign partial[i] = (P'({1'b1, ~selected[W], selected[W-1:0]}) << (2 * i)) | (P'(negative[i-1]) << (2 * i - 2));
    end else begin : g_last
      // Leave out the leading 1 of the usual sign extension, so that the
      // rows add up to the product plus 2^(P-1) with no carry out of bit P-1.
      assign partial[i] = (P'({~selected[W], selected[W-1:0]}) << (2 * i)) | (P'(negative[i-1]) << (2 * i - 2));
    end
  end

  assign partial[DIGITS] = P'(negative[DIGITS-1]) << (2 * DIGITS - 2);

  // reduce rows with 3:2 compressors
  logic [P-1:0] tree_sum;
  logic [P-1:0] tree_carry;

  rsp_csa_tree #(.ROWS(ROWS), .W(P)) u_tree (
    .partial   (partial),
    .sum_row   (tree_sum),
    .carry_row (tree_carry)
  );

  // register both rows
  // The last level is a compressor, so bit 0 of its carry row is always 0.
  logic unused_carry;

  assign unused_carry = tree_carry[0];

  always_ff @(posedge clk) begin
    sum_row <= tree_sum;
    carry_row <= tree_carry[P-1:1];
  end

endmodule
