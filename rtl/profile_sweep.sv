// Profile table clear after reset, and the ready level of the whole core
module profile_sweep
  import stats_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [NUM_SLICES-1:0] slice_init_done,

  output logic                  sweep_active,
  output logic [ID_WIDTH-1:0]   sweep_id,
  output logic                  core_ready
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_id <= '0;
      core_ready <= 1'b0;
    end else begin
      if (sweep_active) begin
        sweep_id <= sweep_id + 1'b1;
      end
      if (&sweep_id) begin
        sweep_active <= 1'b0;
      end
      core_ready <= !sweep_active && &slice_init_done;
    end
  end

endmodule
