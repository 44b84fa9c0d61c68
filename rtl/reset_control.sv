// Reset synchronizer, stretcher and registered fan-out for one clock domain
module reset_control
  import stats_pkg::*;
#(
  parameter int STAGES = 2,
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              pin_rst_n,
  output logic [COPIES-1:0] rst_n
);

  localparam int COUNT_WIDTH = $clog2(RESET_STRETCH);

  // Pin synchronizer
  logic synced_n;

  sync_bit #(.STAGES(STAGES)) u_sync (
    .clk (clk),
    .d   (pin_rst_n),
    .q   (synced_n)
  );

  // Stretch
  // The counter takes its reset from the synchronized pin, and the domain stays in reset for
  // RESET_STRETCH cycles after the pin is seen high.
  logic [COUNT_WIDTH-1:0] count;
  logic                   released;

  always_ff @(posedge clk) begin
    if (!synced_n) begin
      count <= '0;
      released <= 1'b0;
    end else if (!released) begin
      count <= count + 1'b1;
      released <= count == COUNT_WIDTH'(RESET_STRETCH - 1);
    end
  end

  // Fan-out copies
  always_ff @(posedge clk) begin
    rst_n <= {COPIES{released}};
  end

endmodule
