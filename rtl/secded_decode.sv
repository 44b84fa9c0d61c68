// SEC-DED correction of one counter word read from a macro
module secded_decode
  import stats_pkg::*;
  import secded_pkg::*;
(
  input  logic [WORD_WIDTH-1:0] word,
  output logic [DATA_WIDTH-1:0] data,
  output logic                  corrected,
  output logic                  uncorrectable
);

  logic [CHECK_WIDTH-1:0] recomputed;
  logic [CHECK_WIDTH-1:0] syndrome;
  logic                   syndrome_odd;
  logic                   syndrome_zero;
  logic                   syndrome_full;
  logic                   unused_spare;

  secded_check_bits u_check_bits (
    .data  (word[DATA_WIDTH-1:0]),
    .check (recomputed)
  );

  assign syndrome = recomputed ^ word[DATA_WIDTH+CHECK_WIDTH-1:DATA_WIDTH];
  assign syndrome_odd = ^syndrome;
  assign syndrome_zero = syndrome == '0;
  assign syndrome_full = syndrome == '1;

  // Bit 63 is written as zero and is not covered by the code
  assign unused_spare = word[WORD_WIDTH-1];

  // Flip the data bit whose column matches
  always_comb begin
    for (int bit_index = 0; bit_index < DATA_WIDTH; bit_index++) begin
      data[bit_index] = word[bit_index] ^ (syndrome == COLUMN[bit_index]);
    end
  end

  // An odd syndrome of weight seven matches no column, so it is a multiple error
  assign corrected = syndrome_odd && !syndrome_full;
  assign uncorrectable = !syndrome_zero && (!syndrome_odd || syndrome_full);

endmodule
