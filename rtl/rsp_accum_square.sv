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

  localparam int LEVELS = tree_depth();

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
