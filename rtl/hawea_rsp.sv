// Hawea-RSP moment processor
module hawea_rsp
  import rsp_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_cfg,
  input  logic         rst_cfg_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_gate,
  input  logic         in_last,
  input  logic [31:0]  in_data,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,

  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // core reset
  logic core_rst_n;

  rsp_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // register port crossing
  logic        access_valid;
  logic        access_we;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;

  rsp_cfg u_cfg (
    .clk_cfg      (clk_cfg),
    .rst_cfg_n    (rst_cfg_n),
    .rst_core_n   (rst_core_n),
    .test_mode    (test_mode),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .access_valid (access_valid),
    .access_we    (access_we),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata)
  );

  // core registers
  logic        drain;
  logic        full_passes;
  logic [1:0]  dwell;
  logic [31:0] noise_h;
  logic [31:0] noise_v;
  logic [4:0]  csr_shift;
  logic [4:0]  width_shift;
  logic [15:0] z_cal;
  logic [15:0] zdr_cal;
  logic [15:0] range_start;
  logic [15:0] range_step;
  logic [7:0]  scan_tail;
  logic        drained;
  logic        format_error;
  logic        gate_dropped;

  logic        table_en;
  logic        table_we;
  logic [7:0]  table_addr;
  logic [31:0] table_wdata;
  logic [31:0] table_rdata;
  logic        map_en;
  logic        map_we;
  logic [9:0]  map_addr;
  logic [7:0]  map_wdata;
  logic [7:0]  map_rdata;

  rsp_regs u_regs (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .access_valid (access_valid),
    .access_we    (access_we),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata),
    .drain        (drain),
    .full_passes  (full_passes),
    .dwell        (dwell),
    .noise_h      (noise_h),
    .noise_v      (noise_v),
    .csr_shift    (csr_shift),
    .width_shift  (width_shift),
    .z_cal        (z_cal),
    .zdr_cal      (zdr_cal),
    .range_start  (range_start),
    .range_step   (range_step),
    .scan_tail    (scan_tail),
    .drained      (drained),
    .format_error (format_error),
    .gate_dropped (gate_dropped),
    .table_en     (table_en),
    .table_we     (table_we),
    .table_addr   (table_addr),
    .table_wdata  (table_wdata),
    .table_rdata  (table_rdata),
    .map_en       (map_en),
    .map_we       (map_we),
    .map_addr     (map_addr),
    .map_wdata    (map_wdata),
    .map_rdata    (map_rdata)
  );

  // sample ingest
  logic                  slot_free;
  logic                  wr_en;
  logic                  wr_pol;
  logic [PULSE_W-1:0]    wr_pulse;
  logic [31:0]           wr_data;
  logic                  gate_commit;
  logic [GATE_W-1:0]     commit_gate;
  logic                  commit_last;
  logic                  ingest_idle;

  rsp_ingest u_ingest (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_gate      (in_gate),
    .in_last      (in_last),
    .in_data      (in_data),
    .drain        (drain),
    .dwell        (dwell),
    .slot_free    (slot_free),
    .wr_en        (wr_en),
    .wr_pol       (wr_pol),
    .wr_pulse     (wr_pulse),
    .wr_data      (wr_data),
    .gate_commit  (gate_commit),
    .commit_gate  (commit_gate),
    .commit_last  (commit_last),
    .format_error (format_error),
    .gate_dropped (gate_dropped),
    .idle         (ingest_idle)
  );

  // sample ring
  logic                  gate_ready;
  logic [GATE_W-1:0]     head_gate;
  logic                  head_last;
  logic                  rd_en;
  logic [PULSE_W-1:0]    rd_pulse;
  logic [31:0]           rd_h;
  logic [31:0]           rd_v;
  logic                  gate_release;
  logic                  ring_empty;

  rsp_ring u_ring (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .dwell        (dwell),
    .slot_free    (slot_free),
    .wr_en        (wr_en),
    .wr_pol       (wr_pol),
    .wr_pulse     (wr_pulse),
    .wr_data      (wr_data),
    .gate_commit  (gate_commit),
    .commit_gate  (commit_gate),
    .commit_last  (commit_last),
    .gate_ready   (gate_ready),
    .head_gate    (head_gate),
    .head_last    (head_last),
    .rd_en        (rd_en),
    .rd_pulse     (rd_pulse),
    .rd_h         (rd_h),
    .rd_v         (rd_v),
    .gate_release (gate_release),
    .empty        (ring_empty)
  );

  // clutter filter and pass sequencer
  logic                        pass_start;
  logic                        res_valid;
  logic                        res_last;
  logic signed [SAMPLE_W-1:0]  res_h_re;
  logic signed [SAMPLE_W-1:0]  res_h_im;
  logic signed [SAMPLE_W-1:0]  res_v_re;
  logic signed [SAMPLE_W-1:0]  res_v_im;
  logic                        sums_valid;
  logic [COEF_W*4*NUM_BASIS-1:0] coefs;
  logic                        coefs_valid;
  logic                        seed_req;
  logic [GATE_W-1:0]           seed_gate;
  logic                        seed_valid;
  logic [ORDER_W-1:0]          seed_order;
  logic                        seed_hold;
  logic                        decide_req;
  logic [ORDER_W-1:0]          pass_order;
  logic                        decide_valid;
  logic [ORDER_W-1:0]          next_order;
  logic                        handoff;
  logic [GATE_W-1:0]           handoff_gate;
  logic                        handoff_last;
  logic [ORDER_W-1:0]          handoff_order;
  logic [1:0]                  handoff_refine;
  logic                        moments_ready;
  logic                        engine_idle;

  rsp_filter u_filter (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .dwell          (dwell),
    .full_passes    (full_passes),
    .gate_ready     (gate_ready),
    .head_gate      (head_gate),
    .head_last      (head_last),
    .rd_en          (rd_en),
    .rd_pulse       (rd_pulse),
    .rd_h           (rd_h),
    .rd_v           (rd_v),
    .gate_release   (gate_release),
    .table_en       (table_en),
    .table_we       (table_we),
    .table_addr     (table_addr),
    .table_wdata    (table_wdata),
    .table_rdata    (table_rdata),
    .pass_start     (pass_start),
    .res_valid      (res_valid),
    .res_last       (res_last),
    .res_h_re       (res_h_re),
    .res_h_im       (res_h_im),
    .res_v_re       (res_v_re),
    .res_v_im       (res_v_im),
    .sums_valid     (sums_valid),
    .coefs          (coefs),
    .coefs_valid    (coefs_valid),
    .seed_req       (seed_req),
    .seed_gate      (seed_gate),
    .seed_valid     (seed_valid),
    .seed_order     (seed_order),
    .seed_hold      (seed_hold),
    .decide_req     (decide_req),
    .pass_order     (pass_order),
    .decide_valid   (decide_valid),
    .next_order     (next_order),
    .handoff        (handoff),
    .handoff_gate   (handoff_gate),
    .handoff_last   (handoff_last),
    .handoff_order  (handoff_order),
    .handoff_refine (handoff_refine),
    .moments_ready  (moments_ready),
    .idle           (engine_idle)
  );

  // autocorrelation sums
  logic [SUM_W-1:0]        r0_h;
  logic [SUM_W-1:0]        r0_v;
  logic signed [SUM_W-1:0] r1_h_re;
  logic signed [SUM_W-1:0] r1_h_im;
  logic signed [SUM_W-1:0] r1_v_re;
  logic signed [SUM_W-1:0] r1_v_im;
  logic signed [SUM_W-1:0] cx_re;
  logic signed [SUM_W-1:0] cx_im;

  rsp_accum u_accum (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .pass_start (pass_start),
    .res_valid  (res_valid),
    .res_last   (res_last),
    .res_h_re   (res_h_re),
    .res_h_im   (res_h_im),
    .res_v_re   (res_v_re),
    .res_v_im   (res_v_im),
    .sums_valid (sums_valid),
    .r0_h       (r0_h),
    .r0_v       (r0_v),
    .r1_h_re    (r1_h_re),
    .r1_h_im    (r1_h_im),
    .r1_v_re    (r1_v_re),
    .r1_v_im    (r1_v_im),
    .cx_re      (cx_re),
    .cx_im      (cx_im)
  );

  // order selection
  rsp_order u_order (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .csr_shift    (csr_shift),
    .width_shift  (width_shift),
    .map_en       (map_en),
    .map_we       (map_we),
    .map_addr     (map_addr),
    .map_wdata    (map_wdata),
    .map_rdata    (map_rdata),
    .seed_req     (seed_req),
    .seed_gate    (seed_gate),
    .seed_valid   (seed_valid),
    .seed_order   (seed_order),
    .seed_hold    (seed_hold),
    .coefs        (coefs),
    .coefs_valid  (coefs_valid),
    .decide_req   (decide_req),
    .pass_order   (pass_order),
    .r0_h         (r0_h),
    .r0_v         (r0_v),
    .decide_valid (decide_valid),
    .next_order   (next_order)
  );

  // moment estimation
  logic         rec_valid;
  logic         rec_ready;
  logic [127:0] rec_data;
  logic         moments_idle;

  rsp_moments u_moments (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .dwell          (dwell),
    .noise_h        (noise_h),
    .noise_v        (noise_v),
    .z_cal          (z_cal),
    .zdr_cal        (zdr_cal),
    .range_start    (range_start),
    .range_step     (range_step),
    .load           (handoff),
    .load_gate      (handoff_gate),
    .load_last      (handoff_last),
    .load_order     (handoff_order),
    .load_refine    (handoff_refine),
    .r0_h           (r0_h),
    .r0_v           (r0_v),
    .r1_h_re        (r1_h_re),
    .r1_h_im        (r1_h_im),
    .r1_v_re        (r1_v_re),
    .r1_v_im        (r1_v_im),
    .cx_re          (cx_re),
    .cx_im          (cx_im),
    .ready          (moments_ready),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_data       (rec_data),
    .idle           (moments_idle)
  );

  // record output
  logic output_empty;

  rsp_output u_output (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .rec_valid (rec_valid),
    .rec_ready (rec_ready),
    .rec_data  (rec_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .empty     (output_empty)
  );

  // drained state
  assign drained = drain & ingest_idle & ring_empty & engine_idle & moments_idle & output_empty;

  // scan outputs, low outside test mode
  assign scan_out = {8{test_mode}} & scan_tail;

endmodule
