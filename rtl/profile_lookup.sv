// Profile lookup of one pipeline: spine register (T1), SRAM address (T2) and the two-entry
// buffer (T3) that captures the SRAM word in the cycle after every lookup read. A read is
// issued only when its buffer slot is free at the end of the cycle, so a slot is reserved at
// the read and filled one cycle later. The register port and the reset sweep take the SRAM
// in cycles where no lookup is issued, and the reserved slot keeps a lookup in flight safe.
module profile_lookup
  import stats_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // From the port register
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
  output logic [BASE_WIDTH-1:0]    head_base,
  output logic                     head_enabled,
  output logic [CLASS_WIDTH-1:0]   head_class,
  output logic [LENGTH_WIDTH-1:0]  head_length
);

  // Spine register (T1)
  logic                    t1_valid;
  logic [ID_WIDTH-1:0]     t1_id;
  logic [CLASS_WIDTH-1:0]  t1_class;
  logic [LENGTH_WIDTH-1:0] t1_length;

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
  logic [BASE_WIDTH-1:0]   slot_base [2];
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
  assign in_ready = !t1_valid || t2_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t1_valid <= 1'b0;
      t2_valid <= 1'b0;
    end else begin
      if (in_ready) begin
        t1_valid <= in_valid;
      end
      if (t2_ready) begin
        t2_valid <= t1_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_ready) begin
      t1_id <= in_id;
      t1_class <= in_class;
      t1_length <= in_length;
    end
    if (t2_ready) begin
      t2_id <= t1_id;
      t2_class <= t1_class;
      t2_length <= t1_length;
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
  // The update fields enter the slot at the read and the profile word one cycle later.
  assign enable_mask = read_data[16+ENABLE_WIDTH-1:16];

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (lookup && write_slot == slot[0]) begin
        slot_class[slot] <= t2_class;
        slot_length[slot] <= t2_length;
      end
      if (in_flight && capture_slot == slot[0]) begin
        slot_base[slot] <= read_data[BASE_WIDTH-1:0];
        slot_enabled[slot] <= enable_mask[slot_class[slot]];
      end
    end
  end

  assign head_valid = slot_valid[read_slot];
  assign head_base = slot_base[read_slot];
  assign head_enabled = slot_enabled[read_slot];
  assign head_class = slot_class[read_slot];
  assign head_length = slot_length[read_slot];

endmodule
