// Slice input register (S0) for the four pipeline buses and the counter command
module slice_input_register
  import stats_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic [NUM_PIPES-1:0]                  upd_valid,
  input  logic [NUM_PIPES-1:0]                  upd_bank,
  input  logic [NUM_PIPES*ENTRY_WIDTH-1:0]      upd_entry,
  input  logic [NUM_PIPES*LENGTH_WIDTH-1:0]     upd_length,
  input  logic                                  cmd_valid,
  input  logic [1:0]                            cmd_op,
  input  logic [PACKETS_WIDTH-1:0]              cmd_packets,
  input  logic [BYTES_WIDTH-1:0]                cmd_bytes,
  input  logic                                  cmd_bank,
  input  logic [ENTRY_WIDTH-1:0]                cmd_entry,
  output logic [NUM_PIPES*NUM_BANKS-1:0]        push_valid,
  output logic [NUM_PIPES*ENTRY_WIDTH-1:0]      push_entry,
  output logic [NUM_PIPES*LENGTH_WIDTH-1:0]     push_length,
  output logic [NUM_BANKS-1:0]                  command_request,
  output logic [ENTRY_WIDTH-1:0]                command_entry,
  output logic                                  command_clear,
  output logic                                  command_preset,
  output logic [PACKETS_WIDTH-1:0]              command_packets,
  output logic [BYTES_WIDTH-1:0]                command_bytes
);

  localparam logic [1:0] OP_CLEAR = 2'd1;
  localparam logic [1:0] OP_PRESET = 2'd2;

  logic [NUM_PIPES-1:0] update_valid;
  logic [NUM_PIPES-1:0] update_bank;
  logic                 command_valid;
  logic                 command_bank;
  logic                 command_clock;

  // Pipeline buses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= '0;
    end else begin
      update_valid <= upd_valid;
    end
  end

  always_ff @(posedge clk) begin
    update_bank <= upd_bank;
    push_entry <= upd_entry;
    push_length <= upd_length;
  end

  always_comb begin
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      push_valid[NUM_BANKS*pipe] = update_valid[pipe] && !update_bank[pipe];
      push_valid[NUM_BANKS*pipe+1] = update_valid[pipe] && update_bank[pipe];
    end
  end

  // Counter command. The top keeps one command outstanding in the whole engine, so its
  // operands stay in this register until the bank pipeline has answered.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= cmd_valid;
    end
  end

  clock_gate u_command_gate (
    .clk         (clk),
    .enable      (cmd_valid),
    .test_enable (scan_en),
    .gated_clk   (command_clock)
  );

  always_ff @(posedge command_clock) begin
    command_bank <= cmd_bank;
    command_entry <= cmd_entry;
    command_clear <= cmd_op == OP_CLEAR;
    command_preset <= cmd_op == OP_PRESET;
    command_packets <= cmd_packets;
    command_bytes <= cmd_bytes;
  end

  assign command_request[0] = command_valid && !command_bank;
  assign command_request[1] = command_valid && command_bank;

endmodule
