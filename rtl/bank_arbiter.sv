// Round-robin arbiter of one bank over its four input queues. A counter operation from the
// register port wins over the queues for its one cycle, and nothing is granted until the
// reset clear sweep has finished. The winner is registered as the S2 operation, tagged with
// the epoch copy that is active when it is granted.
module bank_arbiter
  import stats_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 init_done,
  input  logic                                 active_copy,
  input  logic [NUM_PIPES-1:0]                 request,
  input  logic [NUM_PIPES*ENTRY_WIDTH-1:0]     request_entry,
  input  logic [NUM_PIPES*LENGTH_WIDTH-1:0]    request_length,
  output logic [NUM_PIPES-1:0]                 grant,
  input  logic                                 command_request,
  input  logic [ENTRY_WIDTH-1:0]               command_entry,
  output logic                                 s2_valid,
  output logic                                 s2_command,
  output logic                                 s2_copy,
  output logic [ENTRY_WIDTH-1:0]               s2_entry,
  output logic [LENGTH_WIDTH-1:0]              s2_length
);

  localparam int PIPE_BITS = $clog2(NUM_PIPES);

  logic [PIPE_BITS-1:0]    first;
  logic [NUM_PIPES-1:0]    eligible;
  logic [2*NUM_PIPES-1:0]  doubled;
  logic [NUM_PIPES-1:0]    rotated;
  logic [NUM_PIPES-1:0]    winner_rotated;
  logic [2*NUM_PIPES-1:0]  winner_doubled;
  logic                    any_request;
  logic [ENTRY_WIDTH-1:0]  grant_entry;
  logic [LENGTH_WIDTH-1:0] grant_length;
  logic [PIPE_BITS-1:0]    grant_index;

  assign eligible = init_done && !command_request ? request : '0;
  assign any_request = |eligible;

  // Rotate so that the queue after the last winner comes first, pick the lowest, rotate back
  assign doubled = {eligible, eligible};
  assign rotated = NUM_PIPES'(doubled >> first);

  always_comb begin
    winner_rotated = '0;
    for (int index = NUM_PIPES - 1; index >= 0; index--) begin
      if (rotated[index]) begin
        winner_rotated = '0;
        winner_rotated[index] = 1'b1;
      end
    end
  end

  assign winner_doubled = {{NUM_PIPES{1'b0}}, winner_rotated} << first;
  assign grant = winner_doubled[NUM_PIPES-1:0] | winner_doubled[2*NUM_PIPES-1:NUM_PIPES];

  // Granted queue's operation
  always_comb begin
    grant_entry = '0;
    grant_length = '0;
    grant_index = '0;
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      if (grant[pipe]) begin
        grant_entry = grant_entry | request_entry[pipe*ENTRY_WIDTH +: ENTRY_WIDTH];
        grant_length = grant_length | request_length[pipe*LENGTH_WIDTH +: LENGTH_WIDTH];
        grant_index = grant_index | PIPE_BITS'(pipe);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= '0;
      s2_valid <= 1'b0;
    end else begin
      if (any_request) begin
        first <= grant_index + 1'b1;
      end
      s2_valid <= any_request || command_request;
    end
  end

  // S2 operation
  always_ff @(posedge clk) begin
    s2_command <= command_request;
    s2_copy <= active_copy;
    s2_entry <= command_request ? command_entry : grant_entry;
    s2_length <= grant_length;
  end

endmodule
