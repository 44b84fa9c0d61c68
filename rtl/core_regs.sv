// Core end of the register port. It runs one access from the crossing on the counters, the
// profile tables or the control and status registers, and answers it exactly once. Counter
// and profile accesses wait for the data path, the rest answer a cycle after they arrive. A
// read-and-clear result stays valid in RECOVERY_* until the crossing reports its delivery.
module core_regs
  import stats_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                core_rst_n,
  input  logic                                scan_en,

  // Access from the crossing
  input  logic                                request_valid,
  input  logic                                request_write,
  input  logic [15:0]                         request_address,
  input  logic [31:0]                         request_wdata,
  output logic                                response_valid,
  output logic [31:0]                         response_rdata,
  output logic                                response_error,
  input  logic                                close_valid,
  input  logic                                close_delivered,

  // Counter operations
  output logic                                cnt_cmd_valid,
  output logic [1:0]                          cnt_cmd_op,
  output logic [PACKETS_WIDTH-1:0]            cnt_cmd_packets,
  output logic [BYTES_WIDTH-1:0]              cnt_cmd_bytes,
  output logic [INDEX_WIDTH-1:0]              cnt_cmd_index,
  input  logic                                cnt_rsp_valid,
  input  logic [PACKETS_WIDTH-1:0]            cnt_rsp_packets,
  input  logic [BYTES_WIDTH-1:0]              cnt_rsp_bytes,

  // Profile tables
  output logic                                prof_req,
  output logic                                prof_write,
  output logic [1:0]                          prof_pipe,
  output logic [ID_WIDTH-1:0]                 prof_id,
  output logic [PROFILE_WIDTH-1:0]            prof_wdata,
  input  logic                                prof_ack,
  input  logic [PROFILE_WIDTH-1:0]            prof_rdata,

  // Epochs
  output logic                                swap_request,
  output logic [31:0]                         timer_period,
  output logic                                timer_restart,
  input  logic                                swap_pending,
  input  logic                                export_busy,
  input  logic [1:0]                          active_epoch,
  input  logic                                export_done,

  // Events
  input  logic [NUM_PIPES-1:0]                drop_event,
  input  logic [NUM_SLICES*NUM_BANKS-1:0]     ecc_corrected,
  input  logic [NUM_SLICES*NUM_BANKS-1:0]     ecc_uncorrectable,
  input  logic [NUM_SLICES*NUM_BANKS*ENTRY_WIDTH-1:0] ecc_entry,

  // Error injection
  output logic                                inject_valid,
  output logic [INDEX_WIDTH-1:0]              inject_index,
  output logic                                inject_double,
  input  logic                                inject_done,

  output logic                                irq
);

  localparam int BANK_COUNT = NUM_SLICES * NUM_BANKS;

  localparam logic [1:0] OP_READ_CLEAR = 2'd1;
  localparam logic [1:0] OP_PRESET = 2'd2;

  localparam logic [3:0] EPOCH_CTRL = 4'd0;
  localparam logic [3:0] EPOCH_TIMER = 4'd1;
  localparam logic [3:0] IRQ_STATUS = 4'd2;
  localparam logic [3:0] IRQ_ENABLE = 4'd3;
  localparam logic [3:0] DROP_COUNT0 = 4'd4;
  localparam logic [3:0] ECC_CORRECTED = 4'd8;
  localparam logic [3:0] ECC_UNCORRECTABLE = 4'd9;
  localparam logic [3:0] ECC_LAST = 4'd10;
  localparam logic [3:0] ECC_INJECT = 4'd11;
  localparam logic [3:0] RECOVERY_INDEX = 4'd12;
  localparam logic [3:0] RECOVERY_PACKETS = 4'd13;
  localparam logic [3:0] RECOVERY_BYTES = 4'd14;
  localparam logic [3:0] SCRATCH = 4'd15;

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    COUNTER_WAIT,
    PROFILE_WAIT
  } state_t;

  typedef enum logic [1:0] {
    ACT_FAIL,
    ACT_SNAPSHOT,
    ACT_PRESET,
    ACT_CSR
  } action_t;

  typedef struct packed {
    logic                   valid;
    logic                   uncorrectable;
    logic [INDEX_WIDTH-1:0] index;
  } ecc_event_t;

  function automatic logic [31:0] saturating_add(input logic [31:0] value, input logic [3:0] increment);
    logic [32:0] sum;
    sum = {1'b0, value} + {29'd0, increment};
    return sum[32] ? '1 : sum[31:0];
  endfunction

  function automatic logic [3:0] count_ones(input logic [BANK_COUNT-1:0] bits);
    logic [3:0] total;
    total = '0;
    for (int i = 0; i < BANK_COUNT; i++) begin
      total = total + {3'd0, bits[i]};
    end
    return total;
  endfunction

  function automatic ecc_event_t lower_event(input ecc_event_t first, input ecc_event_t second);
    if (first.valid && (!second.valid || first.index < second.index)) begin
      return first;
    end
    return second;
  endfunction

  state_t state;
  action_t action;

  // Address decode
  logic [INDEX_WIDTH-1:0] counter_index;
  logic bytes_word;
  logic in_counter;
  logic in_clear;
  logic in_profile;
  logic in_csr;
  logic [3:0] csr_offset;

  assign counter_index = request_address[INDEX_WIDTH:1];
  assign bytes_word = request_address[0];
  assign in_counter = request_address[15:13] == 3'b000;
  assign in_clear = request_address[12];
  assign in_profile = request_address[15:10] == 6'b001000;
  assign in_csr = request_address[15:4] == 12'h300;
  assign csr_offset = request_address[3:0];

  logic snapshot_valid;
  logic [INDEX_WIDTH-1:0] snapshot_index;
  logic [BYTES_WIDTH-1:0] snapshot_bytes;
  logic preset_valid;
  logic [INDEX_WIDTH-1:0] preset_index;
  logic [PACKETS_WIDTH-1:0] preset_packets;
  logic snapshot_match;
  logic preset_match;
  logic recovery_valid;

  assign snapshot_match = snapshot_valid && snapshot_index == counter_index;
  assign preset_match = preset_valid && preset_index == counter_index;

  // Access classes
  logic start_read;
  logic start_write;
  logic start_command;
  logic start_profile;
  logic start_snapshot;
  logic start_preset;

  // A read-and-clear is refused while an undelivered result sits in RECOVERY_*, so that a
  // second dropped answer can never overwrite the first.
  assign start_read = in_counter && !bytes_word && !request_write && !(in_clear && recovery_valid);
  assign start_write = in_counter && !in_clear && bytes_word && request_write && preset_match;
  assign start_command = start_read || start_write;
  assign start_profile = in_profile;
  assign start_snapshot = in_counter && bytes_word && !request_write && snapshot_match;
  assign start_preset = in_counter && !in_clear && !bytes_word && request_write;

  // Access sequence
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state <= IDLE;
      action <= ACT_FAIL;
      cnt_cmd_valid <= 1'b0;
      prof_req <= 1'b0;
    end else begin
      cnt_cmd_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (request_valid) begin
            if (start_command) begin
              state <= COUNTER_WAIT;
              cnt_cmd_valid <= 1'b1;
            end else if (start_profile) begin
              state <= PROFILE_WAIT;
              prof_req <= 1'b1;
            end else begin
              state <= EXECUTE;
            end
            if (start_snapshot) begin
              action <= ACT_SNAPSHOT;
            end else if (start_preset) begin
              action <= ACT_PRESET;
            end else if (in_csr) begin
              action <= ACT_CSR;
            end else begin
              action <= ACT_FAIL;
            end
          end
        end
        EXECUTE: begin
          state <= IDLE;
        end
        COUNTER_WAIT: begin
          if (cnt_rsp_valid) begin
            state <= IDLE;
          end
        end
        PROFILE_WAIT: begin
          if (prof_ack) begin
            state <= IDLE;
            prof_req <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Counter and profile requests
  assign cnt_cmd_op = request_write ? OP_PRESET : {1'b0, in_clear};
  assign cnt_cmd_index = counter_index;
  assign cnt_cmd_packets = preset_packets;
  assign cnt_cmd_bytes = request_wdata;

  assign prof_write = request_write;
  assign prof_pipe = request_address[9:8];
  assign prof_id = request_address[ID_WIDTH-1:0];
  assign prof_wdata = {8'd0, request_wdata[16+ENABLE_WIDTH-1:16], 5'd0, request_wdata[BASE_WIDTH-1:0]};

  logic counter_done;
  logic csr_access;
  logic [15:0] register_write;

  assign counter_done = state == COUNTER_WAIT && cnt_rsp_valid;
  assign csr_access = state == EXECUTE && action == ACT_CSR;

  always_comb begin
    register_write = '0;
    if (csr_access && request_write) begin
      register_write[csr_offset] = 1'b1;
    end
  end

  // Bytes snapshot
  logic snapshot_load;
  logic snapshot_clk;

  assign snapshot_load = counter_done && cnt_cmd_op != OP_PRESET;

  clock_gate u_snapshot_gate (
    .clk         (core_clk),
    .enable      (snapshot_load || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (!core_rst_n) begin
      snapshot_valid <= 1'b0;
      snapshot_index <= '0;
      snapshot_bytes <= '0;
    end else begin
      snapshot_valid <= 1'b1;
      snapshot_index <= counter_index;
      snapshot_bytes <= cnt_rsp_bytes;
    end
  end

  // Preset staging
  logic preset_load;
  logic preset_clk;

  assign preset_load = state == EXECUTE && action == ACT_PRESET;

  clock_gate u_preset_gate (
    .clk         (core_clk),
    .enable      (preset_load || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (preset_clk)
  );

  always_ff @(posedge preset_clk) begin
    if (!core_rst_n) begin
      preset_valid <= 1'b0;
      preset_index <= '0;
      preset_packets <= '0;
    end else begin
      preset_valid <= 1'b1;
      preset_index <= counter_index;
      preset_packets <= request_wdata[PACKETS_WIDTH-1:0];
    end
  end

  // Read-and-clear recovery
  logic recovery_release;
  logic recovery_clear;
  logic [INDEX_WIDTH-1:0] recovery_index;
  logic [PACKETS_WIDTH-1:0] recovery_packets;
  logic [BYTES_WIDTH-1:0] recovery_bytes;
  logic recovery_load;
  logic recovery_clk;

  assign recovery_load = counter_done && cnt_cmd_op == OP_READ_CLEAR;
  assign recovery_clear = close_valid && close_delivered && recovery_release;

  // Valid is cleared only when the access that consumed it was delivered: an executed
  // read-and-clear, or a write of RECOVERY_INDEX.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      recovery_release <= 1'b0;
    end else if (request_valid || close_valid) begin
      recovery_release <= 1'b0;
    end else if (recovery_load || register_write[RECOVERY_INDEX]) begin
      recovery_release <= 1'b1;
    end
  end

  clock_gate u_recovery_gate (
    .clk         (core_clk),
    .enable      (recovery_load || recovery_clear || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (recovery_clk)
  );

  always_ff @(posedge recovery_clk) begin
    if (!core_rst_n) begin
      recovery_valid <= 1'b0;
      recovery_index <= '0;
      recovery_packets <= '0;
      recovery_bytes <= '0;
    end else if (recovery_load) begin
      recovery_valid <= 1'b1;
      recovery_index <= counter_index;
      recovery_packets <= cnt_rsp_packets;
      recovery_bytes <= cnt_rsp_bytes;
    end else begin
      recovery_valid <= 1'b0;
    end
  end

  // Epoch timer period
  logic timer_clk;

  clock_gate u_timer_gate (
    .clk         (core_clk),
    .enable      (register_write[EPOCH_TIMER] || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (timer_clk)
  );

  always_ff @(posedge timer_clk) begin
    if (!core_rst_n) begin
      timer_period <= '0;
    end else begin
      timer_period <= request_wdata;
    end
  end

  // Scratch
  logic [31:0] scratch;
  logic scratch_clk;

  clock_gate u_scratch_gate (
    .clk         (core_clk),
    .enable      (register_write[SCRATCH] || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    if (!core_rst_n) begin
      scratch <= '0;
    end else begin
      scratch <= request_wdata;
    end
  end

  // Epoch control and injection pulses
  logic inject_armed;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      swap_request <= 1'b0;
      timer_restart <= 1'b0;
      inject_valid <= 1'b0;
      inject_armed <= 1'b0;
      inject_index <= '0;
      inject_double <= 1'b0;
    end else begin
      swap_request <= register_write[EPOCH_CTRL] && request_wdata[0];
      timer_restart <= register_write[EPOCH_TIMER];
      inject_valid <= register_write[ECC_INJECT] && request_wdata[31];
      if (register_write[ECC_INJECT]) begin
        inject_index <= request_wdata[INDEX_WIDTH-1:0];
        inject_double <= request_wdata[12];
      end
      if (register_write[ECC_INJECT] && request_wdata[31]) begin
        inject_armed <= 1'b1;
      end else if (inject_done) begin
        inject_armed <= 1'b0;
      end
    end
  end

  // Drop counts
  // The drop pulses come from the far side of the spine, so they are registered before the
  // 32-bit increment.
  logic [NUM_PIPES-1:0] drop_seen;
  logic [31:0] drop_count [NUM_PIPES];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      drop_seen <= '0;
      for (int p = 0; p < NUM_PIPES; p++) begin
        drop_count[p] <= '0;
      end
    end else begin
      drop_seen <= drop_event;
      for (int p = 0; p < NUM_PIPES; p++) begin
        if (register_write[DROP_COUNT0 + 4'(p)] || drop_seen[p]) begin
          drop_count[p] <= saturating_add(register_write[DROP_COUNT0 + 4'(p)] ? 32'd0 : drop_count[p], {3'd0, drop_seen[p]});
        end
      end
    end
  end

  // ECC events, stage 1: capture the slice pulses
  logic [BANK_COUNT-1:0] corrected_seen;
  logic [BANK_COUNT-1:0] uncorrectable_seen;
  logic [BANK_COUNT*ENTRY_WIDTH-1:0] entry_seen;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      corrected_seen <= '0;
      uncorrectable_seen <= '0;
      entry_seen <= '0;
    end else begin
      corrected_seen <= ecc_corrected;
      uncorrectable_seen <= ecc_uncorrectable;
      entry_seen <= ecc_entry;
    end
  end

  // ECC events, stage 2: counts and the two lowest candidates
  ecc_event_t bank_event [BANK_COUNT];
  ecc_event_t pair_event [BANK_COUNT/2];
  ecc_event_t half_event [2];
  logic [3:0] corrected_total;
  logic [3:0] uncorrectable_total;
  logic ecc_pending;

  always_comb begin
    for (int c = 0; c < BANK_COUNT; c++) begin
      bank_event[c].valid = corrected_seen[c] || uncorrectable_seen[c];
      bank_event[c].uncorrectable = uncorrectable_seen[c];
      bank_event[c].index = {entry_seen[c*ENTRY_WIDTH +: ENTRY_WIDTH], c[0], c[2:1]};
    end
    for (int k = 0; k < BANK_COUNT/2; k++) begin
      pair_event[k] = lower_event(bank_event[2*k], bank_event[2*k+1]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      corrected_total <= '0;
      uncorrectable_total <= '0;
      ecc_pending <= 1'b0;
      half_event[0] <= '0;
      half_event[1] <= '0;
    end else begin
      corrected_total <= count_ones(corrected_seen);
      uncorrectable_total <= count_ones(uncorrectable_seen);
      ecc_pending <= |corrected_seen || |uncorrectable_seen;
      half_event[0] <= lower_event(pair_event[0], pair_event[1]);
      half_event[1] <= lower_event(pair_event[2], pair_event[3]);
    end
  end

  // ECC events, stage 3: counters and the last event
  logic [31:0] ecc_corrected_count;
  logic [31:0] ecc_uncorrectable_count;
  ecc_event_t ecc_last;
  ecc_event_t newest_event;
  logic ecc_clk;

  assign newest_event = lower_event(half_event[0], half_event[1]);

  clock_gate u_ecc_gate (
    .clk         (core_clk),
    .enable      (ecc_pending || |register_write[ECC_LAST:ECC_CORRECTED] || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (ecc_clk)
  );

  always_ff @(posedge ecc_clk) begin
    if (!core_rst_n) begin
      ecc_corrected_count <= '0;
      ecc_uncorrectable_count <= '0;
      ecc_last <= '0;
    end else begin
      ecc_corrected_count <= saturating_add(register_write[ECC_CORRECTED] ? 32'd0 : ecc_corrected_count, corrected_total);
      ecc_uncorrectable_count <= saturating_add(register_write[ECC_UNCORRECTABLE] ? 32'd0 : ecc_uncorrectable_count, uncorrectable_total);
      if (newest_event.valid) begin
        ecc_last <= newest_event;
      end else if (register_write[ECC_LAST]) begin
        ecc_last <= '0;
      end
    end
  end

  // Interrupt
  logic [2:0] irq_status;
  logic [2:0] irq_enable;
  logic [2:0] irq_set;

  assign irq_set = {export_done, ecc_pending && corrected_total != 0, ecc_pending && uncorrectable_total != 0};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq <= 1'b0;
    end else begin
      if (register_write[IRQ_STATUS]) begin
        irq_status <= irq_status & ~request_wdata[2:0] | irq_set;
      end else begin
        irq_status <= irq_status | irq_set;
      end
      if (register_write[IRQ_ENABLE]) begin
        irq_enable <= request_wdata[2:0];
      end
      irq <= |(irq_status & irq_enable);
    end
  end

  // Register read
  logic [31:0] csr_rdata;

  always_comb begin
    case (csr_offset)
      EPOCH_CTRL: csr_rdata = {28'd0, active_epoch, export_busy, swap_pending};
      EPOCH_TIMER: csr_rdata = timer_period;
      IRQ_STATUS: csr_rdata = {29'd0, irq_status};
      IRQ_ENABLE: csr_rdata = {29'd0, irq_enable};
      DROP_COUNT0: csr_rdata = drop_count[0];
      DROP_COUNT0 + 4'd1: csr_rdata = drop_count[1];
      DROP_COUNT0 + 4'd2: csr_rdata = drop_count[2];
      DROP_COUNT0 + 4'd3: csr_rdata = drop_count[3];
      ECC_CORRECTED: csr_rdata = ecc_corrected_count;
      ECC_UNCORRECTABLE: csr_rdata = ecc_uncorrectable_count;
      ECC_LAST: csr_rdata = {ecc_last.valid, ecc_last.uncorrectable, 19'd0, ecc_last.index};
      ECC_INJECT: csr_rdata = {inject_armed, 18'd0, inject_double, 1'b0, inject_index};
      RECOVERY_INDEX: csr_rdata = {recovery_valid, 20'd0, recovery_index};
      RECOVERY_PACKETS: csr_rdata = {8'd0, recovery_packets};
      RECOVERY_BYTES: csr_rdata = recovery_bytes;
      default: csr_rdata = scratch;
    endcase
  end

  // Response
  always_comb begin
    response_valid = 1'b0;
    response_rdata = '0;
    response_error = 1'b0;
    case (state)
      EXECUTE: begin
        response_valid = 1'b1;
        response_error = action == ACT_FAIL;
        if (action == ACT_SNAPSHOT) begin
          response_rdata = snapshot_bytes;
        end else if (action == ACT_CSR && !request_write) begin
          response_rdata = csr_rdata;
        end
      end
      COUNTER_WAIT: begin
        response_valid = cnt_rsp_valid;
        if (cnt_cmd_op != OP_PRESET) begin
          response_rdata = {8'd0, cnt_rsp_packets};
        end
      end
      PROFILE_WAIT: begin
        response_valid = prof_ack;
        if (!request_write) begin
          response_rdata = prof_rdata;
        end
      end
      default: begin
        response_valid = 1'b0;
      end
    endcase
  end

endmodule
