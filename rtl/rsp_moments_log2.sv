// Moment log2 unit
module rsp_moments_log2 (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               start,
  input  logic [5:0]         exponent,
  input  logic [15:0]        fraction,
  input  logic               zero,
  input  logic [15:0]        bias,
  output logic signed [17:0] result
);

  // The result is 1024 * log2 of the normalised value less the bias, or
  // minus the bias for a zero value.

  // low = LOG_TABLE[i], rise = LOG_TABLE[i+1] - LOG_TABLE[i],
  // LOG_TABLE[i] = round(1024 * log2(1 + i/64))
  function automatic logic [14:0] table_entry(input logic [5:0] index);
    case (index)
      6'd0:   table_entry = {10'd0, 5'd23};
      6'd1:   table_entry = {10'd23, 5'd22};
      6'd2:   table_entry = {10'd45, 5'd23};
      6'd3:   table_entry = {10'd68, 5'd22};
      6'd4:   table_entry = {10'd90, 5'd21};
      6'd5:   table_entry = {10'd111, 5'd21};
      6'd6:   table_entry = {10'd132, 5'd21};
      6'd7:   table_entry = {10'd153, 5'd21};
      6'd8:   table_entry = {10'd174, 5'd20};
      6'd9:   table_entry = {10'd194, 5'd20};
      6'd10:  table_entry = {10'd214, 5'd20};
      6'd11:  table_entry = {10'd234, 5'd20};
      6'd12:  table_entry = {10'd254, 5'd19};
      6'd13:  table_entry = {10'd273, 5'd19};
      6'd14:  table_entry = {10'd292, 5'd19};
      6'd15:  table_entry = {10'd311, 5'd19};
      6'd16:  table_entry = {10'd330, 5'd18};
      6'd17:  table_entry = {10'd348, 5'd18};
      6'd18:  table_entry = {10'd366, 5'd18};
      6'd19:  table_entry = {10'd384, 5'd18};
      6'd20:  table_entry = {10'd402, 5'd17};
      6'd21:  table_entry = {10'd419, 5'd17};
      6'd22:  table_entry = {10'd436, 5'd18};
      6'd23:  table_entry = {10'd454, 5'd16};
      6'd24:  table_entry = {10'd470, 5'd17};
      6'd25:  table_entry = {10'd487, 5'd17};
      6'd26:  table_entry = {10'd504, 5'd16};
      6'd27:  table_entry = {10'd520, 5'd16};
      6'd28:  table_entry = {10'd536, 5'd16};
      6'd29:  table_entry = {10'd552, 5'd16};
      6'd30:  table_entry = {10'd568, 5'd16};
      6'd31:  table_entry = {10'd584, 5'd15};
      6'd32:  table_entry = {10'd599, 5'd15};
      6'd33:  table_entry = {10'd614, 5'd15};
      6'd34:  table_entry = {10'd629, 5'd15};
      6'd35:  table_entry = {10'd644, 5'd15};
      6'd36:  table_entry = {10'd659, 5'd15};
      6'd37:  table_entry = {10'd674, 5'd15};
      6'd38:  table_entry = {10'd689, 5'd14};
      6'd39:  table_entry = {10'd703, 5'd14};
      6'd40:  table_entry = {10'd717, 5'd14};
      6'd41:  table_entry = {10'd731, 5'd14};
      6'd42:  table_entry = {10'd745, 5'd14};
      6'd43:  table_entry = {10'd759, 5'd14};
      6'd44:  table_entry = {10'd773, 5'd14};
      6'd45:  table_entry = {10'd787, 5'd13};
      6'd46:  table_entry = {10'd800, 5'd13};
      6'd47:  table_entry = {10'd813, 5'd14};
      6'd48:  table_entry = {10'd827, 5'd13};
      6'd49:  table_entry = {10'd840, 5'd13};
      6'd50:  table_entry = {10'd853, 5'd13};
      6'd51:  table_entry = {10'd866, 5'd13};
      6'd52:  table_entry = {10'd879, 5'd12};
      6'd53:  table_entry = {10'd891, 5'd13};
      6'd54:  table_entry = {10'd904, 5'd12};
      6'd55:  table_entry = {10'd916, 5'd13};
      6'd56:  table_entry = {10'd929, 5'd12};
      6'd57:  table_entry = {10'd941, 5'd12};
      6'd58:  table_entry = {10'd953, 5'd12};
      6'd59:  table_entry = {10'd965, 5'd12};
      6'd60:  table_entry = {10'd977, 5'd12};
      6'd61:  table_entry = {10'd989, 5'd12};
      6'd62:  table_entry = {10'd1001, 5'd11};
      6'd63:  table_entry = {10'd1012, 5'd12};
      default: table_entry = '0;
    endcase
  endfunction

  // normalised input
  logic        input_clock;
  logic [5:0]  exponent_a;
  logic [15:0] fraction_a;
  logic        zero_a;
  logic [15:0] bias_a;

  rsp_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_mode),
    .gclk        (input_clock)
  );

  always_ff @(posedge input_clock) begin
    exponent_a <= exponent;
    fraction_a <= fraction;
    zero_a <= zero;
    bias_a <= bias;
  end

  // table and interpolation stage
  logic               interpolate;
  logic               interpolate_clock;
  logic [14:0]        entry;
  logic [5:0]         whole;
  logic [4:0]         fine;
  logic [17:0]        head;
  logic signed [17:0] head_b;
  logic [4:0]         fine_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interpolate <= 1'b0;
    end else begin
      interpolate <= start;
    end
  end

  assign entry = zero_a ? 15'd0 : table_entry(fraction_a[15:10]);
  assign whole = zero_a ? 6'd0 : exponent_a;
  assign fine = 5'((15'(entry[4:0]) * fraction_a[9:0]) >> 10);

  rsp_prefix_add #(.W(18)) u_head_add (
    .a        ({2'b00, whole, entry[14:5]}),
    .b        (~{2'b00, bias_a}),
    .carry_in (1'b1),
    .sum      (head)
  );

  rsp_clock_gate u_interpolate_gate (
    .clk         (clk),
    .enable      (interpolate),
    .test_enable (test_mode),
    .gclk        (interpolate_clock)
  );

  always_ff @(posedge interpolate_clock) begin
    head_b <= head;
    fine_b <= fine;
  end

  // result
  logic [17:0] total;

  rsp_prefix_add #(.W(18)) u_total_add (
    .a        (head_b),
    .b        ({13'd0, fine_b}),
    .carry_in (1'b0),
    .sum      (total)
  );

  assign result = total;

endmodule
