// Port trace monitor
module port_trace_monitor;
  timeunit 1ns;
  timeprecision 1ps;

  // Sample 1 ns before each clk_core rising edge. The bench changes no input
  // in that window, and every output has settled since the last edge of
  // either clock.
  localparam real LEAD_NS = 1.0;

  string path;
  int    file;
  longint samples;

  initial begin
    samples = 0;
    if (!$value$plusargs("trace=%s", path)) begin
      $display("port_trace_monitor: no +trace=FILE given");
      $finish;
    end
    file = $fopen(path, "w");
    if (file == 0) begin
      $display("port_trace_monitor: cannot open %s", path);
      $finish;
    end
    $fdisplay(file, "# port trace of hawea_rsp_tb.dut, sampled %0.1f ns before each clk_core rising edge", LEAD_NS);
    $fdisplay(file, "ports cycle clk_core:1 rst_core_n:1 clk_cfg:1 rst_cfg_n:1 in_valid:1 in_ready:1 in_gate:1 in_last:1 in_data:32 out_valid:1 out_ready:1 out_data:128 cfg_req:1 cfg_we:1 cfg_addr:12 cfg_wdata:32 cfg_ack:1 cfg_rdata:32 test_mode:1 scan_en:1 scan_in:8 scan_out:8");
  end

  // sample the ports ahead of the next edge
  always @(posedge hawea_rsp_tb.clk_core) begin
    #(hawea_rsp_tb.core_period - LEAD_NS);
    samples++;
    $fdisplay(file, "%0d %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b",
              hawea_rsp_tb.core_cycle,
              hawea_rsp_tb.dut.clk_core, hawea_rsp_tb.dut.rst_core_n,
              hawea_rsp_tb.dut.clk_cfg, hawea_rsp_tb.dut.rst_cfg_n,
              hawea_rsp_tb.dut.in_valid, hawea_rsp_tb.dut.in_ready,
              hawea_rsp_tb.dut.in_gate, hawea_rsp_tb.dut.in_last, hawea_rsp_tb.dut.in_data,
              hawea_rsp_tb.dut.out_valid, hawea_rsp_tb.dut.out_ready, hawea_rsp_tb.dut.out_data,
              hawea_rsp_tb.dut.cfg_req, hawea_rsp_tb.dut.cfg_we,
              hawea_rsp_tb.dut.cfg_addr, hawea_rsp_tb.dut.cfg_wdata,
              hawea_rsp_tb.dut.cfg_ack, hawea_rsp_tb.dut.cfg_rdata,
              hawea_rsp_tb.dut.test_mode, hawea_rsp_tb.dut.scan_en,
              hawea_rsp_tb.dut.scan_in, hawea_rsp_tb.dut.scan_out);
  end

  // close the trace with its length, which the compare script requires
  final begin
    $fdisplay(file, "end %0d samples, %0d core cycles at %0.3f ns", samples, hawea_rsp_tb.core_cycle, $realtime);
    $fclose(file);
  end
endmodule
