// Statistics engine top: update pipelines, slices, export path and register port
module stats_engine
  import stats_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    reg_clk,
  input  logic                    core_rst_n,
  input  logic                    reg_rst_n,

  input  logic                    upd0_valid,
  output logic                    upd0_ready,
  input  logic [ID_WIDTH-1:0]     upd0_id,
  input  logic [CLASS_WIDTH-1:0]  upd0_class,
  input  logic [LENGTH_WIDTH-1:0] upd0_length,

  input  logic                    upd1_valid,
  output logic                    upd1_ready,
  input  logic [ID_WIDTH-1:0]     upd1_id,
  input  logic [CLASS_WIDTH-1:0]  upd1_class,
  input  logic [LENGTH_WIDTH-1:0] upd1_length,

  input  logic                    upd2_valid,
  output logic                    upd2_ready,
  input  logic [ID_WIDTH-1:0]     upd2_id,
  input  logic [CLASS_WIDTH-1:0]  upd2_class,
  input  logic [LENGTH_WIDTH-1:0] upd2_length,

  input  logic                    upd3_valid,
  output logic                    upd3_ready,
  input  logic [ID_WIDTH-1:0]     upd3_id,
  input  logic [CLASS_WIDTH-1:0]  upd3_class,
  input  logic [LENGTH_WIDTH-1:0] upd3_length,

  output logic                    exp_tvalid,
  input  logic                    exp_tready,
  output logic [RECORD_WIDTH-1:0] exp_tdata,
  output logic                    exp_tlast,

  input  logic                    csr_req,
  output logic                    csr_ack,
  input  logic                    csr_write,
  input  logic [15:0]             csr_addr,
  input  logic [31:0]             csr_wdata,
  output logic [31:0]             csr_rdata,
  output logic                    csr_error,
  output logic                    csr_irq,

  input  logic                    scan_en,
  // Chains 16 to 20 belong to the top and are stitched in layout.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  localparam int QUEUES = NUM_SLICES * NUM_BANKS;
  localparam int FIELDS_WIDTH = ID_WIDTH + CLASS_WIDTH + LENGTH_WIDTH;

  // Reset fan-out copies of the core domain
  localparam int RESET_SLICE = 0;
  localparam int RESET_PIPE = NUM_SLICES;
  localparam int RESET_CSR = NUM_SLICES + NUM_PIPES;
  localparam int RESET_SHARED = NUM_SLICES + NUM_PIPES + 1;
  localparam int CORE_RESETS = NUM_SLICES + NUM_PIPES + 2;

  logic [CORE_RESETS-1:0] core_reset_n;
  logic                   reg_reset_n;

  reset_control #(.STAGES(3), .COPIES(CORE_RESETS)) u_core_reset (
    .clk       (core_clk),
    .pin_rst_n (core_rst_n),
    .rst_n     (core_reset_n)
  );

  reset_control #(.STAGES(2), .COPIES(1)) u_reg_reset (
    .clk       (reg_clk),
    .pin_rst_n (reg_rst_n),
    .rst_n     (reg_reset_n)
  );

  // Update ports as arrays
  logic [NUM_PIPES-1:0]                   port_valid;
  logic [NUM_PIPES-1:0]                   port_ready;
  logic [NUM_PIPES-1:0][ID_WIDTH-1:0]     port_id;
  logic [NUM_PIPES-1:0][CLASS_WIDTH-1:0]  port_class;
  logic [NUM_PIPES-1:0][LENGTH_WIDTH-1:0] port_length;

  assign port_valid = {upd3_valid, upd2_valid, upd1_valid, upd0_valid};
  assign port_id = {upd3_id, upd2_id, upd1_id, upd0_id};
  assign port_class = {upd3_class, upd2_class, upd1_class, upd0_class};
  assign port_length = {upd3_length, upd2_length, upd1_length, upd0_length};
  assign {upd3_ready, upd2_ready, upd1_ready, upd0_ready} = port_ready;

  // Register port signals
  logic                     core_ready;
  logic                     cnt_cmd_valid;
  logic [1:0]               cnt_cmd_op;
  logic [PACKETS_WIDTH-1:0] cnt_cmd_packets;
  logic [BYTES_WIDTH-1:0]   cnt_cmd_bytes;
  logic [INDEX_WIDTH-1:0]   cnt_cmd_index;
  logic                     cnt_rsp_valid;
  logic [PACKETS_WIDTH-1:0] cnt_rsp_packets;
  logic [BYTES_WIDTH-1:0]   cnt_rsp_bytes;
  logic                     prof_req;
  logic                     prof_write;
  logic [1:0]               prof_pipe;
  logic [ID_WIDTH-1:0]      prof_id;
  // Only the base and enable fields of a profile word are stored.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PROFILE_WIDTH-1:0] prof_wdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                     prof_ack;
  logic [PROFILE_WIDTH-1:0] prof_rdata;
  logic                     swap_request;
  logic [31:0]              timer_period;
  logic                     timer_restart;
  logic                     swap_pending;
  logic                     export_busy;
  logic [1:0]               active_epoch;
  logic                     export_done;
  logic [NUM_PIPES-1:0]     drop_event;
  logic [QUEUES-1:0]        ecc_corrected;
  logic [QUEUES-1:0]        ecc_uncorrectable;
  logic [QUEUES*ENTRY_WIDTH-1:0] ecc_entry;
  logic                     inject_valid;
  logic [INDEX_WIDTH-1:0]   inject_index;
  logic                     inject_double;
  logic                     inject_done;

  // The interrupt leaves the engine on csr_irq, from the register side of the port.
  /* verilator lint_off UNUSEDSIGNAL */
  logic                     irq;
  /* verilator lint_on UNUSEDSIGNAL */

  // Profile sweep and register-port access
  logic                                    sweep_active;
  logic [ID_WIDTH-1:0]                     sweep_id;
  logic [NUM_PIPES-1:0]                    access_cycle;
  logic [NUM_PIPES-1:0][PROFILE_WIDTH-1:0] profile_read_data;
  logic [NUM_SLICES-1:0]                   slice_init_done;

  profile_sweep u_profile_sweep (
    .clk             (core_clk),
    .rst_n           (core_reset_n[RESET_SHARED]),
    .slice_init_done (slice_init_done),
    .sweep_active    (sweep_active),
    .sweep_id        (sweep_id),
    .core_ready      (core_ready)
  );

  profile_access u_profile_access (
    .clk          (core_clk),
    .rst_n        (core_reset_n[RESET_SHARED]),
    .scan_en      (scan_en),
    .prof_req     (prof_req),
    .prof_write   (prof_write),
    .prof_pipe    (prof_pipe),
    .prof_ack     (prof_ack),
    .prof_rdata   (prof_rdata),
    .access_cycle (access_cycle),
    .read_data    (profile_read_data)
  );

  // Update pipelines
  logic [NUM_SLICES-1:0][NUM_PIPES-1:0]             slice_upd_valid;
  logic [NUM_PIPES-1:0]                             route_bank;
  logic [NUM_PIPES-1:0][ENTRY_WIDTH-1:0]            route_entry;
  logic [NUM_PIPES-1:0][LENGTH_WIDTH-1:0]           route_length;
  logic [NUM_SLICES-1:0][NUM_PIPES*NUM_BANKS-1:0]   slice_credit_return;

  for (genvar pipe = 0; pipe < NUM_PIPES; pipe++) begin : g_pipe
    logic                    t0_valid;
    logic                    t0_ready;
    logic [FIELDS_WIDTH-1:0] t0_fields;
    logic                    t1_valid;
    logic                    t1_ready;
    logic [ID_WIDTH-1:0]     t1_id;
    logic [CLASS_WIDTH-1:0]  t1_class;
    logic [LENGTH_WIDTH-1:0] t1_length;
    logic                    head_valid;
    logic                    head_pop;
    logic [INDEX_WIDTH-1:0]  head_index;
    logic                    head_enabled;
    logic [LENGTH_WIDTH-1:0] head_length;
    logic [QUEUES-1:0]       credit_return;
    logic [NUM_SLICES-1:0]   route_valid;

    // Port register (T0) beside the west pins and spine register (T1) past the west slice.
    // Both give registered ready, which keeps every handshake path off the slice crossing.
    skid_buffer #(.WIDTH(FIELDS_WIDTH)) u_port (
      .clk       (core_clk),
      .rst_n     (core_reset_n[RESET_PIPE + pipe]),
      .enable    (core_ready),
      .in_valid  (port_valid[pipe]),
      .in_ready  (port_ready[pipe]),
      .in_data   ({port_id[pipe], port_class[pipe], port_length[pipe]}),
      .out_valid (t0_valid),
      .out_ready (t0_ready),
      .out_data  (t0_fields)
    );

    skid_buffer #(.WIDTH(FIELDS_WIDTH)) u_spine (
      .clk       (core_clk),
      .rst_n     (core_reset_n[RESET_PIPE + pipe]),
      .enable    (core_ready),
      .in_valid  (t0_valid),
      .in_ready  (t0_ready),
      .in_data   (t0_fields),
      .out_valid (t1_valid),
      .out_ready (t1_ready),
      .out_data  ({t1_id, t1_class, t1_length})
    );

    profile_lookup u_lookup (
      .clk          (core_clk),
      .rst_n        (core_reset_n[RESET_PIPE + pipe]),
      .in_valid     (t1_valid),
      .in_ready     (t1_ready),
      .in_id        (t1_id),
      .in_class     (t1_class),
      .in_length    (t1_length),
      .sweep_active (sweep_active),
      .sweep_id     (sweep_id),
      .access_cycle (access_cycle[pipe]),
      .access_write (prof_write),
      .access_id    (prof_id),
      .access_base  (prof_wdata[BASE_WIDTH-1:0]),
      .access_enable(prof_wdata[16+ENABLE_WIDTH-1:16]),
      .read_data    (profile_read_data[pipe]),
      .head_valid   (head_valid),
      .head_pop     (head_pop),
      .head_index   (head_index),
      .head_enabled (head_enabled),
      .head_length  (head_length)
    );

    for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : g_credit
      for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
        assign credit_return[slice*NUM_BANKS + bank] = slice_credit_return[slice][pipe*NUM_BANKS + bank];
      end
    end

    update_route u_route (
      .clk           (core_clk),
      .rst_n         (core_reset_n[RESET_PIPE + pipe]),
      .core_ready    (core_ready),
      .head_valid    (head_valid),
      .head_pop      (head_pop),
      .head_index    (head_index),
      .head_enabled  (head_enabled),
      .head_length   (head_length),
      .drop_event    (drop_event[pipe]),
      .credit_return (credit_return),
      .slice_valid   (route_valid),
      .slice_bank    (route_bank[pipe]),
      .slice_entry   (route_entry[pipe]),
      .slice_length  (route_length[pipe])
    );

    for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : g_valid
      assign slice_upd_valid[slice][pipe] = route_valid[slice];
    end
  end

  // Epochs
  logic       epoch_swap;
  logic [1:0] export_epoch;

  epoch_control u_epoch (
    .clk           (core_clk),
    .rst_n         (core_reset_n[RESET_SHARED]),
    .core_ready    (core_ready),
    .swap_request  (swap_request),
    .timer_period  (timer_period),
    .timer_restart (timer_restart),
    .export_done   (export_done),
    .epoch_swap    (epoch_swap),
    .swap_pending  (swap_pending),
    .export_busy   (export_busy),
    .active_epoch  (active_epoch),
    .export_epoch  (export_epoch)
  );

  // Counter commands and injection
  logic [NUM_SLICES-1:0]                    cmd_valid;
  logic [1:0]                               cmd_op;
  logic [PACKETS_WIDTH-1:0]                 cmd_packets;
  logic [BYTES_WIDTH-1:0]                   cmd_bytes;
  logic                                     cmd_bank;
  logic [ENTRY_WIDTH-1:0]                   cmd_entry;
  logic [NUM_SLICES-1:0]                    slice_inject_valid;
  logic                                     slice_inject_bank;
  logic [ENTRY_WIDTH-1:0]                   slice_inject_entry;
  logic                                     slice_inject_double;
  logic [NUM_SLICES-1:0]                    rsp_valid;
  logic [NUM_SLICES-1:0][PACKETS_WIDTH-1:0] rsp_packets;
  logic [NUM_SLICES-1:0][BYTES_WIDTH-1:0]   rsp_bytes;
  logic [NUM_SLICES-1:0]                    slice_inject_done;

  slice_command u_command (
    .clk                 (core_clk),
    .rst_n               (core_reset_n[RESET_SHARED]),
    .scan_en             (scan_en),
    .cnt_cmd_valid       (cnt_cmd_valid),
    .cnt_cmd_op          (cnt_cmd_op),
    .cnt_cmd_packets     (cnt_cmd_packets),
    .cnt_cmd_bytes       (cnt_cmd_bytes),
    .cnt_cmd_index       (cnt_cmd_index),
    .cnt_rsp_valid       (cnt_rsp_valid),
    .cnt_rsp_packets     (cnt_rsp_packets),
    .cnt_rsp_bytes       (cnt_rsp_bytes),
    .inject_valid        (inject_valid),
    .inject_index        (inject_index),
    .inject_double       (inject_double),
    .inject_done         (inject_done),
    .cmd_valid           (cmd_valid),
    .cmd_op              (cmd_op),
    .cmd_packets         (cmd_packets),
    .cmd_bytes           (cmd_bytes),
    .cmd_bank            (cmd_bank),
    .cmd_entry           (cmd_entry),
    .slice_inject_valid  (slice_inject_valid),
    .slice_inject_bank   (slice_inject_bank),
    .slice_inject_entry  (slice_inject_entry),
    .slice_inject_double (slice_inject_double),
    .rsp_valid           (rsp_valid),
    .rsp_packets         (rsp_packets),
    .rsp_bytes           (rsp_bytes),
    .slice_inject_done   (slice_inject_done)
  );

  // Slices
  logic [NUM_SLICES-1:0]                             rec_valid;
  logic [NUM_SLICES-1:0][SLICE_RECORD_WIDTH-1:0]     rec_data;
  logic [NUM_SLICES-1:0]                             rec_credit;
  logic [NUM_SLICES-1:0][NUM_BANKS-1:0]              slice_ecc_corrected;
  logic [NUM_SLICES-1:0][NUM_BANKS-1:0]              slice_ecc_uncorrectable;
  logic [NUM_SLICES-1:0][NUM_BANKS*ENTRY_WIDTH-1:0]  slice_ecc_entry;

  assign ecc_corrected = slice_ecc_corrected;
  assign ecc_uncorrectable = slice_ecc_uncorrectable;
  assign ecc_entry = slice_ecc_entry;

  stats_slice u_slice0 (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n[RESET_SLICE]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0]),
    .upd_valid         (slice_upd_valid[0]),
    .upd_bank          (route_bank),
    .upd_entry         (route_entry),
    .upd_length        (route_length),
    .credit_return     (slice_credit_return[0]),
    .cmd_valid         (cmd_valid[0]),
    .cmd_op            (cmd_op),
    .cmd_packets       (cmd_packets),
    .cmd_bytes         (cmd_bytes),
    .cmd_bank          (cmd_bank),
    .cmd_entry         (cmd_entry),
    .rsp_valid         (rsp_valid[0]),
    .rsp_packets       (rsp_packets[0]),
    .rsp_bytes         (rsp_bytes[0]),
    .inject_valid      (slice_inject_valid[0]),
    .inject_bank       (slice_inject_bank),
    .inject_entry      (slice_inject_entry),
    .inject_double     (slice_inject_double),
    .inject_done       (slice_inject_done[0]),
    .ecc_corrected     (slice_ecc_corrected[0]),
    .ecc_uncorrectable (slice_ecc_uncorrectable[0]),
    .ecc_entry         (slice_ecc_entry[0]),
    .epoch_swap        (epoch_swap),
    .rec_valid         (rec_valid[0]),
    .rec_data          (rec_data[0]),
    .rec_credit        (rec_credit[0]),
    .init_done         (slice_init_done[0])
  );

  stats_slice u_slice1 (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n[RESET_SLICE + 1]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:4]),
    .scan_out          (scan_out[7:4]),
    .upd_valid         (slice_upd_valid[1]),
    .upd_bank          (route_bank),
    .upd_entry         (route_entry),
    .upd_length        (route_length),
    .credit_return     (slice_credit_return[1]),
    .cmd_valid         (cmd_valid[1]),
    .cmd_op            (cmd_op),
    .cmd_packets       (cmd_packets),
    .cmd_bytes         (cmd_bytes),
    .cmd_bank          (cmd_bank),
    .cmd_entry         (cmd_entry),
    .rsp_valid         (rsp_valid[1]),
    .rsp_packets       (rsp_packets[1]),
    .rsp_bytes         (rsp_bytes[1]),
    .inject_valid      (slice_inject_valid[1]),
    .inject_bank       (slice_inject_bank),
    .inject_entry      (slice_inject_entry),
    .inject_double     (slice_inject_double),
    .inject_done       (slice_inject_done[1]),
    .ecc_corrected     (slice_ecc_corrected[1]),
    .ecc_uncorrectable (slice_ecc_uncorrectable[1]),
    .ecc_entry         (slice_ecc_entry[1]),
    .epoch_swap        (epoch_swap),
    .rec_valid         (rec_valid[1]),
    .rec_data          (rec_data[1]),
    .rec_credit        (rec_credit[1]),
    .init_done         (slice_init_done[1])
  );

  stats_slice u_slice2 (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n[RESET_SLICE + 2]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8]),
    .upd_valid         (slice_upd_valid[2]),
    .upd_bank          (route_bank),
    .upd_entry         (route_entry),
    .upd_length        (route_length),
    .credit_return     (slice_credit_return[2]),
    .cmd_valid         (cmd_valid[2]),
    .cmd_op            (cmd_op),
    .cmd_packets       (cmd_packets),
    .cmd_bytes         (cmd_bytes),
    .cmd_bank          (cmd_bank),
    .cmd_entry         (cmd_entry),
    .rsp_valid         (rsp_valid[2]),
    .rsp_packets       (rsp_packets[2]),
    .rsp_bytes         (rsp_bytes[2]),
    .inject_valid      (slice_inject_valid[2]),
    .inject_bank       (slice_inject_bank),
    .inject_entry      (slice_inject_entry),
    .inject_double     (slice_inject_double),
    .inject_done       (slice_inject_done[2]),
    .ecc_corrected     (slice_ecc_corrected[2]),
    .ecc_uncorrectable (slice_ecc_uncorrectable[2]),
    .ecc_entry         (slice_ecc_entry[2]),
    .epoch_swap        (epoch_swap),
    .rec_valid         (rec_valid[2]),
    .rec_data          (rec_data[2]),
    .rec_credit        (rec_credit[2]),
    .init_done         (slice_init_done[2])
  );

  stats_slice u_slice3 (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n[RESET_SLICE + 3]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:12]),
    .scan_out          (scan_out[15:12]),
    .upd_valid         (slice_upd_valid[3]),
    .upd_bank          (route_bank),
    .upd_entry         (route_entry),
    .upd_length        (route_length),
    .credit_return     (slice_credit_return[3]),
    .cmd_valid         (cmd_valid[3]),
    .cmd_op            (cmd_op),
    .cmd_packets       (cmd_packets),
    .cmd_bytes         (cmd_bytes),
    .cmd_bank          (cmd_bank),
    .cmd_entry         (cmd_entry),
    .rsp_valid         (rsp_valid[3]),
    .rsp_packets       (rsp_packets[3]),
    .rsp_bytes         (rsp_bytes[3]),
    .inject_valid      (slice_inject_valid[3]),
    .inject_bank       (slice_inject_bank),
    .inject_entry      (slice_inject_entry),
    .inject_double     (slice_inject_double),
    .inject_done       (slice_inject_done[3]),
    .ecc_corrected     (slice_ecc_corrected[3]),
    .ecc_uncorrectable (slice_ecc_uncorrectable[3]),
    .ecc_entry         (slice_ecc_entry[3]),
    .epoch_swap        (epoch_swap),
    .rec_valid         (rec_valid[3]),
    .rec_data          (rec_data[3]),
    .rec_credit        (rec_credit[3]),
    .init_done         (slice_init_done[3])
  );

  assign scan_out[SCAN_CHAINS-1:NUM_SLICES*SLICE_CHAINS] = '0;

  // Export path
  logic                    fifo_full;
  logic                    fifo_write;
  logic [RECORD_WIDTH-1:0] fifo_wdata;
  logic                    output_full;
  logic                    output_accept;
  logic                    fifo_read_valid;
  logic [RECORD_WIDTH-1:0] fifo_read_data;

  export_merge u_export_merge (
    .clk          (core_clk),
    .rst_n        (core_reset_n[RESET_SHARED]),
    .scan_en      (scan_en),
    .export_epoch (export_epoch),
    .rec_valid    (rec_valid),
    .rec_data     (rec_data),
    .rec_credit   (rec_credit),
    .fifo_full    (fifo_full),
    .fifo_write   (fifo_write),
    .fifo_wdata   (fifo_wdata)
  );

  export_fifo u_export_fifo (
    .clk           (core_clk),
    .rst_n         (core_reset_n[RESET_SHARED]),
    .write_valid   (fifo_write),
    .write_data    (fifo_wdata),
    .full          (fifo_full),
    .output_full   (output_full),
    .output_accept (output_accept),
    .read_valid    (fifo_read_valid),
    .read_data     (fifo_read_data)
  );

  export_output u_export_output (
    .clk         (core_clk),
    .rst_n       (core_reset_n[RESET_SHARED]),
    .scan_en     (scan_en),
    .read_valid  (fifo_read_valid),
    .read_data   (fifo_read_data),
    .full        (output_full),
    .accept      (output_accept),
    .exp_tvalid  (exp_tvalid),
    .exp_tready  (exp_tready),
    .exp_tdata   (exp_tdata),
    .exp_tlast   (exp_tlast),
    .export_done (export_done)
  );

  // Register port
  csr_block u_csr (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n[RESET_CSR]),
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_reset_n),
    .scan_en           (scan_en),
    .csr_req           (csr_req),
    .csr_write         (csr_write),
    .csr_addr          (csr_addr),
    .csr_wdata         (csr_wdata),
    .csr_ack           (csr_ack),
    .csr_rdata         (csr_rdata),
    .csr_error         (csr_error),
    .csr_irq           (csr_irq),
    .core_ready        (core_ready),
    .cnt_cmd_valid     (cnt_cmd_valid),
    .cnt_cmd_op        (cnt_cmd_op),
    .cnt_cmd_packets   (cnt_cmd_packets),
    .cnt_cmd_bytes     (cnt_cmd_bytes),
    .cnt_cmd_index     (cnt_cmd_index),
    .cnt_rsp_valid     (cnt_rsp_valid),
    .cnt_rsp_packets   (cnt_rsp_packets),
    .cnt_rsp_bytes     (cnt_rsp_bytes),
    .prof_req          (prof_req),
    .prof_write        (prof_write),
    .prof_pipe         (prof_pipe),
    .prof_id           (prof_id),
    .prof_wdata        (prof_wdata),
    .prof_ack          (prof_ack),
    .prof_rdata        (prof_rdata),
    .swap_request      (swap_request),
    .timer_period      (timer_period),
    .timer_restart     (timer_restart),
    .swap_pending      (swap_pending),
    .export_busy       (export_busy),
    .active_epoch      (active_epoch),
    .export_done       (export_done),
    .drop_event        (drop_event),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable),
    .ecc_entry         (ecc_entry),
    .inject_valid      (inject_valid),
    .inject_index      (inject_index),
    .inject_double     (inject_double),
    .inject_done       (inject_done),
    .irq               (irq)
  );

endmodule
