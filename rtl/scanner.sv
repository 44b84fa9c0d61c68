// Epoch copy control and the scan of the frozen copy. An epoch swap makes the other copy
// active at once, so operations granted from the next cycle count into it. The scan waits
// until no operation on the old copy is left in either bank pipeline, then reads one entry
// of both banks per cycle in ascending order, each read holding one record credit. The
// zero write of an entry follows its read by one cycle, since a read of the address written
// at the same edge returns no data.
module scanner
  import stats_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   epoch_swap,
  input  logic                   rec_credit,
  input  logic [NUM_BANKS-1:0]   frozen_busy,
  output logic                   active_copy,
  output logic                   scan_active,
  output logic                   scan_read,
  output logic [ENTRY_WIDTH-1:0] scan_entry,
  output logic                   data_valid,
  output logic [ENTRY_WIDTH-1:0] data_entry,
  output logic                   record_valid,
  output logic [ENTRY_WIDTH-1:0] record_entry
);

  localparam int CREDIT_WIDTH = $clog2(REC_CREDITS + 1);

  logic                    scan_pending;
  logic [CREDIT_WIDTH-1:0] credits;

  assign scan_read = scan_active && credits != '0;

  // Epoch copy and scan control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_copy <= 1'b0;
      scan_pending <= 1'b0;
      scan_active <= 1'b0;
      scan_entry <= '0;
    end else begin
      if (epoch_swap) begin
        active_copy <= !active_copy;
        scan_pending <= 1'b1;
      end else if (scan_pending && frozen_busy == '0) begin
        scan_pending <= 1'b0;
        scan_active <= 1'b1;
      end
      if (scan_read) begin
        scan_entry <= scan_entry + 1'b1;
        if (scan_entry == '1) begin
          scan_active <= 1'b0;
        end
      end
    end
  end

  // Record credits, taken when the read is issued
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_WIDTH'(REC_CREDITS);
    end else begin
      credits <= credits + CREDIT_WIDTH'(rec_credit) - CREDIT_WIDTH'(scan_read);
    end
  end

  // Read data stage, then the correction stage that feeds the record register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      data_valid <= scan_read;
      record_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_entry <= scan_entry;
    record_entry <= data_entry;
  end

endmodule
