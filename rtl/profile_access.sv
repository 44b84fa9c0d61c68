// Register-port access to the profile tables, one SRAM cycle per request
module profile_access
  import stats_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     prof_req,
  input  logic                     prof_write,
  input  logic [1:0]               prof_pipe,
  output logic                     prof_ack,
  output logic [PROFILE_WIDTH-1:0] prof_rdata,

  output logic [NUM_PIPES-1:0]     access_cycle,
  input  logic [NUM_PIPES-1:0][PROFILE_WIDTH-1:0] read_data
);

  logic read_wait;
  logic answered;
  logic start;

  // Sequence
  // The request stays high for a cycle or two after the acknowledge. A new access starts
  // only after it has been seen low.
  assign start = prof_req && !answered && !(|access_cycle) && !read_wait && !prof_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_cycle <= '0;
      read_wait <= 1'b0;
      prof_ack <= 1'b0;
      answered <= 1'b0;
    end else begin
      for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
        access_cycle[pipe] <= start && prof_pipe == pipe[1:0];
      end
      read_wait <= |access_cycle && !prof_write;
      prof_ack <= (|access_cycle && prof_write) || read_wait;
      if (prof_ack) begin
        answered <= 1'b1;
      end else if (!prof_req) begin
        answered <= 1'b0;
      end
    end
  end

  // Read data
  logic rdata_clk;

  clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (read_wait),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    prof_rdata <= read_data[prof_pipe];
  end

endmodule
