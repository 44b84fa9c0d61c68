// Core end of the register port crossing. It takes the request level from the register
// domain, hands exactly one access to the core register file and holds the answer on
// cross_ack, cross_rdata and cross_error until the request falls. A core reset never cuts
// this handshake: an answer already raised survives it, and an access caught before its
// answer is answered with an error once the clear sweep has ended.
module csr_core_side (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_ready,
  input  logic        scan_en,

  // Register domain flops, stable while req_sync is high
  input  logic        cross_req,
  input  logic        cross_write,
  input  logic [15:0] cross_addr,
  input  logic [31:0] cross_wdata,
  input  logic        cross_delivered,

  // Answer, stable while cross_ack is high
  output logic        cross_ack,
  output logic [31:0] cross_rdata,
  output logic        cross_error,

  // Core register file
  output logic        request_valid,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_wdata,
  input  logic        response_valid,
  input  logic [31:0] response_rdata,
  input  logic        response_error,
  output logic        close_valid,
  output logic        close_delivered
);

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,
    CORE_CAUGHT,
    CORE_ACK
  } core_state_t;

  core_state_t core_state;

  // Request synchronizer
  logic req_sync;

  sync_bit #(
    .STAGES (3)
  ) u_req_sync (
    .clk (core_clk),
    .d   (cross_req),
    .q   (req_sync)
  );

  logic core_running;
  logic take;
  logic answer_clear;

  assign core_running = core_ready && core_rst_n;
  assign take = core_state == CORE_IDLE && req_sync && core_running;
  assign answer_clear = !core_ready && !req_sync;

  // Handshake
  // These flops are reset only while the core is held and the register side has no
  // request up, so that a core reset alone never changes an answer already raised.
  always_ff @(posedge core_clk) begin
    if (answer_clear) begin
      core_state <= CORE_IDLE;
      cross_ack <= 1'b0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (take) begin
            core_state <= CORE_BUSY;
          end
        end
        CORE_BUSY: begin
          if (!core_rst_n) begin
            core_state <= CORE_CAUGHT;
          end else if (response_valid) begin
            core_state <= CORE_ACK;
            cross_ack <= 1'b1;
          end
        end
        CORE_CAUGHT: begin
          if (!req_sync) begin
            core_state <= CORE_IDLE;
          end else if (core_running) begin
            core_state <= CORE_ACK;
            cross_ack <= 1'b1;
          end
        end
        CORE_ACK: begin
          if (!req_sync) begin
            core_state <= CORE_IDLE;
            cross_ack <= 1'b0;
          end
        end
        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  // Held answer
  logic answer_load;
  logic answer_clk;

  assign answer_load = core_state == CORE_BUSY && core_rst_n && response_valid || core_state == CORE_CAUGHT && req_sync && core_running;

  clock_gate u_answer_gate (
    .clk         (core_clk),
    .enable      (answer_load || answer_clear),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (answer_clear) begin
      cross_rdata <= '0;
      cross_error <= 1'b0;
    end else if (core_state == CORE_CAUGHT) begin
      cross_rdata <= '0;
      cross_error <= 1'b1;
    end else begin
      cross_rdata <= response_rdata;
      cross_error <= response_error;
    end
  end

  // Request copy for the register file
  logic request_clk;

  clock_gate u_request_gate (
    .clk         (core_clk),
    .enable      (take || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (!core_rst_n) begin
      request_write <= 1'b0;
      request_address <= '0;
      request_wdata <= '0;
    end else begin
      request_write <= cross_write;
      request_address <= cross_addr;
      request_wdata <= cross_wdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= take;
    end
  end

  // Close of the access
  assign close_valid = core_state == CORE_ACK && !req_sync;
  assign close_delivered = cross_delivered;

  // Withdrawn request check
  // core_state and the request synchronizer have no reset, so from a random start they
  // can show CORE_BUSY with no request. The check is armed only once the core reset has
  // been seen, because that reset moves CORE_BUSY to CORE_CAUGHT.
  logic check_armed = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      check_armed <= 1'b1;
    end
  end

  // The register side withdraws a request only during a core reset, long before the sweep
  // ends, so it can never fall while the register file is running the access.
  always_ff @(posedge core_clk) begin
    if (check_armed) begin
      assert (!(core_state == CORE_BUSY && !req_sync))
        else $error("csr_core_side: request withdrawn while the access was running");
    end
  end

endmodule
