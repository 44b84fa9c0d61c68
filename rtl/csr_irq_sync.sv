// Interrupt level from the core register file, brought onto csr_irq
module csr_irq_sync (
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic irq,
  output logic csr_irq
);

  logic irq_synced;

  sync_bit #(
    .STAGES (2)
  ) u_irq_sync (
    .clk (reg_clk),
    .d   (irq),
    .q   (irq_synced)
  );

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      csr_irq <= 1'b0;
    end else begin
      csr_irq <= irq_synced;
    end
  end

endmodule
