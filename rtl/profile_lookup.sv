// Profile lookup of one pipeline: the SRAM address register (T2) and the two-entry buffer
// (T3) that captures the SRAM word in the cycle after every lookup read. A read is issued
// only when its buffer slot is free at the end of the cycle, so the slot is reserved at the
// read and filled one cycle later with the counter index and the class-enable bit. The
// register port and the reset sweep take the SRAM in cycles without a lookup, and the
// reserved slot keeps a lookup in flight safe.
module profile_lookup
  import stats_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // From the spine register
  input  logic                     in_valid,
  output logic                     in_ready,
  input  logic [ID_WIDTH-1:0]      in_id,
  input  logic [CLASS_WIDTH-1:0]   in_class,
  input  logic [LENGTH_WIDTH-1:0]  in_length,

  // Reset sweep and register-port access
  input  logic                     sweep_active,
  input  logic [ID_WIDTH-1:0]      sweep_id,
  input  logic                     access_cycle,
  input  logic                     access_write,
  input  logic [ID_WIDTH-1:0]      access_id,
  input  logic [BASE_WIDTH-1:0]    access_base,
  input  logic [ENABLE_WIDTH-1:0]  access_enable,
  output logic [PROFILE_WIDTH-1:0] read_data,

  // Buffer head
  output logic                     head_valid,
  input  logic                     head_pop,
  output logic [INDEX_WIDTH-1:0]   head_index,
  output logic                     head_enabled,
  output logic [LENGTH_WIDTH-1:0]  head_length
);

  // SRAM address register (T2)
  logic                    t2_valid;
  logic                    t2_ready;
  logic [ID_WIDTH-1:0]     t2_id;
  logic [CLASS_WIDTH-1:0]  t2_class;
  logic [LENGTH_WIDTH-1:0] t2_length;

  // Buffer (T3)
  logic [1:0]              slot_valid;
  logic                    write_slot;
  logic                    read_slot;
  logic                    full;
  logic                    in_flight;
  logic [INDEX_WIDTH-1:0]  slot_index [2];
  logic [1:0]              slot_enabled;
  logic [CLASS_WIDTH-1:0]  slot_class [2];
  logic [LENGTH_WIDTH-1:0] slot_length [2];

  logic                    lookup;
  logic                    capture_slot;
  logic [ENABLE_WIDTH-1:0] enable_mask;

  // Stage handshakes
  // A lookup needs a slot that is free at the end of this cycle, counting the one that the
  // head may release now.
  assign lookup = t2_valid && !access_cycle && (!full || head_pop);
  assign t2_ready = !t2_valid || lookup;
  assign in_ready = t2_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t2_valid <= 1'b0;
    end else if (t2_ready) begin
      t2_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (t2_ready) begin
      t2_id <= in_id;
      t2_class <= in_class;
      t2_length <= in_length;
    end
  end

  // Profile SRAM
  logic                     sram_enable;
  logic                     sram_write;
  logic [ID_WIDTH-1:0]      sram_address;
  logic [PROFILE_WIDTH-1:0] sram_wdata;

  assign sram_enable = sweep_active || access_cycle || lookup;
  assign sram_write = sweep_active || (access_cycle && access_write);

  always_comb begin
    if (sweep_active) begin
      sram_address = sweep_id;
    end else if (access_cycle) begin
      sram_address = access_id;
    end else begin
      sram_address = t2_id;
    end
  end

  // Only the base and enable fields are stored, the other bits are written as zero.
  assign sram_wdata[BASE_WIDTH-1:0] = sweep_active ? '0 : access_base;
  assign sram_wdata[15:BASE_WIDTH] = '0;
  assign sram_wdata[16+ENABLE_WIDTH-1:16] = sweep_active ? '0 : access_enable;
  assign sram_wdata[PROFILE_WIDTH-1:16+ENABLE_WIDTH] = '0;

  sram_1rw_256x32 u_sram (
    .clk          (clk),
    .enable       (sram_enable),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   (sram_wdata),
    .read_data    (read_data)
  );

  // Buffer control
  logic [1:0] used;
  logic [1:0] used_next;

  assign used_next = used + {1'b0, lookup} - {1'b0, head_pop};
  assign capture_slot = !write_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
      full <= 1'b0;
      in_flight <= 1'b0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      slot_valid <= '0;
    end else begin
      used <= used_next;
      full <= used_next == 2'd2;
      in_flight <= lookup;
      if (lookup) begin
        write_slot <= !write_slot;
      end
      if (head_pop) begin
        read_slot <= !read_slot;
      end
      for (int slot = 0; slot < 2; slot++) begin
        if (in_flight && capture_slot == slot[0]) begin
          slot_valid[slot] <= 1'b1;
        end else if (head_pop && read_slot == slot[0]) begin
          slot_valid[slot] <= 1'b0;
        end
      end
    end
  end

  // Buffer data
  // The update fields enter the slot at the read, and the index and enable bit one cycle
  // later, when the word leaves the SRAM.
  logic [BASE_WIDTH-1:0] base;

  assign base = read_data[BASE_WIDTH-1:0];
  assign enable_mask = read_data[16+ENABLE_WIDTH-1:16];

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (lookup && write_slot == slot[0]) begin
        slot_class[slot] <= t2_class;
        slot_length[slot] <= t2_length;
      end
      if (in_flight && capture_slot == slot[0]) begin
        slot_index[slot] <= base + INDEX_WIDTH'(slot_class[slot]);
        slot_enabled[slot] <= enable_mask[slot_class[slot]];
      end
    end
  end

  assign head_valid = slot_valid[read_slot];
  assign head_index = slot_index[read_slot];
  assign head_enabled = slot_enabled[read_slot];
  assign head_length = slot_length[read_slot];

endmodule
