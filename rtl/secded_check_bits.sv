// Check bits of 56 data bits, one parity per row of the H matrix
module secded_check_bits
  import stats_pkg::*;
  import secded_pkg::*;
(
  input  logic [DATA_WIDTH-1:0]  data,
  output logic [CHECK_WIDTH-1:0] check
);

  always_comb begin
    for (int row = 0; row < CHECK_WIDTH; row++) begin
      check[row] = 1'b0;
      for (int bit_index = 0; bit_index < DATA_WIDTH; bit_index++) begin
        if (COLUMN[bit_index][row]) begin
          check[row] = check[row] ^ data[bit_index];
        end
      end
    end
  end

endmodule
