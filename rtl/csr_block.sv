// Register port subsystem: register domain logic, the crossing and the core register file
module csr_block
  import stats_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                core_rst_n,
  input  logic                                reg_clk,
  input  logic                                reg_rst_n,
  input  logic                                scan_en,

  // Register port
  input  logic                                csr_req,
  input  logic                                csr_write,
  input  logic [15:0]                         csr_addr,
  input  logic [31:0]                         csr_wdata,
  output logic                                csr_ack,
  output logic [31:0]                         csr_rdata,
  output logic                                csr_error,
  output logic                                csr_irq,

  input  logic                                core_ready,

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

  // Crossing
  logic        cross_req;
  logic        cross_write;
  logic [15:0] cross_addr;
  logic [31:0] cross_wdata;
  logic        cross_delivered;
  logic        cross_ack;
  logic [31:0] cross_rdata;
  logic        cross_error;

  // Core register file access
  logic        request_valid;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_wdata;
  logic        response_valid;
  logic [31:0] response_rdata;
  logic        response_error;
  logic        close_valid;
  logic        close_delivered;

  csr_reg_side u_reg_side (
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .csr_req         (csr_req),
    .csr_write       (csr_write),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_ack         (csr_ack),
    .csr_rdata       (csr_rdata),
    .csr_error       (csr_error),
    .cross_req       (cross_req),
    .cross_write     (cross_write),
    .cross_addr      (cross_addr),
    .cross_wdata     (cross_wdata),
    .cross_delivered (cross_delivered),
    .cross_ack       (cross_ack),
    .cross_rdata     (cross_rdata),
    .cross_error     (cross_error)
  );

  csr_core_side u_core_side (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .core_ready      (core_ready),
    .scan_en         (scan_en),
    .cross_req       (cross_req),
    .cross_write     (cross_write),
    .cross_addr      (cross_addr),
    .cross_wdata     (cross_wdata),
    .cross_delivered (cross_delivered),
    .cross_ack       (cross_ack),
    .cross_rdata     (cross_rdata),
    .cross_error     (cross_error),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .response_valid  (response_valid),
    .response_rdata  (response_rdata),
    .response_error  (response_error),
    .close_valid     (close_valid),
    .close_delivered (close_delivered)
  );

  core_regs u_core_regs (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .request_valid     (request_valid),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_wdata     (request_wdata),
    .response_valid    (response_valid),
    .response_rdata    (response_rdata),
    .response_error    (response_error),
    .close_valid       (close_valid),
    .close_delivered   (close_delivered),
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

  csr_irq_sync u_irq_sync (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .irq       (irq),
    .csr_irq   (csr_irq)
  );

endmodule
