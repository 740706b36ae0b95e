// Sample ingest
module rsp_ingest
  import rsp_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               in_valid,
  output logic               in_ready,
  input  logic               in_gate,
  input  logic               in_last,
  input  logic [31:0]        in_data,

  input  logic               drain,
  input  logic [1:0]         dwell,
  input  logic               slot_free,

  output logic               wr_en,
  output logic               wr_pol,
  output logic [PULSE_W-1:0] wr_pulse,
  output logic [31:0]        wr_data,
  output logic               gate_commit,
  output logic [GATE_W-1:0]  commit_gate,
  output logic               commit_last,

  output logic               format_error,
  output logic               gate_dropped,
  output logic               idle
);

  logic              gate_open;
  logic [7:0]        sample_count;
  logic [GATE_W-1:0] gate_number;
  logic [GATE_W-1:0] next_gate;
  logic              drop_pending;

  // accept while a gate is open, or while a new one may start
  assign in_ready = gate_open | (slot_free & ~drain);

  // classify the accepted sample
  logic       accept;
  logic       start;
  logic       extend;
  logic       final_sample;
  logic       early_drop;
  logic       last_drop;
  logic [7:0] sample_index;

  assign accept = in_valid & in_ready;
  assign start = accept & in_gate & ~drain;
  assign extend = accept & ~in_gate & gate_open;
  assign early_drop = accept & in_gate & gate_open;
  assign sample_index = start ? 8'd0 : sample_count;

  // find the 2N-th sample of a gate
  always_comb begin
    case (dwell)
      2'd0:    final_sample = sample_count[5:0] == 6'h3F;
      2'd1:    final_sample = sample_count[6:0] == 7'h7F;
      default: final_sample = sample_count == 8'hFF;
    endcase
  end

  // A single sample can carry in_gate and in_last, which drops both the open
  // gate and the one it starts.
  assign last_drop = in_last & (start | (extend & ~final_sample));

  // track the open gate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_open <= 1'b0;
      sample_count <= '0;
      gate_number <= '0;
      next_gate <= '0;
    end else begin
      if (start) begin
        gate_open <= ~in_last;
        sample_count <= 8'd1;
        gate_number <= next_gate;
        next_gate <= in_last ? '0 : next_gate + 1'b1;
      end else if (early_drop) begin
        gate_open <= 1'b0;
      end else if (extend) begin
        sample_count <= sample_count + 8'd1;
        if (final_sample || in_last) begin
          gate_open <= 1'b0;
        end
        if (in_last) begin
          next_gate <= '0;
        end
      end
    end
  end

  // register the write
  always_ff @(posedge clk) begin
    wr_pol <= sample_index[0];
    wr_pulse <= sample_index[7:1];
    wr_data <= in_data;
    commit_gate <= gate_number;
    commit_last <= in_last;
  end

  // report events
  // Two drops in one cycle are reported in two cycles. A second one can only
  // follow a cycle that closed every gate, so one pending flag is enough.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
      gate_commit <= 1'b0;
      format_error <= 1'b0;
      gate_dropped <= 1'b0;
      drop_pending <= 1'b0;
    end else begin
      wr_en <= start | extend;
      gate_commit <= extend & final_sample;
      format_error <= (accept & ~in_gate & ~gate_open) | early_drop | last_drop;
      gate_dropped <= early_drop | last_drop | drop_pending;
      drop_pending <= (early_drop & last_drop) | (early_drop & drop_pending) | (last_drop & drop_pending);
    end
  end

  assign idle = ~gate_open & ~wr_en & ~gate_commit;

endmodule
