// Filter pass sequencer
module rsp_filter_sequencer
  import rsp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [1:0]           dwell,
  input  logic                 full_passes,

  input  logic                 gate_ready,
  output logic                 rd_en,
  output logic [PULSE_W-1:0]   rd_pulse,
  output logic                 gate_release,

  output logic                 table_read,
  output logic [PULSE_W-1:0]   table_pulse,
  output logic [NUM_BASIS-1:0] basis_enable,
  output logic                 sample_load,
  output logic                 coef_load,
  output logic                 acc_enable,
  output logic                 acc_clear,

  output logic                 pass_start,
  output logic                 res_valid,
  output logic                 res_last,
  input  logic                 sums_valid,
  output logic                 coefs_valid,

  output logic                 seed_req,
  input  logic                 seed_valid,
  input  logic [ORDER_W-1:0]   seed_order,
  input  logic                 seed_hold,
  output logic                 decide_req,
  output logic [ORDER_W-1:0]   pass_order,
  input  logic                 decide_valid,
  input  logic [ORDER_W-1:0]   next_order,

  output logic                 handoff,
  output logic [ORDER_W-1:0]   handoff_order,
  output logic [1:0]           handoff_refine,
  input  logic                 moments_ready,
  output logic                 idle
);

  // Stages of the sweep pipeline, counted from the cycle in which the
  // sweep counter holds a pulse. A projection reads the ring in stage 0 and
  // the table in stage 1. A residual pass reads the table in stage 0 and the
  // ring in stage 3, so that the sample meets its fit in the residual stage.
  localparam int STAGES = 8;
  localparam int PULSE_STAGES = 4;

  typedef enum logic [2:0] {
    IDLE,
    PROJECT,
    PASS,
    DECIDE,
    FINISH,
    RELEASE
  } state_t;

  state_t state;

  // last pulse of the dwell
  logic [PULSE_W-1:0] last_pulse;

  assign last_pulse = {dwell[1], dwell[1] | dwell[0], 5'b11111};

  // gate status
  logic               seed_known;
  logic               hold;
  logic               full;
  logic               project_done;
  logic [ORDER_W-1:0] order;
  logic [1:0]         pass_index;

  // sweep counter and stage flags
  logic               sweep_active;
  logic               sweep_project;
  logic [PULSE_W-1:0] sweep_pulse;
  logic               sweep_last;

  logic [STAGES-1:1]                     valid_line;
  logic [STAGES-1:1]                     project_line;
  logic [STAGES-3:1]                     first_line;
  logic [STAGES-1:1]                     last_line;
  logic [PULSE_STAGES-1:1][PULSE_W-1:0]  pulse_line;

  logic [STAGES-1:0]                     stage_valid;
  logic [STAGES-1:0]                     stage_project;
  logic [STAGES-3:0]                     stage_first;
  logic [STAGES-1:0]                     stage_last;
  logic [PULSE_STAGES-1:0][PULSE_W-1:0]  stage_pulse;

  assign sweep_last = sweep_pulse == last_pulse;

  assign stage_valid = {valid_line, sweep_active};
  assign stage_project = {project_line, sweep_project};
  assign stage_first = {first_line, sweep_pulse == '0};
  assign stage_last = {last_line, sweep_last};
  assign stage_pulse = {pulse_line, sweep_pulse};

  // pass decisions
  logic gate_begin;
  logic first_pass_begin;
  logic pass_done;
  logic pass_final;
  logic hold_repeat;
  logic decided;
  logic decision_stop;
  logic next_pass_begin;
  logic gate_finish;
  logic sweep_begin;

  assign gate_begin = (state == IDLE) & gate_ready;
  assign first_pass_begin = (state == PROJECT) & project_done & seed_known;
  assign pass_done = (state == PASS) & sums_valid;
  assign pass_final = (pass_index == 2'd3) | (hold & ~full);
  assign hold_repeat = pass_done & ~pass_final & hold;
  assign decided = (state == DECIDE) & decide_valid;
  assign decision_stop = ~full & (next_order == order);
  assign next_pass_begin = hold_repeat | (decided & ~decision_stop);
  assign gate_finish = (pass_done & pass_final) | (decided & decision_stop);
  assign sweep_begin = gate_begin | first_pass_begin | next_pass_begin;

  assign decide_req = pass_done & ~pass_final & ~hold;

  // state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (gate_ready) begin
            state <= PROJECT;
          end
        end
        PROJECT: begin
          if (first_pass_begin) begin
            state <= PASS;
          end
        end
        PASS: begin
          if (gate_finish & moments_ready) begin
            state <= RELEASE;
          end else if (gate_finish) begin
            state <= FINISH;
          end else if (decide_req) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          if (gate_finish & moments_ready) begin
            state <= RELEASE;
          end else if (gate_finish) begin
            state <= FINISH;
          end else if (decided) begin
            state <= PASS;
          end
        end
        FINISH: begin
          if (moments_ready) begin
            state <= RELEASE;
          end
        end
        RELEASE: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // gate status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_known <= 1'b0;
      hold <= 1'b0;
      full <= 1'b0;
      project_done <= 1'b0;
      order <= '0;
      pass_index <= '0;
    end else begin
      if (gate_begin) begin
        seed_known <= 1'b0;
        full <= full_passes;
        pass_index <= '0;
      end else if (seed_valid) begin
        seed_known <= 1'b1;
      end

      if (seed_valid) begin
        hold <= seed_hold;
      end

      if (seed_valid) begin
        order <= seed_order;
      end else if (decided) begin
        order <= next_order;
      end

      // The first pass starts while the projection drains, timed so that
      // its first multiply comes in the cycle after the coefficients load.
      if (gate_begin) begin
        project_done <= 1'b0;
      end else if (stage_valid[3] & stage_project[3] & stage_last[3]) begin
        project_done <= 1'b1;
      end

      if (next_pass_begin) begin
        pass_index <= pass_index + 2'd1;
      end
    end
  end

  // sweep counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
      sweep_project <= 1'b0;
      sweep_pulse <= '0;
    end else if (sweep_begin) begin
      sweep_active <= 1'b1;
      sweep_project <= gate_begin;
      sweep_pulse <= '0;
    end else if (sweep_active) begin
      sweep_active <= ~sweep_last;
      sweep_pulse <= sweep_pulse + 1'b1;
    end
  end

  // stage flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_line <= '0;
      project_line <= '0;
      first_line <= '0;
      last_line <= '0;
      pulse_line <= '0;
    end else begin
      valid_line <= stage_valid[STAGES-2:0];
      project_line <= stage_project[STAGES-2:0];
      first_line <= stage_first[STAGES-4:0];
      last_line <= stage_last[STAGES-2:0];
      pulse_line <= stage_pulse[PULSE_STAGES-2:0];
    end
  end

  // ring and table reads
  logic project_read;
  logic residual_read;
  logic project_table;
  logic residual_table;

  assign project_read = stage_valid[0] & stage_project[0];
  assign residual_read = stage_valid[3] & ~stage_project[3];
  assign project_table = stage_valid[1] & stage_project[1];
  assign residual_table = stage_valid[0] & ~stage_project[0];

  assign rd_en = project_read | residual_read;
  assign rd_pulse = project_read ? stage_pulse[0] : stage_pulse[3];
  assign table_read = project_table | residual_table;
  assign table_pulse = project_table ? stage_pulse[1] : stage_pulse[0];

  // datapath controls
  // A residual pass zeroes the basis values above its order as they enter
  // the multipliers, which removes those terms from the fit.
  logic basis_mask;

  assign basis_mask = stage_valid[2] & ~stage_project[2];

  for (genvar k = 0; k < NUM_BASIS; k++) begin : g_basis
    assign basis_enable[k] = ~basis_mask | (ORDER_W'(k) < order);
  end

  assign sample_load = stage_valid[3] & stage_project[3];
  assign acc_enable = stage_valid[6] & stage_project[6];
  assign acc_clear = stage_valid[0] & stage_project[0] & stage_first[0];
  assign coef_load = stage_valid[7] & stage_project[7] & stage_last[7];

  // unit outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_req <= 1'b0;
      coefs_valid <= 1'b0;
      pass_start <= 1'b0;
      res_valid <= 1'b0;
      res_last <= 1'b0;
    end else begin
      seed_req <= gate_begin;
      coefs_valid <= coef_load;
      pass_start <= stage_valid[5] & ~stage_project[5] & stage_first[5];
      res_valid <= stage_valid[6] & ~stage_project[6];
      res_last <= stage_valid[6] & ~stage_project[6] & stage_last[6];
    end
  end

  assign pass_order = order;
  assign handoff = state == RELEASE;
  assign gate_release = state == RELEASE;
  assign handoff_order = order;
  assign handoff_refine = pass_index;
  assign idle = state == IDLE;

endmodule
