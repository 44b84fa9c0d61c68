// Credit counters of one pipeline, one for each slice and bank queue
module queue_credits
  import stats_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            load,

  input  logic                            spend_valid,
  input  logic [2:0]                      spend_queue,
  input  logic [NUM_SLICES*NUM_BANKS-1:0] credit_return,
  output logic [NUM_SLICES*NUM_BANKS-1:0] has_credit
);

  localparam int QUEUES = NUM_SLICES * NUM_BANKS;
  localparam int CREDIT_WIDTH = $clog2(QUEUE_DEPTH + 1);

  logic [CREDIT_WIDTH-1:0] credits [QUEUES];
  logic [CREDIT_WIDTH-1:0] credits_next [QUEUES];
  logic [QUEUES-1:0]       spend;

  // Queue q is slice q[2:1] and bank q[0]
  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      spend[queue] = spend_valid && spend_queue == queue[2:0];
      credits_next[queue] = credits[queue];
      if (spend[queue] && !credit_return[queue]) begin
        credits_next[queue] = credits[queue] - 1'b1;
      end else if (!spend[queue] && credit_return[queue]) begin
        credits_next[queue] = credits[queue] + 1'b1;
      end
    end
  end

  // The counters are held full until the clear sweep has ended, so that credit pulses from
  // entries granted during a reset are never counted.
  always_ff @(posedge clk) begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      if (!rst_n || load) begin
        credits[queue] <= CREDIT_WIDTH'(QUEUE_DEPTH);
        has_credit[queue] <= 1'b1;
      end else begin
        credits[queue] <= credits_next[queue];
        has_credit[queue] <= credits_next[queue] != '0;
      end
    end
  end

endmodule
