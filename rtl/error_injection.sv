// Test injection of one or two flipped data bits into the next pipeline write of a counter
module error_injection
  import stats_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             inject_valid,
  input  logic                             inject_bank,
  input  logic [ENTRY_WIDTH-1:0]           inject_entry,
  input  logic                             inject_double,
  input  logic [NUM_BANKS-1:0]             write_valid,
  input  logic [NUM_BANKS*ENTRY_WIDTH-1:0] write_entry,
  output logic [2*NUM_BANKS-1:0]           write_flip,
  output logic                             inject_done
);

  logic                   armed;
  logic                   armed_bank;
  logic [ENTRY_WIDTH-1:0] armed_entry;
  logic                   armed_double;
  logic [NUM_BANKS-1:0]   hit;

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      hit[bank] = armed
                  && armed_bank == bank[0]
                  && write_valid[bank]
                  && write_entry[bank*ENTRY_WIDTH +: ENTRY_WIDTH] == armed_entry;
    end
  end

  // A new request replaces an armed one that has not been applied
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      write_flip <= '0;
      inject_done <= 1'b0;
    end else begin
      if (inject_valid) begin
        armed <= 1'b1;
      end else if (hit != '0) begin
        armed <= 1'b0;
      end
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        write_flip[2*bank] <= hit[bank];
        write_flip[2*bank+1] <= hit[bank] && armed_double;
      end
      inject_done <= hit != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (inject_valid) begin
      armed_bank <= inject_bank;
      armed_entry <= inject_entry;
      armed_double <= inject_double;
    end
  end

endmodule
