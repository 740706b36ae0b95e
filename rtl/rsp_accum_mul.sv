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

  // register both rows
  // The last level is a compressor, so bit 0 of its carry row is always 0.
  always_ff @(posedge clk) begin
    sum_row <= g_level[LEVELS].rows[0];
    carry_row <= g_level[LEVELS].rows[1][P-1:1];
  end

endmodule
