// Moment exp2 unit
module rsp_moments_exp2 (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               start,
  input  logic signed [17:0] amount,
  output logic [15:0]        result
);

  // The input is the negated exponent, so the result is 2^(-amount/1024)
  // in units of 1/65536, limited to 65535.

  // low = EXP_TABLE[i], fall = EXP_TABLE[i] - EXP_TABLE[i+1],
  // EXP_TABLE[i] = round(65536 * 2^(-i/64))
  function automatic logic [26:0] table_entry(input logic [5:0] index);
    case (index)
      6'd0:   table_entry = {17'd65536, 10'd706};
      6'd1:   table_entry = {17'd64830, 10'd698};
      6'd2:   table_entry = {17'd64132, 10'd691};
      6'd3:   table_entry = {17'd63441, 10'd684};
      6'd4:   table_entry = {17'd62757, 10'd676};
      6'd5:   table_entry = {17'd62081, 10'd668};
      6'd6:   table_entry = {17'd61413, 10'd662};
      6'd7:   table_entry = {17'd60751, 10'd654};
      6'd8:   table_entry = {17'd60097, 10'd648};
      6'd9:   table_entry = {17'd59449, 10'd640};
      6'd10:  table_entry = {17'd58809, 10'd633};
      6'd11:  table_entry = {17'd58176, 10'd627};
      6'd12:  table_entry = {17'd57549, 10'd620};
      6'd13:  table_entry = {17'd56929, 10'd613};
      6'd14:  table_entry = {17'd56316, 10'd607};
      6'd15:  table_entry = {17'd55709, 10'd600};
      6'd16:  table_entry = {17'd55109, 10'd594};
      6'd17:  table_entry = {17'd54515, 10'd587};
      6'd18:  table_entry = {17'd53928, 10'd581};
      6'd19:  table_entry = {17'd53347, 10'd574};
      6'd20:  table_entry = {17'd52773, 10'd569};
      6'd21:  table_entry = {17'd52204, 10'd562};
      6'd22:  table_entry = {17'd51642, 10'd557};
      6'd23:  table_entry = {17'd51085, 10'd550};
      6'd24:  table_entry = {17'd50535, 10'd544};
      6'd25:  table_entry = {17'd49991, 10'd539};
      6'd26:  table_entry = {17'd49452, 10'd532};
      6'd27:  table_entry = {17'd48920, 10'd527};
      6'd28:  table_entry = {17'd48393, 10'd522};
      6'd29:  table_entry = {17'd47871, 10'd515};
      6'd30:  table_entry = {17'd47356, 10'd510};
      6'd31:  table_entry = {17'd46846, 10'd505};
      6'd32:  table_entry = {17'd46341, 10'd499};
      6'd33:  table_entry = {17'd45842, 10'd494};
      6'd34:  table_entry = {17'd45348, 10'd489};
      6'd35:  table_entry = {17'd44859, 10'd483};
      6'd36:  table_entry = {17'd44376, 10'd478};
      6'd37:  table_entry = {17'd43898, 10'd473};
      6'd38:  table_entry = {17'd43425, 10'd467};
      6'd39:  table_entry = {17'd42958, 10'd463};
      6'd40:  table_entry = {17'd42495, 10'd458};
      6'd41:  table_entry = {17'd42037, 10'd453};
      6'd42:  table_entry = {17'd41584, 10'd448};
      6'd43:  table_entry = {17'd41136, 10'd443};
      6'd44:  table_entry = {17'd40693, 10'd438};
      6'd45:  table_entry = {17'd40255, 10'd434};
      6'd46:  table_entry = {17'd39821, 10'd429};
      6'd47:  table_entry = {17'd39392, 10'd424};
      6'd48:  table_entry = {17'd38968, 10'd420};
      6'd49:  table_entry = {17'd38548, 10'd415};
      6'd50:  table_entry = {17'd38133, 10'd411};
      6'd51:  table_entry = {17'd37722, 10'd406};
      6'd52:  table_entry = {17'd37316, 10'd402};
      6'd53:  table_entry = {17'd36914, 10'd398};
      6'd54:  table_entry = {17'd36516, 10'd393};
      6'd55:  table_entry = {17'd36123, 10'd389};
      6'd56:  table_entry = {17'd35734, 10'd385};
      6'd57:  table_entry = {17'd35349, 10'd381};
      6'd58:  table_entry = {17'd34968, 10'd377};
      6'd59:  table_entry = {17'd34591, 10'd372};
      6'd60:  table_entry = {17'd34219, 10'd369};
      6'd61:  table_entry = {17'd33850, 10'd364};
      6'd62:  table_entry = {17'd33486, 10'd361};
      6'd63:  table_entry = {17'd33125, 10'd357};
      default: table_entry = '0;
    endcase
  endfunction

  // table and interpolation stage
  logic        table_clock;
  logic [26:0] entry;
  logic [9:0]  drop;
  logic [16:0] low_a;
  logic [9:0]  drop_a;
  logic [4:0]  whole_a;
  logic        full_a;
  logic        empty_a;

  assign entry = table_entry(amount[9:4]);
  assign drop = 10'((14'(entry[9:0]) * amount[3:0]) >> 4);

  rsp_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_mode),
    .gclk        (table_clock)
  );

  always_ff @(posedge table_clock) begin
    low_a <= entry[26:10];
    drop_a <= drop;
    whole_a <= amount[14:10];
    full_a <= amount[17] | (amount == '0);
    empty_a <= ~amount[17] & (amount[16:10] >= 7'd17);
  end

  // mantissa stage
  logic        subtract;
  logic        subtract_clock;
  logic [16:0] mantissa;
  logic [16:0] mantissa_b;
  logic [4:0]  whole_b;
  logic        full_b;
  logic        empty_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      subtract <= 1'b0;
    end else begin
      subtract <= start;
    end
  end

  rsp_prefix_add #(.W(17)) u_mantissa_add (
    .a        (low_a),
    .b        (~{7'd0, drop_a}),
    .carry_in (1'b1),
    .sum      (mantissa)
  );

  rsp_clock_gate u_subtract_gate (
    .clk         (clk),
    .enable      (subtract),
    .test_enable (test_mode),
    .gclk        (subtract_clock)
  );

  always_ff @(posedge subtract_clock) begin
    mantissa_b <= mantissa;
    whole_b <= whole_a;
    full_b <= full_a;
    empty_b <= empty_a;
  end

  // scale and limit
  logic [16:0] scaled;

  assign scaled = mantissa_b >> whole_b;

  always_comb begin
    if (full_b) begin
      result = 16'hFFFF;
    end else if (empty_b) begin
      result = 16'd0;
    end else if (scaled[16]) begin
      result = 16'hFFFF;
    end else begin
      result = scaled[15:0];
    end
  end

endmodule
