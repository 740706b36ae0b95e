// Carry-save Booth squarer
module rsp_accum_square #(
  parameter int W = 16
) (
  input  logic             clk,
  input  logic [W-3:0]     low,
  input  logic [W/2-1:0]   one,
  input  logic [W/2-1:0]   two,
  input  logic [W/2-1:1]   sign,
  output logic [2*W-1:0]   sum_row,
  output logic [2*W-1:1]   carry_row
);

  localparam int P = 2 * W;
  localparam int DIGITS = W / 2;
  localparam int ROWS = DIGITS + 1;

  // Each digit row k sign-encodes its top bit at 4k+1, which adds 2^(4k+1).
  // The correction row tops these offsets up to 2^(P-1), the offset that the
  // multipliers carry too.
  function automatic logic [P-1:0] correction();
    logic [P-1:0] offset;
    offset = '0;
    for (int k = 1; k < DIGITS; k++) begin
      offset = offset + (P'(1) << (4 * k + 1));
    end
    return (P'(1) << (P - 1)) - offset;
  endfunction

  // form partial product rows
  // With Booth digits d[k] and X[k] the signed value of operand bits 2k-1
  // to 0, the square is the sum of d[k]^2 16^k + 2 d[k] X[k] 4^k. Row k
  // holds the Booth selection of X[k] and the single bit of d[k]^2.
  logic [P-1:0] partial [ROWS];

  assign partial[0] = P'(one[0]) | (P'(two[0]) << 2) | (P'(one[1]) << 4) | (P'(sign[DIGITS-1]) << (2 * DIGITS - 1));

  for (genvar k = 1; k < DIGITS; k++) begin : g_cross
    logic [2*k:0] magnitude;
    logic [2*k:0] selected;
    logic [P-1:0] scaled;
    logic [P-1:0] square;
    logic [P-1:0] negate;

    assign magnitude = ({(2 * k + 1){one[k]}} & {low[2*k-1], low[2*k-1:0]}) | ({(2 * k + 1){two[k]}} & {low[2*k-1:0], 1'b0});
    assign selected = magnitude ^ {(2 * k + 1){sign[k]}};
    assign scaled = P'({~selected[2*k], selected[2*k-1:0]}) << (2 * k + 1);

    // add the next digit's one bit and this row's two bit in free places
    if (k < DIGITS - 1) begin : g_square
      assign square = (P'(two[k]) << (4 * k + 2)) | (P'(one[k+1]) << (4 * k + 4));
    end else begin : g_square_last
      assign square = P'(two[k]) << (4 * k + 2);
    end

    // add the previous row's negate bit below this row
    if (k > 1) begin : g_negate
      assign negate = P'(sign[k-1]) << (2 * k - 1);
    end else begin : g_negate_none
      assign negate = '0;
    end

    assign partial[k] = scaled | square | negate;
  end

  assign partial[DIGITS] = correction();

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
