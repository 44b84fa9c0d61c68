// Two-entry skid buffer whose ready toward the sender is a register output
module skid_buffer #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             accept;
  logic             main_free;
  logic             skid_valid_next;

  assign accept = in_valid && in_ready;
  assign main_free = !out_valid || out_ready;

  // Entry valids and ready
  // Ready is high only when the skid entry will be empty. An entry accepted while the main
  // entry is held then always finds room.
  assign skid_valid_next = main_free ? 1'b0 : (skid_valid || accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (main_free) begin
        out_valid <= skid_valid || accept;
      end
      skid_valid <= skid_valid_next;
      in_ready <= enable && !skid_valid_next;
    end
  end

  // Entry data
  always_ff @(posedge clk) begin
    if (main_free) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
    if (!main_free && !skid_valid) begin
      skid_data <= in_data;
    end
  end

endmodule
