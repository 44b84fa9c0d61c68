// Input queue of one pipeline for one bank. An update that finds the queue empty is
// offered to the arbiter straight from the slice input register and is stored only if it
// loses. The queue cannot overflow because the top spends a credit for every update it
// sends, and a credit comes back here only when an entry leaves (credit_return).
module input_queue
  import stats_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    push_valid,
  input  logic [ENTRY_WIDTH-1:0]  push_entry,
  input  logic [LENGTH_WIDTH-1:0] push_length,
  output logic                    request,
  output logic [ENTRY_WIDTH-1:0]  head_entry,
  output logic [LENGTH_WIDTH-1:0] head_length,
  input  logic                    grant,
  output logic                    credit_return
);

  localparam int POINTER_WIDTH = $clog2(QUEUE_DEPTH);
  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);
  localparam int SLOT_WIDTH = ENTRY_WIDTH + LENGTH_WIDTH;
  localparam logic [POINTER_WIDTH-1:0] LAST_SLOT = POINTER_WIDTH'(QUEUE_DEPTH - 1);

  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [COUNT_WIDTH-1:0]   count;
  logic                     empty;
  logic                     push;
  logic                     pop;
  logic [SLOT_WIDTH-1:0]    slot [QUEUE_DEPTH];
  logic [SLOT_WIDTH-1:0]    head_slot;
  logic [QUEUE_DEPTH-1:0]   slot_clock;

  assign empty = count == '0;
  assign request = push_valid || !empty;
  assign pop = grant && !empty;
  assign push = push_valid && !(grant && empty);

  // Head or bypass
  assign head_slot = empty ? {push_entry, push_length} : slot[read_pointer];
  assign head_entry = head_slot[SLOT_WIDTH-1:LENGTH_WIDTH];
  assign head_length = head_slot[LENGTH_WIDTH-1:0];

  // Pointers and fill count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
      credit_return <= 1'b0;
    end else begin
      if (pop) begin
        read_pointer <= read_pointer == LAST_SLOT ? '0 : read_pointer + 1'b1;
      end
      if (push) begin
        write_pointer <= write_pointer == LAST_SLOT ? '0 : write_pointer + 1'b1;
      end
      count <= count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
      credit_return <= grant;
    end
  end

  // Storage, one clock gate per slot
  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_slot
    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER_WIDTH'(index)),
      .test_enable (scan_en),
      .gated_clk   (slot_clock[index])
    );

    logic [SLOT_WIDTH-1:0] stored;

    always_ff @(posedge slot_clock[index]) begin
      stored <= {push_entry, push_length};
    end

    assign slot[index] = stored;
  end

endmodule
