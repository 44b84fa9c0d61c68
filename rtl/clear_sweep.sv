// Zero fill of every counter macro after reset, one address per cycle
module clear_sweep
  import stats_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  output logic                   sweep_active,
  output logic [ENTRY_WIDTH-2:0] sweep_address,
  output logic                   init_done
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_address <= '0;
      init_done <= 1'b0;
    end else if (sweep_active) begin
      sweep_address <= sweep_address + 1'b1;
      if (sweep_address == '1) begin
        sweep_active <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

endmodule
