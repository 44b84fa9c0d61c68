// Export record register of the slice, even bank in the low half
module record_packer
  import stats_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          record_valid,
  input  logic [ENTRY_WIDTH-1:0]        record_entry,
  input  logic [NUM_BANKS*DATA_WIDTH-1:0] bank_data,
  input  logic [NUM_BANKS-1:0]          bank_corrected,
  input  logic [NUM_BANKS-1:0]          bank_uncorrectable,
  output logic                          rec_valid,
  output logic [SLICE_RECORD_WIDTH-1:0] rec_data
);

  logic                                record_clock;
  logic [NUM_BANKS*DATA_WIDTH-1:0]     counts;
  logic [2*NUM_BANKS-1:0]              status;

  // An uncorrectable word is exported as zero counts with its flag set
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      counts[bank*DATA_WIDTH +: DATA_WIDTH] = bank_uncorrectable[bank]
                                             ? '0
                                             : bank_data[bank*DATA_WIDTH +: DATA_WIDTH];
      status[2*bank] = bank_corrected[bank];
      status[2*bank+1] = bank_uncorrectable[bank];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
    end else begin
      rec_valid <= record_valid;
    end
  end

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_valid),
    .test_enable (scan_en),
    .gated_clk   (record_clock)
  );

  always_ff @(posedge record_clock) begin
    rec_data <= {record_entry, status, counts};
  end

endmodule
