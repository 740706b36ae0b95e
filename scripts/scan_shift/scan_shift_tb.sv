// Scan shift testbench
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 8192;
  localparam int WINDOW = 64;
  localparam real PERIOD = 40.0;

  logic tester_clock = 1'b0;
  logic reset_n = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire [31:0] cfg_rdata;
  wire [127:0] out_data;
  wire cfg_ack;
  wire in_ready;
  wire out_valid;

  hawea_rsp dut (
    .clk_core(tester_clock),
    .clk_cfg(tester_clock),
    .rst_core_n(reset_n),
    .rst_cfg_n(reset_n),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cfg_req(1'b0),
    .cfg_we(1'b0),
    .cfg_addr(12'd0),
    .cfg_wdata(32'd0),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .in_valid(1'b0),
    .in_ready(in_ready),
    .in_gate(1'b0),
    .in_last(1'b0),
    .in_data(32'd0),
    .out_valid(out_valid),
    .out_ready(1'b0),
    .out_data(out_data)
  );

  always #(PERIOD / 2) tester_clock = ~tester_clock;

  logic [CHAINS-1:0] applied [0:MAX_CYCLES-1];
  logic [CHAINS-1:0] seen [0:MAX_CYCLES-1];
  logic [31:0] state [0:CHAINS-1];
  int expected [0:CHAINS-1];
  int cycles;
  int failures;

  // advance one xorshift generator per chain
  function automatic logic [31:0] next_state(input logic [31:0] value);
    logic [31:0] result;
    result = value ^ (value << 13);
    result = result ^ (result >> 17);
    result = result ^ (result << 5);
    return result;
  endfunction

  // find where the first WINDOW bits of a chain's pattern appear
  function int first_appearance(input int chain);
    int found;
    int matched;
    found = -1;
    for (int delay = 1; delay + WINDOW <= cycles && found < 0; delay++) begin
      matched = 1;
      for (int bit_index = 0; bit_index < WINDOW; bit_index++)
        if (seen[delay + bit_index][chain] !== applied[bit_index][chain])
          matched = 0;
      if (matched == 1)
        found = delay;
    end
    first_appearance = found;
  endfunction

  // compare the whole pattern once it has appeared
  task check_chain(input int chain);
    int delay;
    int mismatches;
    int first_mismatch;
    delay = first_appearance(chain);
    mismatches = 0;
    first_mismatch = -1;
    if (delay > 0)
      for (int cycle = delay; cycle < cycles; cycle++)
        if (seen[cycle][chain] !== applied[cycle - delay][chain]) begin
          if (first_mismatch < 0)
            first_mismatch = cycle;
          mismatches++;
        end
    if (delay < 0) begin
      $display("scan_shift_tb: chain %0d FAIL, the scan_in[%0d] pattern never appears on scan_out[%0d] in %0d cycles",
               chain, chain, chain, cycles);
      failures++;
    end else if (delay != expected[chain]) begin
      $display("scan_shift_tb: chain %0d FAIL, the pattern appears after %0d cycles, the chain report gives %0d flops",
               chain, delay, expected[chain]);
      failures++;
    end else if (mismatches != 0) begin
      $display("scan_shift_tb: chain %0d FAIL, %0d of %0d bits differ, the first in cycle %0d",
               chain, mismatches, cycles - delay, first_mismatch);
      failures++;
    end else begin
      $display("scan_shift_tb: chain %0d passed, %0d flops, %0d bits matched", chain, delay, cycles - delay);
    end
  endtask

  initial begin
    int longest;
    int length;
    longest = 0;
    failures = 0;

    // read the chain lengths and the run length
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length)) begin
        $display("scan_shift_tb: FAIL, no +length%0d", chain);
        $finish;
      end
      expected[chain] = length;
      if (expected[chain] > longest)
        longest = expected[chain];
    end
    if (!$value$plusargs("cycles=%d", cycles) || cycles <= longest + WINDOW || cycles > MAX_CYCLES) begin
      $display("scan_shift_tb: FAIL, +cycles must lie between %0d and %0d", longest + WINDOW + 1, MAX_CYCLES);
      $finish;
    end

    // seed each chain differently
    for (int chain = 0; chain < CHAINS; chain++)
      state[chain] = 32'h9e37_79b9 * (chain + 1) ^ 32'h5bd1_e995;

    // reset both domains with test_mode and scan_en already set
    repeat (4) @(negedge tester_clock);
    reset_n = 1'b1;
    repeat (2) @(negedge tester_clock);
    $display("scan_shift_tb: resets released, shifting %0d cycles into %0d chains", cycles, CHAINS);

    // sample scan_out, then apply the next scan_in bit, at each falling edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      seen[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_state(state[chain]);
        applied[cycle][chain] = state[chain][0];
      end
      scan_in = applied[cycle];
      if (cycle % 256 == 255)
        $display("scan_shift_tb: cycle %0d of %0d", cycle + 1, cycles);
      @(negedge tester_clock);
    end

    // compare every chain
    for (int chain = 0; chain < CHAINS; chain++)
      check_chain(chain);
    if (failures == 0)
      $display("scan_shift_tb: PASS, %0d chains shift", CHAINS);
    else
      $display("scan_shift_tb: FAIL, %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
