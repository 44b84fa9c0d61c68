// Control outputs of the top's netlist after a power-up reset
`timescale 1ps/1ps

module reset_x_tb;

  localparam int CORE_HALF = 476;
  localparam int REG_HALF = 4000;
  localparam int RESET_REG_CYCLES = 16;
  localparam int SWEEP_LIMIT = 4000;
  localparam int WATCH_REG_CYCLES = 100;
  localparam int ACK_LIMIT = 200;

  // Ports
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [20:0] scan_in = '0;
  wire  [20:0] scan_out;
  logic upd0_valid = 1'b0, upd1_valid = 1'b0, upd2_valid = 1'b0, upd3_valid = 1'b0;
  logic [7:0] upd0_id = '0, upd1_id = '0, upd2_id = '0, upd3_id = '0;
  logic [2:0] upd0_class = '0, upd1_class = '0, upd2_class = '0, upd3_class = '0;
  logic [13:0] upd0_length = '0, upd1_length = '0, upd2_length = '0, upd3_length = '0;
  wire  upd0_ready, upd1_ready, upd2_ready, upd3_ready;
  logic exp_tready = 1'b1;
  wire  exp_tvalid, exp_tlast;
  wire  [127:0] exp_tdata;
  logic csr_req = 1'b0, csr_write = 1'b0;
  logic [15:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  wire  csr_ack, csr_error, csr_irq;
  wire  [31:0] csr_rdata;

  stats_engine dut (.*);

  always #CORE_HALF core_clk = ~core_clk;
  always #REG_HALF reg_clk = ~reg_clk;

  wire [3:0] ready = {upd3_ready, upd2_ready, upd1_ready, upd0_ready};

  // Watch
  // From the end of the sweep on, every control output is sampled between the edges of
  // its own clock.
  bit watching = 1'b0;
  int core_unknown = 0;
  int reg_unknown = 0;

  always @(negedge core_clk) begin
    if (watching && $isunknown({ready, exp_tvalid, exp_tlast})) begin
      if (core_unknown < 4) begin
        $display("%0t ps: unknown core output: upd_ready %b exp_tvalid %b exp_tlast %b", $time, ready, exp_tvalid, exp_tlast);
      end
      core_unknown++;
    end
  end

  always @(negedge reg_clk) begin
    if (watching && $isunknown({csr_ack, csr_error, csr_irq})) begin
      if (reg_unknown < 4) begin
        $display("%0t ps: unknown register output: csr_ack %b csr_error %b csr_irq %b", $time, csr_ack, csr_error, csr_irq);
      end
      reg_unknown++;
    end
  end

  int failed = 0;
  int sweep_cycles;
  int wait_cycles;

  initial begin
    // Power-up reset of both domains, from an all-X start
    repeat (RESET_REG_CYCLES) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;

    // Clear sweep
    sweep_cycles = 0;
    while (ready !== 4'hf && sweep_cycles < SWEEP_LIMIT) begin
      @(negedge core_clk);
      sweep_cycles++;
    end
    if (ready !== 4'hf) begin
      $display("MISS: the update ports are not ready %0d core cycles after reset (upd_ready %b)", SWEEP_LIMIT, ready);
      failed++;
    end else begin
      $display("sweep: every update port ready %0d core cycles after reset", sweep_cycles);
    end
    watching = 1'b1;

    // One register read of SCRATCH
    repeat (8) @(negedge reg_clk);
    csr_addr = 16'h300f;
    csr_req = 1'b1;
    wait_cycles = 0;
    while (csr_ack !== 1'b1 && wait_cycles < ACK_LIMIT) begin
      @(negedge reg_clk);
      wait_cycles++;
    end
    if (csr_ack !== 1'b1) begin
      $display("MISS: no acknowledge of a register read in %0d reg cycles (csr_ack %b)", ACK_LIMIT, csr_ack);
      failed++;
    end else if (csr_error !== 1'b0 || $isunknown(csr_rdata)) begin
      $display("MISS: register read of SCRATCH gave csr_error %b, csr_rdata %h", csr_error, csr_rdata);
      failed++;
    end else begin
      $display("register read: acknowledged after %0d reg cycles, csr_rdata %h", wait_cycles, csr_rdata);
    end
    csr_req = 1'b0;
    wait_cycles = 0;
    while (csr_ack !== 1'b0 && wait_cycles < ACK_LIMIT) begin
      @(negedge reg_clk);
      wait_cycles++;
    end
    if (csr_ack !== 1'b0) begin
      $display("MISS: csr_ack stays %b after the request is dropped", csr_ack);
      failed++;
    end

    repeat (WATCH_REG_CYCLES) @(negedge reg_clk);

    // Verdict
    if (core_unknown > 0 || reg_unknown > 0) begin
      $display("MISS: control outputs unknown after the sweep in %0d core and %0d reg cycles", core_unknown, reg_unknown);
      failed++;
    end
    if (failed > 0) begin
      $error("reset: FAIL, %0d misses", failed);
    end else begin
      $display("reset: PASS, no control output unknown after the sweep");
    end
    $finish;
  end

endmodule
