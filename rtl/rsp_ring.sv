// Sample ring
module rsp_ring
  import rsp_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic [1:0]         dwell,

  output logic               slot_free,
  input  logic               wr_en,
  input  logic               wr_pol,
  input  logic [PULSE_W-1:0] wr_pulse,
  input  logic [31:0]        wr_data,
  input  logic               gate_commit,
  input  logic [GATE_W-1:0]  commit_gate,
  input  logic               commit_last,

  output logic               gate_ready,
  output logic [GATE_W-1:0]  head_gate,
  output logic               head_last,
  input  logic               rd_en,
  input  logic [PULSE_W-1:0] rd_pulse,
  output logic [31:0]        rd_h,
  output logic [31:0]        rd_v,
  input  logic               gate_release,
  output logic               empty
);

  localparam int SLOTS = 1 << SLOT_W;

  // count occupied slots
  // Occupied slots are those committed and not yet released. The slot that
  // ingest fills is the one at write_slot and is not counted.
  logic [SLOT_W-1:0] slot_mask;
  logic [SLOT_W-1:0] write_slot;
  logic [SLOT_W-1:0] read_slot;
  logic [SLOT_W:0]   used;
  logic [SLOT_W:0]   used_next;
  logic              room_one;
  logic              room_two;

  always_comb begin
    case (dwell)
      2'd0:    slot_mask = 6'd63;
      2'd1:    slot_mask = 6'd31;
      default: slot_mask = 6'd15;
    endcase
  end

  always_comb begin
    used_next = used;
    if (gate_commit && !gate_release) begin
      used_next = used + 1'b1;
    end else if (!gate_commit && gate_release) begin
      used_next = used - 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= '0;
      read_slot <= '0;
      used <= '0;
      room_one <= 1'b0;
      room_two <= 1'b0;
      gate_ready <= 1'b0;
    end else begin
      if (gate_commit) begin
        write_slot <= (write_slot + 1'b1) & slot_mask;
      end
      if (gate_release) begin
        read_slot <= (read_slot + 1'b1) & slot_mask;
      end
      used <= used_next;
      room_one <= used_next <= {1'b0, slot_mask};
      room_two <= used_next < {1'b0, slot_mask};
      gate_ready <= used_next != '0;
    end
  end

  // A commit in this cycle takes the current slot, so a gate that starts now
  // needs the one after it.
  assign slot_free = gate_commit ? room_two : room_one;
  assign empty = ~gate_ready;

  // keep gate number and ray flag per slot
  logic [GATE_W:0] slot_info [SLOTS];

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic            info_clk;
    logic [GATE_W:0] info;

    rsp_clock_gate u_info_gate (
      .clk         (clk),
      .enable      (gate_commit & (write_slot == SLOT_W'(s))),
      .test_enable (test_mode),
      .gclk        (info_clk)
    );

    always_ff @(posedge info_clk) begin
      info <= {commit_last, commit_gate};
    end

    assign slot_info[s] = info;
  end

  assign head_last = slot_info[read_slot][GATE_W];
  assign head_gate = slot_info[read_slot][GATE_W-1:0];

  // map pulse n of slot s to word (s div 4) * N + n
  function automatic logic [8:0] bank_word(logic [1:0] length, logic [3:0] row, logic [PULSE_W-1:0] pulse);
    case (length)
      2'd0:    return {row, pulse[4:0]};
      2'd1:    return {row[2:0], pulse[5:0]};
      default: return {row[1:0], pulse[6:0]};
    endcase
  endfunction

  // register the write port, shared by both columns
  logic [8:0]  bank_wr_addr;
  logic [31:0] bank_wr_data;
  logic [7:0]  bank_wr_en;

  always_ff @(posedge clk) begin
    bank_wr_addr <= bank_word(dwell, write_slot[5:2], wr_pulse);
    bank_wr_data <= wr_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_wr_en <= '0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        bank_wr_en[b] <= wr_en & (wr_pol == b[2]) & (write_slot[1:0] == b[1:0]);
      end
    end
  end

  // address all eight banks for a read
  logic [8:0] bank_rd_addr;
  logic [3:0] bank_rd_en;
  logic [3:0] read_pending;
  logic [1:0] select_first;
  logic [1:0] select_second;

  assign bank_rd_addr = bank_word(dwell, read_slot[5:2], rd_pulse);

  for (genvar b = 0; b < 4; b++) begin : g_read_enable
    assign bank_rd_en[b] = rd_en & (read_slot[1:0] == 2'(b));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= '0;
    end else begin
      read_pending <= bank_rd_en;
    end
  end

  always_ff @(posedge clk) begin
    select_first <= read_slot[1:0];
    select_second <= select_first;
  end

  // hold each bank's read data
  // A read register loads only in the cycle after a read of its bank,
  // because the sky130 macro drives unknown data after a cycle without one.
  logic [31:0] bank_rd_data [8];
  logic [31:0] read_data [8];

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic        read_clk;
    logic [31:0] held;

    rsp_bank_ram u_bank (
      .clk     (clk),
      .wr_en   (bank_wr_en[b]),
      .wr_addr (bank_wr_addr),
      .wr_data (bank_wr_data),
      .rd_en   (bank_rd_en[b % 4]),
      .rd_addr (bank_rd_addr),
      .rd_data (bank_rd_data[b])
    );

    rsp_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_pending[b % 4]),
      .test_enable (test_mode),
      .gclk        (read_clk)
    );

    always_ff @(posedge read_clk) begin
      held <= bank_rd_data[b];
    end

    assign read_data[b] = held;
  end

  // select the H and V banks
  always_ff @(posedge clk) begin
    rd_h <= read_data[{1'b0, select_second}];
    rd_v <= read_data[{1'b1, select_second}];
  end

endmodule
