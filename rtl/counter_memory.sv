// The four counter macros of one bank (copy A and B, each two deep on entry bit 7) and the
// sharing of their ports. The active copy belongs to the bank pipeline and the frozen copy
// to the scanner, which also writes zero behind its reads. After reset the clear sweep
// writes zero into all four at once. The scanner's words are corrected here, in the bank.
module counter_memory
  import stats_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   sweep_active,
  input  logic [ENTRY_WIDTH-2:0] sweep_address,
  input  logic                   pipe_read_enable,
  input  logic                   pipe_read_copy,
  input  logic [ENTRY_WIDTH-1:0] pipe_read_entry,
  input  logic                   pipe_data_copy,
  input  logic                   pipe_data_deep,
  output logic [WORD_WIDTH-1:0]  pipe_read_word,
  input  logic                   pipe_write_valid,
  input  logic                   pipe_write_copy,
  input  logic [ENTRY_WIDTH-1:0] pipe_write_entry,
  input  logic [WORD_WIDTH-1:0]  pipe_write_word,
  input  logic [1:0]             write_flip,
  input  logic                   scan_copy,
  input  logic                   scan_active,
  input  logic                   scan_read,
  input  logic [ENTRY_WIDTH-1:0] scan_entry,
  input  logic                   scan_data_valid,
  input  logic                   scan_data_deep,
  output logic [DATA_WIDTH-1:0]  scan_data,
  output logic                   scan_corrected,
  output logic                   scan_uncorrectable
);

  localparam int ADDRESS_WIDTH = ENTRY_WIDTH - 1;
  localparam int COPIES = 2;
  localparam int DEPTHS = 2;

  logic [ADDRESS_WIDTH-1:0] read_address [COPIES];
  logic [DEPTHS-1:0]        read_enable [COPIES];
  logic [ADDRESS_WIDTH-1:0] write_address [COPIES];
  logic [DEPTHS-1:0]        write_enable [COPIES];
  logic [COPIES-1:0]        write_keep;
  logic [WORD_WIDTH-1:0]    flipped_word;
  logic [WORD_WIDTH-1:0]    write_data [COPIES];
  logic [WORD_WIDTH-1:0]    read_data [COPIES][DEPTHS];
  logic                     scan_word_clock;
  logic [WORD_WIDTH-1:0]    scan_word;

  // Read ports
  always_comb begin
    for (int copy = 0; copy < COPIES; copy++) begin
      read_address[copy] = scan_active && scan_copy == copy[0]
                           ? scan_entry[ADDRESS_WIDTH-1:0]
                           : pipe_read_entry[ADDRESS_WIDTH-1:0];
      for (int deep = 0; deep < DEPTHS; deep++) begin
        read_enable[copy][deep] = (pipe_read_enable
                                   && pipe_read_copy == copy[0]
                                   && pipe_read_entry[ADDRESS_WIDTH] == deep[0])
                                  || (scan_read
                                      && scan_copy == copy[0]
                                      && scan_entry[ADDRESS_WIDTH] == deep[0]);
      end
    end
  end

  // Write port registers. The sweep and the scanner write zero, so only the pipeline's
  // writes keep the data word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int copy = 0; copy < COPIES; copy++) begin
        write_enable[copy] <= '0;
      end
    end else begin
      for (int copy = 0; copy < COPIES; copy++) begin
        for (int deep = 0; deep < DEPTHS; deep++) begin
          write_enable[copy][deep] <= sweep_active
                                      || (pipe_write_valid
                                          && pipe_write_copy == copy[0]
                                          && pipe_write_entry[ADDRESS_WIDTH] == deep[0])
                                      || (scan_read
                                          && scan_copy == copy[0]
                                          && scan_entry[ADDRESS_WIDTH] == deep[0]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int copy = 0; copy < COPIES; copy++) begin
      if (sweep_active) begin
        write_address[copy] <= sweep_address;
        write_keep[copy] <= 1'b0;
      end else if (pipe_write_valid && pipe_write_copy == copy[0]) begin
        write_address[copy] <= pipe_write_entry[ADDRESS_WIDTH-1:0];
        write_keep[copy] <= 1'b1;
      end else begin
        write_address[copy] <= scan_entry[ADDRESS_WIDTH-1:0];
        write_keep[copy] <= 1'b0;
      end
    end
  end

  assign flipped_word = {pipe_write_word[WORD_WIDTH-1:2], pipe_write_word[1:0] ^ write_flip};

  always_comb begin
    for (int copy = 0; copy < COPIES; copy++) begin
      write_data[copy] = write_keep[copy] ? flipped_word : '0;
    end
  end

  // Macros
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    for (genvar deep = 0; deep < DEPTHS; deep++) begin : g_deep
      sram_1r1w_128x64 u_counter_macro (
        .clk           (clk),
        .read_enable   (read_enable[copy][deep]),
        .read_address  (read_address[copy]),
        .read_data     (read_data[copy][deep]),
        .write_enable  (write_enable[copy][deep]),
        .write_address (write_address[copy]),
        .write_data    (write_data[copy])
      );
    end
  end

  // Pipeline read data, selected in S3
  assign pipe_read_word = read_data[pipe_data_copy][pipe_data_deep];

  // Scanner read data and correction
  clock_gate u_scan_word_gate (
    .clk         (clk),
    .enable      (scan_data_valid),
    .test_enable (scan_en),
    .gated_clk   (scan_word_clock)
  );

  always_ff @(posedge scan_word_clock) begin
    scan_word <= read_data[scan_copy][scan_data_deep];
  end

  secded_decode u_scan_decode (
    .word          (scan_word),
    .data          (scan_data),
    .corrected     (scan_corrected),
    .uncorrectable (scan_uncorrectable)
  );

endmodule
