// H matrix of the counter words' SEC-DED code
package secded_pkg;

  import stats_pkg::*;

  // Data bit columns: all 35 of weight three, then all 21 of weight five. Every row then
  // holds 30 ones, so each check bit is a 30-input parity. Check bit k has column 1 << k.
  localparam logic [CHECK_WIDTH-1:0] COLUMN [DATA_WIDTH] = '{
    7'b0000111, 7'b0001011, 7'b0010011, 7'b0100011, 7'b1000011, 7'b0001101, 7'b0010101,
    7'b0100101, 7'b1000101, 7'b0011001, 7'b0101001, 7'b1001001, 7'b0110001, 7'b1010001,
    7'b1100001, 7'b0001110, 7'b0010110, 7'b0100110, 7'b1000110, 7'b0011010, 7'b0101010,
    7'b1001010, 7'b0110010, 7'b1010010, 7'b1100010, 7'b0011100, 7'b0101100, 7'b1001100,
    7'b0110100, 7'b1010100, 7'b1100100, 7'b0111000, 7'b1011000, 7'b1101000, 7'b1110000,
    7'b0011111, 7'b0101111, 7'b1001111, 7'b0110111, 7'b1010111, 7'b1100111, 7'b0111011,
    7'b1011011, 7'b1101011, 7'b1110011, 7'b0111101, 7'b1011101, 7'b1101101, 7'b1110101,
    7'b1111001, 7'b0111110, 7'b1011110, 7'b1101110, 7'b1110110, 7'b1111010, 7'b1111100
  };

endpackage
