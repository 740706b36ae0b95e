// Moment CORDIC and wide datapath
module rsp_moments_cordic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        load_x,
  input  logic        load_y,
  input  logic        add,
  input  logic        absolute,
  input  logic        shift_x,
  input  logic        shift_y,
  input  logic        iterate,
  input  logic        commit_x,
  input  logic        commit_y,
  input  logic        commit_angle,
  input  logic        count_x,
  input  logic        count_y,
  input  logic        count_cordic,
  input  logic        count_power,
  input  logic        source_y,

  input  logic [41:0] ext_xa,
  input  logic [41:0] ext_xb,
  input  logic [41:0] ext_ya,
  input  logic [41:0] ext_yb,
  input  logic        ext_subtract,

  output logic        x_below_one,
  output logic        y_below_one,
  output logic [15:0] angle,
  output logic [5:0]  exponent,
  output logic [15:0] fraction,
  output logic        zero,
  output logic [5:0]  scale
);

  localparam int W = 42;

  // ATAN_TABLE[i] = round(atan(2^-i) / pi * 32768)
  function automatic logic [13:0] arctangent(input logic [3:0] index);
    case (index)
      4'd0:    arctangent = 14'd8192;
      4'd1:    arctangent = 14'd4836;
      4'd2:    arctangent = 14'd2555;
      4'd3:    arctangent = 14'd1297;
      4'd4:    arctangent = 14'd651;
      4'd5:    arctangent = 14'd326;
      4'd6:    arctangent = 14'd163;
      4'd7:    arctangent = 14'd81;
      4'd8:    arctangent = 14'd41;
      4'd9:    arctangent = 14'd20;
      4'd10:   arctangent = 14'd10;
      4'd11:   arctangent = 14'd5;
      4'd12:   arctangent = 14'd3;
      4'd13:   arctangent = 14'd1;
      4'd14:   arctangent = 14'd1;
      default: arctangent = 14'd0;
    endcase
  endfunction

  // Count leading zeros as a binary tree. Ones padded below the value
  // make an all-zero input count 42.
  function automatic logic [5:0] leading_zeros(input logic [W-1:0] value);
    logic [63:0] empty;
    logic [5:0]  count [64];
    logic [63:0] padded;
    padded = {value, {(64 - W){1'b1}}};
    for (int node = 0; node < 64; node++) begin
      empty[node] = ~padded[node];
      count[node] = '0;
    end
    for (int level = 0; level < 6; level++) begin
      for (int node = 0; node < (32 >> level); node++) begin
        count[node] = empty[2*node+1] ? (count[2*node] | 6'(1 << level)) : count[2*node+1];
        empty[node] = empty[2*node+1] & empty[2*node];
      end
    end
    leading_zeros = count[0];
  endfunction

  logic [W-1:0]        x;
  logic signed [W-1:0] y;
  logic [3:0]          iteration;
  logic                flip;
  logic [5:0]          shift;

  // Rotation direction, clockwise while y >= 0. The sign is kept in two
  // flops of opposite sense besides y, which spreads its large fanout.
  logic clockwise;
  logic anticlockwise;

  assign x_below_one = x[W-1] | (x == '0);
  assign y_below_one = y[W-1] | (y == '0);

  // normaliser, shared by the CORDIC prescale and the log2 front end
  logic [5:0]   zeros;
  logic [5:0]   prescale;
  logic [W-1:0] normalised;

  assign zeros = leading_zeros((x & {W{count_x | count_cordic}}) | (y & {W{count_y | count_cordic}}));
  assign prescale = (zeros == 6'd42 || zeros < 6'd2) ? 6'd0 : zeros - 6'd2;
  assign normalised = (source_y ? y : x) << shift;

  assign exponent = 6'd41 - shift;
  assign fraction = normalised[W-2 -: 16];
  assign zero = shift == 6'd42;

  // A power below one counts as zero, which gives log2(1).
  always_ff @(posedge clk) begin
    if (count_x) begin
      shift <= (count_power & x_below_one) ? 6'd42 : zeros;
    end else if (count_y) begin
      shift <= (count_power & y_below_one) ? 6'd42 : zeros;
    end else if (count_cordic) begin
      shift <= prescale;
    end
  end

  always_ff @(posedge clk) begin
    if (count_cordic) begin
      scale <= prescale;
    end
  end

  always_ff @(posedge clk) begin
    if (absolute) begin
      flip <= x[W-1] ^ y[W-1];
    end
  end

  // iteration shifts
  logic [W-1:0] x_shifted;
  logic [W-1:0] y_shifted;

  assign x_shifted = x >> iteration;
  assign y_shifted = W'(y >>> iteration);

  // Operands are registered a cycle ahead of each addition, so that the
  // adders start from flops. The sum of the powers takes each power no
  // lower than one, as the floor rule says.
  logic [W-1:0] xa;
  logic [W-1:0] xb;
  logic         x_carry;
  logic [W-1:0] ya;
  logic [W-1:0] yb;
  logic         y_carry;
  logic [15:0]  angle_b;
  logic         angle_carry;
  logic         x_prepare_clock;
  logic         y_prepare_clock;

  rsp_clock_gate u_x_prepare_gate (
    .clk         (clk),
    .enable      (load_x | add | absolute | shift_x | iterate),
    .test_enable (test_mode),
    .gclk        (x_prepare_clock)
  );

  rsp_clock_gate u_y_prepare_gate (
    .clk         (clk),
    .enable      (load_y | absolute | shift_y | iterate),
    .test_enable (test_mode),
    .gclk        (y_prepare_clock)
  );

  always_ff @(posedge x_prepare_clock) begin
    xa <= ({W{load_x}} & ext_xa)
        | ({W{add & ~x_below_one}} & x)
        | W'(add & x_below_one)
        | ({W{iterate}} & x);
    xb <= ({W{load_x}} & (ext_xb ^ {W{ext_subtract}}))
        | ({W{add & ~y_below_one}} & y)
        | ({W{absolute}} & (x ^ {W{x[W-1]}}))
        | ({W{shift_x}} & normalised)
        | ({W{iterate}} & (y_shifted ^ {W{anticlockwise}}));
    x_carry <= (load_x & ext_subtract) | (add & y_below_one) | (absolute & x[W-1])
             | (iterate & anticlockwise);
  end

  always_ff @(posedge y_prepare_clock) begin
    ya <= ({W{load_y}} & ext_ya)
        | ({W{iterate}} & y);
    yb <= ({W{load_y}} & (ext_yb ^ {W{ext_subtract}}))
        | ({W{absolute}} & (y ^ {W{y[W-1]}}))
        | ({W{shift_y}} & (normalised ^ {W{flip}}))
        | ({W{iterate}} & (x_shifted ^ {W{clockwise}}));
    y_carry <= (load_y & ext_subtract) | (absolute & y[W-1]) | (shift_y & flip)
             | (iterate & clockwise);
  end

  // additions
  logic [W-1:0] x_sum;
  logic [W-1:0] y_sum;
  logic         x_clock;
  logic         y_clock;

  rsp_prefix_add #(.W(W)) u_x_add (
    .a        (xa),
    .b        (xb),
    .carry_in (x_carry),
    .sum      (x_sum)
  );

  rsp_prefix_add #(.W(W)) u_y_add (
    .a        (ya),
    .b        (yb),
    .carry_in (y_carry),
    .sum      (y_sum)
  );

  rsp_clock_gate u_x_gate (
    .clk         (clk),
    .enable      (commit_x),
    .test_enable (test_mode),
    .gclk        (x_clock)
  );

  rsp_clock_gate u_y_gate (
    .clk         (clk),
    .enable      (commit_y),
    .test_enable (test_mode),
    .gclk        (y_clock)
  );

  always_ff @(posedge x_clock) begin
    x <= x_sum;
  end

  always_ff @(posedge y_clock) begin
    y <= y_sum;
    clockwise <= ~y_sum[W-1];
    anticlockwise <= y_sum[W-1];
  end

  // angle accumulator, cleared when the quadrant is set
  logic [15:0] angle_sum;
  logic        angle_clock;

  always_ff @(posedge clk) begin
    if (absolute) begin
      angle_b <= {x[W-1], 15'd0};
      angle_carry <= 1'b0;
    end else if (iterate) begin
      angle_b <= {2'b00, arctangent(iteration)} ^ {16{anticlockwise}};
      angle_carry <= anticlockwise;
    end
  end

  rsp_prefix_add #(.W(16)) u_angle_add (
    .a        (angle),
    .b        (angle_b),
    .carry_in (angle_carry),
    .sum      (angle_sum)
  );

  rsp_clock_gate u_angle_gate (
    .clk         (clk),
    .enable      (absolute | commit_angle),
    .test_enable (test_mode),
    .gclk        (angle_clock)
  );

  always_ff @(posedge angle_clock) begin
    angle <= absolute ? 16'd0 : angle_sum;
  end

  // iteration counter, wraps to zero after sixteen steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      iteration <= '0;
    end else if (iterate) begin
      iteration <= iteration + 4'd1;
    end
  end

endmodule
