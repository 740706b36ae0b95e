// Core registers and table access
module rsp_regs
  import rsp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        access_valid,
  input  logic        access_we,
  input  logic [11:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [31:0] access_rdata,

  output logic        drain,
  output logic        full_passes,
  output logic [1:0]  dwell,
  output logic [31:0] noise_h,
  output logic [31:0] noise_v,
  output logic [4:0]  csr_shift,
  output logic [4:0]  width_shift,
  output logic [15:0] z_cal,
  output logic [15:0] zdr_cal,
  output logic [15:0] range_start,
  output logic [15:0] range_step,
  output logic [7:0]  scan_tail,

  input  logic        drained,
  input  logic        format_error,
  input  logic        gate_dropped,

  output logic        table_en,
  output logic        table_we,
  output logic [7:0]  table_addr,
  output logic [31:0] table_wdata,
  input  logic [31:0] table_rdata,

  output logic        map_en,
  output logic        map_we,
  output logic [9:0]  map_addr,
  output logic [7:0]  map_wdata,
  input  logic [7:0]  map_rdata
);

  // capture the access into clk_core
  // The fields come from clk_cfg holding registers. They are taken once, at
  // the synchronized access_valid, and everything below works on the copy.
  // op_we has a reset because it drives the write enables of both memories.
  logic        op_clk;
  logic        op_valid;
  logic        op_we;
  logic [11:0] op_addr;
  logic [31:0] op_wdata;

  rsp_clock_gate u_op_gate (
    .clk         (clk),
    .enable      (access_valid),
    .test_enable (test_mode),
    .gclk        (op_clk)
  );

  always_ff @(posedge op_clk or negedge rst_n) begin
    if (!rst_n) begin
      op_we <= 1'b0;
    end else begin
      op_we <= access_we;
    end
  end

  always_ff @(posedge op_clk) begin
    op_addr <= access_addr;
    op_wdata <= access_wdata;
  end

  // decode the address
  logic table_hit;
  logic map_hit;
  logic memory_hit;
  logic write;
  logic dwell_bad;

  assign table_hit = op_addr[11:8] == 4'h4;
  assign map_hit = op_addr[11:10] == 2'b10;
  assign memory_hit = table_hit | map_hit;
  assign write = op_valid & op_we;
  assign dwell_bad = ~drained | (op_wdata[1:0] == 2'd3);

  // decode register writes
  logic write_ctrl;
  logic write_status;
  logic write_dwell;
  logic write_noise_h;
  logic write_noise_v;
  logic write_csr_shift;
  logic write_width_shift;
  logic write_z_cal;
  logic write_zdr_cal;
  logic write_range_start;
  logic write_range_step;
  logic write_dropped;

  assign write_ctrl = write & (op_addr == REG_CTRL);
  assign write_status = write & (op_addr == REG_STATUS);
  assign write_dwell = write & (op_addr == REG_DWELL);
  assign write_noise_h = write & (op_addr == REG_NOISE_H);
  assign write_noise_v = write & (op_addr == REG_NOISE_V);
  assign write_csr_shift = write & (op_addr == REG_CSR_SHIFT);
  assign write_width_shift = write & (op_addr == REG_WIDTH_SHIFT);
  assign write_z_cal = write & (op_addr == REG_Z_CAL);
  assign write_zdr_cal = write & (op_addr == REG_ZDR_CAL);
  assign write_range_start = write & (op_addr == REG_RANGE_START);
  assign write_range_step = write & (op_addr == REG_RANGE_STEP);
  assign write_dropped = write & (op_addr == REG_DROPPED);

  // gate the clock of each configuration register
  logic ctrl_clk;
  logic dwell_clk;
  logic noise_h_clk;
  logic noise_v_clk;
  logic csr_shift_clk;
  logic width_shift_clk;
  logic z_cal_clk;
  logic zdr_cal_clk;
  logic range_start_clk;
  logic range_step_clk;

  rsp_clock_gate u_ctrl_gate (
    .clk         (clk),
    .enable      (write_ctrl),
    .test_enable (test_mode),
    .gclk        (ctrl_clk)
  );

  rsp_clock_gate u_dwell_gate (
    .clk         (clk),
    .enable      (write_dwell & ~dwell_bad),
    .test_enable (test_mode),
    .gclk        (dwell_clk)
  );

  rsp_clock_gate u_noise_h_gate (
    .clk         (clk),
    .enable      (write_noise_h),
    .test_enable (test_mode),
    .gclk        (noise_h_clk)
  );

  rsp_clock_gate u_noise_v_gate (
    .clk         (clk),
    .enable      (write_noise_v),
    .test_enable (test_mode),
    .gclk        (noise_v_clk)
  );

  rsp_clock_gate u_csr_shift_gate (
    .clk         (clk),
    .enable      (write_csr_shift),
    .test_enable (test_mode),
    .gclk        (csr_shift_clk)
  );

  rsp_clock_gate u_width_shift_gate (
    .clk         (clk),
    .enable      (write_width_shift),
    .test_enable (test_mode),
    .gclk        (width_shift_clk)
  );

  rsp_clock_gate u_z_cal_gate (
    .clk         (clk),
    .enable      (write_z_cal),
    .test_enable (test_mode),
    .gclk        (z_cal_clk)
  );

  rsp_clock_gate u_zdr_cal_gate (
    .clk         (clk),
    .enable      (write_zdr_cal),
    .test_enable (test_mode),
    .gclk        (zdr_cal_clk)
  );

  rsp_clock_gate u_range_start_gate (
    .clk         (clk),
    .enable      (write_range_start),
    .test_enable (test_mode),
    .gclk        (range_start_clk)
  );

  rsp_clock_gate u_range_step_gate (
    .clk         (clk),
    .enable      (write_range_step),
    .test_enable (test_mode),
    .gclk        (range_step_clk)
  );

  always_ff @(posedge ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      drain <= 1'b1;
      full_passes <= 1'b0;
    end else begin
      drain <= op_wdata[0];
      full_passes <= op_wdata[1];
    end
  end

  always_ff @(posedge dwell_clk or negedge rst_n) begin
    if (!rst_n) begin
      dwell <= 2'd0;
    end else begin
      dwell <= op_wdata[1:0];
    end
  end

  always_ff @(posedge noise_h_clk or negedge rst_n) begin
    if (!rst_n) begin
      noise_h <= '0;
    end else begin
      noise_h <= op_wdata;
    end
  end

  always_ff @(posedge noise_v_clk or negedge rst_n) begin
    if (!rst_n) begin
      noise_v <= '0;
    end else begin
      noise_v <= op_wdata;
    end
  end

  always_ff @(posedge csr_shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      csr_shift <= 5'd12;
    end else begin
      csr_shift <= op_wdata[4:0];
    end
  end

  always_ff @(posedge width_shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      width_shift <= 5'd12;
    end else begin
      width_shift <= op_wdata[4:0];
    end
  end

  always_ff @(posedge z_cal_clk or negedge rst_n) begin
    if (!rst_n) begin
      z_cal <= '0;
    end else begin
      z_cal <= op_wdata[15:0];
    end
  end

  always_ff @(posedge zdr_cal_clk or negedge rst_n) begin
    if (!rst_n) begin
      zdr_cal <= '0;
    end else begin
      zdr_cal <= op_wdata[15:0];
    end
  end

  always_ff @(posedge range_start_clk or negedge rst_n) begin
    if (!rst_n) begin
      range_start <= '0;
    end else begin
      range_start <= op_wdata[15:0];
    end
  end

  always_ff @(posedge range_step_clk or negedge rst_n) begin
    if (!rst_n) begin
      range_step <= '0;
    end else begin
      range_step <= op_wdata[15:0];
    end
  end

  assign scan_tail = range_step[7:0];

  // update status and dropped count
  // An event in the cycle of a clearing write wins over the write.
  logic        access_error;
  logic        format_sticky;
  logic        access_sticky;
  logic [15:0] dropped;
  logic        clear_access;
  logic        clear_format;

  assign access_error = (write_dwell & dwell_bad) | (op_valid & memory_hit & ~drained);
  assign clear_access = write_status & op_wdata[1];
  assign clear_format = write_status & op_wdata[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_sticky <= 1'b0;
      format_sticky <= 1'b0;
      dropped <= '0;
    end else begin
      access_sticky <= access_error | (access_sticky & ~clear_access);
      format_sticky <= format_error | (format_sticky & ~clear_format);

      if (write_dropped) begin
        dropped <= {15'd0, gate_dropped};
      end else if (gate_dropped && dropped != 16'hFFFF) begin
        dropped <= dropped + 16'd1;
      end
    end
  end

  // select register read data
  logic [31:0] reg_value;

  always_comb begin
    reg_value = '0;
    case (op_addr)
      REG_CTRL:        reg_value = {30'd0, full_passes, drain};
      REG_STATUS:      reg_value = {29'd0, format_sticky, access_sticky, drained};
      REG_DWELL:       reg_value = {30'd0, dwell};
      REG_NOISE_H:     reg_value = noise_h;
      REG_NOISE_V:     reg_value = noise_v;
      REG_CSR_SHIFT:   reg_value = {27'd0, csr_shift};
      REG_WIDTH_SHIFT: reg_value = {27'd0, width_shift};
      REG_Z_CAL:       reg_value = {16'd0, z_cal};
      REG_ZDR_CAL:     reg_value = {16'd0, zdr_cal};
      REG_RANGE_START: reg_value = {16'd0, range_start};
      REG_RANGE_STEP:  reg_value = {16'd0, range_step};
      REG_DROPPED:     reg_value = {16'd0, dropped};
      REG_ID:          reg_value = ID_VALUE;
      default:         reg_value = '0;
    endcase
  end

  // sequence the access and memory port
  // Table and map data are taken two cycles after the enable pulse, so a
  // memory access ends four cycles after op_valid and a register access one
  // cycle after it.
  logic        memory_wait;
  logic        memory_take;
  logic [31:0] memory_value;

  assign table_we = op_we;
  assign table_addr = op_addr[7:0];
  assign table_wdata = op_wdata;
  assign map_we = op_we;
  assign map_addr = op_addr[9:0];
  assign map_wdata = op_wdata[7:0];

  assign memory_value = op_addr[11] ? {24'd0, map_rdata} : table_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      table_en <= 1'b0;
      map_en <= 1'b0;
      memory_wait <= 1'b0;
      memory_take <= 1'b0;
      access_done <= 1'b0;
    end else begin
      op_valid <= access_valid;
      table_en <= op_valid & table_hit & drained;
      map_en <= op_valid & map_hit & drained;
      memory_wait <= table_en | map_en;
      memory_take <= memory_wait;
      access_done <= memory_take | (op_valid & ~(memory_hit & drained));
    end
  end

  always_ff @(posedge clk) begin
    if (op_we) begin
      access_rdata <= '0;
    end else if (memory_take) begin
      access_rdata <= memory_value;
    end else begin
      access_rdata <= reg_value;
    end
  end

endmodule
