// Carry-save compressor tree
module rsp_csa_tree #(
  parameter int ROWS = 3,
  parameter int W = 16
) (
  input  logic [W-1:0] partial [ROWS],
  output logic [W-1:0] sum_row,
  output logic [W-1:0] carry_row
);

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

  // reduce rows with 3:2 compressors
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_at(level);
    logic [W-1:0] rows [COUNT];

    if (level == 0) begin : g_start
      assign rows = partial;
    end else begin : g_reduce
      localparam int ABOVE = rows_at(level - 1);
      localparam int GROUPS = ABOVE / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        logic [W-1:0] x;
        logic [W-1:0] y;
        logic [W-1:0] z;
        logic [W-2:0] majority;

        assign x = g_level[level-1].rows[3*g];
        assign y = g_level[level-1].rows[3*g+1];
        assign z = g_level[level-1].rows[3*g+2];
        assign majority = (x[W-2:0] & y[W-2:0]) | (x[W-2:0] & z[W-2:0]) | (y[W-2:0] & z[W-2:0]);
        assign rows[2*g] = x ^ y ^ z;
        assign rows[2*g+1] = {majority, 1'b0};
      end

      for (genvar r = 3 * GROUPS; r < ABOVE; r++) begin : g_carry_over
        assign rows[r-GROUPS] = g_level[level-1].rows[r];
      end
    end
  end

  // hand out the last two rows
  assign sum_row = g_level[LEVELS].rows[0];
  assign carry_row = g_level[LEVELS].rows[1];

endmodule
