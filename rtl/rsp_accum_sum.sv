// Two-product accumulator
module rsp_accum_sum #(
  parameter int PRODUCT_W = 32,
  parameter int SUM_W = 40
) (
  input  logic                 clk,
  input  logic                 test_mode,
  input  logic                 clear,
  input  logic                 add,
  input  logic [PRODUCT_W-1:0] first_sum,
  input  logic [PRODUCT_W-1:1] first_carry,
  input  logic [PRODUCT_W-1:0] second_sum,
  input  logic [PRODUCT_W-1:1] second_carry,
  output logic [SUM_W-1:0]     sum
);

  // gate the sum clock
  logic sum_clk;

  rsp_clock_gate u_gate (
    .clk         (clk),
    .enable      (clear | add),
    .test_enable (test_mode),
    .gclk        (sum_clk)
  );

  // line up the product rows
  // The rows of each product add up to its value plus 2^(PRODUCT_W-1).
  // Setting the bits above the first sum row adds -2^PRODUCT_W, which
  // takes both offsets off again.
  logic [SUM_W-1:0] first_sum_wide;
  logic [SUM_W-1:0] first_carry_wide;
  logic [SUM_W-1:0] second_sum_wide;
  logic [SUM_W-1:0] second_carry_wide;

  assign first_sum_wide = {{(SUM_W - PRODUCT_W){1'b1}}, first_sum};
  assign first_carry_wide = {{(SUM_W - PRODUCT_W){1'b0}}, first_carry, 1'b0};
  assign second_sum_wide = {{(SUM_W - PRODUCT_W){1'b0}}, second_sum};
  assign second_carry_wide = {{(SUM_W - PRODUCT_W){1'b0}}, second_carry, 1'b0};

  // compress the four product rows and the sum into two rows
  // The sum enters last, so that its feedback path crosses one level only.
  logic [SUM_W-1:0] level_one;
  logic [SUM_W-1:0] level_one_carry;
  logic [SUM_W-1:0] level_two;
  logic [SUM_W-1:0] level_two_carry;
  logic [SUM_W-1:0] level_three;
  logic [SUM_W-1:0] level_three_carry;

  assign level_one = first_sum_wide ^ first_carry_wide ^ second_sum_wide;
  assign level_one_carry = {(first_sum_wide[SUM_W-2:0] & first_carry_wide[SUM_W-2:0]) | (first_sum_wide[SUM_W-2:0] & second_sum_wide[SUM_W-2:0]) | (first_carry_wide[SUM_W-2:0] & second_sum_wide[SUM_W-2:0]), 1'b0};

  assign level_two = level_one ^ level_one_carry ^ second_carry_wide;
  assign level_two_carry = {(level_one[SUM_W-2:0] & level_one_carry[SUM_W-2:0]) | (level_one[SUM_W-2:0] & second_carry_wide[SUM_W-2:0]) | (level_one_carry[SUM_W-2:0] & second_carry_wide[SUM_W-2:0]), 1'b0};

  assign level_three = level_two ^ level_two_carry ^ sum;
  assign level_three_carry = {(level_two[SUM_W-2:0] & level_two_carry[SUM_W-2:0]) | (level_two[SUM_W-2:0] & sum[SUM_W-2:0]) | (level_two_carry[SUM_W-2:0] & sum[SUM_W-2:0]), 1'b0};

  // add the rows
  logic [SUM_W-1:0] total;

  rsp_prefix_add #(.W(SUM_W)) u_add (
    .a        (level_three),
    .b        (level_three_carry),
    .carry_in (1'b0),
    .sum      (total)
  );

  // clear or accumulate
  always_ff @(posedge sum_clk) begin
    sum <= clear ? '0 : total;
  end

endmodule
