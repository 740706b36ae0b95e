// Pipelined signed multiplier
module rsp_mul #(
  parameter int A_W = 16,
  parameter int B_W = 16
) (
  input  logic                      clk,
  input  logic signed [A_W-1:0]     a,
  input  logic signed [B_W-1:0]     b,
  output logic signed [A_W+B_W-1:0] product
);

  localparam int P = A_W + B_W;
  localparam bit SWAP = B_W > A_W;
  localparam int XW = SWAP ? B_W : A_W;
  localparam int YW = SWAP ? A_W : B_W;
  localparam int DIGITS = (YW + 1) / 2;
  localparam int ROWS = DIGITS + 1;

  // Booth-encode the narrower operand
  logic [XW-1:0] multiplicand;
  logic [YW-1:0] multiplier;

  if (SWAP) begin : g_swap
    assign multiplicand = b;
    assign multiplier = a;
  end else begin : g_keep
    assign multiplicand = a;
    assign multiplier = b;
  end

  logic [2*DIGITS:0] window;

  assign window = {{(2 * DIGITS - YW){multiplier[YW-1]}}, multiplier, 1'b0};

  // form partial product rows
  // Each row carries its sign-extension constant as fixed bits. The negate
  // bit of a digit is added in the following row, which has room for it.
  logic [DIGITS-1:0] negative;
  logic [P-1:0]      partial [ROWS];

  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
    logic          one;
    logic          two;
    logic [XW:0]   magnitude;
    logic [XW:0]   selected;

    assign one = window[2*i+1] ^ window[2*i];
    assign two = (window[2*i+2] & ~window[2*i+1] & ~window[2*i]) | (~window[2*i+2] & window[2*i+1] & window[2*i]);
    assign negative[i] = window[2*i+2];
    assign magnitude = ({(XW + 1){one}} & {multiplicand[XW-1], multiplicand}) | ({(XW + 1){two}} & {multiplicand, 1'b0});
    assign selected = magnitude ^ {(XW + 1){negative[i]}};

    if (i == 0) begin : g_first
      assign partial[i] = P'({~selected[XW], selected[XW], selected[XW], selected[XW-1:0]});
    end else begin : g_next
      assign partial[i] = (P'({1'b1, ~selected[XW], selected[XW-1:0]}) << (2 * i)) | (P'(negative[i-1]) << (2 * i - 2));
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

  // stage one register
  logic [P-1:0] sum_row;
  logic [P-1:0] carry_row;

  always_ff @(posedge clk) begin
    sum_row <= tree_sum;
    carry_row <= tree_carry;
  end

  // final carry-propagate add
  logic [P-1:0] total;

  rsp_prefix_add #(.W(P)) u_add (
    .a        (sum_row),
    .b        (carry_row),
    .carry_in (1'b0),
    .sum      (total)
  );

  always_ff @(posedge clk) begin
    product <= total;
  end

endmodule
