// Register domain end of the register port, placed beside the east pins. It takes one
// four-phase access from csr_*, holds it on cross_req with its address and data until the
// answer has been delivered or dropped, and shows the answer on csr_ack. A reset of the
// register domain alone holds csr_ack low but does not cut the crossing: the access still
// completes in the core, a request still up after the reset gets the held answer, and
// cross_delivered tells the core whether the answer was ever shown.
module csr_reg_side (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // Register port
  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [15:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,
  output logic        csr_error,

  // Crossing to the core
  output logic        cross_req,
  output logic        cross_write,
  output logic [15:0] cross_addr,
  output logic [31:0] cross_wdata,
  output logic        cross_delivered,
  input  logic        cross_ack,
  input  logic [31:0] cross_rdata,
  input  logic        cross_error
);

  typedef enum logic [2:0] {
    REG_IDLE,
    REG_SEND,
    REG_ANSWER,
    REG_HOLD,
    REG_CLOSE
  } reg_state_t;

  reg_state_t reg_state;

  // Synchronizers
  logic ack_sync;
  logic core_reset_synced_n;
  logic core_reset_seen;

  sync_bit #(
    .STAGES (2)
  ) u_ack_sync (
    .clk (reg_clk),
    .d   (cross_ack),
    .q   (ack_sync)
  );

  // Taken from the stretched core reset rather than core_ready, so that a withdrawal always
  // reaches the core before its clear sweep ends.
  sync_bit #(
    .STAGES (2)
  ) u_core_reset_sync (
    .clk (reg_clk),
    .d   (core_rst_n),
    .q   (core_reset_synced_n)
  );

  assign core_reset_seen = !core_reset_synced_n;

  logic reg_reset;
  logic crossing_reset;
  logic take;
  logic answer_arrived;
  logic reg_req_low;
  logic reg_shown;
  logic request_dropped;

  assign reg_reset = !reg_rst_n;
  assign crossing_reset = reg_reset && (reg_state == REG_IDLE || core_reset_seen);
  assign take = reg_state == REG_IDLE && !reg_reset && csr_req && !ack_sync;
  assign answer_arrived = reg_state == REG_SEND && ack_sync;
  assign request_dropped = reg_req_low || !csr_req;

  // Handshake
  // A register reset alone resets these flops only when idle. With the core also in reset
  // the access is withdrawn instead: cross_req falls and cross_delivered tells the core
  // whether the answer had been shown.
  always_ff @(posedge reg_clk) begin
    if (crossing_reset) begin
      reg_state <= REG_IDLE;
      cross_req <= 1'b0;
      csr_ack <= 1'b0;
      reg_req_low <= 1'b0;
      reg_shown <= 1'b0;
      if (reg_state != REG_IDLE) begin
        cross_delivered <= reg_shown;
      end else if (!ack_sync) begin
        cross_delivered <= 1'b0;
      end
    end else begin
      // csr_req is sampled through a reset too, so that a new request can never take the
      // answer of one that was dropped.
      if (reg_state inside {REG_SEND, REG_ANSWER, REG_HOLD} && !csr_req) begin
        reg_req_low <= 1'b1;
      end

      case (reg_state)
        REG_IDLE: begin
          if (take) begin
            reg_state <= REG_SEND;
            cross_req <= 1'b1;
            reg_req_low <= 1'b0;
            reg_shown <= 1'b0;
          end
        end
        REG_SEND: begin
          if (answer_arrived) begin
            if (request_dropped) begin
              reg_state <= REG_CLOSE;
              cross_req <= 1'b0;
              cross_delivered <= 1'b0;
            end else if (reg_reset) begin
              reg_state <= REG_HOLD;
            end else begin
              reg_state <= REG_ANSWER;
              csr_ack <= 1'b1;
              reg_shown <= 1'b1;
            end
          end
        end
        REG_ANSWER: begin
          if (!csr_req) begin
            reg_state <= REG_CLOSE;
            csr_ack <= 1'b0;
            cross_req <= 1'b0;
            cross_delivered <= 1'b1;
          end else if (reg_reset) begin
            reg_state <= REG_HOLD;
            csr_ack <= 1'b0;
          end
        end
        REG_HOLD: begin
          if (request_dropped) begin
            reg_state <= REG_CLOSE;
            cross_req <= 1'b0;
            cross_delivered <= reg_shown;
          end else if (!reg_reset) begin
            reg_state <= REG_ANSWER;
            csr_ack <= 1'b1;
            reg_shown <= 1'b1;
          end
        end
        REG_CLOSE: begin
          if (!ack_sync) begin
            reg_state <= REG_IDLE;
          end
        end
        default: begin
          reg_state <= REG_IDLE;
        end
      endcase
    end
  end

  // Held request
  // These data flops have no reset, because they must stay stable for as long as the core
  // still sees the request, which outlasts a withdrawal by a few core cycles.
  logic request_clk;

  clock_gate u_request_gate (
    .clk         (reg_clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    cross_write <= csr_write;
    cross_addr <= csr_addr;
    cross_wdata <= csr_wdata;
  end

  // Held answer
  logic answer_clk;

  clock_gate u_answer_gate (
    .clk         (reg_clk),
    .enable      (answer_arrived || crossing_reset),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (crossing_reset) begin
      csr_rdata <= '0;
      csr_error <= 1'b0;
    end else begin
      csr_rdata <= cross_rdata;
      csr_error <= cross_error;
    end
  end

endmodule
