// Scan shift through every chain of a netlist
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 21;
`else
  localparam int CHAINS = 4;
`endif
  localparam int WINDOW = 64;

  // Ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b1;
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
`else
  logic [3:0] upd_valid = '0;
  logic [3:0] upd_bank = '0;
  logic [31:0] upd_entry = '0;
  logic [55:0] upd_length = '0;
  wire  [7:0] credit_return;
  logic cmd_valid = 1'b0;
  logic [1:0] cmd_op = '0;
  logic [23:0] cmd_packets = '0;
  logic [31:0] cmd_bytes = '0;
  logic cmd_bank = 1'b0;
  logic [7:0] cmd_entry = '0;
  wire  rsp_valid;
  wire  [23:0] rsp_packets;
  wire  [31:0] rsp_bytes;
  logic inject_valid = 1'b0, inject_bank = 1'b0, inject_double = 1'b0;
  logic [7:0] inject_entry = '0;
  wire  inject_done;
  wire  [1:0] ecc_corrected, ecc_uncorrectable;
  wire  [15:0] ecc_entry;
  logic epoch_swap = 1'b0;
  wire  rec_valid;
  wire  [123:0] rec_data;
  logic rec_credit = 1'b0;
  wire  init_done;

  stats_slice dut (.*);
`endif

  // Both clocks shift at 100 MHz on the same edges
  always #5 core_clk = ~core_clk;
`ifdef SCAN_TOP
  always #5 reg_clk = ~reg_clk;
`endif

  // Stream and results
  bit sent[CHAINS][$];
  int length[CHAINS];
  int misses[CHAINS];
  int first_chain = 0;
  int scan_flops = -1;
  int limit;
  int cycle;
  int finished;
  int total;
  int failed;

  initial begin
    void'($value$plusargs("first_chain=%d", first_chain));
    if (!$value$plusargs("scan_flops=%d", scan_flops)) begin
      $error("scan shift: +scan_flops is not given");
      $finish;
    end
    limit = scan_flops + WINDOW;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
      misses[chain] = 0;
    end

    // The netlist starts from X, so a chain's length is the number of shifts until its
    // scan output first turns known. From then on every bit must come out as it went in,
    // inverted once for each flop, since ASAP7's scan flops have only an inverting output.
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain].push_back(1'($urandom));
      scan_in[chain] = sent[chain][0];
    end

    for (cycle = 1; cycle <= limit; cycle++) begin
      @(negedge core_clk);
      finished = 0;
      for (int chain = first_chain; chain < CHAINS; chain++) begin
        if (length[chain] < 0 && !$isunknown(scan_out[chain])) begin
          length[chain] = cycle;
        end
        if (length[chain] >= 0) begin
          if (scan_out[chain] !== (sent[chain][cycle - length[chain]] ^ 1'(length[chain] % 2))) begin
            if (misses[chain] < 4) begin
              $display("chain %0d: bit %0d came out as %b after %0d shifts", chain, cycle - length[chain], scan_out[chain], length[chain]);
            end
            misses[chain]++;
          end
          if (cycle >= length[chain] + WINDOW) begin
            finished++;
          end
        end
      end
      if (finished == CHAINS - first_chain) begin
        break;
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain].push_back(1'($urandom));
        scan_in[chain] = sent[chain][cycle];
      end
    end

    // Verdict
    total = 0;
    failed = 0;
    for (int chain = first_chain; chain < CHAINS; chain++) begin
      if (length[chain] < 0) begin
        $display("chain %0d: MISS, scan_out[%0d] stayed unknown for %0d shifts", chain, chain, limit);
        failed++;
      end else if (misses[chain] > 0) begin
        $display("chain %0d: MISS, %0d flops, %0d of %0d bits wrong", chain, length[chain], misses[chain], cycle - length[chain]);
        failed++;
      end else begin
        $display("chain %0d: ok, %0d flops, %0d bits through, %s", chain, length[chain], cycle - length[chain] + 1,
                 length[chain] % 2 ? "inverted" : "not inverted");
      end
      if (length[chain] > 0) begin
        total += length[chain];
      end
    end
    // The chains together must hold every scan flop of the netlist.
    if (failed == 0 && total != scan_flops) begin
      $display("scan shift: MISS, the chains hold %0d flops and the netlist %0d scan flops", total, scan_flops);
      failed++;
    end
    if (failed > 0) begin
      $error("scan shift: FAIL, %0d of %0d chains or counts missed", failed, CHAINS - first_chain);
    end else begin
      $display("scan shift: PASS, %0d chains, %0d scan flops", CHAINS - first_chain, total);
    end
    $finish;
  end

endmodule
