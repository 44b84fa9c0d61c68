// Self-checking top-level testbench of the statistics engine
module stats_engine_tb;

  import stats_ref_pkg::*;

  // Delays follow the period given at run time, so they are not known when the bench is built
  // verilator lint_off ZERODLY

  // Cycles after the last accepted update by which every update has reached its counter
  localparam int QUIET_CYCLES = 200;

  // Cycles that a reset pin needs to reach the port registers through synchronizer and fan-out
  localparam int CORE_RESET_GRACE = 8;
  localparam int REG_RESET_GRACE = 5;

  // The stretch holds the register side in reset at least this many reg cycles after its pin rises
  localparam int REG_RESET_STRETCH = 16;

  // The clear sweep writes 256 profile entries, so ports stay closed at least that long
  localparam int SWEEP_MIN_CYCLES = 256;
  localparam int SWEEP_MAX_CYCLES = 1000;

  localparam int CSR_TIMEOUT_CYCLES = 400;
  localparam realtime REG_PERIOD_NS = 8.0;

  // Clocks and resets
  real core_period_ns;
  real reg_phase_ns;
  int unsigned seed;
  logic core_clk;
  logic reg_clk;
  logic core_rst_n;
  logic reg_rst_n;

  // Update ports
  logic [3:0] upd_valid;
  logic [3:0] upd_ready;
  logic [7:0] upd_id [PIPES];
  logic [2:0] upd_class [PIPES];
  logic [13:0] upd_length [PIPES];

  // Export stream
  logic exp_tvalid;
  logic exp_tready;
  logic [127:0] exp_tdata;
  logic exp_tlast;

  // Register port
  logic csr_req;
  logic csr_ack;
  logic csr_write;
  logic [15:0] csr_addr;
  logic [31:0] csr_wdata;
  logic [31:0] csr_rdata;
  logic csr_error;
  logic csr_irq;

  // Scan
  logic scan_en;
  logic [20:0] scan_in;
  logic [20:0] scan_out;

  stats_engine dut (
    .core_clk    (core_clk),
    .reg_clk     (reg_clk),
    .core_rst_n  (core_rst_n),
    .reg_rst_n   (reg_rst_n),
    .upd0_valid  (upd_valid[0]),
    .upd0_ready  (upd_ready[0]),
    .upd0_id     (upd_id[0]),
    .upd0_class  (upd_class[0]),
    .upd0_length (upd_length[0]),
    .upd1_valid  (upd_valid[1]),
    .upd1_ready  (upd_ready[1]),
    .upd1_id     (upd_id[1]),
    .upd1_class  (upd_class[1]),
    .upd1_length (upd_length[1]),
    .upd2_valid  (upd_valid[2]),
    .upd2_ready  (upd_ready[2]),
    .upd2_id     (upd_id[2]),
    .upd2_class  (upd_class[2]),
    .upd2_length (upd_length[2]),
    .upd3_valid  (upd_valid[3]),
    .upd3_ready  (upd_ready[3]),
    .upd3_id     (upd_id[3]),
    .upd3_class  (upd_class[3]),
    .upd3_length (upd_length[3]),
    .exp_tvalid  (exp_tvalid),
    .exp_tready  (exp_tready),
    .exp_tdata   (exp_tdata),
    .exp_tlast   (exp_tlast),
    .csr_req     (csr_req),
    .csr_ack     (csr_ack),
    .csr_write   (csr_write),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata),
    .csr_rdata   (csr_rdata),
    .csr_error   (csr_error),
    .csr_irq     (csr_irq),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Run state
  string test_name;
  random_source random;
  engine_model model;
  longint unsigned cycle;
  realtime watchdog_ns;

  // Clock generation
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.952;
    end
    core_clk = 1'b0;
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // The register clock starts at a phase set by the seed, so runs with other seeds see
  // other alignments of the two clocks at every crossing.
  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    reg_phase_ns = 0.1 + real'((seed * 2654435761) % 7800) / 1000.0;
    reg_clk = 1'b0;
    #(reg_phase_ns);
    forever begin
      #(REG_PERIOD_NS / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  // Watchdog
  initial begin
    watchdog_ns = 4.0e5;
    forever begin
      #20000;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: run %s still going at %0t", test_name, $realtime));
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // ---------------------------------------------------------------------------------------
  // Update sources

  update_t pending [PIPES][$];
  update_t pattern [PIPES][$];
  int pattern_position [PIPES];
  int source_left [PIPES];
  bit source_random [PIPES];
  bit source_any_class [PIPES];
  int source_duty [PIPES];
  update_t current [PIPES];
  bit holding [PIPES];
  longint unsigned accepted_total [PIPES];
  longint unsigned ready_low_cycles [PIPES];
  longint unsigned measured_cycles;
  bit measuring;
  bit [3:0] ready_low_seen;
  bit core_resetting;
  bit core_closed;
  int accepted_index;
  longint unsigned last_accept_cycle;

  // Updates that reached a counter, with the cycle they were taken in
  typedef struct {
    int pipe;
    int index;
    longint unsigned at;
  } accept_record_t;

  bit tracing_accepts;
  accept_record_t accept_trace[$];

  function automatic bit next_update(int pipe, output update_t update);
    int size;
    update = '0;
    if (pending[pipe].size() > 0) begin
      update = pending[pipe].pop_front();
      return 1'b1;
    end
    size = pattern[pipe].size();
    if (source_left[pipe] == 0 || size == 0) begin
      return 1'b0;
    end
    if (random.below(100) >= source_duty[pipe]) begin
      return 1'b0;
    end
    if (source_left[pipe] > 0) begin
      source_left[pipe]--;
    end
    if (source_random[pipe]) begin
      update = pattern[pipe][random.below(size)];
    end else begin
      update = pattern[pipe][pattern_position[pipe]];
      pattern_position[pipe] = (pattern_position[pipe] + 1) % size;
    end
    update.length = 14'(random.below(16384));
    if (source_any_class[pipe]) begin
      update.event_class = 3'(random.below(8));
    end
    return 1'b1;
  endfunction

  always @(posedge core_clk) begin
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (upd_valid[pipe] && upd_ready[pipe] === 1'b1) begin
        // updates taken before the reset reaches the port are lost with it
        if (!core_resetting || core_closed) begin
          accepted_index = model.accept(pipe, current[pipe], $realtime);
          if (tracing_accepts && accepted_index >= 0) begin
            accept_trace.push_back('{pipe: pipe, index: accepted_index, at: cycle});
          end
        end
        accepted_total[pipe]++;
        last_accept_cycle = cycle;
        holding[pipe] = 1'b0;
      end
      if (measuring && upd_ready[pipe] !== 1'b1) begin
        ready_low_cycles[pipe]++;
      end
      if (upd_ready[pipe] === 1'b0 && upd_valid[pipe]) begin
        ready_low_seen[pipe] = 1'b1;
      end
      if (!holding[pipe]) begin
        holding[pipe] = next_update(pipe, current[pipe]);
      end
      upd_valid[pipe] <= holding[pipe];
      upd_id[pipe] <= current[pipe].id;
      upd_class[pipe] <= current[pipe].event_class;
      upd_length[pipe] <= current[pipe].length;
    end
    if (measuring) begin
      measured_cycles++;
    end
  end

  function automatic void stop_sources();
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      pending[pipe].delete();
      source_left[pipe] = 0;
    end
  endfunction

  // Endless or counted stream from a list of updates, in order or picked at random
  function automatic void start_source(int pipe, update_t list[$], int count, bit pick_random, int duty);
    pattern[pipe] = list;
    pattern_position[pipe] = 0;
    source_random[pipe] = pick_random;
    source_any_class[pipe] = 1'b0;
    source_duty[pipe] = duty;
    source_left[pipe] = count;
  endfunction

  // Endless stream over the ids of a list, with random classes and lengths
  function automatic void start_uniform(int pipe, update_t list[$], int duty);
    start_source(pipe, list, -1, 1'b1, duty);
    source_any_class[pipe] = 1'b1;
  endfunction

  function automatic update_t make_update(int id, int event_class);
    update_t update;
    update.id = 8'(id);
    update.event_class = 3'(event_class);
    update.length = 14'h0;
    return update;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic bit sources_idle();
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (pending[pipe].size() > 0 || source_left[pipe] != 0 || holding[pipe] || upd_valid[pipe]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Endless sources stop, counted ones run out, then every update reaches its counter
  task automatic quiesce();
    int waited;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (source_left[pipe] < 0) begin
        source_left[pipe] = 0;
      end
    end
    waited = 0;
    while (!sources_idle() && waited < 200000) begin
      @(posedge core_clk);
      waited++;
    end
    if (!sources_idle()) begin
      fail($sformatf("update ports still busy after %0d cycles (valid %b ready %b)", waited, upd_valid, upd_ready));
    end
    wait_cycles(QUIET_CYCLES);
  endtask

  // ---------------------------------------------------------------------------------------
  // Export stream

  int ready_mode;
  int ready_percent;
  int stall_left;
  bit hold_pending;
  logic [127:0] hold_data;
  logic hold_last;
  int export_records;
  int export_next_entry [SLICES];
  int exports_done;
  int export_epoch;
  epoch_snapshot expected_exports[$];
  epoch_snapshot export_expected;
  bit allow_export_flags;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALLS = 2;

  function automatic bit next_export_ready();
    if (ready_mode == READY_ALWAYS) begin
      return 1'b1;
    end
    if (ready_mode == READY_RANDOM) begin
      return random.below(100) < ready_percent;
    end
    if (stall_left > 0) begin
      stall_left--;
      return 1'b0;
    end
    if (random.below(1000) < 3) begin
      stall_left = random.range(100, 1500);
    end
    return random.below(100) < ready_percent;
  endfunction

  function automatic void reset_export_tracking();
    export_records = 0;
    exports_done = 0;
    hold_pending = 1'b0;
    expected_exports.delete();
    export_expected = null;
    for (int slice = 0; slice < SLICES; slice++) begin
      export_next_entry[slice] = 0;
    end
  endfunction

  function automatic void check_half(logic [127:0] record, int bank);
    int slice;
    int index;
    longint unsigned packets;
    longint unsigned bytes;
    bit corrected;
    bit uncorrectable;
    slice = record_slice(record);
    index = counter_index(slice, bank, record_entry(record));
    packets = record_packets(record, bank);
    bytes = record_bytes(record, bank);
    corrected = record_corrected(record, bank);
    uncorrectable = record_uncorrectable(record, bank);
    if (uncorrectable && (packets != 0 || bytes != 0)) begin
      fail($sformatf("export epoch %0d counter %0d: uncorrectable half carries %0d packets, %0d bytes",
                     export_epoch, index, packets, bytes));
    end
    if (export_expected != null) begin
      if (packets != export_expected.packets[index] || bytes != export_expected.bytes[index] ||
          corrected != export_expected.corrected[index] || uncorrectable != export_expected.uncorrectable[index]) begin
        fail($sformatf("export %s counter %0d: got %0d packets %0d bytes flags %b%b, expected %0d %0d flags %b%b",
                       export_expected.label, index, packets, bytes, uncorrectable, corrected,
                       export_expected.packets[index], export_expected.bytes[index],
                       export_expected.uncorrectable[index], export_expected.corrected[index]));
      end
    end else if ((corrected || uncorrectable) && !allow_export_flags) begin
      fail($sformatf("export epoch %0d counter %0d: unexpected ECC flags %b%b", export_epoch, index, uncorrectable, corrected));
    end
    model.exported_packets[index] += packets;
    model.exported_bytes[index] += bytes;
  endfunction

  function automatic void check_record(logic [127:0] record, logic last);
    int slice;
    int entry;
    if ($isunknown(record) || $isunknown(last)) begin
      fail($sformatf("export record %0d has unknown bits: %h last %b", export_records, record, last));
      return;
    end
    if (export_records == 0) begin
      export_epoch = exports_done % 4;
      export_expected = (expected_exports.size() > 0) ? expected_exports.pop_front() : null;
    end
    slice = record_slice(record);
    entry = record_entry(record);
    if (record_epoch(record) != export_epoch) begin
      fail($sformatf("export record %0d carries epoch %0d, expected %0d", export_records, record_epoch(record), export_epoch));
    end
    if (entry != export_next_entry[slice]) begin
      fail($sformatf("export epoch %0d slice %0d: entry %0d where %0d was next", export_epoch, slice, entry,
                     export_next_entry[slice]));
    end
    export_next_entry[slice] = entry + 1;
    check_half(record, 0);
    check_half(record, 1);
    export_records++;
    if (last != (export_records == RECORDS_PER_EPOCH)) begin
      fail($sformatf("export epoch %0d: exp_tlast %b on record %0d", export_epoch, last, export_records));
    end
    if (last || export_records == RECORDS_PER_EPOCH) begin
      for (int other = 0; other < SLICES; other++) begin
        if (export_next_entry[other] != ENTRIES) begin
          fail($sformatf("export epoch %0d ended with slice %0d at entry %0d", export_epoch, other, export_next_entry[other]));
        end
        export_next_entry[other] = 0;
      end
      export_records = 0;
      exports_done++;
      export_expected = null;
    end
  endfunction

  always @(posedge core_clk) begin
    if (!core_resetting && hold_pending) begin
      if (exp_tvalid !== 1'b1 || exp_tdata !== hold_data || exp_tlast !== hold_last) begin
        fail("exp_tvalid fell or exp_tdata changed before exp_tready");
      end
    end
    if (!core_resetting && exp_tvalid === 1'b1 && exp_tready) begin
      check_record(exp_tdata, exp_tlast);
    end
    hold_pending = !core_resetting && exp_tvalid === 1'b1 && !exp_tready;
    hold_data = exp_tdata;
    hold_last = exp_tlast;
    exp_tready <= next_export_ready();
  end

  task automatic wait_exports(int target, int limit_cycles);
    int waited;
    waited = 0;
    while (exports_done < target && waited < limit_cycles) begin
      @(posedge core_clk);
      waited++;
    end
    if (exports_done < target) begin
      fail($sformatf("%0d exports done after %0d cycles, expected %0d (record %0d of the current one)", exports_done,
                     waited, target, export_records));
    end
  endtask

  // ---------------------------------------------------------------------------------------
  // Reset and port checks

  bit power_up;
  int reset_edges;
  int closed_edges;
  int reg_reset_edges;
  int reg_release_edges;
  realtime core_reset_fell_ns;
  realtime core_opened_ns;
  bit check_irq_low;
  bit csr_ack_previous;
  bit csr_req_previous;
  logic [31:0] ack_rdata;
  logic ack_error;

  // Ports close within a few cycles of the core reset pin falling, even for a pulse shorter
  // than the path to the port registers, and stay closed through the clear sweep
  always @(posedge core_clk) begin
    if (core_resetting) begin
      reset_edges++;
      if (!core_closed) begin
        // From a random power-up state the outputs mean nothing until the reset has
        // reached the port registers, so the closed state is judged only after the grace
        if (upd_ready === 4'b0 && reset_edges > CORE_RESET_GRACE) begin
          core_closed = 1'b1;
          closed_edges = 0;
        end else if (reset_edges > CORE_RESET_GRACE && !power_up) begin
          fail($sformatf("update ready %b still high %0d cycles after the core reset pin fell", upd_ready, reset_edges));
          core_closed = 1'b1;
          closed_edges = 0;
        end
      end else begin
        closed_edges++;
        if (exp_tvalid !== 1'b0) begin
          fail("exp_tvalid high during a core reset or its clear sweep");
        end
        if (upd_ready !== 4'b0 && (core_rst_n === 1'b0 || closed_edges <= SWEEP_MIN_CYCLES)) begin
          fail($sformatf("update ready %b %0d cycles into a core reset (pin %b)", upd_ready, closed_edges, core_rst_n));
        end
        if (upd_ready === 4'hF) begin
          core_resetting = 1'b0;
          core_closed = 1'b0;
          core_opened_ns = $realtime;
        end else if (closed_edges > SWEEP_MAX_CYCLES) begin
          fail($sformatf("update ready %b still low %0d cycles into a core reset", upd_ready, closed_edges));
          core_resetting = 1'b0;
          core_closed = 1'b0;
        end
      end
    end else if ($isunknown(upd_ready) || $isunknown(exp_tvalid)) begin
      fail($sformatf("unknown control output: upd ready %b exp_tvalid %b", upd_ready, exp_tvalid));
    end
  end

  // The reg reset pin reaches csr_ack through a synchronizer, the stretch counter and the
  // fan-out register, so csr_ack may stay high for that many edges after the pin falls
  always @(posedge reg_clk) begin
    if (reg_rst_n === 1'b0) begin
      reg_reset_edges++;
      reg_release_edges = 0;
      if (reg_reset_edges > REG_RESET_GRACE && csr_ack !== 1'b0) begin
        fail("csr_ack high while reg reset is low");
      end
    end else begin
      reg_reset_edges = 0;
      reg_release_edges++;
      if ($isunknown(csr_ack) || $isunknown(csr_irq)) begin
        fail($sformatf("unknown register port output: csr_ack %b csr_irq %b", csr_ack, csr_irq));
      end else begin
        if (csr_ack && !csr_ack_previous) begin
          if (!csr_req_previous && !csr_req) begin
            fail("csr_ack rose with no request");
          end
          // The first edge after the pin rises still shows what the last edge before it set
          if (reg_release_edges >= 2 && reg_release_edges <= REG_RESET_STRETCH) begin
            fail($sformatf("csr_ack rose %0d reg edges after reg_rst_n rose, while the register side is still in reset",
                           reg_release_edges));
          end
          if (core_resetting && csr_request_ns > core_reset_fell_ns) begin
            fail("csr_ack rose for a request raised during a core reset, before the clear sweep ended");
          end
          ack_rdata = csr_rdata;
          ack_error = csr_error;
        end
        if (csr_ack && csr_ack_previous && (csr_rdata !== ack_rdata || csr_error !== ack_error)) begin
          fail("csr_rdata or csr_error changed while csr_ack was high");
        end
        if (check_irq_low && csr_irq) begin
          fail("csr_irq high with no interrupt cause");
        end
      end
    end
    csr_ack_previous = (reg_rst_n === 1'b1) && (csr_ack === 1'b1);
    csr_req_previous = csr_req;
  end

  function automatic void enter_core_reset();
    core_rst_n = 1'b0;
    core_resetting = 1'b1;
    core_closed = 1'b0;
    reset_edges = 0;
    core_reset_fell_ns = $realtime;
    model.reset_core();
    reset_export_tracking();
  endfunction

  function automatic void leave_core_reset();
    core_rst_n = 1'b1;
  endfunction

  task automatic wait_core_open();
    int waited;
    waited = 0;
    while (core_resetting && waited < 4 * SWEEP_MAX_CYCLES) begin
      @(posedge core_clk);
      waited++;
    end
    @(posedge core_clk);
  endtask

  task automatic pulse_core_reset(realtime width_ns);
    enter_core_reset();
    #(width_ns);
    leave_core_reset();
  endtask

  task automatic pulse_reg_reset(realtime width_ns);
    reg_rst_n = 1'b0;
    #(width_ns);
    reg_rst_n = 1'b1;
  endtask

  // Both resets low together for ten reg cycles
  task automatic power_on();
    power_up = 1'b1;
    enter_core_reset();
    reg_rst_n = 1'b0;
    #(10.0 * REG_PERIOD_NS + 3.1);
    reg_rst_n = 1'b1;
    #(2.3);
    leave_core_reset();
    power_up = 1'b0;
    wait_core_open();
    repeat (20) @(posedge reg_clk);
  endtask

  // ---------------------------------------------------------------------------------------
  // Register port

  realtime csr_request_ns;
  realtime csr_ack_ns;

  // The register port is driven on the falling edge of reg_clk. A task resumed at the rising
  // edge runs before the clocked processes in some simulators, which would let the design see
  // the new value at that same edge.
  task automatic csr_set(bit write, logic [15:0] address, logic [31:0] data);
    csr_req = 1'b1;
    csr_write = write;
    csr_addr = address;
    csr_wdata = write ? data : 32'h0;
    csr_request_ns = $realtime;
  endtask

  task automatic csr_raise(bit write, logic [15:0] address, logic [31:0] data);
    @(negedge reg_clk);
    csr_set(write, address, data);
  endtask

  task automatic csr_drop();
    @(negedge reg_clk);
    csr_req = 1'b0;
  endtask

  task automatic csr_wait_ack(logic level, output bit timed_out);
    int waited;
    waited = 0;
    timed_out = 1'b0;
    while (!(reg_rst_n === 1'b1 && csr_ack === level)) begin
      @(posedge reg_clk);
      waited++;
      if (waited > CSR_TIMEOUT_CYCLES) begin
        fail($sformatf("csr_ack did not go %b within %0d reg cycles (address %h)", level, CSR_TIMEOUT_CYCLES, csr_addr));
        timed_out = 1'b1;
        return;
      end
    end
  endtask

  task automatic csr_finish(output logic [31:0] read_data, output bit error);
    bit timed_out;
    csr_wait_ack(1'b1, timed_out);
    csr_ack_ns = $realtime;
    read_data = csr_rdata;
    error = csr_error;
    if ($isunknown(read_data) || $isunknown(csr_error)) begin
      fail($sformatf("register access at %h returned unknown data %h error %b", csr_addr, read_data, csr_error));
    end
    if ((csr_write || error) && read_data != 32'h0) begin
      fail($sformatf("register %s at %h returned data %h with error %b", csr_write ? "write" : "read", csr_addr,
                     read_data, error));
    end
    csr_drop();
    csr_wait_ack(1'b0, timed_out);
  endtask

  task automatic csr_access(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] read_data,
                            output bit error);
    csr_raise(write, address, data);
    csr_finish(read_data, error);
  endtask

  task automatic csr_write_expect(logic [15:0] address, logic [31:0] data, bit expect_error);
    logic [31:0] read_data;
    bit error;
    csr_access(1'b1, address, data, read_data, error);
    if (error != expect_error) begin
      fail($sformatf("write of %h at %h: csr_error %b, expected %b", data, address, error, expect_error));
    end
  endtask

  task automatic csr_write_ok(logic [15:0] address, logic [31:0] data);
    csr_write_expect(address, data, 1'b0);
  endtask

  task automatic csr_read_ok(logic [15:0] address, output logic [31:0] read_data);
    bit error;
    csr_access(1'b0, address, 32'h0, read_data, error);
    if (error) begin
      fail($sformatf("read of %h gave csr_error", address));
    end
  endtask

  task automatic csr_expect(logic [15:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] read_data;
    csr_read_ok(address, read_data);
    if ((read_data & mask) != (expected & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, read_data, expected, mask));
    end
  endtask

  task automatic csr_expect_error(bit write, logic [15:0] address, logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    csr_access(write, address, data, read_data, error);
    if (!error) begin
      fail($sformatf("%s at %h did not give csr_error", write ? "write" : "read", address));
    end
  endtask

  task automatic program_profile(int pipe, int id, int base, logic [7:0] enable);
    logic [31:0] word;
    word = {8'h0, enable, 5'h0, 11'(base)};
    csr_write_ok(profile_address(pipe, id), word);
    model.write_profile(pipe, id, word);
  endtask

  // Counter pair through the packets word and the bytes snapshot
  task automatic counter_pair(int index, bit clear, output longint unsigned packets, output longint unsigned bytes,
                              output realtime requested_ns, output realtime acknowledged_ns);
    logic [31:0] read_data;
    bit error;
    csr_access(1'b0, packets_address(index, clear), 32'h0, read_data, error);
    requested_ns = csr_request_ns;
    acknowledged_ns = csr_ack_ns;
    if (error || read_data[31:24] != 8'h0) begin
      fail($sformatf("packets word of counter %0d: data %h error %b", index, read_data, error));
    end
    packets = longint'(read_data[23:0]);
    csr_access(1'b0, bytes_address(index, clear), 32'h0, read_data, error);
    if (error) begin
      fail($sformatf("bytes word of counter %0d gave csr_error after its packets word", index));
    end
    bytes = longint'(read_data);
  endtask

  task automatic counter_expect(int index, longint unsigned packets, longint unsigned bytes, string what);
    longint unsigned got_packets;
    longint unsigned got_bytes;
    realtime requested_ns;
    realtime acknowledged_ns;
    counter_pair(index, 1'b0, got_packets, got_bytes, requested_ns, acknowledged_ns);
    if (got_packets != packets || got_bytes != bytes) begin
      fail($sformatf("%s: counter %0d reads %0d packets %0d bytes, expected %0d %0d", what, index, got_packets,
                     got_bytes, packets, bytes));
    end
  endtask

  task automatic counter_expect_model(int index, string what);
    counter_expect(index, model.expected_packets(index), model.expected_bytes(index), what);
  endtask

  task automatic counter_preset(int index, longint unsigned packets, longint unsigned bytes);
    csr_write_ok(packets_address(index, 1'b0), 32'(packets));
    csr_write_ok(bytes_address(index, 1'b0), 32'(bytes));
    model.set_counter(index, packets, bytes);
  endtask

  // Read or read-and-clear of a traced counter while its stream runs
  task automatic traced_operation(int index, bit clear);
    counter_trace trace;
    longint unsigned packets;
    longint unsigned bytes;
    realtime requested_ns;
    realtime acknowledged_ns;
    int lowest;
    int highest;
    int count;
    trace = model.traces[index];
    counter_pair(index, clear, packets, bytes, requested_ns, acknowledged_ns);
    lowest = trace.count_before(requested_ns - QUIET_CYCLES * core_period_ns);
    highest = trace.count_before(acknowledged_ns);
    count = trace.match(packets, bytes, lowest, highest);
    if (count < 0) begin
      fail($sformatf("%s of counter %0d returned %0d packets %0d bytes, no prefix of its %0d updates (settled %0d, cut %0d, window %0d..%0d) gives that",
                     clear ? "read-and-clear" : "read", index, packets, bytes, trace.length(), trace.settled, trace.cut,
                     lowest, highest));
    end else if (clear) begin
      trace.clear_at(count);
    end else begin
      trace.settled = count;
    end
  endtask

  // Final value of a traced counter once its stream has stopped
  task automatic traced_final(int index, string what);
    counter_expect(index, model.expected_packets(index), model.expected_bytes(index), what);
  endtask

  // ---------------------------------------------------------------------------------------
  // Counter macros

  // The macro model counts every read enable and can flip bits of a stored word. Each
  // counter macro is found by the generate names in its instance path, which synthesis keeps.
  int counter_macro [SLICES][2][2][2];
  longint unsigned reads_mark [SLICES][2][2][2];

  // Data bit 35 has column 7'b0011111 and check bits 5 and 6 add 7'b1100000, so this triple
  // upset gives the all-ones syndrome. It has odd weight and matches no column.
  localparam logic [63:0] ALL_ONES_SYNDROME = 64'h6000_0008_0000_0000;

  // First digit after key in an instance path, or -1
  function automatic int name_digit(string path, string key);
    for (int at = 0; at + key.len() <= path.len(); at++) begin
      if (path.substr(at, at + key.len() - 1) == key) begin
        for (int next = at + key.len(); next < path.len(); next++) begin
          if (path[next] >= 8'h30 && path[next] <= 8'h39) begin
            return int'(path[next]) - 48;
          end
        end
        return -1;
      end
    end
    return -1;
  endfunction

  function automatic void map_counter_macros();
    string path;
    int found;
    int slice;
    int bank;
    int copy;
    int deep;
    for (int s = 0; s < SLICES; s++) begin
      for (int b = 0; b < 2; b++) begin
        for (int c = 0; c < 2; c++) begin
          for (int d = 0; d < 2; d++) begin
            counter_macro[s][b][c][d] = -1;
          end
        end
      end
    end
    found = 0;
    for (int number = 0; number < fakeregfile_128x64_probe::names.size(); number++) begin
      path = fakeregfile_128x64_probe::names[number];
      slice = name_digit(path, "u_slice");
      bank = name_digit(path, "g_bank");
      copy = name_digit(path, "g_copy");
      deep = name_digit(path, "g_deep");
      // the export FIFO's macros are of the same kind
      if (slice < 0 && copy < 0) begin
        continue;
      end
      if (slice < 0 || slice >= SLICES || bank < 0 || bank > 1 || copy < 0 || copy > 1 || deep < 0 || deep > 1 ||
          counter_macro[slice][bank][copy][deep] >= 0) begin
        fail($sformatf("counter macro %s not understood", path));
      end else begin
        counter_macro[slice][bank][copy][deep] = number;
        found++;
      end
    end
    if (found != SLICES * 8) begin
      fail($sformatf("%0d of %0d counter macros found by their instance paths", found, SLICES * 8));
    end
  endfunction

  function automatic longint unsigned macro_reads(int slice, int bank, int copy, int deep);
    int number;
    number = counter_macro[slice][bank][copy][deep];
    return (number < 0) ? 0 : fakeregfile_128x64_probe::reads[number];
  endfunction

  function automatic void mark_reads();
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int bank = 0; bank < 2; bank++) begin
        for (int copy = 0; copy < 2; copy++) begin
          for (int deep = 0; deep < 2; deep++) begin
            reads_mark[slice][bank][copy][deep] = macro_reads(slice, bank, copy, deep);
          end
        end
      end
    end
  endfunction

  function automatic longint unsigned reads_since(int slice, int bank, int copy, int deep);
    return macro_reads(slice, bank, copy, deep) - reads_mark[slice][bank][copy][deep];
  endfunction

  // Copy that counter operations use: copy A (g_copy[0]) with epoch 0 after a core reset,
  // alternating with every swap
  task automatic active_copy(output int copy);
    logic [31:0] control;
    csr_read_ok(EPOCH_CTRL, control);
    if (control[1:0] != 2'b00) begin
      fail($sformatf("EPOCH_CTRL %h: a swap or export is still going on", control));
    end
    copy = int'(control[2]);
  endtask

  // Upset of a stored counter word, applied at the next clock edge. The counter must be
  // quiet, or a write of the same word would replace it.
  task automatic flip_counter_word(int index, int copy, logic [63:0] mask);
    int entry;
    entry = index / 8;
    fakeregfile_128x64_probe::flip_address = entry % 128;
    fakeregfile_128x64_probe::flip_mask = mask;
    fakeregfile_128x64_probe::flip_instance = counter_macro[index % SLICES][(index / SLICES) % 2][copy][entry / 128];
    wait_cycles(2);
    if (fakeregfile_128x64_probe::flip_instance != -1) begin
      fail($sformatf("word of counter %0d in copy %0d was not flipped", index, copy));
      fakeregfile_128x64_probe::flip_instance = -1;
    end
  endtask

  // A quiet export reads every entry of the frozen copy exactly once, 128 from each macro,
  // and nothing from the active copy
  function automatic void check_scan_reads(string what, int frozen);
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int bank = 0; bank < 2; bank++) begin
        for (int deep = 0; deep < 2; deep++) begin
          if (reads_since(slice, bank, frozen, deep) != ENTRIES / 2) begin
            fail($sformatf("%s: macro %0d of slice %0d bank %0d copy %0d read %0d times in the export, expected %0d", what,
                           deep, slice, bank, frozen, reads_since(slice, bank, frozen, deep), ENTRIES / 2));
          end
          if (reads_since(slice, bank, 1 - frozen, deep) != 0) begin
            fail($sformatf("%s: macro %0d of slice %0d bank %0d copy %0d read %0d times with no operation", what, deep,
                           slice, bank, 1 - frozen, reads_since(slice, bank, 1 - frozen, deep)));
          end
        end
      end
    end
  endfunction

  // Exact while each bank takes updates from one pipeline alone, since every update then
  // reaches S2 a fixed number of cycles after its port took it. An update reads the macro
  // unless an update of the same counter was taken in one of the five cycles before it.
  function automatic void check_forward_reads(string what, int copy);
    int feeder [SLICES][2];
    longint unsigned expected [SLICES][2][2];
    accept_record_t update;
    int slice;
    int bank;
    bit hit;
    for (slice = 0; slice < SLICES; slice++) begin
      for (bank = 0; bank < 2; bank++) begin
        feeder[slice][bank] = -1;
        expected[slice][bank][0] = 0;
        expected[slice][bank][1] = 0;
      end
    end
    for (int number = 0; number < accept_trace.size(); number++) begin
      update = accept_trace[number];
      slice = update.index % SLICES;
      bank = (update.index / SLICES) % 2;
      if (feeder[slice][bank] < 0) begin
        feeder[slice][bank] = update.pipe;
      end else if (feeder[slice][bank] != update.pipe) begin
        fail($sformatf("%s: slice %0d bank %0d fed by pipelines %0d and %0d, so its reads are not known", what, slice,
                       bank, feeder[slice][bank], update.pipe));
        return;
      end
      hit = 1'b0;
      for (int earlier = number - 1; earlier >= 0 && update.at - accept_trace[earlier].at <= 5; earlier--) begin
        if (accept_trace[earlier].index == update.index) begin
          hit = 1'b1;
        end
      end
      if (!hit) begin
        expected[slice][bank][update.index / 8 / 128]++;
      end
    end
    for (slice = 0; slice < SLICES; slice++) begin
      for (bank = 0; bank < 2; bank++) begin
        for (int deep = 0; deep < 2; deep++) begin
          if (reads_since(slice, bank, copy, deep) != expected[slice][bank][deep]) begin
            fail($sformatf("%s: macro %0d of slice %0d bank %0d read %0d times, expected %0d for %0d updates", what, deep,
                           slice, bank, reads_since(slice, bank, copy, deep), expected[slice][bank][deep],
                           accept_trace.size()));
          end
          if (reads_since(slice, bank, 1 - copy, deep) != 0) begin
            fail($sformatf("%s: macro %0d of slice %0d bank %0d in the frozen copy read %0d times", what, deep, slice,
                           bank, reads_since(slice, bank, 1 - copy, deep)));
          end
        end
      end
    end
  endfunction

  // ---------------------------------------------------------------------------------------
  // Traffic set-ups

  // Every port gets ids mapped to random bases with all classes on, so the updates spread
  // evenly over slices and banks
  task automatic setup_uniform(int ids_per_port, output update_t lists[PIPES][$]);
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      lists[pipe].delete();
      for (int id = 0; id < ids_per_port; id++) begin
        program_profile(pipe, id, int'(random.below(COUNTERS)), 8'hFF);
        lists[pipe].push_back(make_update(id, 0));
      end
    end
  endtask

  // Updates of every port all land in one bank, each id on its own entry
  task automatic setup_bank(int slice, int bank, int ids_per_port, int first_entry, int first_id,
                           output update_t lists[PIPES][$]);
    int entry;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      lists[pipe].delete();
      for (int id = 0; id < ids_per_port; id++) begin
        entry = (first_entry + pipe * ids_per_port + id) % ENTRIES;
        program_profile(pipe, first_id + id, counter_index(slice, bank, entry), 8'h01);
        lists[pipe].push_back(make_update(first_id + id, 0));
      end
    end
  endtask

  task automatic swap_and_check(string name);
    int target;
    logic [31:0] control;
    bit quiet;
    // macro reads are counted only where nothing but the scan can read
    quiet = sources_idle() && cycle - last_accept_cycle > QUIET_CYCLES;
    if (quiet) begin
      csr_read_ok(EPOCH_CTRL, control);
      quiet = control[1:0] == 2'b00;
      mark_reads();
    end
    target = exports_done + 1;
    expected_exports.push_back(model.swap(name));
    csr_write_ok(EPOCH_CTRL, 32'h1);
    wait_exports(target, 40000);
    if (quiet) begin
      check_scan_reads(name, int'(control[2]));
    end
  endtask

  function automatic void print_figure(string name, real value);
    $display("FIGURE %s %0.4f", name, value);
  endfunction

  // ---------------------------------------------------------------------------------------
  // Runs

  task automatic run_workload();
    update_t lists[PIPES][$];
    longint unsigned start_accepted;
    longint unsigned window_accepted;
    real worst_low;
    int window;
    setup_uniform(16, lists);
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      start_uniform(pipe, lists[pipe], 100);
    end
    wait_cycles(500);
    window = 12000;
    start_accepted = 0;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      start_accepted += accepted_total[pipe];
      ready_low_cycles[pipe] = 0;
    end
    measured_cycles = 0;
    measuring = 1'b1;
    print_figure("workload_start_ns", $realtime);
    wait_cycles(window);
    measuring = 1'b0;
    print_figure("workload_end_ns", $realtime);
    window_accepted = 0;
    worst_low = 0.0;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      window_accepted += accepted_total[pipe];
      if (real'(ready_low_cycles[pipe]) > worst_low) begin
        worst_low = real'(ready_low_cycles[pipe]);
      end
    end
    window_accepted -= start_accepted;
    print_figure("updates_per_cycle", real'(window_accepted) / real'(measured_cycles));
    print_figure("ready_low_pct", 100.0 * worst_low / real'(measured_cycles));
    quiesce();
    swap_and_check("after workload");
  endtask

  task automatic hammer_window(output real rate);
    longint unsigned start_accepted;
    longint unsigned end_accepted;
    int waited;
    ready_low_seen = 4'b0;
    waited = 0;
    while (ready_low_seen != 4'hF && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    if (ready_low_seen != 4'hF) begin
      fail($sformatf("hammer: ports %b never saw ready low, so the bank queues never filled", ~ready_low_seen));
    end
    start_accepted = 0;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      start_accepted += accepted_total[pipe];
    end
    wait_cycles(2000);
    end_accepted = 0;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      end_accepted += accepted_total[pipe];
    end
    rate = real'(end_accepted - start_accepted) / 2000.0;
  endtask

  // Round-robin arbitration gives each pipeline a quarter of a hammered bank. A share under
  // a sixth over 400 cycles means a pipeline is being starved.
  task automatic hammer_share(int slice, int bank);
    longint unsigned start_accepted[PIPES];
    longint unsigned share;
    int waited;
    ready_low_seen = 4'b0;
    waited = 0;
    while (ready_low_seen != 4'hF && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      start_accepted[pipe] = accepted_total[pipe];
    end
    wait_cycles(400);
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      share = accepted_total[pipe] - start_accepted[pipe];
      if (share < 400 / 6) begin
        fail($sformatf("hammer on slice %0d bank %0d: pipeline %0d got %0d of 400 slots", slice, bank, pipe, share));
      end
    end
  endtask

  task automatic run_hammer();
    update_t lists[PIPES][$];
    real rate;
    setup_bank(1, 1, 6, 40, 0, lists);
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      start_source(pipe, lists[pipe], -1, 1'b0, 100);
    end
    hammer_window(rate);
    print_figure("hammer_updates_per_cycle", rate);
    quiesce();
    swap_and_check("after hammer");
    // every bank's arbiter serves all four pipelines when they all hammer it
    for (int bank_id = 0; bank_id < SLICES * 2; bank_id++) begin
      setup_bank(bank_id % SLICES, bank_id / SLICES, 2, 8 * bank_id, 8 + 2 * bank_id, lists);
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        start_source(pipe, lists[pipe], -1, 1'b0, 100);
      end
      hammer_share(bank_id % SLICES, bank_id / SLICES);
      quiesce();
    end
    swap_and_check("after a hammer on every bank");
  endtask

  task automatic run_spacing();
    update_t lists[PIPES][$];
    update_t order[$];
    int first;
    int copy;
    // one port per bank, same-counter pairs at every distance
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      lists[pipe].delete();
      for (int id = 0; id < 12; id++) begin
        program_profile(pipe, id, counter_index(pipe, pipe % 2, 16 * id + pipe), 8'h01);
        lists[pipe].push_back(make_update(id, 0));
      end
    end
    active_copy(copy);
    mark_reads();
    accept_trace.delete();
    tracing_accepts = 1'b1;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      order.delete();
      for (int round = 0; round < 6; round++) begin
        for (int distance = 1; distance <= 9; distance++) begin
          first = (round + distance + pipe) % 12;
          order.push_back(lists[pipe][first]);
          for (int filler = 1; filler < distance; filler++) begin
            order.push_back(lists[pipe][(first + filler) % 12]);
          end
          order.push_back(lists[pipe][first]);
        end
      end
      start_source(pipe, order, order.size() * 4, 1'b0, 100);
    end
    quiesce();
    tracing_accepts = 1'b0;
    check_forward_reads("pairs at distance 1 to 9", copy);
    swap_and_check("pairs at distance 1 to 9, one port per bank");
    // all ports in one bank on three counters, random distances
    setup_bank(2, 0, 3, 200, 0, lists);
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      for (int id = 0; id < 3; id++) begin
        program_profile(pipe, id, counter_index(2, 0, 200 + id), 8'h01);
      end
      start_source(pipe, lists[pipe], 1500, 1'b1, 60 + 10 * pipe);
    end
    quiesce();
    swap_and_check("four ports on three counters of one bank");
    // sparse updates on the same counters, with random gaps
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      start_source(pipe, lists[pipe], 600, 1'b1, 20);
    end
    quiesce();
    swap_and_check("sparse updates on three counters");
    csr_expect(ECC_CORRECTED, 32'h0, 32'hFFFF_FFFF, "no ECC event from forwarding");
    csr_expect(ECC_UNCORRECTABLE, 32'h0, 32'hFFFF_FFFF, "no ECC event from forwarding");
    csr_expect(IRQ_STATUS, 32'h0, 32'h3, "no ECC interrupt from forwarding");
  endtask

  task automatic inject_burst(int pipe, int id, int index, bit double, int burst, string what);
    update_t single[$];
    csr_write_ok(ECC_INJECT, {1'b1, 18'h0, double, 1'b0, 11'(index)});
    csr_expect(ECC_INJECT, {1'b1, 18'h0, double, 1'b0, 11'(index)}, 32'h8000_17FF, {what, ": armed injection"});
    // first write stores the bad word, the burst then reads it back once
    single.push_back(make_update(id, 0));
    start_source(pipe, single, 1, 1'b0, 100);
    quiesce();
    csr_expect(ECC_INJECT, 32'h0, 32'h8000_0000, {what, ": injection still armed after a write"});
    if (double) begin
      model.set_counter(index, 0, 0);
    end
    start_source(pipe, single, burst, 1'b0, 100);
    quiesce();
    counter_expect_model(index, what);
  endtask

  task automatic run_ecc();
    update_t lists[PIPES][$];
    update_t one[$];
    int hammered;
    int victim;
    int other;
    int double_index;
    int single_index;
    int scanned[$];
    bit scanned_double[$];
    int planted[$];
    int copy;
    int slice;
    int bank;
    int deep;
    epoch_snapshot snapshot;
    csr_write_ok(IRQ_ENABLE, 32'h7);
    // one counter updated in every cycle by all four pipelines
    hammered = counter_index(3, 1, 77);
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      program_profile(pipe, 9, hammered, 8'h01);
      one.delete();
      one.push_back(make_update(9, 0));
      start_source(pipe, one, -1, 1'b0, 100);
    end
    wait_cycles(50);
    check_irq_low = 1'b1;
    wait_cycles(1000);
    quiesce();
    check_irq_low = 1'b0;
    counter_expect_model(hammered, "one counter hammered");
    csr_expect(ECC_CORRECTED, 32'h0, 32'hFFFF_FFFF, "no corrected errors under the hammer");
    csr_expect(ECC_UNCORRECTABLE, 32'h0, 32'hFFFF_FFFF, "no uncorrectable errors under the hammer");
    csr_expect(ECC_LAST, 32'h0, 32'hFFFF_FFFF, "no ECC event logged under the hammer");
    csr_expect(IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "no interrupt under the hammer");
    // single error under a same-counter burst
    victim = counter_index(3, 1, 78);
    program_profile(0, 10, victim, 8'h01);
    inject_burst(0, 10, victim, 1'b0, 40, "single error under a burst");
    csr_expect(ECC_CORRECTED, 32'h1, 32'hFFFF_FFFF, "single error counted once");
    csr_expect(ECC_UNCORRECTABLE, 32'h0, 32'hFFFF_FFFF, "single error is not uncorrectable");
    csr_expect(ECC_LAST, {1'b1, 1'b0, 19'h0, 11'(victim)}, 32'hFFFF_FFFF, "single error logged");
    csr_expect(IRQ_STATUS, 32'h2, 32'hFFFF_FFFF, "corrected error interrupt");
    repeat (8) @(posedge reg_clk);
    if (csr_irq !== 1'b1) begin
      fail("csr_irq low with a corrected error pending and enabled");
    end
    csr_write_ok(IRQ_STATUS, 32'h2);
    csr_write_ok(ECC_CORRECTED, 32'h0);
    csr_write_ok(ECC_LAST, 32'h0);
    repeat (8) @(posedge reg_clk);
    if (csr_irq !== 1'b0) begin
      fail("csr_irq still high after the status was cleared");
    end
    // double error restarts the counter from the burst
    victim = counter_index(0, 0, 5);
    program_profile(1, 11, victim, 8'h01);
    inject_burst(1, 11, victim, 1'b1, 40, "double error under a burst");
    csr_expect(ECC_UNCORRECTABLE, 32'h1, 32'hFFFF_FFFF, "double error counted once");
    csr_expect(ECC_CORRECTED, 32'h0, 32'hFFFF_FFFF, "double error is not corrected");
    csr_expect(ECC_LAST, {1'b1, 1'b1, 19'h0, 11'(victim)}, 32'hFFFF_FFFF, "double error logged");
    csr_expect(IRQ_STATUS, 32'h1, 32'hFFFF_FFFF, "uncorrectable error interrupt");
    csr_write_ok(IRQ_STATUS, 32'h7);
    csr_write_ok(ECC_UNCORRECTABLE, 32'h0);
    // errors found by a register read
    victim = counter_index(1, 1, 200);
    program_profile(2, 12, victim, 8'h01);
    one.delete();
    one.push_back(make_update(12, 0));
    start_source(2, one, 3, 1'b0, 100);
    quiesce();
    csr_write_ok(ECC_INJECT, {1'b1, 20'h0, 11'(victim)});
    start_source(2, one, 1, 1'b0, 100);
    quiesce();
    counter_expect_model(victim, "read of a counter with a single error");
    csr_expect(ECC_CORRECTED, 32'h1, 32'hFFFF_FFFF, "single error found by a read");
    csr_write_ok(ECC_INJECT, {1'b1, 18'h0, 1'b1, 1'b0, 11'(victim)});
    start_source(2, one, 1, 1'b0, 100);
    quiesce();
    counter_expect(victim, 0, 0, "read of a counter with a double error");
    csr_expect(ECC_UNCORRECTABLE, 32'h1, 32'hFFFF_FFFF, "double error found by a read");
    model.set_counter(victim, 0, 0);
    counter_expect(victim, 0, 0, "counter restarted by a read that found a double error");
    csr_write_ok(IRQ_STATUS, 32'h7);
    // a single error in every slice and bank, each found by the next update
    csr_write_ok(ECC_CORRECTED, 32'h0);
    csr_write_ok(ECC_UNCORRECTABLE, 32'h0);
    for (int bank_id = 0; bank_id < SLICES * 2; bank_id++) begin
      victim = counter_index(bank_id % SLICES, bank_id / SLICES, 100 + bank_id);
      program_profile(bank_id % PIPES, 60 + bank_id, victim, 8'h01);
      csr_write_ok(ECC_INJECT, {1'b1, 20'h0, 11'(victim)});
      one.delete();
      one.push_back(make_update(60 + bank_id, 0));
      start_source(bank_id % PIPES, one, 1, 1'b0, 100);
      quiesce();
      csr_expect(ECC_INJECT, 32'h0, 32'h8000_0000, "injection applied by the next write of its counter");
      start_source(bank_id % PIPES, one, 1, 1'b0, 100);
      quiesce();
      csr_expect(ECC_CORRECTED, 32'(bank_id + 1), 32'hFFFF_FFFF, "one corrected error in each bank");
      csr_expect(ECC_LAST, {1'b1, 1'b0, 19'h0, 11'(victim)}, 32'hFFFF_FFFF, "corrected error logged");
      counter_expect_model(victim, "counter with a corrected error");
    end
    csr_write_ok(IRQ_STATUS, 32'h7);
    // arms pending in two slices at once, each applied with its own kind
    for (int order = 0; order < 2; order++) begin
      csr_write_ok(ECC_CORRECTED, 32'h0);
      csr_write_ok(ECC_UNCORRECTABLE, 32'h0);
      victim = counter_index(0, 1, 40 + order);
      other = counter_index(1 + order, order, 50 + order);
      double_index = (order == 0) ? victim : other;
      single_index = (order == 0) ? other : victim;
      program_profile(0, 70 + order, victim, 8'h01);
      program_profile(1, 72 + order, other, 8'h01);
      csr_write_ok(ECC_INJECT, {1'b1, 18'h0, order == 0, 1'b0, 11'(victim)});
      csr_write_ok(ECC_INJECT, {1'b1, 18'h0, order != 0, 1'b0, 11'(other)});
      one.delete();
      one.push_back(make_update(70 + order, 0));
      start_source(0, one, 1, 1'b0, 100);
      one.delete();
      one.push_back(make_update(72 + order, 0));
      start_source(1, one, 1, 1'b0, 100);
      quiesce();
      csr_expect(ECC_INJECT, 32'h0, 32'h8000_0000, "both pending injections applied");
      counter_expect(double_index, 0, 0, "double error armed beside a single one in another slice");
      model.set_counter(double_index, 0, 0);
      counter_expect_model(single_index, "single error armed beside a double one in another slice");
      csr_expect(ECC_UNCORRECTABLE, 32'h1, 32'hFFFF_FFFF, "one double error from two slices' arms");
      csr_expect(ECC_CORRECTED, 32'h1, 32'hFFFF_FFFF, "one single error from two slices' arms");
      csr_expect(ECC_LAST, {1'b1, 1'b0, 19'h0, 11'(single_index)}, 32'hFFFF_FFFF, "single error read last");
    end
    csr_write_ok(IRQ_STATUS, 32'h7);
    // a triple upset with the all-ones syndrome in every bank, found by a register read;
    // the preset reads no macro and the read exactly one
    csr_write_ok(ECC_CORRECTED, 32'h0);
    csr_write_ok(ECC_UNCORRECTABLE, 32'h0);
    csr_write_ok(ECC_LAST, 32'h0);
    active_copy(copy);
    for (int bank_id = 0; bank_id < SLICES * 2; bank_id++) begin
      slice = bank_id % SLICES;
      bank = bank_id / SLICES;
      victim = counter_index(slice, bank, (bank_id % 2 == 0) ? 30 + bank_id : 160 + bank_id);
      deep = victim / 8 / 128;
      mark_reads();
      counter_preset(victim, 1000 + bank_id, 64'h0001_0000 + bank_id);
      wait_cycles(20);
      if (reads_since(slice, bank, copy, deep) != 0) begin
        fail($sformatf("preset of counter %0d read its macro %0d times", victim, reads_since(slice, bank, copy, deep)));
      end
      flip_counter_word(victim, copy, ALL_ONES_SYNDROME);
      counter_expect(victim, 0, 0, "read of a word with the all-ones syndrome");
      if (reads_since(slice, bank, copy, deep) != 1) begin
        fail($sformatf("read of counter %0d read its macro %0d times", victim, reads_since(slice, bank, copy, deep)));
      end
      model.set_counter(victim, 0, 0);
      csr_expect(ECC_UNCORRECTABLE, 32'(bank_id + 1), 32'hFFFF_FFFF, "all-ones syndrome counted as uncorrectable");
      csr_expect(ECC_LAST, {1'b1, 1'b1, 19'h0, 11'(victim)}, 32'hFFFF_FFFF, "all-ones syndrome logged");
      counter_expect(victim, 0, 0, "counter written back clean after the all-ones syndrome");
    end
    csr_expect(ECC_UNCORRECTABLE, 32'(SLICES * 2), 32'hFFFF_FFFF, "each all-ones syndrome counted once");
    csr_expect(ECC_CORRECTED, 32'h0, 32'hFFFF_FFFF, "all-ones syndrome is not corrected");
    csr_expect(IRQ_STATUS, 32'h1, 32'hFFFF_FFFF, "uncorrectable error interrupt from the all-ones syndrome");
    // the same upset under an update restarts the counter from the update
    victim = counter_index(0, 0, 90);
    program_profile(0, 80, victim, 8'h01);
    one.delete();
    one.push_back(make_update(80, 0));
    start_source(0, one, 2, 1'b0, 100);
    quiesce();
    flip_counter_word(victim, copy, ALL_ONES_SYNDROME);
    model.set_counter(victim, 0, 0);
    start_source(0, one, 1, 1'b0, 100);
    quiesce();
    counter_expect_model(victim, "update of a word with the all-ones syndrome");
    csr_expect(ECC_UNCORRECTABLE, 32'(SLICES * 2 + 1), 32'hFFFF_FFFF, "all-ones syndrome found by an update");
    csr_write_ok(IRQ_STATUS, 32'h7);
    // errors found by the scanner only flag the record, also in slice 0, whose scan
    // decoders the slice's own sign-off judges
    csr_write_ok(ECC_CORRECTED, 32'h0);
    csr_write_ok(ECC_UNCORRECTABLE, 32'h0);
    scanned = '{counter_index(2, 1, 9), counter_index(2, 1, 10), counter_index(0, 1, 9), counter_index(0, 1, 10),
                counter_index(0, 0, 11)};
    scanned_double = '{1'b0, 1'b1, 1'b0, 1'b1, 1'b1};
    for (int item = 0; item < scanned.size(); item++) begin
      program_profile(3, 13 + item, scanned[item], 8'h01);
      one.delete();
      one.push_back(make_update(13 + item, 0));
      start_source(3, one, 6, 1'b0, 100);
      quiesce();
      csr_write_ok(ECC_INJECT, {1'b1, 18'h0, scanned_double[item], 1'b0, 11'(scanned[item])});
      start_source(3, one, 1, 1'b0, 100);
      quiesce();
      csr_expect(ECC_INJECT, 32'h0, 32'h8000_0000, "injection stored before the swap");
    end
    // and the all-ones syndrome in every bank of the copy about to be frozen
    for (int bank_id = 0; bank_id < SLICES * 2; bank_id++) begin
      victim = counter_index(bank_id % SLICES, bank_id / SLICES, (bank_id % 2 == 0) ? 210 + bank_id : 20 + bank_id);
      planted.push_back(victim);
      counter_preset(victim, 500 + bank_id, 64'h0002_0000 + bank_id);
    end
    wait_cycles(20);
    active_copy(copy);
    foreach (planted[item]) begin
      flip_counter_word(planted[item], copy, ALL_ONES_SYNDROME);
    end
    snapshot = model.swap("scanner finds injected errors");
    for (int item = 0; item < scanned.size(); item++) begin
      if (scanned_double[item]) begin
        snapshot.uncorrectable[scanned[item]] = 1'b1;
        snapshot.packets[scanned[item]] = 0;
        snapshot.bytes[scanned[item]] = 0;
      end else begin
        snapshot.corrected[scanned[item]] = 1'b1;
      end
    end
    foreach (planted[item]) begin
      snapshot.uncorrectable[planted[item]] = 1'b1;
      snapshot.packets[planted[item]] = 0;
      snapshot.bytes[planted[item]] = 0;
    end
    expected_exports.push_back(snapshot);
    csr_write_ok(EPOCH_CTRL, 32'h1);
    wait_exports(1, 40000);
    csr_expect(ECC_CORRECTED, 32'h0, 32'hFFFF_FFFF, "scanner findings are not counted");
    csr_expect(ECC_UNCORRECTABLE, 32'h0, 32'hFFFF_FFFF, "scanner findings are not counted");
    csr_expect(IRQ_STATUS, 32'h4, 32'hFFFF_FFFF, "only export done after a scan with errors");
    swap_and_check("copy written back clean by the scanner");
  endtask

  task automatic run_read_clear();
    update_t lists[PIPES][$];
    update_t stream[$];
    int watched;
    int idle;
    logic [31:0] read_data;
    bit error;
    watched = counter_index(2, 0, 17);
    idle = counter_index(2, 0, 99);
    program_profile(0, 5, watched, 8'h01);
    void'(model.trace(watched));
    setup_bank(2, 0, 4, 120, 0, lists);
    stream.push_back(make_update(5, 0));
    start_source(0, stream, -1, 1'b0, 100);
    for (int pipe = 1; pipe < PIPES; pipe++) begin
      start_source(pipe, lists[pipe], -1, 1'b1, 50);
    end
    wait_cycles(100);
    for (int round = 0; round < 24; round++) begin
      traced_operation(watched, round % 3 != 0);
      if (round % 6 == 5) begin
        // bytes word of another counter than the snapshot's
        csr_access(1'b0, packets_address(idle, 1'b0), 32'h0, read_data, error);
        csr_expect_error(1'b0, bytes_address(watched, 1'b0), 32'h0);
        csr_expect_error(1'b0, bytes_address(watched, 1'b1), 32'h0);
      end
    end
    quiesce();
    traced_final(watched, "stream counter after reads and read-and-clears");
    swap_and_check("after read-and-clear pairs");
  endtask

  // Updates ordered before a preset are replaced by it and those after add to it. The cut
  // is found from the value once the stream has stopped.
  task automatic preset_against_stream(int index, longint unsigned packets, longint unsigned bytes);
    counter_trace trace;
    longint unsigned final_packets;
    longint unsigned final_bytes;
    realtime requested_ns;
    realtime acknowledged_ns;
    int lowest;
    int highest;
    int count;
    trace = model.traces[index];
    csr_write_ok(packets_address(index, 1'b0), 32'(packets));
    csr_write_ok(bytes_address(index, 1'b0), 32'(bytes));
    lowest = trace.count_before(csr_request_ns - QUIET_CYCLES * core_period_ns);
    highest = trace.count_before(csr_ack_ns);
    quiesce();
    counter_pair(index, 1'b0, final_packets, final_bytes, requested_ns, acknowledged_ns);
    count = trace.match_preset(final_packets, final_bytes, packets, bytes, lowest, highest);
    if (count < 0) begin
      fail($sformatf("counter %0d preset to %0d packets %0d bytes during its stream ends at %0d %0d, which no cut between updates %0d and %0d gives",
                     index, packets, bytes, final_packets, final_bytes, lowest, highest));
      trace.rebase(final_packets, final_bytes);
    end else begin
      trace.preset_at(count, packets, bytes);
    end
  endtask

  task automatic run_saturate();
    update_t stream[$];
    int pattern_index;
    int packets_edge;
    int bytes_edge;
    int both_edge;
    logic [31:0] read_data;
    bit error;
    longint unsigned packets;
    longint unsigned bytes;
    realtime requested_ns;
    realtime acknowledged_ns;
    packets_edge = counter_index(0, 1, 3);
    bytes_edge = counter_index(1, 0, 4);
    both_edge = counter_index(3, 0, 250);
    program_profile(0, 1, packets_edge, 8'h01);
    program_profile(1, 1, bytes_edge, 8'h01);
    program_profile(2, 1, both_edge, 8'h01);
    // preset tag rules
    csr_write_ok(packets_address(packets_edge, 1'b0), 32'h0000_0123);
    csr_expect_error(1'b1, bytes_address(bytes_edge, 1'b0), 32'h0000_0456);
    csr_expect_error(1'b1, packets_address(packets_edge, 1'b1), 32'h1);
    csr_expect_error(1'b1, bytes_address(packets_edge, 1'b1), 32'h1);
    counter_expect(bytes_edge, 0, 0, "preset with a mismatched tag has no effect");
    // presets near the limits
    counter_preset(packets_edge, PACKETS_MAX - 60, 1000);
    counter_preset(bytes_edge, 5, BYTES_MAX - 300000);
    counter_preset(both_edge, PACKETS_MAX - 3, BYTES_MAX - 20);
    counter_expect_model(packets_edge, "packets preset");
    counter_expect_model(bytes_edge, "bytes preset");
    counter_expect_model(both_edge, "both preset");
    void'(model.trace(packets_edge));
    void'(model.trace(bytes_edge));
    stream.push_back(make_update(1, 0));
    for (int pipe = 0; pipe < 3; pipe++) begin
      start_source(pipe, stream, 150, 1'b0, 70);
    end
    // reads and read-and-clears while both counters run into saturation
    for (int round = 0; round < 4; round++) begin
      traced_operation(packets_edge, 1'b0);
      traced_operation(bytes_edge, 1'b0);
    end
    quiesce();
    traced_final(packets_edge, "packets saturated");
    traced_final(bytes_edge, "bytes saturated");
    counter_expect(both_edge, PACKETS_MAX, BYTES_MAX, "both halves saturated");
    model.set_counter(both_edge, PACKETS_MAX, BYTES_MAX);
    // a saturated counter clears and counts again
    counter_pair(both_edge, 1'b1, packets, bytes, requested_ns, acknowledged_ns);
    if (packets != PACKETS_MAX || bytes != BYTES_MAX) begin
      fail($sformatf("read-and-clear of a saturated counter gave %0d packets %0d bytes", packets, bytes));
    end
    model.set_counter(both_edge, 0, 0);
    csr_expect(RECOVERY_PACKETS, 32'(PACKETS_MAX), 32'hFFFF_FFFF, "recovery packets of a saturated counter");
    csr_expect(RECOVERY_BYTES, 32'(BYTES_MAX), 32'hFFFF_FFFF, "recovery bytes of a saturated counter");
    csr_access(1'b0, bytes_address(both_edge, 1'b1), 32'h0, read_data, error);
    if (error || read_data != 32'(BYTES_MAX)) begin
      fail("bytes word of the clear region cleared again or lost its snapshot");
    end
    counter_expect(both_edge, 0, 0, "saturated counter after read-and-clear");
    // read-and-clear against a saturated stream loses no update
    counter_preset(packets_edge, PACKETS_MAX - 20, 77);
    counter_preset(bytes_edge, 9, BYTES_MAX - 50000);
    for (int pipe = 0; pipe < 3; pipe++) begin
      start_source(pipe, stream, 200, 1'b0, 100);
    end
    for (int round = 0; round < 3; round++) begin
      traced_operation(packets_edge, 1'b1);
      traced_operation(bytes_edge, 1'b1);
    end
    quiesce();
    traced_final(packets_edge, "after read-and-clear of a saturated packets count");
    traced_final(bytes_edge, "after read-and-clear of a saturated bytes count");
    traced_final(both_edge, "restarted counter");
    // alternating bit patterns through the adders of every bank
    for (int bank_id = 0; bank_id < SLICES * 2; bank_id++) begin
      pattern_index = counter_index(bank_id % SLICES, bank_id / SLICES, 180 + bank_id);
      program_profile(3, 90 + bank_id, pattern_index, 8'h01);
      stream.delete();
      stream.push_back(make_update(90 + bank_id, 0));
      for (int phase = 0; phase < 2; phase++) begin
        counter_preset(pattern_index, phase ? 64'hAA_AAAA : 64'h55_5555, phase ? 64'hAAAA_AAAA : 64'h5555_5555);
        start_source(3, stream, 3, 1'b0, 100);
        quiesce();
        counter_expect_model(pattern_index, "alternating bits through an adder");
      end
    end
    stream.delete();
    stream.push_back(make_update(1, 0));
    // preset while the stream runs, close to the packets limit
    start_source(0, stream, 150, 1'b0, 100);
    wait_cycles(30);
    preset_against_stream(packets_edge, PACKETS_MAX - 100, 5000);
    swap_and_check("after saturation");
  endtask

  task automatic run_export();
    update_t lists[PIPES][$];
    update_t burst[$];
    int hot;
    int target;
    logic [31:0] read_data;
    // swap straight after reset, with a second request during the export
    expected_exports.push_back(model.swap("first copy straight after reset"));
    csr_write_ok(EPOCH_CTRL, 32'h1);
    csr_read_ok(EPOCH_CTRL, read_data);
    if (read_data[1] !== 1'b1 || read_data[3:2] !== 2'd1) begin
      fail($sformatf("EPOCH_CTRL %h during the first export: expected busy and epoch 1", read_data));
    end
    expected_exports.push_back(model.swap("second copy straight after reset"));
    csr_write_ok(EPOCH_CTRL, 32'h1);
    csr_write_ok(EPOCH_CTRL, 32'h1);
    csr_read_ok(EPOCH_CTRL, read_data);
    if (read_data[0] !== 1'b1 && exports_done == 0) begin
      fail($sformatf("EPOCH_CTRL %h: a swap requested during an export is not pending", read_data));
    end
    wait_exports(2, 20000);
    wait_cycles(3000);
    if (exports_done != 2) begin
      fail($sformatf("%0d exports after two merged requests during one export", exports_done));
    end
    csr_expect(EPOCH_CTRL, 32'h8, 32'hF, "two swaps done, nothing pending");
    csr_expect(IRQ_STATUS, 32'h4, 32'h4, "export done");
    // swaps under traffic and long back-pressure, one counter updated in every cycle
    setup_uniform(16, lists);
    hot = counter_index(2, 1, 60);
    program_profile(0, 50, hot, 8'h01);
    burst.push_back(make_update(50, 0));
    start_source(0, burst, -1, 1'b0, 100);
    for (int pipe = 1; pipe < PIPES; pipe++) begin
      start_uniform(pipe, lists[pipe], 80);
    end
    ready_mode = READY_STALLS;
    ready_percent = 70;
    stall_left = 2500;
    for (int swap = 0; swap < 4; swap++) begin
      wait_cycles(800);
      target = exports_done + 1;
      csr_write_ok(EPOCH_CTRL, 32'h1);
      wait_cycles(300);
      csr_write_ok(EPOCH_CTRL, 32'h1);
      wait_exports(target + 1, 60000);
    end
    quiesce();
    wait_cycles(3000);
    ready_mode = READY_ALWAYS;
    model.settle_from_exports();
    swap_and_check("every count exported once over the traffic epochs");
    csr_expect(EPOCH_CTRL, 32'(((exports_done) % 4) << 2), 32'hF, "epoch number after the traffic swaps");
    // a burst cut by a swap lands in exactly one of the two epochs
    target = exports_done + 1;
    start_source(0, burst, 300, 1'b0, 100);
    wait_cycles(10);
    csr_write_ok(EPOCH_CTRL, 32'h1);
    wait_exports(target, 20000);
    quiesce();
    model.settle_from_exports();
    swap_and_check("rest of a burst cut by a swap");
    swap_and_check("nothing left of the burst");
  endtask

  task automatic run_profile();
    update_t lists[PIPES][$];
    update_t moved[$];
    logic [31:0] word;
    counter_trace trace;
    int old_index;
    int new_index;
    int after_write;
    int before_write;
    int count;
    longint unsigned packets;
    longint unsigned bytes;
    realtime requested_ns;
    realtime acknowledged_ns;
    setup_bank(0, 1, 5, 10, 0, lists);
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      start_source(pipe, lists[pipe], -1, 1'b0, 100);
    end
    wait_cycles(100);
    // reads of entries in use, writes of entries next to them
    for (int round = 0; round < 6; round++) begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        csr_expect(profile_address(pipe, round % 5), model.profile[pipe][round % 5], 32'hFFFF_FFFF,
                   "profile entry in use during the hammer");
        word = random.next();
        csr_write_ok(profile_address(pipe, 100 + round), word);
        model.write_profile(pipe, 100 + round, word);
        csr_write_ok(profile_address(pipe, round % 5), model.profile[pipe][round % 5]);
        csr_expect(profile_address(pipe, 100 + round), word & PROFILE_MASK, 32'hFFFF_FFFF, "profile entry written");
      end
    end
    // an entry in use moves to another counter
    old_index = counter_index(0, 1, 200);
    new_index = counter_index(0, 1, 201);
    program_profile(0, 20, old_index, 8'h01);
    moved.push_back(make_update(20, 0));
    start_source(0, moved, -1, 1'b0, 100);
    trace = model.trace(old_index);
    wait_cycles(300);
    csr_write_ok(profile_address(0, 20), {8'h0, 8'h01, 5'h0, 11'(new_index)});
    after_write = trace.count_before(csr_ack_ns);
    before_write = trace.count_before(csr_request_ns - QUIET_CYCLES * core_period_ns);
    wait_cycles(300);
    quiesce();
    counter_pair(old_index, 1'b0, packets, bytes, requested_ns, acknowledged_ns);
    count = trace.match(packets, bytes, before_write, after_write);
    if (count < 0) begin
      fail($sformatf("old counter of a moved entry holds %0d packets %0d bytes, no prefix of the %0d updates up to the write",
                     packets, bytes, after_write));
      count = 0;
    end
    counter_expect(new_index, longint'(trace.length()) - longint'(count), trace.prefix_bytes[trace.length()] - trace.prefix_bytes[count],
                   "new counter of a moved entry");
    model.traces.delete(old_index);
    model.write_profile(0, 20, {8'h0, 8'h01, 5'h0, 11'(new_index)});
    model.set_counter(old_index, packets, bytes);
    model.set_counter(new_index, longint'(trace.length()) - longint'(count), trace.prefix_bytes[trace.length()] - trace.prefix_bytes[count]);
    swap_and_check("hammer with profile accesses");
  endtask

  // Access with a register reset starting delay_ns after the request. A held request keeps
  // csr_req high through the reset, otherwise the requester drops it when the reset starts.
  // A follow-up request is raised follow_ns after the reset starts, if follow_ns is not
  // negative. With a follow-up inside the reset, a held request drops one and a half reg
  // cycles before it.
  task automatic access_with_reg_reset(bit write, logic [15:0] address, logic [31:0] data, realtime delay_ns,
                                       realtime width_ns, bit held, logic [15:0] follow_address, realtime follow_ns,
                                       output bit seen, output logic [31:0] seen_data, output bit seen_error);
    bit released;
    csr_raise(write, address, data);
    seen = 1'b0;
    seen_data = 32'h0;
    seen_error = 1'b0;
    released = 1'b0;
    fork
      begin
        #(delay_ns);
        reg_rst_n = 1'b0;
        if (!held) begin
          csr_req = 1'b0;
        end
        if (follow_ns >= 0.0 && follow_ns < width_ns) begin
          if (held) begin
            #(follow_ns - 1.5 * REG_PERIOD_NS);
            csr_req = 1'b0;
            #(1.5 * REG_PERIOD_NS);
          end else begin
            #(follow_ns);
          end
          csr_set(1'b0, follow_address, 32'h0);
          #(width_ns - follow_ns);
          reg_rst_n = 1'b1;
        end else begin
          #(width_ns);
          reg_rst_n = 1'b1;
          if (follow_ns >= 0.0) begin
            csr_set(1'b0, follow_address, 32'h0);
          end
        end
        released = 1'b1;
      end
      // csr_ack high at an edge delivers the answer, also in the first edges of the reset
      begin
        while (!released) begin
          @(posedge reg_clk);
          if (!released && csr_ack === 1'b1 && !seen) begin
            seen = 1'b1;
            seen_data = csr_rdata;
            seen_error = csr_error;
            if (!held && reg_rst_n === 1'b1) begin
              csr_drop();
              while (reg_rst_n === 1'b1 && csr_ack === 1'b1) begin
                @(posedge reg_clk);
              end
            end
          end
        end
      end
    join
  endtask

  // Answer of a request held through a register reset: the same as before the reset, if any
  task automatic finish_held(bit seen, logic [31:0] seen_data, bit seen_error, string what, output logic [31:0] read_data,
                             output bit error);
    bit timed_out;
    csr_wait_ack(1'b1, timed_out);
    read_data = csr_rdata;
    error = csr_error;
    if (seen && (read_data !== seen_data || error !== seen_error)) begin
      fail($sformatf("%s: held request answered %h/%b before the reset and %h/%b after", what, seen_data, seen_error,
                     read_data, error));
    end
    if (error) begin
      fail($sformatf("%s: held request answered with csr_error", what));
    end
    csr_drop();
    csr_wait_ack(1'b0, timed_out);
  endtask

  // Read-and-clear result accounted against the stream of its counter
  function automatic void account_clear(counter_trace trace, longint unsigned packets, longint unsigned bytes, string what);
    int count;
    count = trace.match(packets, bytes, 0, trace.length());
    if (count < 0) begin
      fail($sformatf("%s: %0d packets %0d bytes is no prefix of the %0d updates after the last clear", what, packets,
                     bytes, trace.length() - trace.cut));
    end else begin
      trace.clear_at(count);
    end
  endfunction

  // Account for a read-and-clear whose requester dropped csr_req in a reset. Its result was
  // either delivered (csr_ack seen) or is held in the recovery registers, or it never ran.
  task automatic recover_clear(string what, int watched, int spare, logic [31:0] recovery_index, bit seen,
                               logic [31:0] seen_data, bit seen_error, int iteration);
    counter_trace trace;
    logic [31:0] read_data;
    logic [31:0] recovered_packets;
    logic [31:0] bytes;
    logic [31:0] second_data;
    bit second_seen;
    bit second_error;
    bit error;
    trace = model.traces[watched];
    if (recovery_index[31]) begin
      if (seen) begin
        fail($sformatf("%s: answer was delivered but RECOVERY_INDEX is still valid", what));
      end
      if (recovery_index[10:0] != 11'(watched)) begin
        fail($sformatf("%s: recovery index %h", what, recovery_index));
      end
      csr_access(1'b0, packets_address(spare, 1'b1), 32'h0, read_data, error);
      if (!error) begin
        fail($sformatf("%s: read-and-clear ran while an undelivered result was held", what));
      end
      csr_read_ok(RECOVERY_PACKETS, recovered_packets);
      csr_read_ok(RECOVERY_BYTES, bytes);
      account_clear(trace, longint'(recovered_packets[23:0]), longint'(bytes), {what, ", recovered"});
      // the clearing write itself cut by a reset
      access_with_reg_reset(1'b1, RECOVERY_INDEX, 32'h0, 0.7 + 9.0 * (iteration % 7), 4.0 * REG_PERIOD_NS, 1'b0, 16'h0,
                            -1.0, second_seen, second_data, second_error);
      csr_read_ok(RECOVERY_INDEX, read_data);
      if (read_data[31]) begin
        if (second_seen) begin
          fail($sformatf("%s: delivered write of RECOVERY_INDEX left it valid", what));
        end
        csr_expect(RECOVERY_PACKETS, recovered_packets, 32'hFFFF_FFFF, {what, ": recovery kept after a cut clear"});
        csr_write_ok(RECOVERY_INDEX, 32'h0);
      end
      csr_expect(RECOVERY_INDEX, 32'h0, 32'h8000_0000, {what, ": recovery cleared"});
    end else if (seen && !seen_error) begin
      csr_read_ok(bytes_address(watched, 1'b1), bytes);
      account_clear(trace, longint'(seen_data[23:0]), longint'(bytes), what);
    end
  endtask

  // Register reset at a chosen delay after a request is raised
  //
  // kind 0: read-and-clear, csr_req held through the reset
  // kind 1: read-and-clear dropped at the reset, recovery read in the first cycle after it
  // kind 2: read of SCRATCH dropped at the reset, read-and-clear in the first cycle after it
  // kind 3: write of SCRATCH, csr_req held through the reset
  // kind 4: read-and-clear held into the reset and dropped inside it, then a read of SCRATCH
  //         raised during the reset
  task automatic reg_reset_case(int kind, realtime delay_ns, realtime width_ns, int watched, int spare, int iteration);
    string what;
    bit seen;
    logic [31:0] seen_data;
    bit seen_error;
    logic [31:0] read_data;
    bit error;
    logic [31:0] scratch_value;
    counter_trace trace;
    logic [31:0] bytes;
    trace = model.traces[watched];
    what = $sformatf("reg reset kind %0d at %0.1f ns", kind, delay_ns);
    scratch_value = {8'h5A, 24'(iteration * 4099 + 17)};
    csr_expect(RECOVERY_INDEX, 32'h0, 32'h8000_0000, {what, ": no undelivered read-and-clear before the case"});
    case (kind)
      0: begin
        access_with_reg_reset(1'b0, packets_address(watched, 1'b1), 32'h0, delay_ns, width_ns, 1'b1, 16'h0, -1.0, seen,
                              seen_data, seen_error);
        finish_held(seen, seen_data, seen_error, what, read_data, error);
        csr_read_ok(bytes_address(watched, 1'b1), bytes);
        account_clear(trace, longint'(read_data[23:0]), longint'(bytes), what);
      end
      1: begin
        access_with_reg_reset(1'b0, packets_address(watched, 1'b1), 32'h0, delay_ns, width_ns, 1'b0, RECOVERY_INDEX,
                              width_ns, seen, seen_data, seen_error);
        csr_finish(read_data, error);
        recover_clear(what, watched, spare, read_data, seen, seen_data, seen_error, iteration);
      end
      2: begin
        csr_write_ok(SCRATCH, scratch_value);
        access_with_reg_reset(1'b0, SCRATCH, 32'h0, delay_ns, width_ns, 1'b0, packets_address(watched, 1'b1), width_ns,
                              seen, seen_data, seen_error);
        csr_finish(read_data, error);
        if (error || read_data[31:24] != 8'h0) begin
          fail($sformatf("%s: read-and-clear in the first cycle after the reset got %h error %b (SCRATCH holds %h)", what,
                         read_data, error, scratch_value));
        end
        csr_read_ok(bytes_address(watched, 1'b1), bytes);
        account_clear(trace, longint'(read_data[23:0]), longint'(bytes), what);
        if (seen && (seen_error || seen_data != scratch_value)) begin
          fail($sformatf("%s: SCRATCH read gave %h error %b before the reset", what, seen_data, seen_error));
        end
      end
      3: begin
        access_with_reg_reset(1'b1, SCRATCH, scratch_value, delay_ns, width_ns, 1'b1, 16'h0, -1.0, seen, seen_data,
                              seen_error);
        finish_held(seen, seen_data, seen_error, what, read_data, error);
        csr_expect(SCRATCH, scratch_value, 32'hFFFF_FFFF, {what, ": write held through the reset"});
      end
      default: begin
        csr_write_ok(SCRATCH, scratch_value);
        access_with_reg_reset(1'b0, packets_address(watched, 1'b1), 32'h0, delay_ns, 12.0 * REG_PERIOD_NS, 1'b1,
                              SCRATCH, 6.0 * REG_PERIOD_NS, seen, seen_data, seen_error);
        csr_finish(read_data, error);
        if (error || read_data != scratch_value) begin
          fail($sformatf("%s: SCRATCH read raised during the reset got %h error %b, expected %h", what, read_data, error,
                         scratch_value));
        end
        csr_read_ok(RECOVERY_INDEX, read_data);
        recover_clear(what, watched, spare, read_data, seen, seen_data, seen_error, iteration);
      end
    endcase
  endtask

  // Counter that no enabled profile word reaches, the first from start on other than avoid
  function automatic int unreached_counter(int start, int avoid);
    bit reached [COUNTERS];
    logic [31:0] word;
    int index;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      for (int id = 0; id < IDS; id++) begin
        word = model.profile[pipe][id];
        for (int event_class = 0; event_class < 8; event_class++) begin
          if (word[16 + event_class]) begin
            reached[(int'(word[10:0]) + event_class) % COUNTERS] = 1'b1;
          end
        end
      end
    end
    for (int step = 0; step < COUNTERS; step++) begin
      index = (start + step) % COUNTERS;
      if (!reached[index] && index != avoid) begin
        return index;
      end
    end
    fail("every counter is reached by some profile word");
    return start;
  endfunction

  // Read-and-clear of counter cleared, a register reset, and a new request around it. Times
  // are in reg cycles from the fall of reg_rst_n and all fall at one phase of reg_clk, so
  // each is sampled first at the edge numbered one above it.
  //
  // answered: the read-and-clear is answered before the reset and dropped at drop_at.
  //           Otherwise it is raised at raise_at and dropped at drop_at, answered or not.
  // The new request, raised at follow_at once csr_ack has been seen low, writes profile 250
  // of pipeline 3 or reads counter other, which holds other_packets and other_bytes.
  task automatic reg_reset_follow_case(bit answered, real raise_at, real drop_at, real follow_at, real width,
                                       bit follow_write, int cleared, int other, longint unsigned other_packets,
                                       longint unsigned other_bytes, int iteration);
    string what;
    longint unsigned packets;
    longint unsigned bytes;
    logic [31:0] profile_word;
    realtime start_ns;
    real earliest;
    bit timed_out;
    bit seen;
    logic [31:0] seen_data;
    bit seen_error;
    bit dropped;
    bit drop_sampled;
    bit ack_low_seen;
    bit follow_raised;
    logic [31:0] read_data;
    bit error;
    longint unsigned got_packets;
    longint unsigned got_bytes;
    realtime requested_ns;
    realtime acknowledged_ns;
    logic [31:0] recovery_index;
    bit ran;

    what = $sformatf("register reset %sdrop %0.0f, new %s at %0.0f, width %0.0f)",
                     answered ? "after an answered read-and-clear (" :
                                $sformatf("across a read-and-clear (raise %0.0f, ", raise_at),
                     drop_at, follow_write ? "profile write" : "counter read", follow_at, width);
    packets = 64'h1000 + 64'(iteration);
    bytes = 64'd9000 + 64'(13 * iteration);
    profile_word = {8'h0, 8'(iteration * 37 + 1), 5'h0, 11'(iteration * 29 + 3)};
    counter_preset(cleared, packets, bytes);
    seen = 1'b0;
    seen_data = 32'h0;
    seen_error = 1'b0;
    dropped = 1'b0;
    drop_sampled = 1'b0;
    ack_low_seen = 1'b0;
    follow_raised = 1'b0;

    // The reset pin falls start_ns after a rising edge, one cycle after the earliest event
    if (answered) begin
      csr_raise(1'b0, packets_address(cleared, 1'b1), 32'h0);
      csr_wait_ack(1'b1, timed_out);
      seen = 1'b1;
      seen_data = csr_rdata;
      seen_error = csr_error;
      earliest = drop_at;
    end else begin
      @(posedge reg_clk);
      earliest = raise_at;
    end
    start_ns = REG_PERIOD_NS * ((earliest < 0.0) ? 1.0 - earliest : 1.0) + 0.9 + 2.3 * real'(iteration % 3);

    fork
      begin
        #(start_ns);
        reg_rst_n = 1'b0;
        #(width * REG_PERIOD_NS);
        reg_rst_n = 1'b1;
      end
      begin
        if (!answered) begin
          #(start_ns + raise_at * REG_PERIOD_NS);
          csr_set(1'b0, packets_address(cleared, 1'b1), 32'h0);
        end
      end
      begin
        #(start_ns + drop_at * REG_PERIOD_NS);
        csr_req = 1'b0;
        dropped = 1'b1;
      end
      begin
        #(start_ns + follow_at * REG_PERIOD_NS);
        if (!ack_low_seen) begin
          wait (ack_low_seen);
          @(negedge reg_clk);
        end
        if (follow_write) begin
          csr_set(1'b1, profile_address(3, 250), profile_word);
        end else begin
          csr_set(1'b0, packets_address(other, 1'b0), 32'h0);
        end
        follow_raised = 1'b1;
      end
      // csr_ack high at an edge delivers the answer, also at the edge that first samples the drop
      begin
        while (!follow_raised) begin
          @(posedge reg_clk);
          if (!drop_sampled && csr_ack === 1'b1 && !seen) begin
            seen = 1'b1;
            seen_data = csr_rdata;
            seen_error = csr_error;
          end
          drop_sampled = dropped;
          if (dropped && csr_ack === 1'b0) begin
            ack_low_seen = 1'b1;
          end
        end
      end
    join

    // The new request gets its own answer
    csr_finish(read_data, error);
    if (follow_write) begin
      if (error || read_data != 32'h0) begin
        fail($sformatf("%s: profile write got data %h error %b, the answer of another access", what, read_data, error));
      end
      model.write_profile(3, 250, profile_word);
      csr_expect(profile_address(3, 250), profile_word, PROFILE_MASK, {what, ": profile write took effect"});
    end else begin
      if (error || read_data != 32'(other_packets)) begin
        fail($sformatf("%s: read of counter %0d got %h error %b, expected its own %h", what, other, read_data, error,
                       32'(other_packets)));
      end
      csr_expect(bytes_address(other, 1'b0), 32'(other_bytes), 32'hFFFF_FFFF, {what, ": bytes word of the new read"});
    end

    // The read-and-clear ran once or not at all
    counter_pair(cleared, 1'b0, got_packets, got_bytes, requested_ns, acknowledged_ns);
    ran = got_packets == 0 && got_bytes == 0;
    if (!ran && (got_packets != packets || got_bytes != bytes)) begin
      fail($sformatf("%s: counter %0d reads %0d packets %0d bytes, neither its preset %0d %0d nor cleared", what,
                     cleared, got_packets, got_bytes, packets, bytes));
    end
    if ((answered || raise_at < 4.0) && !ran) begin
      fail($sformatf("%s: read-and-clear taken before the reset acted never ran", what));
    end
    if (!answered && raise_at >= 4.0 && ran) begin
      fail($sformatf("%s: read-and-clear raised and dropped inside the reset ran", what));
    end
    if (seen && (seen_error || seen_data != 32'(packets))) begin
      fail($sformatf("%s: read-and-clear answered %h error %b, expected %h", what, seen_data, seen_error, 32'(packets)));
    end
    if (ran) begin
      model.set_counter(cleared, 0, 0);
    end

    // Its result stays in the recovery registers, valid while undelivered
    csr_read_ok(RECOVERY_INDEX, recovery_index);
    if (ran) begin
      if (recovery_index[31] != !seen || recovery_index[10:0] != 11'(cleared)) begin
        fail($sformatf("%s: RECOVERY_INDEX %h after a read-and-clear of counter %0d whose answer was %s", what,
                       recovery_index, cleared, seen ? "delivered" : "dropped"));
      end
      csr_expect(RECOVERY_PACKETS, 32'(packets), 32'hFFFF_FFFF, {what, ": packets of the read-and-clear in recovery"});
      csr_expect(RECOVERY_BYTES, 32'(bytes), 32'hFFFF_FFFF, {what, ": bytes of the read-and-clear in recovery"});
    end else if (recovery_index[31]) begin
      fail($sformatf("%s: RECOVERY_INDEX %h valid, but the read-and-clear never ran", what, recovery_index));
    end
    if (recovery_index[31]) begin
      csr_write_ok(RECOVERY_INDEX, 32'h0);
      csr_expect(RECOVERY_INDEX, 32'h0, 32'h8000_0000, {what, ": recovery cleared"});
    end
  endtask

  // The bytes snapshot and the preset staging register are core registers, so a register
  // reset between the two words of a pair leaves them. The pin falls at a falling edge of
  // reg_clk and the second access is raised follow_at reg cycles later.
  task automatic snapshot_reg_reset_case(int index, real width, real follow_at, int iteration);
    string what;
    logic [31:0] read_data;
    bit error;
    longint unsigned packets;
    longint unsigned bytes;
    what = $sformatf("pair across a %0.0f-cycle register reset, second word at %0.0f", width, follow_at);
    counter_preset(index, 10, 9000);
    csr_access(1'b0, packets_address(index, 1'b1), 32'h0, read_data, error);
    if (error || read_data != 32'd10) begin
      fail($sformatf("%s: read-and-clear of counter %0d got %h error %b, expected 10", what, index, read_data, error));
    end
    model.set_counter(index, 0, 0);
    @(negedge reg_clk);
    fork
      pulse_reg_reset(width * REG_PERIOD_NS);
      begin
        #(follow_at * REG_PERIOD_NS);
        csr_set(1'b0, bytes_address(index, 1'b1), 32'h0);
      end
    join
    csr_finish(read_data, error);
    if (error || read_data != 32'd9000) begin
      fail($sformatf("%s: bytes word of counter %0d got %0d error %b, expected the snapshot's 9000", what, index,
                     read_data, error));
    end
    csr_expect(bytes_address(index, 1'b0), 32'd9000, 32'hFFFF_FFFF, {what, ": snapshot through the read region"});

    packets = 64'h12_3400 + 64'(iteration);
    bytes = 64'h7000_0000 + 64'(iteration);
    csr_write_ok(packets_address(index, 1'b0), 32'(packets));
    @(negedge reg_clk);
    fork
      pulse_reg_reset(width * REG_PERIOD_NS);
      begin
        #(follow_at * REG_PERIOD_NS);
        csr_set(1'b1, bytes_address(index, 1'b0), 32'(bytes));
      end
    join
    csr_finish(read_data, error);
    if (error) begin
      fail($sformatf("%s: preset of counter %0d refused, the staging register was lost", what, index));
    end
    model.set_counter(index, packets, bytes);
    counter_expect(index, packets, bytes, {what, ": preset staged before the reset"});
  endtask

  task automatic run_reg_reset();
    update_t lists[PIPES][$];
    update_t stream[$];
    int watched;
    int spare;
    realtime delay_ns;
    int cleared;
    int other;
    int iteration;
    real width;
    real drop_at;
    real follow_at;
    // drop of an answered read-and-clear, in cycles from the reset pin's fall
    real answered_drops[7] = '{-3.0, -1.0, 0.0, 1.0, 3.0, 4.0, 6.0};
    // raise of a read-and-clear cut by the reset
    real cut_raises[7] = '{-2.0, -1.0, 0.0, 1.0, 2.0, 3.0, 6.0};
    // new request soon after the drop, or at these cycles after the pin rises
    real follow_points[5] = '{0.0, 1.0, 10.0, 19.0, 22.0};
    // second word of a pair inside the reset, or at these cycles after the pin rises
    real snapshot_follows[4] = '{1.0, 6.0, 19.0, 25.0};
    watched = counter_index(1, 1, 33);
    spare = counter_index(1, 1, 34);
    counter_preset(spare, 3, 300);
    setup_uniform(8, lists);
    program_profile(0, 30, watched, 8'h01);
    void'(model.trace(watched));
    stream.push_back(make_update(30, 0));
    start_source(0, stream, -1, 1'b0, 50);
    for (int pipe = 1; pipe < PIPES; pipe++) begin
      start_uniform(pipe, lists[pipe], 100);
    end
    for (int step = 0; step < 13; step++) begin
      delay_ns = 1.3 + 9.0 * step;
      for (int kind = 0; kind < 5; kind++) begin
        reg_reset_case(kind, delay_ns, 4.0 * REG_PERIOD_NS + real'(step % 3) * 3.7, watched, spare, step * 5 + kind);
      end
    end

    // New requests around a reset that follows a read-and-clear
    cleared = unreached_counter(700, watched);
    other = unreached_counter(cleared + 1, spare);
    counter_preset(other, 64'h00AB_CDEF, 64'h0BAD_F00D);
    iteration = 0;
    foreach (answered_drops[d]) begin
      foreach (follow_points[f]) begin
        width = (iteration % 2 == 0) ? 4.0 : 12.0;
        follow_at = (f == 0) ? answered_drops[d] + 2.0 : width + follow_points[f];
        reg_reset_follow_case(1'b1, 0.0, answered_drops[d], follow_at, width, (d + f) % 2 == 0, cleared, other,
                              64'h00AB_CDEF, 64'h0BAD_F00D, iteration);
        iteration++;
      end
    end
    foreach (cut_raises[r]) begin
      foreach (follow_points[f]) begin
        width = (iteration % 2 == 0) ? 4.0 : 12.0;
        drop_at = (cut_raises[r] < 4.0) ? 4.0 : cut_raises[r] + 3.0;
        follow_at = (f == 0) ? drop_at + 1.0 : width + follow_points[f];
        reg_reset_follow_case(1'b0, cut_raises[r], drop_at, follow_at, width, (r + f) % 2 == 0, cleared, other,
                              64'h00AB_CDEF, 64'h0BAD_F00D, iteration);
        iteration++;
      end
    end

    // Snapshot and staging register across a reset between the two words
    foreach (snapshot_follows[f]) begin
      width = (f % 2 == 0) ? 4.0 : 12.0;
      snapshot_reg_reset_case(cleared, width, (f < 2) ? snapshot_follows[f] : width + snapshot_follows[f], f);
    end
    quiesce();
    traced_final(watched, "stream counter after register resets");
    counter_expect_model(spare, "counter whose read-and-clear was refused");
    swap_and_check("after register resets");
  endtask

  // Core reset at a chosen delay after a request is raised
  //
  // kind 0: write of SCRATCH
  // kind 1: read of SCRATCH
  // kind 2: read-and-clear of a counter with a stream
  // kind 3: write of SCRATCH raised while the core is in reset
  task automatic core_reset_case(int kind, realtime delay_ns, int iteration, int watched);
    logic [31:0] value;
    logic [31:0] read_data;
    bit error;
    bit timed_out;
    logic [15:0] address;
    longint unsigned before_packets;
    update_t stream[$];
    value = {8'hC3, 24'(iteration * 7919 + 5)};
    // a fresh id each time, programmed before the port uses it
    program_profile(0, 100 + iteration, watched, 8'h01);
    void'(model.trace(watched));
    stream.push_back(make_update(100 + iteration, 0));
    start_source(0, stream, -1, 1'b0, 100);
    if (kind == 1) begin
      csr_write_ok(SCRATCH, value);
    end
    wait_cycles(60);
    before_packets = longint'(model.traces[watched].length());
    address = (kind == 2) ? packets_address(watched, 1'b1) : SCRATCH;
    if (kind == 3) begin
      fork
        pulse_core_reset(6.0 * core_period_ns + delay_ns);
        begin
          #(2.0 * core_period_ns);
          csr_access(1'b1, SCRATCH, value, read_data, error);
        end
      join
      if (error) begin
        fail($sformatf("core reset kind 3: write raised during the reset got csr_error"));
      end
      wait_core_open();
      csr_expect(SCRATCH, value, 32'hFFFF_FFFF, "write raised during a core reset runs after the sweep");
      return;
    end
    fork
      begin
        #(delay_ns);
        pulse_core_reset(4.0 * core_period_ns + real'(iteration % 5) * 1.1);
      end
      csr_access(kind == 0, address, value, read_data, error);
    join
    wait_core_open();
    if (error) begin
      csr_expect(SCRATCH, 32'h0, 32'hFFFF_FFFF, "register state after an access answered with an error");
      return;
    end
    case (kind)
      0: begin
        csr_read_ok(SCRATCH, read_data);
        if (read_data != value && read_data != 32'h0) begin
          fail($sformatf("core reset kind 0 at %0.1f ns: SCRATCH %h after a write of %h", delay_ns, read_data, value));
        end
      end
      1: begin
        if (read_data != value && read_data != 32'h0) begin
          fail($sformatf("core reset kind 1 at %0.1f ns: SCRATCH read %h, written %h", delay_ns, read_data, value));
        end
      end
      default: begin
        if (read_data[31:24] != 8'h0 || longint'(read_data[23:0]) > before_packets + longint'(QUIET_CYCLES) + 64'd200) begin
          fail($sformatf("core reset kind 2 at %0.1f ns: read-and-clear gave %h", delay_ns, read_data));
        end
      end
    endcase
  endtask

  // Both resets overlapping, with a write of SCRATCH raised before them
  //
  // kind 0: csr_req dropped at the reg reset, core reset one reg cycle later
  // kind 1: csr_req held, core reset starting one core cycle after the reg reset and ending after it
  // kind 2: as kind 1 with csr_req dropped at the reg reset
  // kind 3: read-and-clear instead of the write, dropped at the reg reset, core reset one core
  //         cycle later, so that the core is often still running it
  task automatic both_reset_case(int kind, realtime delay_ns, int iteration, int watched);
    logic [31:0] value;
    logic [31:0] read_data;
    bit error;
    string what;
    value = {8'h5A, 24'(iteration * 131 + 7)};
    what = $sformatf("both resets kind %0d at %0.1f ns", kind, delay_ns);
    if (kind == 3) begin
      csr_raise(1'b0, packets_address(watched, 1'b1), 32'h0);
    end else begin
      csr_raise(1'b1, SCRATCH, value);
    end
    fork
      begin
        #(delay_ns);
        reg_rst_n = 1'b0;
        if (kind != 1) begin
          csr_req = 1'b0;
        end
        #((kind == 0) ? REG_PERIOD_NS : core_period_ns);
        enter_core_reset();
        #((kind == 0) ? 4.0 * core_period_ns : 6.0 * REG_PERIOD_NS);
        leave_core_reset();
      end
      begin
        #(delay_ns + 4.5 * REG_PERIOD_NS);
        reg_rst_n = 1'b1;
      end
    join
    wait_core_open();
    if (kind == 1) begin
      csr_finish(read_data, error);
      if (error) begin
        fail($sformatf("%s: write held through both resets answered with csr_error", what));
      end
      csr_expect(SCRATCH, value, 32'hFFFF_FFFF, {what, ": write held through both resets runs once after the sweep"});
    end else begin
      repeat (40) @(posedge reg_clk);
      csr_expect(SCRATCH, 32'h0, 32'hFFFF_FFFF, {what, ": SCRATCH at its reset value, so the withdrawn access did not run"});
    end
    csr_expect(RECOVERY_INDEX, 32'h0, 32'h8000_0000, {what, ": no undelivered read-and-clear"});
  endtask

  // A core reset clears the bytes snapshot and the preset staging register
  task automatic snapshot_core_reset_case(int index, realtime width_ns);
    string what;
    logic [31:0] read_data;
    bit error;
    what = $sformatf("pair across a %0.1f ns core reset", width_ns);
    counter_preset(index, 10, 9000);
    csr_access(1'b0, packets_address(index, 1'b1), 32'h0, read_data, error);
    if (error || read_data != 32'd10) begin
      fail($sformatf("%s: read-and-clear of counter %0d got %h error %b, expected 10", what, index, read_data, error));
    end
    pulse_core_reset(width_ns);
    wait_core_open();
    csr_access(1'b0, bytes_address(index, 1'b1), 32'h0, read_data, error);
    if (!error || read_data != 32'h0) begin
      fail($sformatf("%s: bytes word of counter %0d got %0d error %b, expected csr_error with no snapshot", what, index,
                     read_data, error));
    end
    csr_expect_error(1'b0, bytes_address(index, 1'b0), 32'h0);

    csr_write_ok(packets_address(index, 1'b0), 32'h0012_3456);
    pulse_core_reset(width_ns);
    wait_core_open();
    csr_access(1'b1, bytes_address(index, 1'b0), 32'h7654_3210, read_data, error);
    if (!error) begin
      fail($sformatf("%s: preset of counter %0d ran with a value staged before the reset", what, index));
    end
    counter_expect(index, 0, 0, {what, ": counter after a refused preset"});
  endtask

  int both_caught;
  int both_before;
  int both_after;

  // Both reset pins at their minimum widths while a read-and-clear of counter index runs,
  // the core pin falling delay_ns after csr_req rises and the register pin offset_ns later.
  // A held request keeps csr_req up until it is answered. Otherwise csr_req drops drop_ns
  // after the core pin falls, and a new request (a write of SCRATCH or a read of the
  // counter) is raised follow_at reg cycles after the register pin rises.
  task automatic both_minimum_case(bit held, realtime delay_ns, realtime offset_ns, realtime drop_ns, real follow_at,
                                   bit follow_write, int index, int iteration);
    string what;
    longint unsigned packets;
    logic [31:0] value;
    bit seen;
    logic [31:0] seen_data;
    bit seen_error;
    bit dropped;
    bit drop_sampled;
    bit released;
    logic [31:0] read_data;
    bit error;
    logic [31:0] recovery_index;

    what = $sformatf("both resets at minimum width %0.1f ns into a read-and-clear, register pin %0.1f ns later, %s",
                     delay_ns, offset_ns, held ? "held" : $sformatf("dropped at %0.1f ns", drop_ns));
    packets = 64'h300 + 64'(iteration);
    value = {8'hB0, 24'(iteration * 977 + 3)};
    counter_preset(index, packets, 64'h4_0000 + 64'(iteration));
    seen = 1'b0;
    seen_data = 32'h0;
    seen_error = 1'b0;
    dropped = 1'b0;
    drop_sampled = 1'b0;
    released = 1'b0;
    // the register side is idle again a few edges after csr_ack falls
    repeat (4) @(posedge reg_clk);
    csr_raise(1'b0, packets_address(index, 1'b1), 32'h0);
    fork
      begin
        #(delay_ns);
        enter_core_reset();
        #(4.0 * core_period_ns);
        leave_core_reset();
      end
      begin
        #(delay_ns + offset_ns);
        reg_rst_n = 1'b0;
        #(4.0 * REG_PERIOD_NS);
        reg_rst_n = 1'b1;
        if (!held) begin
          #(follow_at * REG_PERIOD_NS);
          csr_set(follow_write, follow_write ? SCRATCH : packets_address(index, 1'b0), value);
        end
        released = 1'b1;
      end
      begin
        if (!held) begin
          #(delay_ns + drop_ns);
          csr_req = 1'b0;
          dropped = 1'b1;
        end
      end
      begin
        while (!released) begin
          @(posedge reg_clk);
          if (!drop_sampled && csr_ack === 1'b1 && !seen) begin
            seen = 1'b1;
            seen_data = csr_rdata;
            seen_error = csr_error;
          end
          drop_sampled = dropped;
        end
      end
    join
    csr_finish(read_data, error);
    wait_core_open();

    if (held) begin
      // Caught in the core and answered with an error, answered from before the resets, or
      // withdrawn and run again as a new access after the sweep
      csr_read_ok(RECOVERY_INDEX, recovery_index);
      if (error && read_data == 32'h0 && !seen) begin
        both_caught++;
        if (recovery_index != 32'h0) begin
          fail($sformatf("%s: answered csr_error, but RECOVERY_INDEX %h shows a run after the sweep", what,
                         recovery_index));
        end
      end else if (!error && read_data == 32'(packets)) begin
        both_before++;
        if (recovery_index != 32'h0) begin
          fail($sformatf("%s: answered from before the resets, but RECOVERY_INDEX %h shows a second run", what,
                         recovery_index));
        end
      end else if (!error && read_data == 32'h0) begin
        both_after++;
        if (recovery_index != {21'h0, 11'(index)}) begin
          fail($sformatf("%s: answered as a new run after the sweep, but RECOVERY_INDEX reads %h", what, recovery_index));
        end
      end else begin
        fail($sformatf("%s: held request answered %h error %b", what, read_data, error));
      end
      if (seen && (seen_error || seen_data != 32'(packets))) begin
        fail($sformatf("%s: answered %h error %b before the resets", what, seen_data, seen_error));
      end
    end else begin
      // The new request gets its own answer, never the old error or data
      if (follow_write) begin
        if (error || read_data != 32'h0) begin
          fail($sformatf("%s: new SCRATCH write got %h error %b", what, read_data, error));
        end
        csr_expect(SCRATCH, value, 32'hFFFF_FFFF, {what, ": new SCRATCH write took effect"});
      end else if (error || read_data != 32'h0) begin
        fail($sformatf("%s: new read of cleared counter %0d got %h error %b", what, index, read_data, error));
      end
      csr_read_ok(RECOVERY_INDEX, recovery_index);
      if (recovery_index != 32'h0 && recovery_index != {1'b1, 20'h0, 11'(index)}) begin
        fail($sformatf("%s: RECOVERY_INDEX %h after a dropped read-and-clear", what, recovery_index));
      end
      if (recovery_index[31]) begin
        csr_expect(RECOVERY_PACKETS, 32'h0, 32'hFFFF_FFFF, {what, ": read-and-clear run after the sweep found zero"});
        csr_write_ok(RECOVERY_INDEX, 32'h0);
      end
    end
    counter_expect(index, 0, 0, {what, ": counter cleared by the core reset"});
  endtask

  // Power-up order with both pins low together for the minimum eight reg cycles and a write
  // raised while both are low. The core pin rises core_lag_ns after the register pin, or
  // before it if core_lag_ns is negative.
  task automatic power_up_case(realtime core_lag_ns, int iteration);
    string what;
    logic [31:0] value;
    logic [31:0] read_data;
    bit error;
    realtime released_ns;
    what = $sformatf("write raised while both resets are low, core pin %0.1f ns after the register pin", core_lag_ns);
    value = {8'hE1, 24'(iteration * 3343 + 11)};
    @(negedge reg_clk);
    enter_core_reset();
    reg_rst_n = 1'b0;
    #(2.0 * REG_PERIOD_NS);
    csr_set(1'b1, SCRATCH, value);
    #(6.0 * REG_PERIOD_NS);
    if (core_lag_ns >= 0.0) begin
      reg_rst_n = 1'b1;
      released_ns = $realtime;
      #(core_lag_ns);
      leave_core_reset();
    end else begin
      leave_core_reset();
      #(-core_lag_ns);
      reg_rst_n = 1'b1;
      released_ns = $realtime;
    end
    csr_finish(read_data, error);
    if (error) begin
      fail($sformatf("%s: answered with csr_error", what));
    end
    if (csr_ack_ns < released_ns + REG_RESET_STRETCH * REG_PERIOD_NS) begin
      fail($sformatf("%s: answered %0.1f ns after reg_rst_n rose, inside the register side's reset", what,
                     csr_ack_ns - released_ns));
    end
    if (core_opened_ns < core_reset_fell_ns || csr_ack_ns < core_opened_ns) begin
      fail($sformatf("%s: answered before the clear sweep ended", what));
    end
    wait_core_open();
    csr_expect(SCRATCH, value, 32'hFFFF_FFFF, {what, ": it ran after both domains left reset"});
  endtask

  task automatic run_core_reset();
    update_t lists[PIPES][$];
    logic [31:0] read_data;
    bit error;
    int watched;
    real rate;
    int both_counter;
    // Drop of csr_req after the core pin falls: with it, before the register side's reset
    // acts, and after the register pin has risen. csr_req rises at a falling edge of reg_clk,
    // and these delays and those of the sweeps below never put a pin or csr_req on a rising
    // edge, where the bench and the design would race.
    realtime drop_points[3] = '{0.2, 16.2, 48.2};
    // register pin against the core pin
    realtime pin_offsets[4] = '{-5.0, -2.5, 2.5, 5.0};
    // new request in the first cycle after the register side leaves reset, or two later
    real follow_points[2] = '{19.0, 21.0};
    watched = counter_index(3, 0, 12);
    // every port keeps offering updates across the resets
    for (int pipe = 1; pipe < PIPES; pipe++) begin
      lists[pipe].delete();
      lists[pipe].push_back(make_update(pipe, 0));
      lists[pipe].push_back(make_update(pipe + 40, 3));
      start_source(pipe, lists[pipe], -1, 1'b1, 60);
    end
    for (int step = 0; step < 12; step++) begin
      for (int kind = 0; kind < 4; kind++) begin
        core_reset_case(kind, 0.7 + 11.0 * step + real'(kind) * 2.9, step * 4 + kind, watched);
      end
      for (int kind = 0; kind < 4; kind++) begin
        both_reset_case(kind, 1.3 + 9.0 * step + real'(kind) * 3.1, step * 4 + kind, watched);
      end
    end

    // Both resets at minimum width over a read-and-clear in flight
    both_counter = counter_index(2, 1, 77);
    both_caught = 0;
    both_before = 0;
    both_after = 0;
    for (int step = 0; step < 30; step++) begin
      both_minimum_case(1'b1, 2.1 + 0.5 * step, 0.0, 0.0, 0.0, 1'b0, both_counter, step);
    end
    $display("both resets at minimum width, held read-and-clear: %0d caught in the core, %0d answered from before, %0d run after the sweep",
             both_caught, both_before, both_after);
    if (both_caught == 0) begin
      fail("both resets at minimum width: no read-and-clear of the sweep was caught in the core");
    end
    for (int step = 0; step < 36; step++) begin
      both_minimum_case(1'b0, 2.1 + 0.4 * step, 0.0, drop_points[step % 3], follow_points[(step / 3) % 2], step % 4 < 2,
                        both_counter, 30 + step);
    end
    foreach (pin_offsets[o]) begin
      for (int step = 0; step < 9; step++) begin
        both_minimum_case(1'b0, 5.3 + 1.1 * step, pin_offsets[o], drop_points[step % 3], follow_points[(step / 3) % 2],
                          (o + step) % 2 == 0, both_counter, 66 + 9 * o + step);
      end
    end

    // Snapshot and staging register after a core reset, and requests raised at power-up
    snapshot_core_reset_case(both_counter, 4.0 * core_period_ns);
    power_up_case(2.3, 0);
    power_up_case(-3.1, 1);

    // a request raised in the first cycle after the core reset ends waits for the sweep
    csr_write_ok(SCRATCH, 32'h1234_5678);
    @(negedge reg_clk);
    enter_core_reset();
    #(5.0 * core_period_ns);
    leave_core_reset();
    csr_set(1'b0, SCRATCH, 32'h0);
    csr_finish(read_data, error);
    if (error || read_data != 32'h0) begin
      fail($sformatf("read of SCRATCH raised as the core reset ended got %h error %b", read_data, error));
    end
    // drops since the last reset, all updates having no profile
    stop_sources();
    quiesce();
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      csr_expect(DROP_COUNT0 + 16'(pipe), 32'(model.drop_count[pipe]), 32'hFFFF_FFFF, "drops after a core reset");
    end
    // counts from before a core reset never come back
    setup_uniform(8, lists);
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      start_uniform(pipe, lists[pipe], 100);
    end
    ready_mode = READY_RANDOM;
    ready_percent = 30;
    wait_cycles(1500);
    csr_write_ok(EPOCH_CTRL, 32'h1);
    wait_cycles(1500);
    pulse_core_reset(5.0 * core_period_ns);
    ready_mode = READY_ALWAYS;
    wait_core_open();
    expected_exports.push_back(model.swap("first copy after a reset in mid-export"));
    csr_write_ok(EPOCH_CTRL, 32'h1);
    wait_exports(1, 20000);
    expected_exports.push_back(model.swap("second copy after a reset in mid-export"));
    csr_write_ok(EPOCH_CTRL, 32'h1);
    wait_exports(2, 20000);
    // minimum-width reset in mid-hammer, then a hammer that loses nothing
    setup_bank(1, 0, 6, 0, 0, lists);
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      start_source(pipe, lists[pipe], -1, 1'b0, 100);
    end
    wait_cycles(500);
    @(posedge core_clk);
    #(0.3 * core_period_ns);
    pulse_core_reset(4.0 * core_period_ns);
    wait_core_open();
    setup_bank(1, 0, 6, 0, 16, lists);
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      start_source(pipe, lists[pipe], -1, 1'b0, 100);
    end
    hammer_window(rate);
    if (rate < 0.99) begin
      fail($sformatf("hammer after a minimum-width core reset drains %0.4f updates per cycle", rate));
    end
    quiesce();
    swap_and_check("hammer after a minimum-width core reset");
  endtask

  task automatic run_registers();
    logic [31:0] read_data;
    bit error;
    update_t list[$];
    int counter;
    int epoch;
    // no snapshot since reset
    csr_expect_error(1'b0, bytes_address(5, 1'b0), 32'h0);
    csr_expect_error(1'b0, bytes_address(5, 1'b1), 32'h0);
    // reset values
    for (int offset = 0; offset < 16; offset++) begin
      csr_expect(EPOCH_CTRL + 16'(offset), 32'h0, 32'hFFFF_FFFF, "reset value");
    end
    // read and write access
    csr_write_ok(SCRATCH, 32'hA5C3_5A3C);
    csr_expect(SCRATCH, 32'hA5C3_5A3C, 32'hFFFF_FFFF, "SCRATCH");
    csr_write_ok(SCRATCH, 32'hFFFF_FFFF);
    csr_expect(SCRATCH, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "SCRATCH");
    csr_write_ok(IRQ_ENABLE, 32'hFFFF_FFFF);
    csr_expect(IRQ_ENABLE, 32'h7, 32'hFFFF_FFFF, "IRQ_ENABLE holds three bits");
    csr_write_ok(IRQ_ENABLE, 32'h0);
    csr_write_ok(ECC_INJECT, 32'h0000_15A5);
    csr_expect(ECC_INJECT, 32'h0000_15A5, 32'h8000_17FF, "ECC_INJECT fields");
    csr_write_ok(ECC_INJECT, 32'h0);
    csr_write_ok(profile_address(2, 127), 32'hFFFF_FFFF);
    model.write_profile(2, 127, 32'hFFFF_FFFF);
    csr_expect(profile_address(2, 127), PROFILE_MASK, 32'hFFFF_FFFF, "profile word keeps base and enable only");
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (pipe != 2) begin
        csr_expect(profile_address(pipe, 127), 32'h0, 32'hFFFF_FFFF, "profile tables are separate");
      end
    end
    program_profile(2, 127, 0, 8'h00);
    // unmapped addresses and the clear region answer with an error and change nothing
    for (int item = 0; item < 8; item++) begin
      logic [15:0] address;
      case (item)
        0: address = 16'h2400;
        1: address = 16'h2FFF;
        2: address = 16'h3010;
        3: address = 16'h30FF;
        4: address = 16'h3100;
        5: address = 16'h4000;
        6: address = 16'h8000;
        default: address = 16'hFFFF;
      endcase
      csr_expect_error(1'b0, address, 32'h0);
      csr_expect_error(1'b1, address, 32'h1234_5678);
    end
    csr_expect_error(1'b1, packets_address(7, 1'b1), 32'h1);
    csr_expect_error(1'b1, bytes_address(7, 1'b1), 32'h1);
    csr_expect(SCRATCH, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "SCRATCH after errored writes");
    counter_expect(7, 0, 0, "counter after writes to the clear region");
    // drop counts
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      program_profile(pipe, 1, 64 * pipe, 8'h08);
      list.delete();
      for (int event_class = 0; event_class < 8; event_class++) begin
        list.push_back(make_update(1, event_class));
      end
      start_source(pipe, list, 40 + 8 * pipe, 1'b0, 50);
    end
    quiesce();
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      csr_expect(DROP_COUNT0 + 16'(pipe), 32'(model.drop_count[pipe]), 32'hFFFF_FFFF, "drop count");
      counter_expect_model(64 * pipe + 3, "counter of the enabled class");
    end
    csr_write_ok(DROP_COUNT0 + 16'h1, 32'h0);
    model.drop_count[1] = 0;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      csr_expect(DROP_COUNT0 + 16'(pipe), 32'(model.drop_count[pipe]), 32'hFFFF_FFFF, "drop count after clearing one");
    end
    // read-and-clear recovery
    counter = 64 * 2 + 3;
    counter_expect_model(counter, "counter before read-and-clear");
    csr_read_ok(packets_address(counter, 1'b1), read_data);
    csr_expect(RECOVERY_INDEX, {1'b0, 20'h0, 11'(counter)}, 32'hFFFF_FFFF, "recovery index after a delivered answer");
    csr_expect(RECOVERY_PACKETS, 32'(model.packets[counter]), 32'hFFFF_FFFF, "recovery packets");
    csr_expect(RECOVERY_BYTES, 32'(model.bytes[counter]), 32'hFFFF_FFFF, "recovery bytes");
    model.set_counter(counter, 0, 0);
    csr_write_ok(RECOVERY_INDEX, 32'h0);
    csr_expect(RECOVERY_INDEX, 32'h0, 32'hFFFF_F800, "recovery index after a write");
    counter_expect(counter, 0, 0, "counter after read-and-clear");
    // interrupts
    csr_write_ok(IRQ_ENABLE, 32'h4);
    swap_and_check("register run, first swap");
    csr_expect(IRQ_STATUS, 32'h4, 32'hFFFF_FFFF, "export done status");
    repeat (8) @(posedge reg_clk);
    if (csr_irq !== 1'b1) begin
      fail("csr_irq low with export done pending and enabled");
    end
    csr_write_ok(IRQ_STATUS, 32'h3);
    csr_expect(IRQ_STATUS, 32'h4, 32'hFFFF_FFFF, "write of ones to other bits keeps export done");
    csr_write_ok(IRQ_ENABLE, 32'h3);
    repeat (8) @(posedge reg_clk);
    if (csr_irq !== 1'b0) begin
      fail("csr_irq high with export done disabled");
    end
    csr_write_ok(IRQ_ENABLE, 32'h4);
    csr_write_ok(IRQ_STATUS, 32'h4);
    csr_expect(IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "export done cleared");
    repeat (8) @(posedge reg_clk);
    if (csr_irq !== 1'b0) begin
      fail("csr_irq high after its status was cleared");
    end
    // ECC event registers clear on write
    csr_write_ok(ECC_INJECT, {1'b1, 20'h0, 11'(64 + 3)});
    list.delete();
    list.push_back(make_update(1, 3));
    start_source(1, list, 1, 1'b0, 100);
    quiesce();
    start_source(1, list, 1, 1'b0, 100);
    quiesce();
    csr_expect(ECC_CORRECTED, 32'h1, 32'hFFFF_FFFF, "corrected count");
    csr_expect(ECC_LAST, {1'b1, 1'b0, 19'h0, 11'(64 + 3)}, 32'hFFFF_FFFF, "last event");
    csr_write_ok(ECC_CORRECTED, 32'h0);
    csr_write_ok(ECC_LAST, 32'h0);
    csr_expect(ECC_CORRECTED, 32'h0, 32'hFFFF_FFFF, "corrected count cleared");
    csr_expect(ECC_LAST, 32'h0, 32'h8000_0000, "last event cleared");
    csr_write_ok(IRQ_STATUS, 32'h7);
    // epoch timer, including a restart by a second write
    csr_read_ok(EPOCH_CTRL, read_data);
    epoch = int'(read_data[3:2]);
    csr_write_ok(EPOCH_TIMER, 32'd3000);
    csr_expect(EPOCH_TIMER, 32'd3000, 32'hFFFF_FFFF, "timer period");
    wait_cycles(2000);
    csr_write_ok(EPOCH_TIMER, 32'd3000);
    wait_cycles(1800);
    csr_expect(EPOCH_CTRL, 32'(epoch << 2), 32'hC, "no swap before the restarted period ends");
    wait_cycles(1400 + 2 * 3000);
    csr_expect(EPOCH_CTRL, 32'(((epoch + 3) % 4) << 2), 32'hC, "three timer swaps");
    csr_write_ok(EPOCH_TIMER, 32'h0);
    csr_read_ok(EPOCH_CTRL, read_data);
    epoch = int'(read_data[3:2]);
    wait_cycles(7000);
    csr_expect(EPOCH_CTRL, 32'(epoch << 2), 32'hC, "timer off");
    if (exports_done != 4) begin
      fail($sformatf("%0d exports in the register run, expected one by request and three by the timer", exports_done));
    end
  endtask

  // Mixed traffic and register operations by seed, with swaps at quiet points. Each port owns
  // one counter that is read and cleared while its stream runs, and no other profile reaches
  // those counters.
  task automatic run_random();
    update_t lists[PIPES][$];
    int hot[PIPES];
    int base;
    bit clash;
    logic [7:0] enable;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      hot[pipe] = counter_index(pipe, int'(random.below(2)), int'(random.below(ENTRIES)));
      program_profile(pipe, 200, hot[pipe], 8'h01);
      void'(model.trace(hot[pipe]));
    end
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      lists[pipe].delete();
      for (int id = 0; id < 12; id++) begin
        do begin
          base = int'(random.below(COUNTERS));
          clash = 1'b0;
          for (int other = 0; other < PIPES; other++) begin
            if ((hot[other] - base + COUNTERS) % COUNTERS < 8) begin
              clash = 1'b1;
            end
          end
        end while (clash);
        enable = (random.below(4) == 0) ? 8'(random.next()) : 8'hFF;
        program_profile(pipe, id, base, enable);
        lists[pipe].push_back(make_update(id, 0));
      end
      for (int copy = 0; copy < 4; copy++) begin
        lists[pipe].push_back(make_update(200, 0));
      end
    end
    for (int phase = 0; phase < 8; phase++) begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        start_uniform(pipe, lists[pipe], int'(random.range(20, 100)));
      end
      ready_mode = int'(random.below(3));
      ready_percent = int'(random.range(30, 100));
      repeat (random.range(2, 6)) begin
        traced_operation(hot[random.below(PIPES)], random.below(2) == 0);
      end
      quiesce();
      ready_mode = READY_ALWAYS;
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        csr_expect(DROP_COUNT0 + 16'(pipe), 32'(model.drop_count[pipe]), 32'hFFFF_FFFF, "drops in the random run");
        traced_final(hot[pipe], "own counter of a port in the random run");
      end
      if (random.below(2) == 0) begin
        expected_exports.push_back(model.swap($sformatf("random phase %0d", phase)));
        csr_write_ok(EPOCH_CTRL, 32'h1);
        wait_exports(exports_done + 1, 20000);
      end
    end
    quiesce();
    expected_exports.push_back(model.swap("end of the random run"));
    csr_write_ok(EPOCH_CTRL, 32'h1);
    wait_exports(exports_done + 1, 20000);
  endtask

  // ---------------------------------------------------------------------------------------
  // Start

  initial begin
    upd_valid = 4'b0;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      upd_id[pipe] = 8'h0;
      upd_class[pipe] = 3'h0;
      upd_length[pipe] = 14'h0;
      holding[pipe] = 1'b0;
      accepted_total[pipe] = 0;
      ready_low_cycles[pipe] = 0;
      source_left[pipe] = 0;
      source_duty[pipe] = 100;
      source_random[pipe] = 1'b0;
      source_any_class[pipe] = 1'b0;
      pattern_position[pipe] = 0;
      current[pipe] = '0;
    end
    exp_tready = 1'b0;
    csr_req = 1'b0;
    csr_write = 1'b0;
    csr_addr = 16'h0;
    csr_wdata = 32'h0;
    scan_en = 1'b0;
    scan_in = 21'h0;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    cycle = 0;
    measuring = 1'b0;
    measured_cycles = 0;
    ready_low_seen = 4'b0;
    core_resetting = 1'b0;
    core_closed = 1'b0;
    core_opened_ns = 0.0;
    power_up = 1'b0;
    reset_edges = 0;
    closed_edges = 0;
    csr_req_previous = 1'b0;
    reg_reset_edges = 0;
    reg_release_edges = 0;
    check_irq_low = 1'b0;
    csr_ack_previous = 1'b0;
    ready_mode = READY_ALWAYS;
    ready_percent = 100;
    stall_left = 0;
    allow_export_flags = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random = new(seed);
    model = new();
    tracing_accepts = 1'b0;
    last_accept_cycle = 0;
    reset_export_tracking();
    power_on();
    map_counter_macros();
    case (test_name)
      "workload": run_workload();
      "hammer": run_hammer();
      "spacing": run_spacing();
      "ecc": run_ecc();
      "read_clear": run_read_clear();
      "saturate": run_saturate();
      "export": run_export();
      "profile": run_profile();
      "reg_reset": run_reg_reset();
      "core_reset": run_core_reset();
      "registers": run_registers();
      "random": run_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (4) @(posedge reg_clk);
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
    end
    $finish;
  end

endmodule
