// Export merge: lands each slice's records in a buffer of REC_CREDITS entries, picks one
// slice per cycle round-robin into the export FIFO and returns that slice a record credit.
// The record gets the exported epoch number and the slice number in bits [127:124].
module export_merge
  import stats_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        scan_en,
  input  logic [1:0]                                  export_epoch,

  // From the slices
  input  logic [NUM_SLICES-1:0]                       rec_valid,
  input  logic [NUM_SLICES-1:0][SLICE_RECORD_WIDTH-1:0] rec_data,
  output logic [NUM_SLICES-1:0]                       rec_credit,

  // To the export FIFO
  input  logic                                        fifo_full,
  output logic                                        fifo_write,
  output logic [RECORD_WIDTH-1:0]                     fifo_wdata
);

  localparam int SLOT_WIDTH = (REC_CREDITS > 1) ? $clog2(REC_CREDITS) : 1;

  logic [NUM_SLICES-1:0][REC_CREDITS-1:0] slot_valid;
  logic [NUM_SLICES-1:0][SLOT_WIDTH-1:0]  write_slot;
  logic [NUM_SLICES-1:0][SLOT_WIDTH-1:0]  read_slot;
  logic [SLICE_RECORD_WIDTH-1:0]          slot_record [NUM_SLICES][REC_CREDITS];

  logic [NUM_SLICES-1:0]                  head_valid;
  logic [SLICE_RECORD_WIDTH-1:0]          head_record [NUM_SLICES];
  logic [NUM_SLICES-1:0]                  pick;
  logic [1:0]                             last_pick;

  // Landing buffers
  // Each slot is clock gated on its own write, since records arrive only during an export.
  for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : g_slice
    for (genvar slot = 0; slot < REC_CREDITS; slot++) begin : g_slot
      logic                          slot_clk;
      logic [SLICE_RECORD_WIDTH-1:0] record;

      clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (rec_valid[slice] && write_slot[slice] == SLOT_WIDTH'(slot)),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        record <= rec_data[slice];
      end

      assign slot_record[slice][slot] = record;
    end

    assign head_valid[slice] = slot_valid[slice][read_slot[slice]];
    assign head_record[slice] = slot_record[slice][read_slot[slice]];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      write_slot <= '0;
      read_slot <= '0;
    end else begin
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        if (rec_valid[slice]) begin
          slot_valid[slice][write_slot[slice]] <= 1'b1;
          write_slot[slice] <= (write_slot[slice] == SLOT_WIDTH'(REC_CREDITS - 1)) ? '0 : write_slot[slice] + 1'b1;
        end
        if (pick[slice]) begin
          slot_valid[slice][read_slot[slice]] <= 1'b0;
          read_slot[slice] <= (read_slot[slice] == SLOT_WIDTH'(REC_CREDITS - 1)) ? '0 : read_slot[slice] + 1'b1;
        end
      end
    end
  end

  // Round-robin pick, starting after the last slice picked
  always_comb begin
    logic [1:0] candidate;
    logic       found;
    pick = '0;
    found = 1'b0;
    for (int offset = 1; offset <= NUM_SLICES; offset++) begin
      candidate = last_pick + offset[1:0];
      if (!found && head_valid[candidate] && !fifo_full) begin
        pick[candidate] = 1'b1;
        found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_pick <= '0;
      rec_credit <= '0;
    end else begin
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        if (pick[slice]) begin
          last_pick <= slice[1:0];
        end
      end
      rec_credit <= pick;
    end
  end

  // FIFO write
  always_comb begin
    fifo_write = |pick;
    fifo_wdata = '0;
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      if (pick[slice]) begin
        fifo_wdata = fifo_wdata | {export_epoch, slice[1:0], head_record[slice]};
      end
    end
  end

endmodule
