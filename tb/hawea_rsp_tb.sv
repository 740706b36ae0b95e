// Hawea-RSP top-level testbench
module hawea_rsp_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // register map
  localparam logic [11:0] CTRL        = 12'h000;
  localparam logic [11:0] STATUS      = 12'h001;
  localparam logic [11:0] DWELL       = 12'h002;
  localparam logic [11:0] NOISE_H     = 12'h003;
  localparam logic [11:0] NOISE_V     = 12'h004;
  localparam logic [11:0] CSR_SHIFT   = 12'h005;
  localparam logic [11:0] WIDTH_SHIFT = 12'h006;
  localparam logic [11:0] Z_CAL       = 12'h007;
  localparam logic [11:0] ZDR_CAL     = 12'h008;
  localparam logic [11:0] RANGE_START = 12'h009;
  localparam logic [11:0] RANGE_STEP  = 12'h00A;
  localparam logic [11:0] DROPPED     = 12'h00B;
  localparam logic [11:0] ID          = 12'h0FF;
  localparam logic [11:0] TABLE       = 12'h400;
  localparam logic [11:0] MAP         = 12'h800;
  localparam logic [31:0] ID_VALUE    = 32'h48575253;

  // stream entry fields, as written by tests/gen_cases.py
  localparam int E_GATE     = 32;
  localparam int E_LAST     = 33;
  localparam int E_RECORD   = 34;
  localparam int E_OPEN     = 35;
  localparam int E_PAUSE    = 36;
  localparam int E_BURST    = 39;
  localparam int E_NUMBERED = 40;
  localparam int E_RAY_END  = 41;
  localparam int E_RENUMBER = 42;
  localparam int E_END      = 43;

  // checkpoint actions
  localparam int CHECK_STATUS = 1;
  localparam int CLEAR_DRAIN  = 2;
  localparam int SET_DRAIN    = 4;
  localparam int GAPLESS      = 8;

  localparam int STREAM_DEPTH = 16384;
  localparam int RECORD_DEPTH = 1024;
  localparam int SETUP_DEPTH  = 2048;
  localparam int CHECK_DEPTH  = 256;

  // register port timing bounds, in clk_cfg cycles
  localparam int ACK_RISE_LIMIT = 10;
  localparam int ACK_FALL_LIMIT = 4;

  // drain state as the bench knows it
  localparam int DRAIN_CLEAR   = 0;
  localparam int DRAIN_SET     = 1;
  localparam int DRAIN_UNKNOWN = 2;

  // master states
  localparam int M_IDLE = 0;
  localparam int M_REQ  = 1;
  localparam int M_DROP = 2;
  localparam int M_LOW  = 3;

  logic         clk_core;
  logic         rst_core_n;
  logic         clk_cfg;
  logic         rst_cfg_n;
  logic         in_valid;
  logic         in_ready;
  logic         in_gate;
  logic         in_last;
  logic [31:0]  in_data;
  logic         out_valid;
  logic         out_ready;
  logic [127:0] out_data;
  logic         cfg_req;
  logic         cfg_we;
  logic [11:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  hawea_rsp dut (.*);

  // case files
  logic [63:0]  stream_mem [0:STREAM_DEPTH-1];
  logic [127:0] record_mem [0:RECORD_DEPTH-1];
  logic [47:0]  setup_mem [0:SETUP_DEPTH-1];
  logic [31:0]  check_mem [0:CHECK_DEPTH-1];
  int           stream_pos;
  int           setup_pos;
  int           check_pos;

  // run options
  string        test_name;
  int unsigned  seed;
  real          core_period;
  real          cfg_period;
  // Start times have initialisers because gate-level runs fill the other variables at random.
  real          core_start = 0.0;
  real          cfg_start = 0.0;
  logic [31:0]  random_state;
  int           errors;
  int           error_limit;
  bit           checks_on;

  // clock edge counters and strobes
  longint       core_cycle;
  longint       cfg_cycle;
  event         core_early_event;
  event         core_drive_event;
  event         core_sample_event;
  event         core_tick_done;
  event         cfg_drive_event;
  event         cfg_sample_event;
  event         cfg_tick_done;

  // reset bookkeeping
  longint       release_edge;
  int           core_resets;
  int           cfg_resets;
  bit           port_reset_seen;
  event         core_release_event;
  event         cfg_release_event;
  event         both_release_event;

  // sample driver
  logic [63:0]  tx_queue [$];
  int           burst_left;
  int           burst_count;
  bit           driver_paused;
  bit           hold_offer;
  int           gap_percent;
  int           out_stall_percent;
  bit           out_hold;

  // stream and record model
  bit           gate_open;
  int           next_gate;
  int           current_gate;
  int           held;
  int           gates_completed;
  int           records_checked;
  logic [127:0] expected_records [$];
  bit           prev_stall;
  logic [127:0] prev_out_data;
  logic         early_in_ready;
  logic         early_out_valid;
  int           refused_cycles;
  longint       first_accept_cycle;
  longint       first_record_cycle;
  longint       last_record_cycle;
  int           measured_records;
  bit           measuring;

  // register shadows
  logic [31:0]  shadow [0:11];
  logic [1:0]   dwell_value;
  int           drain_state;
  bit           drained_known;
  logic [31:0]  table_shadow [int];
  logic [31:0]  map_shadow [int];

  // register port master
  int           master_state;
  bit           master_pending;
  bit           master_we;
  logic [11:0]  master_addr;
  logic [31:0]  master_wdata;
  logic [31:0]  master_rdata;
  bit           master_done;
  bit           master_ok;
  bit           master_acked;
  longint       master_req_edge;
  longint       master_fall_edge;
  longint       master_done_cycle;
  int           master_ack_resets;
  bit           master_lock;

  // utilities

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic string record_text(logic [127:0] record);
    return $sformatf("Z %0d V %0d W %0d ZDR %0d RHOHV %0d PHIDP %0d GATE %0d ORDER %0d REFINE %0d LAST %0d FLOOR %0d%0d top %h",
                     $signed(record[15:0]), $signed(record[31:16]), record[47:32],
                     $signed(record[63:48]), record[79:64], $signed(record[95:80]),
                     record[105:96], record[108:106], record[110:109], record[111],
                     record[112], record[113], record[127:114]);
  endfunction

  task automatic finish_run();
    $display("run %s: %0d gates completed, %0d records checked, %0d core resets, %0d cfg resets, %0d errors",
             test_name, gates_completed, records_checked, core_resets, cfg_resets, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fail(string message);
    errors++;
    $display("ERROR at %0.3f ns (core cycle %0d): %s", $realtime, core_cycle, message);
    if (errors >= error_limit) begin
      $display("too many errors, stopping");
      finish_run();
    end
  endtask

  task automatic fatal(string message);
    fail(message);
    finish_run();
  endtask

  task automatic wait_until(real target);
    if (target > $realtime) begin
      #((target - $realtime) * 1ns);
    end
  endtask

  task automatic core_ticks(int count);
    repeat (count) @(core_tick_done);
  endtask

  task automatic cfg_ticks(int count);
    repeat (count) @(cfg_tick_done);
  endtask

  // clocks

  initial begin
    clk_core = 1'b0;
    wait (core_start > 0.0);
    forever begin
      real edge_time;
      edge_time = core_start + real'(core_cycle) * core_period;
      wait_until(edge_time);
      clk_core = 1'b1;
      core_cycle++;
      wait_until(edge_time + core_period / 16.0);
      -> core_early_event;
      wait_until(edge_time + core_period / 8.0);
      -> core_drive_event;
      wait_until(edge_time + core_period / 2.0);
      clk_core = 1'b0;
      wait_until(edge_time + core_period * 0.75);
      -> core_sample_event;
    end
  end

  // clk_cfg rises half a core period away from clk_core
  initial begin
    clk_cfg = 1'b0;
    wait (cfg_start > 0.0);
    forever begin
      real edge_time;
      edge_time = cfg_start + real'(cfg_cycle) * cfg_period;
      wait_until(edge_time);
      clk_cfg = 1'b1;
      cfg_cycle++;
      wait_until(edge_time + 5.0);
      -> cfg_drive_event;
      wait_until(edge_time + cfg_period / 2.0);
      clk_cfg = 1'b0;
      wait_until(edge_time + cfg_period * 0.75);
      -> cfg_sample_event;
    end
  end

  // register shadows

  task automatic shadow_reset();
    for (int index = 0; index < 12; index++) begin
      shadow[index] = 32'h0;
    end
    shadow[CTRL] = 32'h1;
    shadow[CSR_SHIFT] = 32'd12;
    shadow[WIDTH_SHIFT] = 32'd12;
    dwell_value = 2'd0;
    drained_known = 1'b0;
  endtask

  function automatic logic [31:0] register_mask(logic [11:0] addr);
    case (addr)
      CTRL:        return 32'h3;
      DWELL:       return 32'h3;
      NOISE_H:     return 32'hFFFF_FFFF;
      NOISE_V:     return 32'hFFFF_FFFF;
      CSR_SHIFT:   return 32'h1F;
      WIDTH_SHIFT: return 32'h1F;
      Z_CAL:       return 32'hFFFF;
      ZDR_CAL:     return 32'hFFFF;
      RANGE_START: return 32'hFFFF;
      RANGE_STEP:  return 32'hFFFF;
      default:     return 32'h0;
    endcase
  endfunction

  function automatic bit plain_register(logic [11:0] addr);
    return addr == CTRL || (addr >= NOISE_H && addr <= RANGE_STEP);
  endfunction

  function automatic bit unmapped_address(logic [11:0] addr);
    if (addr <= DROPPED || addr == ID) begin
      return 1'b0;
    end
    return !(addr >= TABLE && addr < TABLE + 12'h100) && !(addr >= MAP && addr < MAP + 12'h400);
  endfunction

  function automatic int capacity();
    return 64 >> dwell_value;
  endfunction

  function automatic int pulses();
    return 32 << dwell_value;
  endfunction

  // register port master

  task automatic cfg_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata, output bit ok, input bit immediate = 1'b0);
    while (master_lock) begin
      @(cfg_tick_done);
    end
    master_lock = 1'b1;
    master_we = write;
    master_addr = addr;
    master_wdata = data;
    master_done = 1'b0;
    master_acked = 1'b0;
    if (write && addr == CTRL) begin
      drain_state = DRAIN_UNKNOWN;
    end
    // A request that follows one whose cfg_ack was just seen low starts in the next cycle.
    if (immediate || (master_state == M_IDLE && cfg_cycle == master_done_cycle)) begin
      raise_request();
    end else begin
      master_pending = 1'b1;
    end
    wait (master_done);
    rdata = master_rdata;
    ok = master_ok;
    master_lock = 1'b0;
  endtask

  task automatic raise_request();
    master_pending = 1'b0;
    cfg_we = master_we;
    cfg_addr = master_addr;
    cfg_wdata = master_wdata;
    cfg_req = 1'b1;
    master_req_edge = cfg_cycle + 1;
    master_ack_resets = -1;
    master_state = M_REQ;
  endtask

  task automatic master_finish(bit ok);
    master_done_cycle = ok ? cfg_cycle : -1;
    master_ok = ok;
    master_state = M_IDLE;
    master_done = 1'b1;
  endtask

  // drive the request at each clk_cfg drive point
  always @(cfg_drive_event) begin
    if (master_state == M_IDLE && master_pending) begin
      raise_request();
    end else if (master_state == M_DROP) begin
      cfg_req = 1'b0;
      cfg_we = random_word() % 2 == 0;
      cfg_addr = random_word();
      cfg_wdata = random_word();
      master_fall_edge = cfg_cycle + 1;
      master_state = M_LOW;
    end
  end

  // watch the acknowledge at each clk_cfg sample point
  always @(cfg_sample_event) begin
    bit in_reset;
    longint start_edge;
    in_reset = !rst_cfg_n || !rst_core_n || port_reset_seen;
    if (checks_on && in_reset && cfg_ack !== 1'b0) begin
      fail("cfg_ack is high during a reset");
    end
    if (checks_on && !in_reset) begin
      case (master_state)
        M_IDLE: begin
          if (cfg_ack !== 1'b0) begin
            fail("cfg_ack is high with no request");
          end
        end
        M_REQ: begin
          start_edge = master_req_edge > release_edge ? master_req_edge : release_edge;
          if (cfg_ack === 1'b1) begin
            if (cfg_cycle - start_edge > ACK_RISE_LIMIT) begin
              fail($sformatf("cfg_ack rose %0d clk_cfg cycles after the request (limit %0d), address %h",
                             cfg_cycle - start_edge, ACK_RISE_LIMIT, master_addr));
            end
            master_rdata = cfg_rdata;
            master_acked = 1'b1;
            master_ack_resets = core_resets;
            if (master_we && cfg_rdata !== 32'h0) begin
              fail($sformatf("cfg_rdata is %h after a write, not 0", cfg_rdata));
            end
            master_state = M_DROP;
          end else if (cfg_cycle - start_edge > ACK_RISE_LIMIT) begin
            if (cfg_cycle - start_edge == ACK_RISE_LIMIT + 1) begin
              fail($sformatf("no cfg_ack within %0d clk_cfg cycles, address %h", ACK_RISE_LIMIT, master_addr));
            end
            if (cfg_cycle - start_edge > 2000) begin
              fatal("register port hangs");
            end
          end
        end
        M_DROP: begin
          if (cfg_ack !== 1'b1) begin
            fail("cfg_ack fell while cfg_req was high");
          end else if (cfg_rdata !== master_rdata) begin
            fail("cfg_rdata changed while cfg_ack was high");
          end
        end
        M_LOW: begin
          if (cfg_ack === 1'b0) begin
            if (cfg_cycle - master_fall_edge > ACK_FALL_LIMIT) begin
              fail($sformatf("cfg_ack fell %0d clk_cfg cycles after cfg_req (limit %0d)",
                             cfg_cycle - master_fall_edge, ACK_FALL_LIMIT));
            end
            master_finish(1'b1);
          end else begin
            if (cfg_rdata !== master_rdata) begin
              fail("cfg_rdata changed while cfg_ack was high");
            end
            if (cfg_cycle - master_fall_edge == ACK_FALL_LIMIT + 1) begin
              fail($sformatf("cfg_ack still high %0d clk_cfg cycles after cfg_req fell", ACK_FALL_LIMIT + 1));
            end
            if (cfg_cycle - master_fall_edge > 2000) begin
              fatal("cfg_ack never falls");
            end
          end
        end
        default: ;
      endcase
    end else if (in_reset && master_state == M_LOW && cfg_ack === 1'b0) begin
      master_finish(1'b1);
    end
    if (checks_on && test_mode == 1'b0 && scan_out !== 8'h00) begin
      fail($sformatf("scan_out is %h while test_mode is 0", scan_out));
    end
    port_reset_seen = 1'b0;
    -> cfg_tick_done;
  end

  task automatic reg_write(logic [11:0] addr, logic [31:0] data, output bit ok);
    logic [31:0] rdata;
    cfg_access(1'b1, addr, data, rdata, ok);
    if (ok && master_ack_resets == core_resets) begin
      apply_write(addr, data);
    end
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data, output bit ok);
    cfg_access(1'b0, addr, 32'h0, data, ok);
  endtask

  // write a register and expect the transfer to finish
  task automatic write(logic [11:0] addr, logic [31:0] data);
    bit ok;
    reg_write(addr, data, ok);
    if (!ok) begin
      fail($sformatf("write to %h was cut off", addr));
    end
  endtask

  // read a register and compare it
  task automatic expect_read(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    bit ok;
    reg_read(addr, data, ok);
    if (!ok) begin
      fail($sformatf("read of %h was cut off", addr));
    end else if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("read of %h gave %h, expected %h (mask %h)", addr, data, expected, mask));
    end
  endtask

  task automatic expect_shadow(logic [11:0] addr);
    expect_read(addr, shadow[addr]);
  endtask

  // shadows of registers, table and map after a completed write
  task automatic apply_write(logic [11:0] addr, logic [31:0] data);
    if (plain_register(addr)) begin
      shadow[addr] = data & register_mask(addr);
    end
    if (addr == CTRL) begin
      drain_state = data[0] ? DRAIN_SET : DRAIN_CLEAR;
      if (!data[0]) begin
        drained_known = 1'b0;
      end
    end
    if (addr == DWELL && drained_known && data[1:0] != 2'd3) begin
      dwell_value = data[1:0];
      shadow[DWELL] = {30'h0, data[1:0]};
    end
    if (addr >= TABLE && addr < TABLE + 256 && drained_known) begin
      table_shadow[int'(addr - TABLE)] = data;
    end
    if (addr >= MAP && addr < MAP + 1024 && drained_known) begin
      map_shadow[int'(addr - MAP)] = {24'h0, data[7:0]};
    end
  endtask

  // compare a table word or map entry with the last value written while drained
  task automatic expect_table(int index);
    if (!table_shadow.exists(index)) begin
      fatal($sformatf("bench: table word %0d was never written", index));
    end
    expect_read(TABLE + 12'(index), table_shadow[index]);
  endtask

  task automatic expect_map(int index);
    if (!map_shadow.exists(index)) begin
      fatal($sformatf("bench: map entry %0d was never written", index));
    end
    expect_read(MAP + 12'(index), map_shadow[index]);
  endtask

  // resets

  task automatic core_reset_asserted();
    core_resets++;
    port_reset_seen = 1'b1;
    tx_queue.delete();
    burst_left = 0;
    expected_records.delete();
    held = 0;
    gate_open = 1'b0;
    next_gate = 0;
    prev_stall = 1'b0;
    hold_offer = 1'b1;
    shadow_reset();
    drain_state = (master_state != M_IDLE && master_we && master_addr == CTRL) ? DRAIN_UNKNOWN : DRAIN_SET;
  endtask

  task automatic cfg_reset_asserted();
    cfg_resets++;
    port_reset_seen = 1'b1;
    cfg_req = 1'b0;
    master_pending = 1'b0;
    if (master_state != M_IDLE) begin
      if (master_we && master_addr == CTRL && !master_acked) begin
        drain_state = DRAIN_UNKNOWN;
      end
      master_finish(1'b0);
    end
  endtask

  // place an asynchronous edge away from every clock edge and strobe
  task automatic reset_window();
    @(core_drive_event);
    #((core_period * (random_below(2) == 0 ? 0.17 : 0.47) + core_period * 0.05 * real'(random_below(100)) / 100.0) * 1ns);
  endtask

  task automatic outputs_low_now(string which);
    #1ps;
    if (which != "cfg" && (in_ready !== 1'b0 || out_valid !== 1'b0)) begin
      fail($sformatf("in_ready %b out_valid %b at the %s reset assertion", in_ready, out_valid, which));
    end
    if (cfg_ack !== 1'b0) begin
      fail($sformatf("cfg_ack %b at the %s reset assertion", cfg_ack, which));
    end
  endtask

  // pulse one or both resets for the minimum length plus whole core periods
  task automatic reset_pulse(bit core, bit cfg, int core_extra, int cfg_extra);
    real start;
    start = $realtime;
    if (core) begin
      rst_core_n = 1'b0;
      core_reset_asserted();
    end
    if (cfg) begin
      rst_cfg_n = 1'b0;
      cfg_reset_asserted();
    end
    outputs_low_now(core ? "core" : "cfg");
    fork
      if (core) begin
        wait_until(start + 160.0 + real'(core_extra) * core_period);
        rst_core_n = 1'b1;
        -> core_release_event;
        if (rst_cfg_n) begin
          release_edge = cfg_cycle + 1;
          -> both_release_event;
        end
      end
      if (cfg) begin
        wait_until(start + 160.0 + real'(cfg_extra) * core_period);
        rst_cfg_n = 1'b1;
        -> cfg_release_event;
        if (rst_core_n) begin
          release_edge = cfg_cycle + 1;
          -> both_release_event;
        end
      end
    join
  endtask

  // sample driver and core monitor

  always @(core_early_event) begin
    early_in_ready = in_ready;
    early_out_valid = out_valid;
  end

  always @(core_drive_event) begin
    logic [63:0] entry;
    if (tx_queue.size() != 0 && !driver_paused
        && (hold_offer || tx_queue[0][E_BURST] || random_below(100) >= gap_percent)) begin
      entry = tx_queue[0];
      in_valid = 1'b1;
      if (entry[E_BURST]) begin
        in_data = (burst_count - burst_left) * 32'h9E3779B1;
        in_gate = 1'b1;
        in_last = 1'b0;
      end else begin
        in_data = entry[31:0];
        in_gate = entry[E_GATE];
        in_last = entry[E_LAST];
      end
    end else begin
      in_valid = 1'b0;
      in_data = random_word();
      in_gate = random_word() % 2 == 0;
      in_last = random_word() % 2 == 0;
    end
    out_ready = !out_hold && random_below(100) >= out_stall_percent;
    scan_in = random_word();
  end

  // accept one sample at the edge after this strobe
  task automatic accept_sample();
    logic [63:0] entry;
    logic [127:0] record;
    if (tx_queue.size() == 0) begin
      fatal("bench: a sample was offered from an empty queue");
    end
    entry = tx_queue[0];
    if (first_accept_cycle < 0 && measuring) begin
      first_accept_cycle = core_cycle + 1;
    end
    hold_offer = 1'b0;
    if (entry[E_BURST]) begin
      if (burst_left == 0) begin
        burst_left = int'(entry[31:0]);
        burst_count = burst_left;
      end
      next_gate = (next_gate + 1) % 1024;
      gate_open = 1'b1;
      burst_left--;
      if (burst_left == 0) begin
        void'(tx_queue.pop_front());
      end
      return;
    end
    void'(tx_queue.pop_front());
    if (entry[E_NUMBERED]) begin
      current_gate = next_gate;
      next_gate = (next_gate + 1) % 1024;
    end
    if (entry[E_RAY_END]) begin
      next_gate = 0;
    end
    gate_open = entry[E_OPEN];
    if (entry[E_RECORD]) begin
      record = record_mem[int'(entry[59:48])];
      if (entry[E_RENUMBER]) begin
        record[105:96] = current_gate;
      end else if (record[105:96] != current_gate) begin
        fail($sformatf("case file numbers a gate %0d, the bench counts %0d", record[105:96], current_gate));
      end
      expected_records.push_back(record);
      held++;
      gates_completed++;
    end
    if (entry[E_PAUSE]) begin
      driver_paused = 1'b1;
    end
  endtask

  task automatic check_record();
    logic [127:0] expected;
    if (expected_records.size() == 0) begin
      fail($sformatf("record with no complete gate pending: %s", record_text(out_data)));
      return;
    end
    expected = expected_records.pop_front();
    held--;
    records_checked++;
    if (out_data !== expected) begin
      fail($sformatf("record %0d differs\n  seen     %h %s\n  expected %h %s", records_checked - 1,
                     out_data, record_text(out_data), expected, record_text(expected)));
    end
    if (measuring) begin
      if (measured_records == 0) begin
        first_record_cycle = core_cycle + 1;
      end
      last_record_cycle = core_cycle + 1;
      measured_records++;
    end
  endtask

  always @(core_sample_event) begin
    logic ready;
    logic valid;
    logic [127:0] data;
    bit in_reset;
    ready = in_ready;
    valid = out_valid;
    data = out_data;
    in_reset = !rst_core_n;
    if (checks_on) begin
      if (test_mode == 1'b0 && scan_out !== 8'h00) begin
        fail($sformatf("scan_out is %h while test_mode is 0", scan_out));
      end
      if (in_reset) begin
        if (ready !== 1'b0 || valid !== 1'b0) begin
          fail($sformatf("in_ready %b out_valid %b during the core reset", ready, valid));
        end
      end else begin
        if (ready !== early_in_ready || valid !== early_out_valid) begin
          fail($sformatf("in_ready %b->%b out_valid %b->%b changed inside a cycle", early_in_ready, ready,
                         early_out_valid, valid));
        end
        if (gate_open && ready !== 1'b1) begin
          fail("in_ready is low while a gate is open");
        end
        if (!gate_open && drain_state == DRAIN_SET && ready !== 1'b0) begin
          fail("in_ready is high with DRAIN set and no gate open");
        end
        if (!gate_open && drain_state == DRAIN_CLEAR && held < capacity() && ready !== 1'b1) begin
          fail($sformatf("in_ready is low with %0d gates held and room for %0d", held, capacity()));
        end
        if (held == 0 && valid !== 1'b0) begin
          fail($sformatf("out_valid is high with no record pending: %s", record_text(data)));
        end
        if (prev_stall && valid !== 1'b1) begin
          fail("out_valid fell before the record was taken");
        end else if (prev_stall && data !== prev_out_data) begin
          fail("out_data changed before the record was taken");
        end
      end
    end
    if (checks_on && !in_reset) begin
      if (ready === 1'b1 && in_valid) begin
        accept_sample();
      end
      if (ready === 1'b1) begin
        refused_cycles = 0;
      end else if (in_valid) begin
        refused_cycles++;
      end
      if (valid === 1'b1 && out_ready) begin
        check_record();
      end
      prev_stall = valid === 1'b1 && !out_ready;
      prev_out_data = data;
    end else begin
      prev_stall = 1'b0;
      refused_cycles = 0;
    end
    -> core_tick_done;
  end

  // program helpers

  task automatic load_files();
    string base;
    base = {"tests/cases/", test_name};
    $readmemh({base, "_stream.hex"}, stream_mem);
    $readmemh({base, "_records.hex"}, record_mem);
    $readmemh({base, "_setup.hex"}, setup_mem);
    $readmemh({base, "_checks.hex"}, check_mem);
  endtask

  // run the setup writes up to the end of the next block
  task automatic load_block();
    logic [47:0] entry;
    int writes;
    writes = 0;
    forever begin
      entry = setup_mem[setup_pos];
      if (entry[47:44] == 4'hF) begin
        fatal("setup file ended early");
      end
      setup_pos++;
      if (entry[47:44] == 4'h2) begin
        break;
      end
      if (entry[47:44] != 4'h1) begin
        fatal($sformatf("bad setup entry %h", entry));
      end
      if ((entry[43:32] == DWELL || entry[43:32] >= TABLE) && !drained_known) begin
        fatal("setup writes a table or DWELL while the block is not known to be drained");
      end
      write(entry[43:32], entry[31:0]);
      writes++;
    end
    $display("%0.1f ns: loaded %0d setup writes", $realtime, writes);
  endtask

  // queue the stream entries up to the next pause
  task automatic push_segment();
    logic [63:0] entry;
    forever begin
      entry = stream_mem[stream_pos];
      if (entry[E_END]) begin
        fatal("stream file ended early");
      end
      stream_pos++;
      tx_queue.push_back(entry);
      if (entry[E_PAUSE]) begin
        break;
      end
    end
    driver_paused = 1'b0;
  endtask

  // skip the stream entries up to the next pause
  task automatic skip_segment();
    while (!stream_mem[stream_pos][E_PAUSE]) begin
      stream_pos++;
    end
    stream_pos++;
  endtask

  task automatic wait_paused(int limit);
    int count;
    count = 0;
    while (!driver_paused) begin
      @(core_tick_done);
      count++;
      if (count > limit) begin
        fatal($sformatf("stream stalled: %0d entries left, in_ready %b", tx_queue.size(), in_ready));
      end
    end
  endtask

  // Drop every queued sample at a drive point. Inputs must never change between a sample and its edge.
  task automatic flush_driver();
    @(core_drive_event);
    tx_queue.delete();
    burst_left = 0;
    in_valid = 1'b0;
    driver_paused = 1'b0;
  endtask

  task automatic resume();
    driver_paused = 1'b0;
  endtask

  task automatic wait_records(int limit);
    int count;
    count = 0;
    while (held != 0) begin
      @(core_tick_done);
      count++;
      if (count > limit) begin
        fatal($sformatf("%0d records still missing after %0d cycles", held, limit));
      end
    end
  endtask

  // poll STATUS until DRAINED reads 1; every record must be out by then
  task automatic wait_drained(int limit);
    logic [31:0] data;
    bit ok;
    longint start;
    start = core_cycle;
    forever begin
      reg_read(STATUS, data, ok);
      if (ok && data[0]) begin
        break;
      end
      if (core_cycle - start > limit) begin
        fatal($sformatf("STATUS.DRAINED not set after %0d cycles, %0d records pending", limit, held));
      end
    end
    if (held != 0 || gate_open) begin
      fail($sformatf("STATUS.DRAINED read 1 with %0d records pending", held));
    end
    if (drain_state != DRAIN_SET) begin
      fail("STATUS.DRAINED read 1 with DRAIN clear");
    end
    drained_known = 1'b1;
  endtask

  task automatic set_drain();
    write(CTRL, shadow[CTRL] | 32'h1);
  endtask

  task automatic clear_drain();
    write(CTRL, shadow[CTRL] & 32'h2);
  endtask

  task automatic drain_and_wait(int limit);
    set_drain();
    wait_drained(limit);
  endtask

  // power-up: both resets are asserted together once both clocks run
  task automatic initial_reset();
    logic [31:0] data;
    bit ok;
    wait (cfg_cycle >= 4);
    reset_window();
    checks_on = 1'b1;
    fork
      reset_pulse(1'b1, 1'b1, random_below(8), random_below(8));
      begin
        @(both_release_event);
        cfg_access(1'b0, ID, 32'h0, data, ok, 1'b1);
        if (data !== ID_VALUE) begin
          fail($sformatf("ID reads %h after reset", data));
        end
      end
    join
    expect_read(STATUS, 32'h1);
    drained_known = 1'b1;
  endtask

  task automatic start_measure();
    measuring = 1'b1;
    first_accept_cycle = -1;
    measured_records = 0;
  endtask

  // record-to-record interval in sustained traffic against 5N + 80
  task automatic check_interval(int gates);
    real interval;
    int bound;
    measuring = 1'b0;
    bound = 5 * pulses() + 80;
    if (measured_records != gates) begin
      fail($sformatf("%0d records measured, %0d expected", measured_records, gates));
      return;
    end
    interval = real'(last_record_cycle - first_record_cycle) / real'(gates - 1);
    $display("N = %0d: %0.1f cycles per gate between records, bound %0d", pulses(), interval, bound);
    if (interval > real'(bound)) begin
      fail($sformatf("N = %0d takes %0.1f cycles per gate, above %0d", pulses(), interval, bound));
    end
  endtask

  // runs

  // background register traffic that leaves the records unchanged
  bit traffic_on;
  int traffic_accesses;

  task automatic register_traffic();
    logic [31:0] data;
    bit ok;
    logic [11:0] addr;
    int resets;
    while (traffic_on) begin
      resets = core_resets + cfg_resets;
      case (random_below(8))
        0: begin
          reg_read(STATUS, data, ok);
          if (ok && resets == core_resets + cfg_resets && data !== 32'h0) begin
            fail($sformatf("STATUS reads %h during traffic", data));
          end
        end
        1: begin
          reg_read(ID, data, ok);
          if (ok && data !== ID_VALUE) begin
            fail($sformatf("ID reads %h", data));
          end
        end
        2, 3: begin
          addr = NOISE_H + 12'(random_below(8));
          reg_write(addr, shadow[addr], ok);
        end
        4, 5: begin
          addr = random_below(2) == 0 ? CTRL : NOISE_H + 12'(random_below(8));
          reg_read(addr, data, ok);
          if (ok && resets == core_resets + cfg_resets && data !== shadow[addr]) begin
            fail($sformatf("register %h reads %h, expected %h", addr, data, shadow[addr]));
          end
        end
        6: begin
          reg_write(STATUS, 32'h6, ok);
        end
        default: begin
          reg_read(DROPPED, data, ok);
          if (ok && resets == core_resets + cfg_resets && data !== 32'h0) begin
            fail($sformatf("DROPPED reads %h", data));
          end
        end
      endcase
      traffic_accesses++;
      cfg_ticks(random_below(3));
    end
  endtask

  task automatic run_workload();
    int gates;
    real figure;
    initial_reset();
    load_block();
    load_block();
    gap_percent = 0;
    out_stall_percent = 0;
    traffic_on = 1'b1;
    fork
      register_traffic();
    join_none
    start_measure();
    push_segment();
    wait_paused(200000);
    wait_records(20000);
    traffic_on = 1'b0;
    wait (!master_lock);
    gates = gates_completed;
    figure = real'(last_record_cycle - first_accept_cycle) / real'(gates);
    $display("%0d register accesses during the workload", traffic_accesses);
    check_interval(gates);
    $display("FIGURE cycles_per_gate %0.1f", figure);
    expect_read(STATUS, 32'h0);
    expect_read(DROPPED, 32'h0);
  endtask

  task automatic run_dwell();
    logic [31:0] data;
    bit ok;
    int accepted;
    initial_reset();
    load_block();
    load_block();

    // fill the ring with the output stalled
    $display("%0.1f ns: filling the ring", $realtime);
    out_hold = 1'b1;
    gap_percent = 10;
    push_segment();
    refused_cycles = 0;
    while (refused_cycles < 1500) begin
      @(core_tick_done);
      if (driver_paused) begin
        fatal("the whole segment was taken with the output stalled");
      end
    end
    accepted = gates_completed;
    $display("%0.1f ns: ring full after %0d gates", $realtime, accepted);
    if (accepted < capacity()) begin
      fail($sformatf("only %0d gates taken before in_ready stayed low", accepted));
    end

    // changes before the drained state are ignored and flagged
    set_drain();
    write(TABLE, 32'hDEAD_BEEF);
    write(MAP + 5, 32'h77);
    write(DWELL, 32'h1);
    expect_read(TABLE, 32'h0);
    expect_read(MAP + 5, 32'h0);
    expect_read(DWELL, 32'h0);
    expect_read(STATUS, 32'h2);
    write(STATUS, 32'h2);
    expect_read(STATUS, 32'h0);

    // drain, then check that the early writes changed nothing
    out_hold = 1'b0;
    out_stall_percent = 30;
    wait_drained(100000);
    $display("%0.1f ns: drained with %0d records out", $realtime, records_checked);
    expect_table(0);
    expect_map(5);
    expect_read(DWELL, 32'h0);
    expect_read(STATUS, 32'h1);
    flush_driver();

    // 64 pulses with four passes, DRAIN set inside the last gate
    load_block();
    expect_read(DWELL, 32'h1);
    gap_percent = 0;
    out_stall_percent = 0;
    start_measure();
    push_segment();
    while (tx_queue.size() > 100) begin
      @(core_tick_done);
    end
    set_drain();
    if (!gate_open) begin
      fail("the last 64-pulse gate closed before the drain request was acknowledged");
    end
    wait_paused(5000);
    wait_drained(20000);
    check_interval(16);

    // 128 pulses with four passes from gate 0
    load_block();
    expect_read(DWELL, 32'h2);
    start_measure();
    push_segment();
    wait_paused(50000);
    wait_records(20000);
    check_interval(12);
    expect_read(STATUS, 32'h0);
    expect_read(DROPPED, 32'h0);
  endtask

  task automatic run_backpressure();
    initial_reset();
    load_block();
    load_block();
    gap_percent = 35;
    out_hold = 1'b1;
    push_segment();
    refused_cycles = 0;
    while (refused_cycles < 1000) begin
      @(core_tick_done);
    end
    if (held < capacity()) begin
      fail($sformatf("in_ready stayed low with %0d gates held", held));
    end
    $display("%0.1f ns: ring full with %0d gates held", $realtime, held);
    out_hold = 1'b0;
    out_stall_percent = 60;
    while (gates_completed < 110) begin
      @(core_tick_done);
    end
    out_hold = 1'b1;
    gap_percent = 5;
    refused_cycles = 0;
    while (refused_cycles < 500) begin
      @(core_tick_done);
      if (driver_paused) begin
        fatal("the stream ended before the ring filled again");
      end
    end
    $display("%0.1f ns: ring full again with %0d gates held", $realtime, held);
    out_hold = 1'b0;
    out_stall_percent = 20;
    gap_percent = 50;
    wait_paused(100000);
    out_stall_percent = 80;
    wait_records(100000);
    expect_read(STATUS, 32'h0);
    expect_read(DROPPED, 32'h0);
  endtask

  // reset runs

  int ray_start;
  bit feeder_on;

  // send the ray again after each core reset and after each pass through it
  task automatic feeder();
    int resets;
    resets = core_resets;
    while (feeder_on) begin
      @(core_tick_done);
      if (resets != core_resets || driver_paused || tx_queue.size() == 0) begin
        resets = core_resets;
        flush_driver();
        stream_pos = ray_start;
        push_segment();
        driver_paused = 1'b0;
      end
    end
  endtask

  // reload the registers after a core reset and clear DRAIN
  int register_block;

  task automatic reload_registers();
    setup_pos = register_block;
    drained_known = 1'b1;
    load_block();
  endtask

  // the first request after a release, raised before the next clk_cfg edge
  task automatic first_access(logic [11:0] addr, output logic [31:0] data, output bit ok);
    cfg_access(1'b0, addr, 32'h0, data, ok, 1'b1);
  endtask

  task automatic random_traffic(int cycles);
    logic [31:0] data;
    bit ok;
    longint stop;
    int resets;
    stop = core_cycle + cycles;
    while (core_cycle < stop) begin
      resets = core_resets + cfg_resets;
      case (random_below(4))
        0: begin
          reg_read(STATUS, data, ok);
          if (ok && resets == core_resets + cfg_resets && data !== 32'h0) begin
            fail($sformatf("STATUS reads %h during traffic", data));
          end
        end
        1: begin
          reg_write(WIDTH_SHIFT, random_word(), ok);
        end
        2: begin
          reg_read(NOISE_H, data, ok);
          if (ok && resets == core_resets + cfg_resets && data !== shadow[NOISE_H]) begin
            fail($sformatf("NOISE_H reads %h, expected %h", data, shadow[NOISE_H]));
          end
        end
        default: begin
          cfg_ticks(1 + random_below(10));
        end
      endcase
    end
  endtask

  // checks after a reset that may have cut a write of CSR_SHIFT
  task automatic after_reset(bit core, bit cfg, bit sweep, logic [31:0] old_value, logic [31:0] new_value,
                             bit acked_before);
    logic [31:0] data;
    bit ok;
    if (core) begin
      expect_read(CTRL, 32'h1);
      expect_read(STATUS, 32'h1);
      expect_read(DWELL, 32'h0);
      if (sweep && !cfg && !acked_before) begin
        shadow[CSR_SHIFT] = new_value;
      end
      expect_shadow(CSR_SHIFT);
      reload_registers();
    end else begin
      reg_read(CSR_SHIFT, data, ok);
      if (sweep && acked_before && data !== new_value) begin
        fail($sformatf("CSR_SHIFT reads %h after an acknowledged write of %h", data, new_value));
      end else if (sweep && data !== old_value && data !== new_value) begin
        fail($sformatf("CSR_SHIFT reads %h after a cut write, old %h new %h", data, old_value, new_value));
      end else if (!sweep && data !== shadow[CSR_SHIFT]) begin
        fail($sformatf("CSR_SHIFT reads %h after a cfg reset, expected %h", data, shadow[CSR_SHIFT]));
      end
      shadow[CSR_SHIFT] = data;
      expect_shadow(NOISE_H);
      expect_shadow(CTRL);
    end
  endtask

  task automatic run_reset(bit core, bit cfg);
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit ok;
    bit acked_before;
    bit write_ok;
    int transfer;
    longint start;
    initial_reset();
    load_block();
    register_block = setup_pos;
    load_block();

    // measure one transfer in core cycles to size the sweep
    start = core_cycle;
    write(CSR_SHIFT, 32'd5);
    transfer = int'(core_cycle - start) + 6;
    $display("%0.1f ns: a register write takes %0d core cycles", $realtime, transfer - 6);

    ray_start = stream_pos;
    gap_percent = 15;
    out_stall_percent = 15;
    feeder_on = 1'b1;
    fork
      feeder();
    join_none

    // resets in mid-traffic after random delays
    for (int round = 0; round < 6; round++) begin
      random_traffic(300 + random_below(3000));
      wait (!master_lock);
      reset_window();
      $display("%0.1f ns: reset in traffic, core %0d cfg %0d, %0d records so far", $realtime, core, cfg,
               records_checked);
      fork
        reset_pulse(core, cfg, random_below(2) * random_below(6), random_below(2) * random_below(6));
        begin
          if (cfg) begin
            @(cfg_release_event);
          end else begin
            @(core_release_event);
          end
          first_access(ID, data, ok);
          if (ok && data !== ID_VALUE) begin
            fail($sformatf("ID reads %h after a reset", data));
          end
        end
      join
      after_reset(core, cfg, 1'b0, 32'h0, 32'h0, 1'b0);
    end

    // a reset in each core cycle and half cycle of a register write
    $display("%0.1f ns: sweeping the reset over %0d cycles of a write", $realtime, transfer);
    for (int step = 0; step < 2 * transfer; step++) begin
      core_ticks(20 + random_below(40));
      old_value = shadow[CSR_SHIFT];
      new_value = (old_value + 1 + random_below(30)) % 32;
      acked_before = 1'b0;
      write_ok = 1'b0;
      fork
        reg_write(CSR_SHIFT, new_value, write_ok);
        begin
          wait (master_state == M_REQ);
          core_ticks(step / 2);
          @(core_drive_event);
          #((core_period * (step % 2 == 0 ? 0.2 : 0.5)) * 1ns);
          acked_before = master_acked;
          fork
            reset_pulse(core, cfg, 0, 0);
            begin
              @(both_release_event);
              if (master_state == M_IDLE && !master_lock) begin
                first_access(core ? CTRL : CSR_SHIFT, data, ok);
              end
            end
          join
        end
      join
      after_reset(core, cfg, 1'b1, old_value, new_value, acked_before);
    end

    feeder_on = 1'b0;
    wait_paused(20000);
    wait_records(20000);
    expect_read(STATUS, 32'h0);
    expect_read(DROPPED, 32'h0);
  endtask

  // malformed input

  task automatic run_format();
    logic [31:0] check;
    initial_reset();
    load_block();
    load_block();
    gap_percent = 20;
    out_stall_percent = 20;
    forever begin
      check = check_mem[check_pos];
      if (check[31:28] == 4'hF) begin
        break;
      end
      check_pos++;
      push_segment();
      resume();
      wait_paused(100000);
      core_ticks(8);
      if (check[24 + 0]) begin
        expect_read(STATUS, {29'h0, check[16], 2'b00}, 32'h6);
        expect_read(DROPPED, {16'h0, check[15:0]});
        write(STATUS, 32'h4);
        expect_read(STATUS, 32'h0, 32'h6);
      end
      if (check[24 + 1]) begin
        wait_drained(50000);
        clear_drain();
      end
      if (check[24 + 2]) begin
        set_drain();
        expect_read(STATUS, 32'h0, 32'h1);
      end
      gap_percent = check[24 + 3] ? 0 : 20;
    end
    resume();
    wait_records(20000);
    expect_read(STATUS, 32'h0);
  endtask

  // order rule

  task automatic run_order();
    initial_reset();
    load_block();
    load_block();
    gap_percent = 10;
    out_stall_percent = 10;
    for (int phase = 0; phase < 4; phase++) begin
      if (phase > 0) begin
        load_block();
      end
      push_segment();
      resume();
      wait_paused(200000);
      wait_records(20000);
      $display("%0.1f ns: order phase %0d done, %0d records", $realtime, phase, records_checked);
    end
    expect_read(STATUS, 32'h0);

    // DRAINED stays low while records wait at the output
    out_hold = 1'b1;
    push_segment();
    wait_paused(20000);
    core_ticks(3000);
    set_drain();
    expect_read(STATUS, 32'h0);
    out_hold = 1'b0;
    wait_drained(20000);
    expect_read(STATUS, 32'h1);
  endtask

  // registers

  // send one sample of its own at the next drive point
  task automatic send_single(bit first, bit open, bit last = 1'b0);
    logic [63:0] entry;
    entry = {32'h0, random_word()};
    entry[E_GATE] = first;
    entry[E_LAST] = last;
    entry[E_RAY_END] = last;
    entry[E_OPEN] = open;
    entry[E_NUMBERED] = first;
    entry[E_PAUSE] = 1'b1;
    tx_queue.push_back(entry);
    driver_paused = 1'b0;
    wait_paused(100);
    driver_paused = 1'b0;
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] pattern;
    bit ok;
    logic [11:0] unmapped [16];
    logic [11:0] registers [13];
    int result;
    int previous;
    int transitions;
    longint raise;
    initial_reset();

    // reset values
    $display("%0.1f ns: reset values", $realtime);
    expect_read(CTRL, 32'h1);
    expect_read(STATUS, 32'h1);
    for (int addr = DWELL; addr <= DROPPED; addr++) begin
      expect_shadow(12'(addr));
    end
    expect_read(ID, ID_VALUE);
    write(STATUS, 32'hFFFF_FFFF);
    expect_read(STATUS, 32'h1);
    expect_read(CTRL, 32'h1);

    // each register alone: ones, zeros, a pattern
    $display("%0.1f ns: read-write registers", $realtime);
    for (int addr = NOISE_H; addr <= RANGE_STEP; addr++) begin
      write(12'(addr), 32'hFFFF_FFFF);
      expect_shadow(12'(addr));
      write(12'(addr), 32'h0);
      expect_shadow(12'(addr));
    end
    for (int addr = NOISE_H; addr <= RANGE_STEP; addr++) begin
      write(12'(addr), random_word());
    end
    for (int addr = NOISE_H; addr <= RANGE_STEP; addr++) begin
      expect_shadow(12'(addr));
    end
    write(ID, 32'h0);
    expect_read(ID, ID_VALUE);
    write(DROPPED, 32'hFFFF_FFFF);
    expect_read(DROPPED, 32'h0);

    // DWELL and the tables while drained
    $display("%0.1f ns: DWELL, table and map while drained", $realtime);
    write(DWELL, 32'h2);
    expect_read(DWELL, 32'h2);
    write(DWELL, 32'hFFFF_FFF1);
    expect_read(DWELL, 32'h1);
    write(DWELL, 32'h3);
    expect_read(DWELL, 32'h1);
    expect_read(STATUS, 32'h3);
    write(STATUS, 32'h2);
    expect_read(STATUS, 32'h1);
    write(DWELL, 32'h0);
    expect_read(DWELL, 32'h0);
    for (int index = 0; index < 256; index++) begin
      write(TABLE + 12'(index), random_word());
    end
    for (int index = 0; index < 256; index++) begin
      expect_table(index);
    end
    for (int bit_index = 0; bit_index <= 10; bit_index++) begin
      int entry;
      entry = bit_index == 10 ? 1023 : (bit_index == 0 ? 0 : 1 << (bit_index - 1));
      write(MAP + 12'(entry), random_word());
    end
    for (int bit_index = 0; bit_index <= 10; bit_index++) begin
      int entry;
      entry = bit_index == 10 ? 1023 : (bit_index == 0 ? 0 : 1 << (bit_index - 1));
      expect_map(entry);
    end
    expect_read(STATUS, 32'h1);

    // unmapped addresses read 0 and change nothing
    unmapped = '{12'h00C, 12'h00F, 12'h010, 12'h080, 12'h0FE, 12'h100, 12'h1FF, 12'h200, 12'h3FF,
                 12'h500, 12'h7FF, 12'hC00, 12'hC05, 12'hE00, 12'hFFF, 12'h4FF + 12'h100};
    registers = '{CTRL, STATUS, DWELL, NOISE_H, NOISE_V, CSR_SHIFT, WIDTH_SHIFT, Z_CAL, ZDR_CAL,
                  RANGE_START, RANGE_STEP, DROPPED, ID};
    foreach (unmapped[index]) begin
      write(unmapped[index], 32'hA5A5_5A5A ^ 32'(index));
      expect_read(unmapped[index], 32'h0);
    end
    for (int addr = NOISE_H; addr <= RANGE_STEP; addr++) begin
      expect_shadow(12'(addr));
    end
    expect_read(CTRL, 32'h1);
    expect_read(STATUS, 32'h1);
    expect_read(DWELL, 32'h0);

    for (int index = 0; index < 8; index++) begin
      expect_table(index);
      expect_table(255 - index);
    end
    expect_map(0);
    expect_map(1023);
    expect_read(STATUS, 32'h1);

    // unmapped addresses one bit away from a register change nothing
    write(DWELL, 32'h2);
    write(DWELL, 32'h3);
    for (int pass = 0; pass < 2; pass++) begin
      foreach (registers[index]) begin
        for (int bit_index = 0; bit_index < 12; bit_index++) begin
          if (unmapped_address(registers[index] ^ (12'h1 << bit_index))) begin
            write(registers[index] ^ (12'h1 << bit_index), pass == 0 ? 32'hFFFF_FFFF : 32'h0);
          end
        end
      end
      expect_read(STATUS, 32'h3);
      expect_read(CTRL, 32'h1);
      expect_read(DWELL, 32'h2);
      expect_read(DROPPED, 32'h0);
      for (int addr = NOISE_H; addr <= RANGE_STEP; addr++) begin
        expect_shadow(12'(addr));
      end
    end
    write(STATUS, 32'h2);
    write(DWELL, 32'h0);
    expect_read(STATUS, 32'h1);

    // CTRL and STATUS bits
    $display("%0.1f ns: CTRL and STATUS", $realtime);
    write(CTRL, 32'hFFFF_FFFE);
    expect_read(CTRL, 32'h2);
    expect_read(STATUS, 32'h0);
    write(STATUS, 32'hFFFF_FFFF);
    expect_read(STATUS, 32'h0);
    expect_read(CTRL, 32'h2);

    // access rules while not drained
    $display("%0.1f ns: access rules while running", $realtime);
    write(DWELL, 32'h1);
    expect_read(DWELL, 32'h0);
    expect_read(STATUS, 32'h2);
    write(STATUS, 32'h2);
    expect_read(STATUS, 32'h0);
    expect_read(DWELL, 32'h0);
    expect_read(STATUS, 32'h0);
    write(TABLE + 12'h07, 32'h1234_5678);
    expect_read(STATUS, 32'h2);
    write(STATUS, 32'h2);
    expect_read(TABLE + 12'h07, 32'h0);
    expect_read(STATUS, 32'h2);
    write(STATUS, 32'h2);
    write(MAP + 12'h004, 32'h55);
    expect_read(STATUS, 32'h2);
    write(STATUS, 32'h2);
    expect_read(MAP + 12'h004, 32'h0);
    expect_read(STATUS, 32'h2);
    write(STATUS, 32'h2);
    write(CTRL, 32'h3);
    wait_drained(1000);
    expect_table(7);
    expect_map(4);
    expect_read(STATUS, 32'h1);

    // arithmetic corner gates
    $display("%0.1f ns: corner gates", $realtime);
    load_block();
    load_block();
    for (int addr = NOISE_H; addr <= RANGE_STEP; addr++) begin
      expect_shadow(12'(addr));
    end
    gap_percent = 0;
    out_stall_percent = 0;
    push_segment();
    resume();
    wait_paused(20000);
    wait_records(20000);
    expect_read(STATUS, 32'h0);

    // DROPPED: any write clears it
    send_single(1'b1, 1'b1);
    send_single(1'b1, 1'b1);
    send_single(1'b1, 1'b1);
    expect_read(DROPPED, 32'h2);
    expect_read(STATUS, 32'h4);
    write(DROPPED, 32'h0000_0001);
    expect_read(DROPPED, 32'h0);
    write(STATUS, 32'h4);
    expect_read(STATUS, 32'h0);

    // FORMAT_ERR from stray samples around a clearing write
    // The cycle in which a write lands cannot be seen at the ports, so the sweep only requires the
    // outcome to change once, from cleared to set, and never to lose a later event.
    $display("%0.1f ns: event against a clearing write", $realtime);
    send_single(1'b1, 1'b0, 1'b1);
    send_single(1'b0, 1'b0);
    send_single(1'b0, 1'b0);
    transitions = 0;
    previous = 0;
    for (int step = 0; step < 48; step++) begin
      send_single(1'b0, 1'b0);
      fork
        write(STATUS, 32'h4);
        begin
          wait (master_state == M_REQ);
          raise = core_cycle;
          for (int cycle = 0; cycle < step; cycle++) begin
            logic [63:0] entry;
            entry = {32'h0, random_word()};
            tx_queue.push_back(entry);
            @(core_tick_done);
          end
        end
      join
      wait (tx_queue.size() == 0);
      core_ticks(2);
      reg_read(STATUS, data, ok);
      result = data[2];
      if (result < previous) begin
        fail($sformatf("FORMAT_ERR cleared by a write that came before later events (step %0d)", step));
      end
      if (result != previous) begin
        transitions++;
      end
      previous = result;
    end
    if (transitions != 1 || previous != 1) begin
      fail($sformatf("FORMAT_ERR against a clearing write: %0d transitions, last %0d", transitions, previous));
    end
    write(STATUS, 32'h4);
    expect_read(STATUS, 32'h0);

    // one dropped gate around a write to DROPPED leaves 0 or 1, changing once over the sweep
    transitions = 0;
    previous = 0;
    send_single(1'b1, 1'b1);
    for (int step = 0; step < 48; step++) begin
      send_single(1'b1, 1'b1);
      send_single(1'b1, 1'b1);
      reg_read(DROPPED, data, ok);
      if (data < 2) begin
        fail($sformatf("DROPPED reads %0d before the clearing write", data));
      end
      fork
        write(DROPPED, random_word());
        begin
          logic [63:0] entry;
          wait (master_state == M_REQ);
          core_ticks(step);
          entry = 64'h0;
          entry[E_GATE] = 1'b1;
          entry[E_OPEN] = 1'b1;
          entry[E_NUMBERED] = 1'b1;
          tx_queue.push_back(entry);
        end
      join
      wait (tx_queue.size() == 0);
      core_ticks(2);
      reg_read(DROPPED, data, ok);
      if (data > 1) begin
        fail($sformatf("DROPPED reads %0d after a clearing write with one drop (step %0d)", data, step));
      end
      result = int'(data);
      if (result < previous) begin
        fail($sformatf("DROPPED lost a drop that came after the clearing write (step %0d)", step));
      end
      if (result != previous) begin
        transitions++;
      end
      previous = result;
    end
    if (transitions != 1 || previous != 1) begin
      fail($sformatf("DROPPED against a clearing write: %0d transitions, last %0d", transitions, previous));
    end
    // two gates dropped by one sample around a write to DROPPED: each drop is cleared or counted
    transitions = 0;
    previous = 0;
    for (int step = 0; step < 40; step++) begin
      send_single(1'b1, 1'b1);
      send_single(1'b1, 1'b1);
      fork
        write(DROPPED, random_word());
        begin
          logic [63:0] entry;
          wait (master_state == M_REQ);
          core_ticks(step);
          entry = 64'h0;
          entry[E_GATE] = 1'b1;
          entry[E_LAST] = 1'b1;
          entry[E_NUMBERED] = 1'b1;
          entry[E_RAY_END] = 1'b1;
          tx_queue.push_back(entry);
        end
      join
      wait (tx_queue.size() == 0);
      core_ticks(2);
      reg_read(DROPPED, data, ok);
      result = int'(data);
      if (result > 2 || result < previous) begin
        fail($sformatf("DROPPED reads %0d after a double drop at step %0d, %0d before", result, step, previous));
      end
      if (result == 1 && previous == 1) begin
        fail($sformatf("DROPPED counts one of two drops twice in a row (step %0d)", step));
      end
      previous = result;
    end
    if (previous != 2) begin
      fail($sformatf("DROPPED ends the double-drop sweep at %0d", previous));
    end
    write(STATUS, 32'h4);
    write(DROPPED, 32'h0);
    expect_read(STATUS, 32'h0);
  endtask

  // top

  initial begin
    longint limit;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = 12'h0;
    cfg_wdata = 32'h0;
    in_valid = 1'b0;
    in_gate = 1'b0;
    in_last = 1'b0;
    in_data = 32'h0;
    out_ready = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h0;
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    core_cycle = 0;
    cfg_cycle = 0;
    core_start = 0.0;
    cfg_start = 0.0;
    errors = 0;
    checks_on = 1'b0;
    core_resets = 0;
    cfg_resets = 0;
    port_reset_seen = 1'b0;
    release_edge = 0;
    burst_left = 0;
    burst_count = 0;
    driver_paused = 1'b0;
    hold_offer = 1'b0;
    gap_percent = 0;
    out_stall_percent = 0;
    out_hold = 1'b0;
    gate_open = 1'b0;
    next_gate = 0;
    current_gate = 0;
    held = 0;
    gates_completed = 0;
    records_checked = 0;
    prev_stall = 1'b0;
    prev_out_data = 128'h0;
    early_in_ready = 1'b0;
    early_out_valid = 1'b0;
    refused_cycles = 0;
    measuring = 1'b0;
    first_accept_cycle = -1;
    first_record_cycle = 0;
    last_record_cycle = 0;
    measured_records = 0;
    drain_state = DRAIN_SET;
    drained_known = 1'b0;
    master_state = M_IDLE;
    master_pending = 1'b0;
    master_done = 1'b0;
    master_ok = 1'b0;
    master_acked = 1'b0;
    master_lock = 1'b0;
    master_we = 1'b0;
    master_addr = 12'h0;
    master_wdata = 32'h0;
    master_rdata = 32'h0;
    master_req_edge = 0;
    master_fall_edge = 0;
    master_done_cycle = -1;
    traffic_on = 1'b0;
    traffic_accesses = 0;
    feeder_on = 1'b0;
    stream_pos = 0;
    setup_pos = 0;
    check_pos = 0;
    shadow_reset();

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("max_errors=%d", error_limit)) begin
      error_limit = 20;
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 13.3333;
    end
    random_state = 32'h2545F491 ^ (seed * 32'h9E3779B9);
    if (random_state == 32'h0) begin
      random_state = 32'h1;
    end

    // Use three core periods for clk_cfg when that is within 1% of 40 ns, so its phase never drifts.
    cfg_period = 3.0 * core_period;
    if (cfg_period < 39.6 || cfg_period > 40.4) begin
      cfg_period = 40.0;
    end
    $display("run %s, seed %0d, clk_core %0.4f ns, clk_cfg %0.4f ns", test_name, seed, core_period, cfg_period);
    load_files();
    core_start = core_period;
    cfg_start = core_period * 1.5;

    // the watchdog
    limit = 400000;
    fork
      begin
        wait (core_cycle >= limit);
        fatal($sformatf("watchdog: run not finished after %0d core cycles", limit));
      end
    join_none

    case (test_name)
      "workload":     run_workload();
      "dwell":        run_dwell();
      "backpressure": run_backpressure();
      "reset_core":   run_reset(1'b1, 1'b0);
      "reset_cfg":    run_reset(1'b0, 1'b1);
      "reset_both":   run_reset(1'b1, 1'b1);
      "format":       run_format();
      "order":        run_order();
      "registers":    run_registers();
      default:        fatal({"unknown test ", test_name});
    endcase
    if (expected_records.size() != 0) begin
      fail($sformatf("%0d records never came", expected_records.size()));
    end
    core_ticks(10);
    finish_run();
  end

endmodule
