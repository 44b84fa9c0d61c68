// Simulation model of the single-port 256x32 SRAM macro

// Testbench access to every instance: the edges of its clock pin are counted, and a bench
// that drives core_clock and sets gate_check has every instance check its gated clock pin
// against the core clock. Both stay off unless a bench turns them on.
package fakeram7_256x32_probe;
  string names[$];
  longint unsigned edges[$];
  logic core_clock = 1'b0;
  bit gate_check = 1'b0;
  longint unsigned gate_cycles = 0;
  int unsigned gate_errors = 0;

  function automatic int enroll(string name);
    names.push_back(name);
    edges.push_back(0);
    return names.size() - 1;
  endfunction
endpackage

module fakeram7_256x32 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [31:0] wd_in,
  output reg  [31:0] rd_out
);

  reg [31:0] memory [0:255];
  integer probe;

  // Gated clock check state, as in the register-file model
  reg access_due;
  reg write_due;
  reg clock_edge;

  initial begin
    probe = fakeram7_256x32_probe::enroll($sformatf("%m"));
    access_due = 1'b0;
    write_due = 1'b0;
    clock_edge = 1'b0;
  end

  // A write cycle returns no read data, so rd_out goes X rather than holding.
  //
  // The bench drives core_clock as the core clock delayed by a quarter period. With the
  // check on, its falling edge closes the core cycle: an enable that was high at the core
  // edge without an edge on clk is an error (a lost write or a read that never happened),
  // and after any core edge that did not reach clk the output goes X.
  always @(posedge clk or negedge fakeram7_256x32_probe::core_clock) begin
    if (clk !== 1'b0) begin
      clock_edge = 1'b1;
      fakeram7_256x32_probe::edges[probe]++;
      if (ce_in) begin
        if (we_in) begin
          memory[addr_in] <= wd_in;
          rd_out <= {32{1'bx}};
        end else begin
          rd_out <= memory[addr_in];
        end
      end else begin
        rd_out <= {32{1'bx}};
      end
    end else if (fakeram7_256x32_probe::gate_check) begin
      fakeram7_256x32_probe::gate_cycles++;
      if (access_due && !clock_edge) begin
        fakeram7_256x32_probe::gate_errors++;
        if (write_due) begin
          $error("%m: write enable high at a core clock edge with no edge on clk, the write is lost (seen at %0t)",
                 $realtime);
        end else begin
          $error("%m: read enable high at a core clock edge with no edge on clk (seen at %0t)", $realtime);
        end
      end
      if (!clock_edge) begin
        rd_out <= {32{1'bx}};
      end
      access_due = ce_in === 1'b1;
      write_due = ce_in === 1'b1 && we_in === 1'b1;
      clock_edge = 1'b0;
    end
  end

endmodule
