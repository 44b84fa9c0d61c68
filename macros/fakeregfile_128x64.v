// Simulation model of the 1R1W 128x64 register-file macro

// Testbench access to every instance: read enables counted at each read clock edge, and a
// word of the array flipped by a mask, as an upset would
package fakeregfile_128x64_probe;
  string names[$];
  longint unsigned reads[$];
  int flip_instance = -1;
  int flip_address;
  logic [63:0] flip_mask;

  function automatic int enroll(string name);
    names.push_back(name);
    reads.push_back(0);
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

  initial begin
    probe = fakeregfile_128x64_probe::enroll($sformatf("%m"));
  end

  // A read of the address written at the same edge is undefined in the macro, so the
  // model returns X for it. Writes and reads share one clock in this design.
  always @(posedge rclk) begin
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
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
    end
    if (fakeregfile_128x64_probe::flip_instance == probe) begin
      memory[fakeregfile_128x64_probe::flip_address] <= memory[fakeregfile_128x64_probe::flip_address]
                                                        ^ fakeregfile_128x64_probe::flip_mask;
      fakeregfile_128x64_probe::flip_instance = -1;
    end
  end

endmodule
