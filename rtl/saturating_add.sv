// Unsigned add that sticks at all ones instead of wrapping
module saturating_add #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] base,
  input  logic [WIDTH-1:0] increment,
  output logic [WIDTH-1:0] sum
);

  logic             carry;
  logic [WIDTH-1:0] raw_sum;

  assign {carry, raw_sum} = {1'b0, base} + {1'b0, increment};
  assign sum = carry ? '1 : raw_sum;

endmodule
