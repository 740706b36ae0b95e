// Sklansky prefix adder
module rsp_prefix_add #(
  parameter int W = 40
) (
  input  logic [W-1:0] a,
  input  logic [W-1:0] b,
  input  logic         carry_in,
  output logic [W-1:0] sum
);

  localparam int LEVELS = (W > 1) ? $clog2(W) : 1;

  // bit generate and propagate
  logic [W-1:0] half;
  logic [W-1:0] bit_generate;

  assign half = a ^ b;
  assign bit_generate = a & b;

  // prefix tree, carry in folded into bit 0
  logic [W-1:0] generate_level [LEVELS+1];
  logic [W-1:0] propagate_level [LEVELS+1];

  assign generate_level[0] = {bit_generate[W-1:1], bit_generate[0] | (half[0] & carry_in)};
  assign propagate_level[0] = half;

  // The tree nodes are kept because logic synthesis otherwise folds them
  // back into a ripple chain, which takes about 16 ns at the slow corner.
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar i = 0; i < W; i++) begin : g_bit
      if (((i >> level) & 1) == 1) begin : g_merge
        localparam int J = ((i >> level) << level) - 1;
        (* keep *) logic node_generate;

        assign node_generate = generate_level[level][i] | (propagate_level[level][i] & generate_level[level][J]);
        assign generate_level[level+1][i] = node_generate;

        // skip the propagate term of a group that reaches bit 0
        if ((i >> (level + 1)) != 0) begin : g_propagate
          (* keep *) logic node_propagate;

          assign node_propagate = propagate_level[level][i] & propagate_level[level][J];
          assign propagate_level[level+1][i] = node_propagate;
        end else begin : g_unused
          assign propagate_level[level+1][i] = propagate_level[level][i];
        end
      end else begin : g_pass
        assign generate_level[level+1][i] = generate_level[level][i];
        assign propagate_level[level+1][i] = propagate_level[level][i];
      end
    end
  end

  // sum bits
  logic [W-1:0] carry;

  assign carry = {generate_level[LEVELS][W-2:0], carry_in};
  assign sum = half ^ carry;

endmodule
