// Register port crossing
module rsp_cfg (
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  logic        rst_core_n,
  input  logic        test_mode,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic        clk_core,
  input  logic        core_rst_n,
  output logic        access_valid,
  output logic        access_we,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  // reset the port side from either pin
  // A core reset must clear this side at once, so that cfg_ack cannot rise
  // for an access that the core reset has erased.
  logic port_rst_in_n;
  logic port_rst_n;

  assign port_rst_in_n = rst_cfg_n & rst_core_n;

  rsp_reset_sync u_port_reset (
    .clk       (clk_cfg),
    .rst_n     (port_rst_in_n),
    .test_mode (test_mode),
    .rst_n_out (port_rst_n)
  );

  // raise requests on clk_cfg
  logic        request;
  logic        ack_seen;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic        capture;
  logic        ack_arrives;

  assign capture = cfg_req & ~request & ~cfg_ack & ~ack_seen;
  assign ack_arrives = request & ack_seen;

  rsp_sync u_ack_sync (
    .clk   (clk_cfg),
    .rst_n (port_rst_n),
    .d     (core_ack),
    .q     (ack_seen)
  );

  // hold the request fields for the core
  always_ff @(posedge clk_cfg) begin
    if (capture) begin
      access_we <= cfg_we;
      access_addr <= cfg_addr;
      access_wdata <= cfg_wdata;
    end
  end

  always_ff @(posedge clk_cfg or negedge port_rst_n) begin
    if (!port_rst_n) begin
      request <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      if (capture) begin
        request <= 1'b1;
      end else if (ack_arrives) begin
        request <= 1'b0;
      end

      if (ack_arrives) begin
        cfg_ack <= 1'b1;
        cfg_rdata <= core_rdata;
      end else if (!cfg_req) begin
        cfg_ack <= 1'b0;
      end
    end
  end

  // answer requests on clk_core
  // A cfg reset reaches the core only through its own synchronizer and acts
  // as a synchronous clear, so that it never changes a core flop inside its
  // setup window.
  logic request_seen;
  logic port_alive;
  logic active;
  logic start;

  rsp_sync u_request_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  rsp_sync u_port_alive_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (rst_cfg_n),
    .q     (port_alive)
  );

  assign start = request_seen & port_alive & ~active & ~core_ack;

  // run one access per request
  // An access that has started always completes, even under a cfg reset,
  // but it is then not acknowledged.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      access_valid <= 1'b0;
      active <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      access_valid <= start;

      if (start) begin
        active <= 1'b1;
      end else if (access_done) begin
        active <= 1'b0;
      end

      if (active && access_done) begin
        core_ack <= port_alive;
      end else if (!request_seen || !port_alive) begin
        core_ack <= 1'b0;
      end
    end
  end

  // hold the read data for clk_cfg
  always_ff @(posedge clk_core) begin
    if (active && access_done) begin
      core_rdata <= access_rdata;
    end
  end

endmodule
