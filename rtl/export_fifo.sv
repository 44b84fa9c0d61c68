// Export FIFO of EXPORT_FIFO_DEPTH records in two 128x64 register files. The head is read
// whenever the FIFO holds a record and the output stage is not full, and the read pointer
// moves only when the output stage takes that read. A read that is not taken is repeated in
// the next cycle, which keeps exp_tready away from the macro pins.
module export_fifo
  import stats_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    write_valid,
  input  logic [RECORD_WIDTH-1:0] write_data,
  output logic                    full,

  input  logic                    output_full,
  input  logic                    output_accept,
  output logic                    read_valid,
  output logic [RECORD_WIDTH-1:0] read_data
);

  localparam int ADDRESS_WIDTH = $clog2(EXPORT_FIFO_DEPTH);
  localparam int HALF_WIDTH = RECORD_WIDTH / 2;

  logic [ADDRESS_WIDTH-1:0] write_address;
  logic [ADDRESS_WIDTH-1:0] read_address;
  logic [ADDRESS_WIDTH:0]   count;
  logic [ADDRESS_WIDTH:0]   count_written;
  logic                     empty;
  logic                     read_enable;
  logic                     read_taken;

  // Pointers and fill count
  // read_taken arrives late from exp_tready and only picks between precomputed values.
  assign read_enable = !empty && !output_full;
  assign read_taken = read_enable && output_accept;
  assign count_written = count + {{ADDRESS_WIDTH{1'b0}}, write_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address <= '0;
      read_address <= '0;
      count <= '0;
      empty <= 1'b1;
      full <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      if (write_valid) begin
        write_address <= write_address + 1'b1;
      end
      if (read_taken) begin
        read_address <= read_address + 1'b1;
        count <= count_written - 1'b1;
        empty <= count_written == (ADDRESS_WIDTH + 1)'(1);
        full <= 1'b0;
      end else begin
        count <= count_written;
        empty <= count_written == '0;
        full <= count_written == (ADDRESS_WIDTH + 1)'(EXPORT_FIFO_DEPTH);
      end
      read_valid <= read_taken;
    end
  end

  // Storage
  // The read address equals the write address only when the FIFO is empty or full, and then
  // either the read or the write is off. The macros never see a read of the address written.
  for (genvar half = 0; half < 2; half++) begin : g_half
    sram_1r1w_128x64 u_sram (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data[half*HALF_WIDTH +: HALF_WIDTH]),
      .write_enable  (write_valid),
      .write_address (write_address),
      .write_data    (write_data[half*HALF_WIDTH +: HALF_WIDTH])
    );
  end

endmodule
