// Hardened slice: eight input queues, two bank pipelines over eight counter macros, and the
// scanner that exports the frozen epoch copy. Each bank grants one operation per cycle,
// and an update takes eight cycles from the input register to its macro write.
module stats_slice
  import stats_pkg::*;
(
  input  logic                                  core_clk,
  input  logic                                  core_rst_n,
  input  logic                                  scan_en,
  input  logic [SLICE_CHAINS-1:0]               scan_in,
  output logic [SLICE_CHAINS-1:0]               scan_out,
  input  logic [NUM_PIPES-1:0]                  upd_valid,
  input  logic [NUM_PIPES-1:0]                  upd_bank,
  input  logic [NUM_PIPES*ENTRY_WIDTH-1:0]      upd_entry,
  input  logic [NUM_PIPES*LENGTH_WIDTH-1:0]     upd_length,
  output logic [NUM_PIPES*NUM_BANKS-1:0]        credit_return,
  input  logic                                  cmd_valid,
  input  logic [1:0]                            cmd_op,
  input  logic [PACKETS_WIDTH-1:0]              cmd_packets,
  input  logic [BYTES_WIDTH-1:0]                cmd_bytes,
  input  logic                                  cmd_bank,
  input  logic [ENTRY_WIDTH-1:0]                cmd_entry,
  output logic                                  rsp_valid,
  output logic [PACKETS_WIDTH-1:0]              rsp_packets,
  output logic [BYTES_WIDTH-1:0]                rsp_bytes,
  input  logic                                  inject_valid,
  input  logic                                  inject_bank,
  input  logic [ENTRY_WIDTH-1:0]                inject_entry,
  input  logic                                  inject_double,
  output logic                                  inject_done,
  output logic [NUM_BANKS-1:0]                  ecc_corrected,
  output logic [NUM_BANKS-1:0]                  ecc_uncorrectable,
  output logic [NUM_BANKS*ENTRY_WIDTH-1:0]      ecc_entry,
  input  logic                                  epoch_swap,
  output logic                                  rec_valid,
  output logic [SLICE_RECORD_WIDTH-1:0]         rec_data,
  input  logic                                  rec_credit,
  output logic                                  init_done
);

  localparam int QUEUES = NUM_PIPES * NUM_BANKS;

  // Chains are stitched in layout
  logic [SLICE_CHAINS-1:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = '0;

  // Input register and command
  logic [QUEUES-1:0]                 push_valid;
  logic [NUM_PIPES*ENTRY_WIDTH-1:0]  push_entry;
  logic [NUM_PIPES*LENGTH_WIDTH-1:0] push_length;
  logic [NUM_BANKS-1:0]              command_request;
  logic [ENTRY_WIDTH-1:0]            command_entry;
  logic                              command_clear;
  logic                              command_preset;
  logic [PACKETS_WIDTH-1:0]          command_packets;
  logic [BYTES_WIDTH-1:0]            command_bytes;

  slice_input_register u_input_register (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .upd_valid       (upd_valid),
    .upd_bank        (upd_bank),
    .upd_entry       (upd_entry),
    .upd_length      (upd_length),
    .cmd_valid       (cmd_valid),
    .cmd_op          (cmd_op),
    .cmd_packets     (cmd_packets),
    .cmd_bytes       (cmd_bytes),
    .cmd_bank        (cmd_bank),
    .cmd_entry       (cmd_entry),
    .push_valid      (push_valid),
    .push_entry      (push_entry),
    .push_length     (push_length),
    .command_request (command_request),
    .command_entry   (command_entry),
    .command_clear   (command_clear),
    .command_preset  (command_preset),
    .command_packets (command_packets),
    .command_bytes   (command_bytes)
  );

  // Reset clear sweep
  logic                   sweep_active;
  logic [ENTRY_WIDTH-2:0] sweep_address;

  clear_sweep u_clear_sweep (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .sweep_active  (sweep_active),
    .sweep_address (sweep_address),
    .init_done     (init_done)
  );

  // Epoch copies and scan control
  logic                   active_copy;
  logic                   scan_active;
  logic                   scan_read;
  logic [ENTRY_WIDTH-1:0] scan_entry;
  logic                   scan_data_valid;
  logic [ENTRY_WIDTH-1:0] scan_data_entry;
  logic                   record_valid;
  logic [ENTRY_WIDTH-1:0] record_entry;
  logic [NUM_BANKS-1:0]   frozen_busy;

  scanner u_scanner (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .epoch_swap   (epoch_swap),
    .rec_credit   (rec_credit),
    .frozen_busy  (frozen_busy),
    .active_copy  (active_copy),
    .scan_active  (scan_active),
    .scan_read    (scan_read),
    .scan_entry   (scan_entry),
    .data_valid   (scan_data_valid),
    .data_entry   (scan_data_entry),
    .record_valid (record_valid),
    .record_entry (record_entry)
  );

  // Error injection
  logic [NUM_BANKS-1:0]             write_valid;
  logic [NUM_BANKS*ENTRY_WIDTH-1:0] write_entry;
  logic [2*NUM_BANKS-1:0]           write_flip;

  error_injection u_error_injection (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .inject_valid  (inject_valid),
    .inject_bank   (inject_bank),
    .inject_entry  (inject_entry),
    .inject_double (inject_double),
    .write_valid   (write_valid),
    .write_entry   (write_entry),
    .write_flip    (write_flip),
    .inject_done   (inject_done)
  );

  // Queues and banks
  logic [QUEUES-1:0]                  queue_request;
  logic [QUEUES-1:0]                  queue_grant;
  logic [QUEUES*ENTRY_WIDTH-1:0]      queue_entry;
  logic [QUEUES*LENGTH_WIDTH-1:0]     queue_length;
  logic [NUM_BANKS-1:0]               response_valid;
  logic [NUM_BANKS*DATA_WIDTH-1:0]    response_data;
  logic [NUM_BANKS*DATA_WIDTH-1:0]    scan_data;
  logic [NUM_BANKS-1:0]               scan_corrected;
  logic [NUM_BANKS-1:0]               scan_uncorrectable;

  for (genvar pipe = 0; pipe < NUM_PIPES; pipe++) begin : g_pipe
    for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
      localparam int QUEUE = NUM_BANKS * pipe + bank;
      localparam int BANK_QUEUE = NUM_PIPES * bank + pipe;

      input_queue u_queue (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .push_valid    (push_valid[QUEUE]),
        .push_entry    (push_entry[pipe*ENTRY_WIDTH +: ENTRY_WIDTH]),
        .push_length   (push_length[pipe*LENGTH_WIDTH +: LENGTH_WIDTH]),
        .request       (queue_request[BANK_QUEUE]),
        .head_entry    (queue_entry[BANK_QUEUE*ENTRY_WIDTH +: ENTRY_WIDTH]),
        .head_length   (queue_length[BANK_QUEUE*LENGTH_WIDTH +: LENGTH_WIDTH]),
        .grant         (queue_grant[BANK_QUEUE]),
        .credit_return (credit_return[QUEUE])
      );
    end
  end

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    logic                     s2_valid;
    logic                     s2_command;
    logic                     s2_copy;
    logic [ENTRY_WIDTH-1:0]   s2_entry;
    logic [LENGTH_WIDTH-1:0]  s2_length;
    logic                     read_enable;
    logic                     data_copy;
    logic                     data_deep;
    logic [WORD_WIDTH-1:0]    read_word;
    logic                     write_copy;
    logic [WORD_WIDTH-1:0]    write_word;
    logic [1:0]               copy_busy;

    bank_arbiter u_arbiter (
      .clk             (core_clk),
      .rst_n           (core_rst_n),
      .init_done       (init_done),
      .active_copy     (active_copy),
      .request         (queue_request[bank*NUM_PIPES +: NUM_PIPES]),
      .request_entry   (queue_entry[bank*NUM_PIPES*ENTRY_WIDTH +: NUM_PIPES*ENTRY_WIDTH]),
      .request_length  (queue_length[bank*NUM_PIPES*LENGTH_WIDTH +: NUM_PIPES*LENGTH_WIDTH]),
      .grant           (queue_grant[bank*NUM_PIPES +: NUM_PIPES]),
      .command_request (command_request[bank]),
      .command_entry   (command_entry),
      .s2_valid        (s2_valid),
      .s2_command      (s2_command),
      .s2_copy         (s2_copy),
      .s2_entry        (s2_entry),
      .s2_length       (s2_length)
    );

    bank_pipeline u_pipeline (
      .clk               (core_clk),
      .rst_n             (core_rst_n),
      .s2_valid          (s2_valid),
      .s2_command        (s2_command),
      .s2_copy           (s2_copy),
      .s2_entry          (s2_entry),
      .s2_length         (s2_length),
      .command_clear     (command_clear),
      .command_preset    (command_preset),
      .command_packets   (command_packets),
      .command_bytes     (command_bytes),
      .read_enable       (read_enable),
      .data_copy         (data_copy),
      .data_deep         (data_deep),
      .read_word         (read_word),
      .write_valid       (write_valid[bank]),
      .write_copy        (write_copy),
      .write_entry       (write_entry[bank*ENTRY_WIDTH +: ENTRY_WIDTH]),
      .write_word        (write_word),
      .copy_busy         (copy_busy),
      .response_valid    (response_valid[bank]),
      .response_data     (response_data[bank*DATA_WIDTH +: DATA_WIDTH]),
      .ecc_corrected     (ecc_corrected[bank]),
      .ecc_uncorrectable (ecc_uncorrectable[bank]),
      .ecc_entry         (ecc_entry[bank*ENTRY_WIDTH +: ENTRY_WIDTH])
    );

    assign frozen_busy[bank] = copy_busy[!active_copy];

    counter_memory u_memory (
      .clk                (core_clk),
      .rst_n              (core_rst_n),
      .scan_en            (scan_en),
      .sweep_active       (sweep_active),
      .sweep_address      (sweep_address),
      .pipe_read_enable   (read_enable),
      .pipe_read_copy     (s2_copy),
      .pipe_read_entry    (s2_entry),
      .pipe_data_copy     (data_copy),
      .pipe_data_deep     (data_deep),
      .pipe_read_word     (read_word),
      .pipe_write_valid   (write_valid[bank]),
      .pipe_write_copy    (write_copy),
      .pipe_write_entry   (write_entry[bank*ENTRY_WIDTH +: ENTRY_WIDTH]),
      .pipe_write_word    (write_word),
      .write_flip         (write_flip[2*bank +: 2]),
      .scan_copy          (!active_copy),
      .scan_active        (scan_active),
      .scan_read          (scan_read),
      .scan_entry         (scan_entry),
      .scan_data_valid    (scan_data_valid),
      .scan_data_deep     (scan_data_entry[ENTRY_WIDTH-1]),
      .scan_data          (scan_data[bank*DATA_WIDTH +: DATA_WIDTH]),
      .scan_corrected     (scan_corrected[bank]),
      .scan_uncorrectable (scan_uncorrectable[bank])
    );
  end

  // Command result; one command is outstanding in the engine, so one bank answers
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= response_valid != '0;
    end
  end

  logic response_clock;

  clock_gate u_response_gate (
    .clk         (core_clk),
    .enable      (response_valid != '0),
    .test_enable (scan_en),
    .gated_clk   (response_clock)
  );

  always_ff @(posedge response_clock) begin
    {rsp_bytes, rsp_packets} <= response_valid[1]
                                ? response_data[DATA_WIDTH +: DATA_WIDTH]
                                : response_data[DATA_WIDTH-1:0];
  end

  // Export record
  record_packer u_record_packer (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .record_valid       (record_valid),
    .record_entry       (record_entry),
    .bank_data          (scan_data),
    .bank_corrected     (scan_corrected),
    .bank_uncorrectable (scan_uncorrectable),
    .rec_valid          (rec_valid),
    .rec_data           (rec_data)
  );

endmodule
