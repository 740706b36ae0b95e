// Moment square root
module rsp_moments_sqrt (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        start,
  input  logic        iterate,
  input  logic [15:0] radicand,
  output logic [15:0] root
);

  // Non-restoring: the sign of the remainder picks the next step, so the
  // adder feeds the registers directly. The radicand is the input shifted
  // left by 16, for which an 18-bit remainder is enough (checked for all
  // 65,536 inputs). Its bits 17 and 16 are shifted out, so only the sign
  // of the two is kept.
  logic [15:0] pending;
  logic [15:0] remainder;
  logic        negative;

  // one result bit per cycle
  logic [17:0] partial;
  logic        unused_partial;

  rsp_prefix_add #(.W(18)) u_partial_add (
    .a        ({remainder, pending[15:14]}),
    .b        (negative ? {root, 2'b11} : ~{root, 2'b01}),
    .carry_in (~negative),
    .sum      (partial)
  );

  assign unused_partial = partial[16];

  // registers
  logic root_clock;

  rsp_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (start | iterate),
    .test_enable (test_mode),
    .gclk        (root_clock)
  );

  always_ff @(posedge root_clock) begin
    if (start) begin
      pending <= radicand;
      remainder <= '0;
      negative <= 1'b0;
      root <= '0;
    end else begin
      pending <= {pending[13:0], 2'b00};
      remainder <= partial[15:0];
      negative <= partial[17];
      root <= {root[14:0], ~partial[17]};
    end
  end

endmodule
