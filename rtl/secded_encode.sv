// Counter word from its data: check bits in [62:56], bit 63 zero
module secded_encode
  import stats_pkg::*;
(
  input  logic [DATA_WIDTH-1:0] data,
  output logic [WORD_WIDTH-1:0] word
);

  logic [CHECK_WIDTH-1:0] check;

  secded_check_bits u_check_bits (
    .data  (data),
    .check (check)
  );

  assign word = {1'b0, check, data};

endmodule
