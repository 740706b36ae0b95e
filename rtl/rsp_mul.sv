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

  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = (count / 3) * 2 + (count % 3);
    end
    return count;
  endfunction

  function automatic int tree_depth();
    int count;
    int depth;
    count = ROWS;
    depth = 0;
    while (count > 2) begin
      count = (count / 3) * 2 + (count % 3);
      depth++;
    end
    return depth;
  endfunction

  localparam int LEVELS = tree_depth();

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
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_at(level);
    logic [P-1:0] rows [COUNT];

    if (level == 0) begin : g_start
      assign rows = partial;
    end else begin : g_reduce
      localparam int ABOVE = rows_at(level - 1);
      localparam int GROUPS = ABOVE / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        logic [P-1:0] x;
        logic [P-1:0] y;
        logic [P-1:0] z;
        logic [P-2:0] majority;

        assign x = g_level[level-1].rows[3*g];
        assign y = g_level[level-1].rows[3*g+1];
        assign z = g_level[level-1].rows[3*g+2];
        assign majority = (x[P-2:0] & y[P-2:0]) | (x[P-2:0] & z[P-2:0]) | (y[P-2:0] & z[P-2:0]);
        assign rows[2*g] = x ^ y ^ z;
        assign rows[2*g+1] = {majority, 1'b0};
      end

      for (genvar r = 3 * GROUPS; r < ABOVE; r++) begin : g_carry_over
        assign rows[r-GROUPS] = g_level[level-1].rows[r];
      end
    end
  end

  // stage one register
  logic [P-1:0] sum_row;
  logic [P-1:0] carry_row;

  always_ff @(posedge clk) begin
    sum_row <= g_level[LEVELS].rows[0];
    carry_row <= g_level[LEVELS].rows[1];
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
