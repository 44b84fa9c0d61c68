// Simulation model of the 1R1W 128x64 register-file macro

// Testbench access to every instance: read enables counted at each read clock edge, the
// edges of both clock pins, and a word of the array flipped by a mask, as an upset would.
// A bench that drives core_clock and sets gate_check also has every instance check its
// gated clock pins against the core clock. Both stay off unless a bench turns them on.
package fakeregfile_128x64_probe;
  string names[$];
  longint unsigned reads[$];
  longint unsigned read_edges[$];
  longint unsigned write_edges[$];
  int flip_instance = -1;
  int flip_address;
  logic [63:0] flip_mask;
  logic core_clock = 1'b0;
  bit gate_check = 1'b0;
  longint unsigned gate_cycles = 0;
  int unsigned gate_errors = 0;

  function automatic int enroll(string name);
    names.push_back(name);
    reads.push_back(0);
    read_edges.push_back(0);
    write_edges.push_back(0);
    return names.size() - 1;
  endfunction
endpackage

module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] memory [0:127];
  integer probe;

  // Gated clock check state: an enable sampled in the middle of a core cycle, which is the
  // value that the next core edge sees, and whether that edge reached the clock pin
  reg read_due;
  reg read_edge;
  reg write_due;
  reg write_edge;

  initial begin
    probe = fakeregfile_128x64_probe::enroll($sformatf("%m"));
    read_due = 1'b0;
    read_edge = 1'b0;
    write_due = 1'b0;
    write_edge = 1'b0;
  end

  // A read of the address written at the same edge is undefined in the macro, so the
  // model returns X for it. Both clock pins come from the core clock, gated or not, so
  // their edges fall together.
  //
  // The bench drives core_clock as the core clock delayed by a quarter period, so its
  // falling edge lies in the low phase of every gated clock, clear of the macro edges. With
  // the check on, that edge closes the core cycle: a read enable that was high at the core
  // edge without an edge on rclk is an error, and after any core edge that did not reach
  // rclk the output goes X, since the macro promises no data then. Read data is therefore
  // usable only at the first core edge after its read, as with an ungated clock.
  always @(posedge rclk or negedge fakeregfile_128x64_probe::core_clock) begin
    if (rclk !== 1'b0) begin
      read_edge = 1'b1;
      fakeregfile_128x64_probe::read_edges[probe]++;
      if (ren_in) begin
        fakeregfile_128x64_probe::reads[probe]++;
        if (wen_in && raddr_in == waddr_in) begin
          rdata_out <= {64{1'bx}};
        end else begin
          rdata_out <= memory[raddr_in];
        end
      end else begin
        rdata_out <= {64{1'bx}};
      end
    end else if (fakeregfile_128x64_probe::gate_check) begin
      fakeregfile_128x64_probe::gate_cycles++;
      if (read_due && !read_edge) begin
        fakeregfile_128x64_probe::gate_errors++;
        $error("%m: read enable high at a core clock edge with no edge on rclk (seen at %0t)", $realtime);
      end
      if (!read_edge) begin
        rdata_out <= {64{1'bx}};
      end
      read_due = ren_in === 1'b1;
      read_edge = 1'b0;
    end
  end

  // A flip waits for the next edge on wclk, or for the next falling edge of core_clock
  // where the bench drives it, because a gated write clock may not run at all.
  always @(posedge wclk or negedge fakeregfile_128x64_probe::core_clock) begin
    if (wclk !== 1'b0) begin
      write_edge = 1'b1;
      fakeregfile_128x64_probe::write_edges[probe]++;
      if (wen_in) begin
        memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
      end
    end else if (fakeregfile_128x64_probe::gate_check) begin
      if (write_due && !write_edge) begin
        fakeregfile_128x64_probe::gate_errors++;
        $error("%m: write enable high at a core clock edge with no edge on wclk, the write is lost (seen at %0t)",
               $realtime);
      end
      write_due = wen_in === 1'b1;
      write_edge = 1'b0;
    end
    if (fakeregfile_128x64_probe::flip_instance == probe) begin
      memory[fakeregfile_128x64_probe::flip_address] <= memory[fakeregfile_128x64_probe::flip_address]
                                                        ^ fakeregfile_128x64_probe::flip_mask;
      fakeregfile_128x64_probe::flip_instance = -1;
    end
  end

endmodule
