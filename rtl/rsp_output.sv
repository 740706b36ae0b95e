// Record output buffer
module rsp_output (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         rec_valid,
  output logic         rec_ready,
  input  logic [127:0] rec_data,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,

  output logic         empty
);

  logic         skid_valid;
  logic [127:0] skid_data;
  logic         take;
  logic         advance;

  // take a record while the skid entry is free
  assign rec_ready = ~skid_valid;
  assign take = rec_valid & ~skid_valid;
  assign advance = ~out_valid | out_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
      skid_valid <= 1'b0;
    end else begin
      if (advance) begin
        out_valid <= skid_valid | take;
        if (skid_valid) begin
          out_data <= skid_data;
        end else if (take) begin
          out_data <= rec_data;
        end
        skid_valid <= 1'b0;
      end else if (take) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && !advance) begin
      skid_data <= rec_data;
    end
  end

  assign empty = ~out_valid & ~skid_valid;

endmodule
