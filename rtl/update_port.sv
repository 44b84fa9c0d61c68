// Update port register (T0) with a two-entry skid buffer beside the west pins
module update_port
  import stats_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    enable,

  input  logic                    upd_valid,
  output logic                    upd_ready,
  input  logic [ID_WIDTH-1:0]     upd_id,
  input  logic [CLASS_WIDTH-1:0]  upd_class,
  input  logic [LENGTH_WIDTH-1:0] upd_length,

  output logic                    out_valid,
  input  logic                    out_ready,
  output logic [ID_WIDTH-1:0]     out_id,
  output logic [CLASS_WIDTH-1:0]  out_class,
  output logic [LENGTH_WIDTH-1:0] out_length
);

  localparam int FIELDS_WIDTH = ID_WIDTH + CLASS_WIDTH + LENGTH_WIDTH;

  logic                    main_valid;
  logic [FIELDS_WIDTH-1:0] main_fields;
  logic                    skid_valid;
  logic [FIELDS_WIDTH-1:0] skid_fields;

  logic                    accept;
  logic                    main_free;
  logic                    skid_valid_next;

  assign accept = upd_valid && upd_ready;
  assign main_free = !main_valid || out_ready;

  // Entry valids and ready
  // Ready is high exactly when the skid entry will be empty, so an update accepted while the
  // main entry is held always finds room.
  assign skid_valid_next = main_free ? 1'b0 : (skid_valid || accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      upd_ready <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid <= skid_valid || accept;
      end
      skid_valid <= skid_valid_next;
      upd_ready <= enable && !skid_valid_next;
    end
  end

  // Entry data
  always_ff @(posedge clk) begin
    if (main_free) begin
      main_fields <= skid_valid ? skid_fields : {upd_id, upd_class, upd_length};
    end
    if (!main_free && !skid_valid) begin
      skid_fields <= {upd_id, upd_class, upd_length};
    end
  end

  assign out_valid = main_valid;
  assign {out_id, out_class, out_length} = main_fields;

endmodule
