// Serial basis energy computation
module rsp_order_energy
  import rsp_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,
  input  logic [COEF_W*4*NUM_BASIS-1:0] coefs,
  input  logic                          coefs_valid,
  input  logic [1:0]                    select,
  output logic [ENERGY_W-1:0]           energy,
  output logic                          ready
);

  localparam int TERMS = 4 * NUM_BASIS;
  localparam int INDEX_W = $clog2(TERMS);
  localparam int PRODUCT_W = 2 * COEF_W;

  // step through the coefficients
  logic               running;
  logic [INDEX_W-1:0] step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step <= '0;
    end else if (coefs_valid) begin
      running <= 1'b1;
      step <= '0;
    end else if (running) begin
      running <= (step != INDEX_W'(TERMS - 1));
      step <= step + 1'b1;
    end
  end

  // square one coefficient per cycle
  logic signed [COEF_W-1:0]    operand;
  logic signed [PRODUCT_W-1:0] square;

  always_ff @(posedge clk) begin
    operand <= coefs[COEF_W*step +: COEF_W];
  end

  rsp_mul #(.A_W(COEF_W), .B_W(COEF_W)) u_square (
    .clk     (clk),
    .a       (operand),
    .b       (operand),
    .product (square)
  );

  // follow each square through the multiplier
  logic               operand_valid;
  logic               stage_valid;
  logic               square_valid;
  logic [INDEX_W-1:0] operand_index;
  logic [INDEX_W-1:0] stage_index;
  logic [INDEX_W-1:0] square_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      stage_valid <= 1'b0;
      square_valid <= 1'b0;
      operand_index <= '0;
      stage_index <= '0;
      square_index <= '0;
    end else begin
      operand_valid <= running & ~coefs_valid;
      stage_valid <= operand_valid & ~coefs_valid;
      square_valid <= stage_valid & ~coefs_valid;
      operand_index <= step;
      stage_index <= operand_index;
      square_index <= stage_index;
    end
  end

  // add each square to the energy of its basis vector
  logic [ENERGY_W-1:0] energies [NUM_BASIS];
  logic [1:0]          basis;
  logic                first;
  logic [ENERGY_W-1:0] addend;
  logic [ENERGY_W-1:0] total;

  assign basis = 2'(square_index >> 2);
  assign first = (square_index[1:0] == 2'd0);
  assign addend = first ? '0 : energies[basis];

  rsp_prefix_add #(.W(ENERGY_W)) u_add (
    .a        (addend),
    .b        ({{(ENERGY_W - PRODUCT_W){1'b0}}, square}),
    .carry_in (1'b0),
    .sum      (total)
  );

  for (genvar k = 0; k < NUM_BASIS; k++) begin : g_energy
    logic                energy_clk;
    logic [ENERGY_W-1:0] value;

    rsp_clock_gate u_gate (
      .clk         (clk),
      .enable      (square_valid && basis == 2'(k)),
      .test_enable (test_mode),
      .gclk        (energy_clk)
    );

    always_ff @(posedge energy_clk) begin
      value <= total;
    end

    assign energies[k] = value;
  end

  // flag the energies complete after the last square
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else if (coefs_valid) begin
      ready <= 1'b0;
    end else if (square_valid && square_index == INDEX_W'(TERMS - 1)) begin
      ready <= 1'b1;
    end
  end

  assign energy = energies[select];

endmodule
