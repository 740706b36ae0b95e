// Moment estimation unit
module rsp_moments
  import rsp_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,

  input  logic [1:0]              dwell,
  input  logic [31:0]             noise_h,
  input  logic [31:0]             noise_v,
  input  logic [15:0]             z_cal,
  input  logic [15:0]             zdr_cal,
  input  logic [15:0]             range_start,
  input  logic [15:0]             range_step,

  input  logic                    load,
  input  logic [GATE_W-1:0]       load_gate,
  input  logic                    load_last,
  input  logic [ORDER_W-1:0]      load_order,
  input  logic [1:0]              load_refine,
  input  logic [SUM_W-1:0]        r0_h,
  input  logic [SUM_W-1:0]        r0_v,
  input  logic signed [SUM_W-1:0] r1_h_re,
  input  logic signed [SUM_W-1:0] r1_h_im,
  input  logic signed [SUM_W-1:0] r1_v_re,
  input  logic signed [SUM_W-1:0] r1_v_im,
  input  logic signed [SUM_W-1:0] cx_re,
  input  logic signed [SUM_W-1:0] cx_im,
  output logic                    ready,

  output logic                    rec_valid,
  input  logic                    rec_ready,
  output logic [127:0]            rec_data,
  output logic                    idle
);

  localparam int WIDE = 42;

  // DB_SCALE = round(65536 * 10 * log10(2) / 4)
  localparam logic [18:0] DB_SCALE = 19'd49321;

  // WIDTH_SCALE = round(65536 * (sqrt(2) / pi) * sqrt(ln(2) / 1024) * 256)
  localparam logic [18:0] WIDTH_SCALE = 19'd196493;

  // LOG_GAIN = round(1024 * log2(CORDIC gain of 16 iterations))
  localparam logic [9:0] LOG_GAIN = 10'd737;

  // operand sources of the wide adders
  localparam logic [1:0] SOURCE_POWER = 2'd0;
  localparam logic [1:0] SOURCE_LAG = 2'd1;
  localparam logic [1:0] SOURCE_CROSS = 2'd2;
  localparam logic [1:0] SOURCE_RANGE = 2'd3;

  // log-domain operations
  localparam logic [3:0] OP_NONE = 4'd0;
  localparam logic [3:0] OP_DIFF = 4'd1;
  localparam logic [3:0] OP_MEAN = 4'd2;
  localparam logic [3:0] OP_LEVEL = 4'd3;
  localparam logic [3:0] OP_ZDR = 4'd4;
  localparam logic [3:0] OP_OFFSET = 4'd5;
  localparam logic [3:0] OP_Z = 4'd6;
  localparam logic [3:0] OP_SPREAD = 4'd7;
  localparam logic [3:0] OP_LAG = 4'd8;
  localparam logic [3:0] OP_WIDTH = 4'd9;
  localparam logic [3:0] OP_RATIO = 4'd10;

  // log register write selects
  localparam logic [3:0] TO_H = 4'b0001;
  localparam logic [3:0] TO_SUM = 4'b0010;
  localparam logic [3:0] TO_V = 4'b0100;
  localparam logic [3:0] TO_RANGE = 4'b1000;

  localparam logic [6:0] LAST_STEP = 7'd97;
  localparam logic [6:0] RELEASE_STEP = 7'd55;

  // Microprogram control word. Its selects are one-hot so that they come
  // straight from flops.
  typedef struct packed {
    logic       load_x;
    logic       load_y;
    logic [1:0] source;
    logic       add;
    logic       absolute;
    logic       shift_x;
    logic       shift_y;
    logic       iterate;
    logic       commit_x;
    logic       commit_y;
    logic       commit_angle;
    logic       count_x;
    logic       count_y;
    logic       count_cordic;
    logic       count_power;
    logic       capture;
    logic       source_y;
    logic       magnitude;
    logic [3:0] log_write;
    logic       a_h;
    logic       a_sum;
    logic       a_v;
    logic       a_range;
    logic       a_product;
    logic       b_h;
    logic       b_v;
    logic       b_range;
    logic       b_level;
    logic       b_offset;
    logic       b_lag;
    logic       b_z_cal;
    logic       b_zdr_cal;
    logic       b_invert;
    logic       carry_one;
    logic       carry_round;
    logic [3:0] operation;
    logic       multiply_range;
    logic       multiply_root;
    logic       root_start;
    logic       root_step;
    logic       exp_start;
    logic       keep_meta;
    logic       keep_floor;
    logic       keep_velocity;
    logic       keep_phidp;
    logic       keep_rhohv;
    logic       release_input;
    logic       finish;
  } control_t;

  // operand selection of a log-domain operation
  function automatic control_t operands(input control_t c, input logic [3:0] op);
    control_t d;
    d = c;
    d.operation = op;
    case (op)
      OP_DIFF: begin
        d.a_h = 1'b1;
        d.b_v = 1'b1;
        d.b_invert = 1'b1;
        d.carry_one = 1'b1;
      end
      OP_MEAN: begin
        d.a_h = 1'b1;
        d.b_v = 1'b1;
      end
      OP_LEVEL: begin
        d.a_h = 1'b1;
        d.b_level = 1'b1;
      end
      OP_ZDR: begin
        d.a_product = 1'b1;
        d.b_zdr_cal = 1'b1;
        d.carry_round = 1'b1;
      end
      OP_OFFSET: begin
        d.a_range = 1'b1;
        d.b_offset = 1'b1;
        d.b_invert = 1'b1;
        d.carry_one = 1'b1;
      end
      OP_Z: begin
        d.a_product = 1'b1;
        d.b_z_cal = 1'b1;
        d.carry_round = 1'b1;
      end
      OP_SPREAD: begin
        d.a_sum = 1'b1;
        d.b_h = 1'b1;
        d.b_invert = 1'b1;
        d.carry_one = 1'b1;
      end
      OP_LAG: begin
        d.a_h = 1'b1;
        d.b_lag = 1'b1;
        d.b_invert = 1'b1;
        d.carry_one = 1'b1;
      end
      OP_WIDTH: begin
        d.a_product = 1'b1;
        d.carry_round = 1'b1;
      end
      OP_RATIO: begin
        d.a_v = 1'b1;
        d.b_range = 1'b1;
        d.b_invert = 1'b1;
        d.carry_one = 1'b1;
      end
      default: begin
      end
    endcase
    return d;
  endfunction

  // Microprogram. Wide operations take a prepare step and a commit step.
  // The log2 unit returns its result two steps after the capture, the
  // multiplier its product three steps after the issue, and a log-domain
  // operation its result two steps after its operands.
  // log_h later holds log|R1| and the spread, log_v the mean of log_h and
  // log_v and then the rhoHV exponent, log_range the level and then log|C|.
  function automatic control_t microcode(input logic [6:0] index);
    control_t   c;
    c = '0;

    // wide datapath: powers, sum, distance, then the two CORDIC runs
    case (index)
      7'd0: begin
        c.load_x = 1'b1;
        c.load_y = 1'b1;
        c.source = SOURCE_POWER;
      end
      7'd1, 7'd49: begin
        c.commit_x = 1'b1;
        c.commit_y = 1'b1;
      end
      7'd2: begin
        c.count_x = 1'b1;
        c.count_power = 1'b1;
      end
      7'd3: begin
        c.capture = 1'b1;
        c.add = 1'b1;
        c.keep_floor = 1'b1;
      end
      7'd4: begin
        c.commit_x = 1'b1;
        c.count_y = 1'b1;
        c.count_power = 1'b1;
      end
      7'd5: begin
        c.capture = 1'b1;
        c.source_y = 1'b1;
        c.count_x = 1'b1;
        c.load_x = 1'b1;
        c.source = SOURCE_RANGE;
      end
      7'd6: begin
        c.capture = 1'b1;
        c.commit_x = 1'b1;
      end
      7'd7: begin
        c.count_x = 1'b1;
        c.load_x = 1'b1;
        c.load_y = 1'b1;
        c.source = SOURCE_LAG;
      end
      7'd8: begin
        c.capture = 1'b1;
        c.commit_x = 1'b1;
        c.commit_y = 1'b1;
      end
      7'd9, 7'd50: begin
        c.absolute = 1'b1;
      end
      7'd10, 7'd51: begin
        c.commit_x = 1'b1;
        c.commit_y = 1'b1;
        c.commit_angle = 1'b1;
      end
      7'd11, 7'd52: begin
        c.count_cordic = 1'b1;
      end
      7'd12, 7'd53: begin
        c.shift_y = 1'b1;
        c.source_y = 1'b1;
      end
      7'd13, 7'd54: begin
        c.commit_y = 1'b1;
        c.shift_x = 1'b1;
      end
      7'd14, 7'd55: begin
        c.commit_x = 1'b1;
      end
      7'd47, 7'd88: begin
        c.count_x = 1'b1;
      end
      7'd48: begin
        c.capture = 1'b1;
        c.magnitude = 1'b1;
        c.load_x = 1'b1;
        c.load_y = 1'b1;
        c.source = SOURCE_CROSS;
      end
      7'd89: begin
        c.capture = 1'b1;
        c.magnitude = 1'b1;
      end
      default: begin
      end
    endcase

    // CORDIC iterations, prepare on odd steps in the first run and on
    // even steps in the second
    if (index >= 7'd15 && index <= 7'd46) begin
      c.iterate = index[0];
    end
    if (index >= 7'd56 && index <= 7'd87) begin
      c.iterate = ~index[0];
    end
    if ((index >= 7'd15 && index <= 7'd46) || (index >= 7'd56 && index <= 7'd87)) begin
      c.commit_x = ~c.iterate;
      c.commit_y = ~c.iterate;
      c.commit_angle = ~c.iterate;
    end

    // log2 results
    case (index)
      7'd5:    c.log_write = TO_H;
      7'd7:    c.log_write = TO_V;
      7'd8:    c.log_write = TO_SUM;
      7'd10:   c.log_write = TO_RANGE;
      7'd50:   c.log_write = TO_H;
      7'd91:   c.log_write = TO_RANGE;
      default: c.log_write = '0;
    endcase

    // log-domain operations, each with results two steps later
    case (index)
      7'd8:    c = operands(c, OP_DIFF);
      7'd9:    c = operands(c, OP_MEAN);
      7'd11:   c = operands(c, OP_LEVEL);
      7'd13:   c = operands(c, OP_ZDR);
      7'd14:   c = operands(c, OP_OFFSET);
      7'd19:   c = operands(c, OP_Z);
      7'd51:   c = operands(c, OP_SPREAD);
      7'd54:   c = operands(c, OP_LAG);
      7'd77:   c = operands(c, OP_WIDTH);
      7'd92:   c = operands(c, OP_RATIO);
      default: c = operands(c, OP_NONE);
    endcase

    // multiplier issues besides the operation results
    c.multiply_range = index == 7'd0;
    c.multiply_root = index == 7'd74;

    // square root, exp2 and record fields
    c.root_start = index == 7'd57;
    c.root_step = (index >= 7'd58) && (index <= 7'd73);
    c.exp_start = index == 7'd95;
    c.keep_meta = index == 7'd0;
    c.keep_velocity = index == 7'd47;
    c.keep_phidp = index == 7'd88;
    c.keep_rhohv = index == LAST_STEP;
    c.finish = index == LAST_STEP;

    // The last read of the input register is at step 48. Releasing it
    // later bounds the load-to-record time of a gate loaded at once.
    c.release_input = index == RELEASE_STEP;
    return c;
  endfunction

  // sequencer
  logic       held;
  logic       take;
  logic       busy;
  logic       start;
  logic [6:0] step;
  logic [6:0] next_step;
  control_t   ctl;

  assign take = load & ~held;
  assign start = ~busy & held & (~rec_valid | rec_ready);
  assign next_step = start ? 7'd0 : step + 7'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
      busy <= 1'b0;
      step <= '0;
      ctl <= '0;
      rec_valid <= 1'b0;
    end else begin
      held <= take | (held & ~ctl.release_input);
      busy <= start | (busy & ~ctl.finish);
      if (start || busy) begin
        step <= next_step;
      end
      if (start || (busy && !ctl.finish)) begin
        ctl <= microcode(next_step);
      end else begin
        ctl <= '0;
      end
      rec_valid <= ctl.finish | (rec_valid & ~rec_ready);
    end
  end

  assign ready = ~held;
  assign idle = ~held & ~busy & ~rec_valid;

  // clock gates
  localparam int BANK_INPUT = 0;
  localparam int BANK_META = 1;
  localparam int BANK_Z = 2;
  localparam int BANK_VELOCITY = 3;
  localparam int BANK_WIDTH = 4;
  localparam int BANK_ZDR = 5;
  localparam int BANK_RHOHV = 6;
  localparam int BANK_PHIDP = 7;
  localparam int BANK_LOG_H = 8;
  localparam int BANK_LOG_SUM = 9;
  localparam int BANK_LOG_V = 10;
  localparam int BANK_LOG_RANGE = 11;
  localparam int BANK_MULTIPLY = 12;
  localparam int BANK_OPERAND = 13;
  localparam int BANK_LOW = 14;
  localparam int BANK_RESULT = 15;
  localparam int BANKS = 16;

  logic [BANKS-1:0] bank_enable;
  logic [BANKS-1:0] bank_clock;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    rsp_clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_enable[bank]),
      .test_enable (test_mode),
      .gclk        (bank_clock[bank])
    );
  end

  // input register
  logic [SUM_W-1:0]        r0_h_held;
  logic [SUM_W-1:0]        r0_v_held;
  logic signed [SUM_W-1:0] r1_h_re_held;
  logic signed [SUM_W-1:0] r1_h_im_held;
  logic signed [SUM_W-1:0] r1_v_re_held;
  logic signed [SUM_W-1:0] r1_v_im_held;
  logic signed [SUM_W-1:0] cx_re_held;
  logic signed [SUM_W-1:0] cx_im_held;
  logic [GATE_W-1:0]       gate_held;
  logic                    last_held;
  logic [ORDER_W-1:0]      order_held;
  logic [1:0]              refine_held;

  assign bank_enable[BANK_INPUT] = take;

  always_ff @(posedge bank_clock[BANK_INPUT]) begin
    r0_h_held <= r0_h;
    r0_v_held <= r0_v;
    r1_h_re_held <= r1_h_re;
    r1_h_im_held <= r1_h_im;
    r1_v_re_held <= r1_v_re;
    r1_v_im_held <= r1_v_im;
    cx_re_held <= cx_re;
    cx_im_held <= cx_im;
    gate_held <= load_gate;
    last_held <= load_last;
    order_held <= load_order;
    refine_held <= load_refine;
  end

  // dwell constants
  logic [38:0] noise_h_scaled;
  logic [38:0] noise_v_scaled;
  logic [12:0] pulse_offset;
  logic [5:0]  lag_correction;

  // pulse_offset = 1024 * log2(N), LAG_CORRECTION[N] = round(1024 * log2(N / (N - 1)))
  always_comb begin
    case (dwell)
      2'd0: begin
        noise_h_scaled = {2'd0, noise_h, 5'd0};
        noise_v_scaled = {2'd0, noise_v, 5'd0};
        pulse_offset = 13'd5120;
        lag_correction = 6'd47;
      end
      2'd1: begin
        noise_h_scaled = {1'd0, noise_h, 6'd0};
        noise_v_scaled = {1'd0, noise_v, 6'd0};
        pulse_offset = 13'd6144;
        lag_correction = 6'd23;
      end
      default: begin
        noise_h_scaled = {noise_h, 7'd0};
        noise_v_scaled = {noise_v, 7'd0};
        pulse_offset = 13'd7168;
        lag_correction = 6'd12;
      end
    endcase
  end

  // multiplier
  logic signed [17:0] multiply_a;
  logic signed [18:0] multiply_b;
  logic signed [36:0] product;

  rsp_mul #(.A_W(18), .B_W(19)) u_mul (
    .clk     (clk),
    .a       (multiply_a),
    .b       (multiply_b),
    .product (product)
  );

  // every product fits in 36 bits
  logic unused_product;
  assign unused_product = product[36];

  // wide operands
  logic [WIDE-1:0] ext_xa;
  logic [WIDE-1:0] ext_xb;
  logic [WIDE-1:0] ext_ya;
  logic [WIDE-1:0] ext_yb;

  always_comb begin
    case (ctl.source)
      SOURCE_POWER: begin
        ext_xa = WIDE'(r0_h_held);
        ext_xb = WIDE'(noise_h_scaled);
        ext_ya = WIDE'(r0_v_held);
        ext_yb = WIDE'(noise_v_scaled);
      end
      SOURCE_LAG: begin
        ext_xa = WIDE'(r1_h_re_held);
        ext_xb = WIDE'(r1_v_re_held);
        ext_ya = WIDE'(r1_h_im_held);
        ext_yb = WIDE'(r1_v_im_held);
      end
      SOURCE_CROSS: begin
        ext_xa = WIDE'(cx_re_held);
        ext_xb = '0;
        ext_ya = WIDE'(cx_im_held);
        ext_yb = '0;
      end
      default: begin
        ext_xa = WIDE'(product[25:0]);
        ext_xb = WIDE'(range_start);
        ext_ya = '0;
        ext_yb = '0;
      end
    endcase
  end

  // CORDIC and wide datapath
  logic        x_below_one;
  logic        y_below_one;
  logic [15:0] angle;
  logic [5:0]  exponent;
  logic [15:0] fraction;
  logic        zero;
  logic [5:0]  scale;

  rsp_moments_cordic u_cordic (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .load_x       (ctl.load_x),
    .load_y       (ctl.load_y),
    .add          (ctl.add),
    .absolute     (ctl.absolute),
    .shift_x      (ctl.shift_x),
    .shift_y      (ctl.shift_y),
    .iterate      (ctl.iterate),
    .commit_x     (ctl.commit_x),
    .commit_y     (ctl.commit_y),
    .commit_angle (ctl.commit_angle),
    .count_x      (ctl.count_x),
    .count_y      (ctl.count_y),
    .count_cordic (ctl.count_cordic),
    .count_power  (ctl.count_power),
    .source_y     (ctl.source_y),
    .ext_xa       (ext_xa),
    .ext_xb       (ext_xb),
    .ext_ya       (ext_ya),
    .ext_yb       (ext_yb),
    .ext_subtract (ctl.source == SOURCE_POWER),
    .x_below_one  (x_below_one),
    .y_below_one  (y_below_one),
    .angle        (angle),
    .exponent     (exponent),
    .fraction     (fraction),
    .zero         (zero),
    .scale        (scale)
  );

  // log2
  logic signed [17:0] log_result;

  rsp_moments_log2 u_log2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .start     (ctl.capture),
    .exponent  (exponent),
    .fraction  (fraction),
    .zero      (zero),
    .bias      (ctl.magnitude ? {scale, LOG_GAIN} : 16'd0),
    .result    (log_result)
  );

  // log registers
  logic signed [17:0] log_h;
  logic signed [17:0] log_sum;
  logic signed [17:0] log_v;
  logic signed [17:0] log_range;

  // log-domain operands
  logic [19:0] alu_a;
  logic [19:0] alu_b;
  logic        alu_carry;

  assign bank_enable[BANK_OPERAND] = ctl.a_h | ctl.a_sum | ctl.a_v | ctl.a_range | ctl.a_product;

  always_ff @(posedge bank_clock[BANK_OPERAND]) begin
    alu_a <= ({20{ctl.a_h}} & 20'(log_h))
           | ({20{ctl.a_sum}} & 20'(log_sum))
           | ({20{ctl.a_v}} & 20'(log_v))
           | ({20{ctl.a_range}} & 20'(log_range))
           | ({20{ctl.a_product}} & product[35:16]);
    alu_b <= (({20{ctl.b_h}} & 20'(log_h))
            | ({20{ctl.b_v}} & 20'(log_v))
            | ({20{ctl.b_range}} & 20'(log_range))
            | ({20{ctl.b_level}} & (20'(log_range) << 1))
            | ({20{ctl.b_offset}} & 20'(pulse_offset))
            | ({20{ctl.b_lag}} & 20'(lag_correction))
            | ({20{ctl.b_z_cal}} & 20'($signed(z_cal)))
            | ({20{ctl.b_zdr_cal}} & 20'($signed(zdr_cal)))) ^ {20{ctl.b_invert}};
    alu_carry <= ctl.carry_one | (ctl.carry_round & product[15]);
  end

  // Log-domain adder, split into halves over two steps so that no carry
  // chain is longer than ten bits.
  logic [3:0]  low_operation;
  logic [3:0]  high_operation;
  logic [3:0]  final_operation;
  logic [10:0] low_total;
  logic [9:0]  low_sum;
  logic        low_carry;
  logic [9:0]  high_a;
  logic [9:0]  high_b;
  logic [9:0]  high_sum;
  logic [19:0] alu_sum;
  logic [19:0] alu_result;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_operation <= OP_NONE;
      high_operation <= OP_NONE;
      final_operation <= OP_NONE;
    end else begin
      low_operation <= ctl.operation;
      high_operation <= low_operation;
      final_operation <= high_operation;
    end
  end

  rsp_prefix_add #(.W(11)) u_low_add (
    .a        ({1'b0, alu_a[9:0]}),
    .b        ({1'b0, alu_b[9:0]}),
    .carry_in (alu_carry),
    .sum      (low_total)
  );

  assign bank_enable[BANK_LOW] = low_operation != OP_NONE;

  always_ff @(posedge bank_clock[BANK_LOW]) begin
    low_sum <= low_total[9:0];
    low_carry <= low_total[10];
    high_a <= alu_a[19:10];
    high_b <= alu_b[19:10];
  end

  rsp_prefix_add #(.W(10)) u_high_add (
    .a        (high_a),
    .b        (high_b),
    .carry_in (low_carry),
    .sum      (high_sum)
  );

  assign alu_sum = {high_sum, low_sum};

  // record fields take the sum a step later
  assign bank_enable[BANK_RESULT] = (high_operation == OP_ZDR) | (high_operation == OP_Z)
                                  | (high_operation == OP_WIDTH);

  always_ff @(posedge bank_clock[BANK_RESULT]) begin
    alu_result <= alu_sum;
  end

  // saturate to 16 bits signed, limit to 16 bits unsigned
  logic [15:0] saturated;
  logic [15:0] limited;

  always_comb begin
    if (alu_result[19:15] == 5'b00000 || alu_result[19:15] == 5'b11111) begin
      saturated = alu_result[15:0];
    end else begin
      saturated = alu_result[19] ? 16'h8000 : 16'h7FFF;
    end
  end

  assign limited = (alu_result[19:16] != 4'd0) ? 16'hFFFF : alu_result[15:0];

  // result destinations
  logic to_multiply;
  logic to_h;
  logic to_mean;
  logic to_v;
  logic to_range;

  assign to_multiply = (high_operation == OP_DIFF) | (high_operation == OP_OFFSET);
  assign to_h = (high_operation == OP_SPREAD) | (high_operation == OP_LAG);
  assign to_mean = high_operation == OP_MEAN;
  assign to_v = high_operation == OP_RATIO;
  assign to_range = high_operation == OP_LEVEL;

  // log register writes
  assign bank_enable[BANK_LOG_H] = ctl.log_write[0] | to_h;
  assign bank_enable[BANK_LOG_SUM] = ctl.log_write[1];
  assign bank_enable[BANK_LOG_V] = ctl.log_write[2] | to_mean | to_v;
  assign bank_enable[BANK_LOG_RANGE] = ctl.log_write[3] | to_range;

  always_ff @(posedge bank_clock[BANK_LOG_H]) begin
    log_h <= ctl.log_write[0] ? log_result : alu_sum[17:0];
  end

  always_ff @(posedge bank_clock[BANK_LOG_SUM]) begin
    log_sum <= log_result;
  end

  always_ff @(posedge bank_clock[BANK_LOG_V]) begin
    if (ctl.log_write[2]) begin
      log_v <= log_result;
    end else if (to_mean) begin
      log_v <= alu_sum[18:1];
    end else begin
      log_v <= alu_sum[17:0];
    end
  end

  always_ff @(posedge bank_clock[BANK_LOG_RANGE]) begin
    log_range <= ctl.log_write[3] ? log_result : alu_sum[17:0];
  end

  // square root of the clamped spread
  logic [15:0] radicand;
  logic [15:0] root;

  assign radicand = log_h[17] ? 16'd0 : log_h[15:0];

  rsp_moments_sqrt u_sqrt (
    .clk       (clk),
    .test_mode (test_mode),
    .start     (ctl.root_start),
    .iterate   (ctl.root_step),
    .radicand  (radicand),
    .root      (root)
  );

  // multiplier operands
  assign bank_enable[BANK_MULTIPLY] = ctl.multiply_range | ctl.multiply_root | to_multiply;

  always_ff @(posedge bank_clock[BANK_MULTIPLY]) begin
    if (ctl.multiply_range) begin
      multiply_a <= 18'(gate_held);
      multiply_b <= 19'(range_step);
    end else if (ctl.multiply_root) begin
      multiply_a <= 18'(root);
      multiply_b <= WIDTH_SCALE;
    end else begin
      multiply_a <= alu_sum[17:0];
      multiply_b <= DB_SCALE;
    end
  end

  // exp2
  logic [15:0] ratio;

  rsp_moments_exp2 u_exp2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .start     (ctl.exp_start),
    .amount    (log_v),
    .result    (ratio)
  );

  // record
  logic [15:0]        rec_z;
  logic [15:0]        rec_velocity;
  logic [15:0]        rec_width;
  logic [15:0]        rec_zdr;
  logic [15:0]        rec_rhohv;
  logic [15:0]        rec_phidp;
  logic [GATE_W-1:0]  rec_gate;
  logic [ORDER_W-1:0] rec_order;
  logic [1:0]         rec_refine;
  logic               rec_last;
  logic               rec_floor_h;
  logic               rec_floor_v;

  assign bank_enable[BANK_META] = ctl.keep_meta;
  assign bank_enable[BANK_Z] = final_operation == OP_Z;
  assign bank_enable[BANK_VELOCITY] = ctl.keep_velocity;
  assign bank_enable[BANK_WIDTH] = final_operation == OP_WIDTH;
  assign bank_enable[BANK_ZDR] = final_operation == OP_ZDR;
  assign bank_enable[BANK_RHOHV] = ctl.keep_rhohv;
  assign bank_enable[BANK_PHIDP] = ctl.keep_phidp;

  always_ff @(posedge bank_clock[BANK_META]) begin
    rec_gate <= gate_held;
    rec_order <= order_held;
    rec_refine <= refine_held;
    rec_last <= last_held;
  end

  always_ff @(posedge clk) begin
    if (ctl.keep_floor) begin
      rec_floor_h <= x_below_one;
      rec_floor_v <= y_below_one;
    end
  end

  always_ff @(posedge bank_clock[BANK_Z]) begin
    rec_z <= saturated;
  end

  always_ff @(posedge bank_clock[BANK_VELOCITY]) begin
    rec_velocity <= angle;
  end

  always_ff @(posedge bank_clock[BANK_WIDTH]) begin
    rec_width <= limited;
  end

  always_ff @(posedge bank_clock[BANK_ZDR]) begin
    rec_zdr <= saturated;
  end

  always_ff @(posedge bank_clock[BANK_RHOHV]) begin
    rec_rhohv <= ratio;
  end

  always_ff @(posedge bank_clock[BANK_PHIDP]) begin
    rec_phidp <= angle;
  end

  always_comb begin
    rec_data = '0;
    rec_data[REC_Z +: 16] = rec_z;
    rec_data[REC_V +: 16] = rec_velocity;
    rec_data[REC_W +: 16] = rec_width;
    rec_data[REC_ZDR +: 16] = rec_zdr;
    rec_data[REC_RHOHV +: 16] = rec_rhohv;
    rec_data[REC_PHIDP +: 16] = rec_phidp;
    rec_data[REC_GATE +: GATE_W] = rec_gate;
    rec_data[REC_ORDER +: ORDER_W] = rec_order;
    rec_data[REC_REFINE +: 2] = rec_refine;
    rec_data[REC_LAST] = rec_last;
    rec_data[REC_FLOOR_H] = rec_floor_h;
    rec_data[REC_FLOOR_V] = rec_floor_v;
  end

endmodule
