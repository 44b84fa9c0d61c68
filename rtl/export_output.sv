// AXI4-Stream output stage of the export path. The output register and one holding register
// take the FIFO read data in the cycle after the read. A read is taken only when a register
// will be free for it, and exp_tlast is set on the last record of each epoch.
module export_output
  import stats_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // From the export FIFO
  input  logic                    read_valid,
  input  logic [RECORD_WIDTH-1:0] read_data,
  output logic                    full,
  output logic                    accept,

  output logic                    exp_tvalid,
  input  logic                    exp_tready,
  output logic [RECORD_WIDTH-1:0] exp_tdata,
  output logic                    exp_tlast,

  output logic                    export_done
);

  localparam int EPOCH_RECORDS = NUM_SLICES * (1 << ENTRY_WIDTH);
  localparam int RECORD_COUNT_WIDTH = $clog2(EPOCH_RECORDS);

  logic                          hold_valid;
  logic [RECORD_WIDTH-1:0]       hold_data;
  logic                          transfer;
  logic                          output_free;
  logic                          output_load;
  logic                          hold_load;
  logic [RECORD_COUNT_WIDTH-1:0] record_count;

  assign transfer = exp_tvalid && exp_tready;
  assign output_free = !exp_tvalid || exp_tready;
  assign output_load = output_free && (hold_valid || read_valid);
  assign hold_load = read_valid && !(output_free && !hold_valid);

  // Valids, record count and last flag
  logic output_valid_next;
  logic hold_valid_next;

  assign output_valid_next = output_free ? (hold_valid || read_valid) : 1'b1;
  assign hold_valid_next = output_free ? (hold_valid && read_valid) : (hold_valid || read_valid);

  // A read issued now lands in the next cycle and is taken only if one register stays free.
  assign accept = !(output_valid_next && hold_valid_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exp_tvalid <= 1'b0;
      exp_tlast <= 1'b0;
      hold_valid <= 1'b0;
      full <= 1'b0;
      record_count <= '0;
    end else begin
      exp_tvalid <= output_valid_next;
      hold_valid <= hold_valid_next;
      full <= output_valid_next && hold_valid_next;
      if (output_load) begin
        exp_tlast <= &record_count;
        record_count <= record_count + 1'b1;
      end
    end
  end

  // Data registers
  // Both are clock gated on their loads, because they change only during an export.
  logic output_clk;
  logic hold_clk;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge output_clk) begin
    exp_tdata <= hold_valid ? hold_data : read_data;
  end

  always_ff @(posedge hold_clk) begin
    hold_data <= read_data;
  end

  assign export_done = transfer && exp_tlast;

endmodule
