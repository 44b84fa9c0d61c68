// Credit check stage (T4) and crossbar output register (T5) of one pipeline
module update_route
  import stats_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            core_ready,

  // Profile buffer head
  input  logic                            head_valid,
  output logic                            head_pop,
  input  logic [INDEX_WIDTH-1:0]          head_index,
  input  logic                            head_enabled,
  input  logic [LENGTH_WIDTH-1:0]         head_length,

  output logic                            drop_event,

  // Credit returns of this pipeline, bit 2s+b for slice s and bank b
  input  logic [NUM_SLICES*NUM_BANKS-1:0] credit_return,

  // Toward the slices
  output logic [NUM_SLICES-1:0]           slice_valid,
  output logic                            slice_bank,
  output logic [ENTRY_WIDTH-1:0]          slice_entry,
  output logic [LENGTH_WIDTH-1:0]         slice_length
);

  logic                    t4_valid;
  logic                    t4_ready;
  logic                    t4_advance;
  logic [INDEX_WIDTH-1:0]  t4_index;
  logic [LENGTH_WIDTH-1:0] t4_length;
  logic [2:0]              t4_queue;

  logic [NUM_SLICES*NUM_BANKS-1:0] has_credit;

  // Drop or enter T4
  assign head_pop = head_valid && (!head_enabled || t4_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t4_valid <= 1'b0;
      drop_event <= 1'b0;
    end else begin
      if (t4_ready) begin
        t4_valid <= head_valid && head_enabled;
      end
      drop_event <= head_valid && !head_enabled;
    end
  end

  always_ff @(posedge clk) begin
    if (t4_ready) begin
      t4_index <= head_index;
      t4_length <= head_length;
    end
  end

  // Credit check
  assign t4_queue = {t4_index[1:0], t4_index[2]};
  assign t4_advance = t4_valid && has_credit[t4_queue];
  assign t4_ready = !t4_valid || t4_advance;

  queue_credits u_credits (
    .clk           (clk),
    .rst_n         (rst_n),
    .load          (!core_ready),
    .spend_valid   (t4_advance),
    .spend_queue   (t4_queue),
    .credit_return (credit_return),
    .has_credit    (has_credit)
  );

  // Crossbar output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_valid <= '0;
    end else begin
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        slice_valid[slice] <= t4_advance && t4_index[1:0] == slice[1:0];
      end
    end
  end

  // The data register loads every cycle, because the slices look at it only with a valid.
  always_ff @(posedge clk) begin
    slice_bank <= t4_index[2];
    slice_entry <= t4_index[INDEX_WIDTH-1:3];
    slice_length <= t4_length;
  end

endmodule
