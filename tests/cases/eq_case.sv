// Register with enable and synchronous reset, the reference for the equivalence self-test
module eq_case (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic scan_in,
  input  logic enable,
  input  logic d,
  output logic q,
  output logic scan_out
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q <= 1'b0;
    end else if (enable) begin
      q <= d;
    end
  end

  assign scan_out = 1'b0;

endmodule
