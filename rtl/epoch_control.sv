// Epoch swap control and the epoch timer
module epoch_control
  import stats_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,

  input  logic        swap_request,
  input  logic [31:0] timer_period,
  input  logic        timer_restart,
  input  logic        export_done,

  output logic        epoch_swap,
  output logic        swap_pending,
  output logic        export_busy,
  output logic [1:0]  active_epoch,
  output logic [1:0]  export_epoch
);

  // Timer
  // A down count with a registered last-cycle flag keeps the 32-bit compare off the reload.
  logic [31:0] timer_remaining;
  logic        timer_last;
  logic        timer_off;
  logic        timer_expired;

  assign timer_off = timer_period == '0;
  assign timer_expired = timer_last && !timer_off;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer_remaining <= '0;
      timer_last <= 1'b0;
    end else if (timer_restart || timer_off || timer_last) begin
      timer_remaining <= timer_period;
      timer_last <= timer_period == 32'd1;
    end else begin
      timer_remaining <= timer_remaining - 1'b1;
      timer_last <= timer_remaining == 32'd2;
    end
  end

  // Swap grant
  // A request that arrives in the grant cycle stays pending for the next swap.
  logic grant;

  assign grant = swap_pending && !export_busy && core_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_pending <= 1'b0;
      export_busy <= 1'b0;
      epoch_swap <= 1'b0;
      active_epoch <= '0;
    end else begin
      swap_pending <= (swap_pending && !grant) || swap_request || timer_expired;
      epoch_swap <= grant;
      if (grant) begin
        export_busy <= 1'b1;
      end else if (export_done) begin
        export_busy <= 1'b0;
      end
      if (grant) begin
        active_epoch <= active_epoch + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      export_epoch <= active_epoch;
    end
  end

endmodule
