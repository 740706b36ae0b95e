// Tree magnitude comparator
module rsp_order_compare #(
  parameter int W = 41
) (
  input  logic [W-1:0] a,
  input  logic [W-1:0] b,
  output logic         greater
);

  localparam int LEVELS = (W > 1) ? $clog2(W) : 1;

  function automatic int nodes_at(int level);
    int count;
    count = W;
    for (int step = 0; step < level; step++) begin
      count = (count + 1) / 2;
    end
    return count;
  endfunction

  // merge node pairs, upper node first
  // The nodes are kept so that logic synthesis cannot turn the comparison
  // into a ripple chain. Node 0 never needs its equal term.
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = nodes_at(level);
    localparam int BELOW = (level > 0) ? nodes_at(level - 1) : 0;

    for (genvar n = 0; n < COUNT; n++) begin : g_node
      (* keep *) logic node_above;

      if (level == 0) begin : g_bit
        assign node_above = a[n] & ~b[n];
      end else if (2 * n + 1 < BELOW) begin : g_pair
        assign node_above = g_level[level-1].g_node[2*n+1].node_above | (g_level[level-1].g_node[2*n+1].g_equal.node_equal & g_level[level-1].g_node[2*n].node_above);
      end else begin : g_single
        assign node_above = g_level[level-1].g_node[2*n].node_above;
      end

      if (n > 0) begin : g_equal
        (* keep *) logic node_equal;

        if (level == 0) begin : g_bit
          assign node_equal = ~(a[n] ^ b[n]);
        end else if (2 * n + 1 < BELOW) begin : g_pair
          assign node_equal = g_level[level-1].g_node[2*n+1].g_equal.node_equal & g_level[level-1].g_node[2*n].g_equal.node_equal;
        end else begin : g_single
          assign node_equal = g_level[level-1].g_node[2*n].g_equal.node_equal;
        end
      end
    end
  end

  assign greater = g_level[LEVELS].g_node[0].node_above;

endmodule
