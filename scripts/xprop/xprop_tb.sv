// Reset state testbench of the top
module xprop_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h001;
  localparam logic [11:0] ID = 12'h0FF;
  localparam logic [31:0] ID_VALUE = 32'h48575253;

  // the specification's minimum reset length and acknowledge bounds
  localparam realtime POWER_UP = 100ns;
  localparam realtime RESET_LOW = 160ns;
  localparam int ACK_RISE_LIMIT = 10;
  localparam int ACK_FALL_LIMIT = 4;
  localparam int IDLE_CYCLES = 16;

  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         clk_cfg = 1'b0;
  logic         rst_cfg_n = 1'b1;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic         in_gate = 1'b0;
  logic         in_last = 1'b0;
  logic [31:0]  in_data = '0;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic [127:0] out_data;
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [11:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  hawea_rsp dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_cfg    (clk_cfg),
    .rst_cfg_n  (rst_cfg_n),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_gate    (in_gate),
    .in_last    (in_last),
    .in_data    (in_data),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run both clocks from time 0
  // clk_cfg rises half a clk_core period away from every clk_core edge.
  always #6.6665 clk_core = ~clk_core;

  initial begin
    #6.6665;
    forever #20 clk_cfg = ~clk_cfg;
  end

  // phase 0 before the assertion, 1 in reset, 2 after both synchronizers,
  // 3 while DRAIN is cleared, 4 once it is clear
  int phase = 0;
  int samples = 0;
  int errors = 0;

  // report one failed check
  function automatic void fail(input string what);
    if (errors < 20) $display("xprop_tb: FAIL at %0.3f ns: %s", $realtime, what);
    errors++;
  endfunction

  // check every output at each falling clk_core edge
  // out_data is defined only with out_valid high and cfg_rdata only with
  // cfg_ack high, so they are checked only then.
  always @(negedge clk_core) begin
    if (phase > 0) begin
      samples++;
      if ($isunknown(in_ready)) fail($sformatf("in_ready is %b", in_ready));
      if ($isunknown(out_valid)) fail($sformatf("out_valid is %b", out_valid));
      if ($isunknown(cfg_ack)) fail($sformatf("cfg_ack is %b", cfg_ack));
      if (scan_out !== 8'h00) fail($sformatf("scan_out is %b outside test mode", scan_out));
      if (cfg_ack === 1'b1 && $isunknown(cfg_rdata)) fail($sformatf("cfg_rdata is %h with cfg_ack high", cfg_rdata));
      if (out_valid === 1'b1) fail("out_valid is high with no gate sent");
      if (phase == 1 && cfg_ack !== 1'b0) fail($sformatf("cfg_ack is %b in reset", cfg_ack));
      if (phase < 3 && in_ready !== 1'b0) fail($sformatf("in_ready is %b with DRAIN set by the reset", in_ready));
      if (phase == 4 && in_ready !== 1'b1) fail($sformatf("in_ready is %b with DRAIN clear and the ring empty", in_ready));
    end
  end

  // one register transfer with the four-phase handshake
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] read);
    int cycles;
    @(posedge clk_cfg);
    #1;
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    // look 1 ns after each edge, where cfg_ack shows what that edge did
    cycles = 0;
    do begin
      @(posedge clk_cfg);
      #1;
      cycles++;
    end while (cfg_ack !== 1'b1 && cycles <= ACK_RISE_LIMIT);
    if (cfg_ack !== 1'b1) fail($sformatf("no cfg_ack within %0d clk_cfg cycles for address %h", ACK_RISE_LIMIT, address));
    read = cfg_rdata;
    cfg_req = 1'b0;
    cycles = 0;
    do begin
      @(posedge clk_cfg);
      #1;
      cycles++;
    end while (cfg_ack !== 1'b0 && cycles <= ACK_FALL_LIMIT);
    if (cfg_ack !== 1'b0) fail($sformatf("cfg_ack still high %0d clk_cfg cycles after the request fell", ACK_FALL_LIMIT));
  endtask

  // read a register and compare it
  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] read;
    $display("xprop_tb: reading %s", name);
    transfer(1'b0, address, '0, read);
    if (read !== expected) fail($sformatf("%s reads %h, expected %h", name, read, expected));
  endtask

  initial begin
    logic [31:0] read;

    // assert both resets with every input idle
    // The resets start high and fall once both clocks have run. The core
    // flops hold X until then, which in_ready and out_valid must show.
    #(POWER_UP);
    if (!$isunknown(in_ready) || !$isunknown(out_valid)) begin
      fail($sformatf("in_ready %b and out_valid %b are not both X before the reset", in_ready, out_valid));
    end
    $display("xprop_tb: asserting rst_core_n and rst_cfg_n at %0.3f ns", $realtime);
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    phase = 1;
    #(RESET_LOW);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    $display("xprop_tb: released both resets at %0.3f ns", $realtime);

    // wait for both synchronizers, two rising edges of each clock
    fork
      repeat (2) @(posedge clk_core);
      repeat (2) @(posedge clk_cfg);
    join
    phase = 2;
    $display("xprop_tb: synchronizers released by %0.3f ns, checking every clk_core cycle", $realtime);
    repeat (IDLE_CYCLES) @(posedge clk_core);

    // read the identity and the drained state
    expect_read(ID, ID_VALUE, "ID");
    expect_read(CTRL, 32'h1, "CTRL");
    expect_read(STATUS, 32'h1, "STATUS");

    // clear DRAIN, after which in_ready must stay high
    $display("xprop_tb: clearing DRAIN");
    phase = 3;
    transfer(1'b1, CTRL, '0, read);
    @(negedge clk_core);
    phase = 4;
    expect_read(CTRL, 32'h0, "CTRL");
    expect_read(STATUS, 32'h0, "STATUS");
    repeat (IDLE_CYCLES) @(posedge clk_core);
    @(negedge clk_core);

    if (errors == 0) $display("xprop_tb: run passed, %0d clk_core cycles checked", samples);
    else $display("xprop_tb: run failed, %0d errors in %0d clk_core cycles", errors, samples);
    $finish;
  end

endmodule
