// Counter commands and error injection toward the slices, and their responses
module slice_command
  import stats_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,

  // From the register port
  input  logic                                     cnt_cmd_valid,
  input  logic [1:0]                               cnt_cmd_op,
  input  logic [PACKETS_WIDTH-1:0]                 cnt_cmd_packets,
  input  logic [BYTES_WIDTH-1:0]                   cnt_cmd_bytes,
  input  logic [INDEX_WIDTH-1:0]                   cnt_cmd_index,
  output logic                                     cnt_rsp_valid,
  output logic [PACKETS_WIDTH-1:0]                 cnt_rsp_packets,
  output logic [BYTES_WIDTH-1:0]                   cnt_rsp_bytes,
  input  logic                                     inject_valid,
  input  logic [INDEX_WIDTH-1:0]                   inject_index,
  input  logic                                     inject_double,
  output logic                                     inject_done,

  // To the slices
  output logic [NUM_SLICES-1:0]                    cmd_valid,
  output logic [1:0]                               cmd_op,
  output logic [PACKETS_WIDTH-1:0]                 cmd_packets,
  output logic [BYTES_WIDTH-1:0]                   cmd_bytes,
  output logic                                     cmd_bank,
  output logic [ENTRY_WIDTH-1:0]                   cmd_entry,
  output logic [NUM_SLICES-1:0]                    slice_inject_valid,
  output logic                                     slice_inject_bank,
  output logic [ENTRY_WIDTH-1:0]                   slice_inject_entry,
  output logic                                     slice_inject_double,

  // From the slices
  input  logic [NUM_SLICES-1:0]                    rsp_valid,
  input  logic [NUM_SLICES-1:0][PACKETS_WIDTH-1:0] rsp_packets,
  input  logic [NUM_SLICES-1:0][BYTES_WIDTH-1:0]   rsp_bytes,
  input  logic [NUM_SLICES-1:0]                    slice_inject_done
);

  // Pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= '0;
      slice_inject_valid <= '0;
      cnt_rsp_valid <= 1'b0;
      inject_done <= 1'b0;
    end else begin
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        cmd_valid[slice] <= cnt_cmd_valid && cnt_cmd_index[1:0] == slice[1:0];
        slice_inject_valid[slice] <= inject_valid && inject_index[1:0] == slice[1:0];
      end
      cnt_rsp_valid <= |rsp_valid;
      inject_done <= |slice_inject_done;
    end
  end

  // Command and injection fields
  logic command_clk;
  logic inject_clk;

  clock_gate u_command_gate (
    .clk         (clk),
    .enable      (cnt_cmd_valid),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    cmd_op <= cnt_cmd_op;
    cmd_packets <= cnt_cmd_packets;
    cmd_bytes <= cnt_cmd_bytes;
    cmd_bank <= cnt_cmd_index[2];
    cmd_entry <= cnt_cmd_index[INDEX_WIDTH-1:3];
  end

  clock_gate u_inject_gate (
    .clk         (clk),
    .enable      (inject_valid),
    .test_enable (scan_en),
    .gated_clk   (inject_clk)
  );

  always_ff @(posedge inject_clk) begin
    slice_inject_bank <= inject_index[2];
    slice_inject_entry <= inject_index[INDEX_WIDTH-1:3];
    slice_inject_double <= inject_double;
  end

  // Response
  // Only one command is outstanding in the engine, and only the slice that answers it raises
  // a valid.
  logic response_clk;
  logic [PACKETS_WIDTH-1:0] packets_merged;
  logic [BYTES_WIDTH-1:0]   bytes_merged;

  always_comb begin
    packets_merged = '0;
    bytes_merged = '0;
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      packets_merged = packets_merged | (rsp_packets[slice] & {PACKETS_WIDTH{rsp_valid[slice]}});
      bytes_merged = bytes_merged | (rsp_bytes[slice] & {BYTES_WIDTH{rsp_valid[slice]}});
    end
  end

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (|rsp_valid),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    cnt_rsp_packets <= packets_merged;
    cnt_rsp_bytes <= bytes_merged;
  end

endmodule
