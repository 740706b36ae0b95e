// Filter order selection
module rsp_order
  import rsp_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,
  input  logic [4:0]                    csr_shift,
  input  logic [4:0]                    width_shift,
  input  logic                          map_en,
  input  logic                          map_we,
  input  logic [9:0]                    map_addr,
  input  logic [7:0]                    map_wdata,
  output logic [7:0]                    map_rdata,
  input  logic                          seed_req,
  input  logic [GATE_W-1:0]             seed_gate,
  output logic                          seed_valid,
  output logic [ORDER_W-1:0]            seed_order,
  output logic                          seed_hold,
  input  logic [COEF_W*4*NUM_BASIS-1:0] coefs,
  input  logic                          coefs_valid,
  input  logic                          decide_req,
  input  logic [ORDER_W-1:0]            pass_order,
  input  logic [SUM_W-1:0]              r0_h,
  input  logic [SUM_W-1:0]              r0_v,
  output logic                          decide_valid,
  output logic [ORDER_W-1:0]            next_order
);

  localparam int POWER_W = SUM_W + 1;
  localparam int SCALED_W = POWER_W + 15;

  // register the seed address
  // The gate number comes from the ring's slot file through a wide
  // multiplexer, so it is registered before it reaches the macro pins.
  logic              seed_issue;
  logic [GATE_W-1:0] seed_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_issue <= 1'b0;
    end else begin
      seed_issue <= seed_req;
    end
  end

  always_ff @(posedge clk) begin
    if (seed_req) begin
      seed_address <= seed_gate;
    end
  end

  // clutter map port
  // A seed read takes the map, and the register port uses it otherwise.
  logic       ram_en;
  logic       ram_we;
  logic [9:0] ram_addr;
  logic [7:0] ram_rdata;
  logic       read_done;

  assign ram_en = seed_issue | map_en;
  assign ram_we = ~seed_issue & map_we;
  assign ram_addr = seed_issue ? seed_address : map_addr;

  rsp_map_ram u_map (
    .clk   (clk),
    .en    (ram_en),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (map_wdata),
    .rdata (ram_rdata)
  );

  // capture read data at the macro pins
  // Load only in the cycle after a read, because the macro drives unknown
  // data after any other cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= ram_en & ~ram_we;
    end
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      map_rdata <= ram_rdata;
    end
  end

  // seed order and hold bit
  logic seed_read;
  logic seed_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_read <= 1'b0;
      seed_data <= 1'b0;
      seed_valid <= 1'b0;
      seed_order <= '0;
      seed_hold <= 1'b0;
    end else begin
      seed_read <= seed_issue;
      seed_data <= seed_read;
      seed_valid <= seed_data;
      if (seed_data) begin
        seed_order <= (map_rdata[2:0] > ORDER_W'(NUM_BASIS)) ? ORDER_W'(NUM_BASIS) : map_rdata[2:0];
        seed_hold <= map_rdata[3];
      end
    end
  end

  // basis energies
  logic [1:0]          energy_select;
  logic [ENERGY_W-1:0] energy;
  logic                energy_ready;

  rsp_order_energy u_energy (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .coefs       (coefs),
    .coefs_valid (coefs_valid),
    .select      (energy_select),
    .energy      (energy),
    .ready       (energy_ready)
  );

  // total power of the pass
  logic [POWER_W-1:0] power_sum;
  logic [POWER_W-1:0] power;

  rsp_prefix_add #(.W(POWER_W)) u_power (
    .a        ({1'b0, r0_h}),
    .b        ({1'b0, r0_v}),
    .carry_in (1'b0),
    .sum      (power_sum)
  );

  logic power_clk;

  rsp_clock_gate u_power_gate (
    .clk         (clk),
    .enable      (decide_req),
    .test_enable (test_mode),
    .gclk        (power_clk)
  );

  always_ff @(posedge power_clk) begin
    power <= power_sum;
  end

  // decision sequence, one basis vector per cycle
  logic       pending;
  logic       running;
  logic [1:0] step;
  logic       start;
  logic       last_step;

  assign start = pending & energy_ready & ~running;
  assign last_step = running && step == 2'(NUM_BASIS - 1);
  assign energy_select = step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      running <= 1'b0;
      step <= '0;
    end else begin
      if (decide_req) begin
        pending <= 1'b1;
      end else if (start) begin
        pending <= 1'b0;
      end

      if (start) begin
        running <= 1'b1;
      end else if (last_step) begin
        running <= 1'b0;
      end

      if (running) begin
        step <= step + 1'b1;
      end else begin
        step <= '0;
      end
    end
  end

  // scale the power by its threshold
  // (E << 16) > (S << T) holds exactly when E > floor(S * 2^(T-16)), which
  // is (S << 15) >> (31 - T). Vector 0 uses csr_shift and the rest
  // width_shift.
  logic [4:0]          shift;
  logic [SCALED_W-1:0] scaled;

  assign shift = running ? width_shift : csr_shift;

  always_ff @(posedge clk) begin
    scaled <= {power, 15'b0} >> ~shift;
  end

  // compare one energy with the scaled power
  logic above;
  logic passed;

  rsp_order_compare #(.W(ENERGY_W)) u_compare (
    .a       (energy),
    .b       (scaled[ENERGY_W-1:0]),
    .greater (above)
  );

  assign passed = above & ~|scaled[SCALED_W-1:ENERGY_W];

  // count the leading vectors that pass
  logic               counting;
  logic [ORDER_W-1:0] order;
  logic [ORDER_W-1:0] order_next;

  assign order_next = (counting & passed) ? ORDER_W'(step) + 1'b1 : order;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counting <= 1'b0;
      order <= '0;
      decide_valid <= 1'b0;
      next_order <= '0;
    end else begin
      decide_valid <= last_step;
      if (start) begin
        counting <= 1'b1;
        order <= '0;
      end else if (running) begin
        counting <= counting & passed;
        order <= order_next;
      end
      if (last_step) begin
        next_order <= order_next;
      end
    end
  end

endmodule
