// Read-add-write pipeline of one bank. An operation reads its counter at S2, adds its
// increment at S5 and writes the encoded sum at the end of S7. Because a read at S2 cannot
// see the writes of the five operations ahead, S2 compares copy and entry with S3 to S7 and
// skips the macro read on a hit. S4 then turns the newest match into a one-hot select of
// S6, S7 or the history, which keeps the S5 loop to one AND-OR level before the adders.
module bank_pipeline
  import stats_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     s2_valid,
  input  logic                     s2_command,
  input  logic                     s2_copy,
  input  logic [ENTRY_WIDTH-1:0]   s2_entry,
  input  logic [LENGTH_WIDTH-1:0]  s2_length,
  input  logic                     command_clear,
  input  logic                     command_preset,
  input  logic [PACKETS_WIDTH-1:0] command_packets,
  input  logic [BYTES_WIDTH-1:0]   command_bytes,
  output logic                     read_enable,
  output logic                     data_copy,
  output logic                     data_deep,
  input  logic [WORD_WIDTH-1:0]    read_word,
  output logic                     write_valid,
  output logic                     write_copy,
  output logic [ENTRY_WIDTH-1:0]   write_entry,
  output logic [WORD_WIDTH-1:0]    write_word,
  output logic [1:0]               copy_busy,
  output logic                     response_valid,
  output logic [DATA_WIDTH-1:0]    response_data,
  output logic                     ecc_corrected,
  output logic                     ecc_uncorrectable,
  output logic [ENTRY_WIDTH-1:0]   ecc_entry
);

  // Forward distance 1 to 5: the operation that many slots ahead
  localparam int AHEAD = 5;
  localparam int SOURCES = AHEAD + 1;
  localparam int READ_SOURCE = AHEAD;

  // S3 to S7 operation
  logic [7:3]                   stage_valid;
  logic [6:3]                   stage_command;
  logic [7:3]                   stage_copy;
  logic [ENTRY_WIDTH-1:0]       stage_entry [7:3];

  // S2
  logic [AHEAD:1]               s2_match;
  logic                         s2_read;

  // S3
  logic [LENGTH_WIDTH-1:0]      s3_length;
  logic [AHEAD:1]               s3_match;
  logic                         s3_read;

  // S4
  logic [LENGTH_WIDTH-1:0]      s4_length;
  logic [AHEAD:1]               s4_match;
  logic                         s4_read;
  logic [WORD_WIDTH-1:0]        s4_word;
  logic [DATA_WIDTH-1:0]        s4_data;
  logic                         s4_corrected;
  logic                         s4_uncorrectable;
  logic [AHEAD:1]               s4_newest;
  logic                         s4_preset;
  logic [SOURCES-1:0]           s4_select;

  // S5
  logic [SOURCES-1:0]           s5_select;
  logic [DATA_WIDTH-1:0]        s5_data;
  logic [PACKETS_WIDTH-1:0]     s5_add_packets;
  logic [BYTES_WIDTH-1:0]       s5_add_bytes;
  logic [DATA_WIDTH-1:0]        s5_base;
  logic [PACKETS_WIDTH-1:0]     s5_packets;
  logic [BYTES_WIDTH-1:0]       s5_bytes;

  // S6, S7 and written words
  logic [DATA_WIDTH-1:0]        s6_sum;
  logic [DATA_WIDTH-1:0]        s6_data;
  logic [WORD_WIDTH-1:0]        s6_word;
  logic [DATA_WIDTH-1:0]        history [3];

  // Stage valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[6:3], s2_valid};
    end
  end

  // Stage operation fields
  always_ff @(posedge clk) begin
    stage_command <= {stage_command[5:3], s2_command};
    stage_copy <= {stage_copy[6:3], s2_copy};
    stage_entry[3] <= s2_entry;
    for (int stage = 4; stage <= 7; stage++) begin
      stage_entry[stage] <= stage_entry[stage-1];
    end
  end

  // S2: compare with the five operations ahead, read only on a miss. A preset needs no
  // read. Writes landing at this edge are among the five, so no read ever meets a write
  // of the same address.
  always_comb begin
    for (int ahead = 1; ahead <= AHEAD; ahead++) begin
      s2_match[ahead] = stage_valid[2+ahead]
                        && stage_copy[2+ahead] == s2_copy
                        && stage_entry[2+ahead] == s2_entry;
    end
  end

  assign s2_read = s2_valid && s2_match == '0 && !(s2_command && command_preset);
  assign read_enable = s2_read;

  // S3: the macro word arrives and is selected by copy and depth
  assign data_copy = stage_copy[3];
  assign data_deep = stage_entry[3][ENTRY_WIDTH-1];

  always_ff @(posedge clk) begin
    s3_length <= s2_length;
    s3_match <= s2_match;
    s3_read <= s2_read;
    s4_length <= s3_length;
    s4_match <= s3_match;
    s4_read <= s3_read;
    s4_word <= read_word;
  end

  // S4: correct the word and choose the source of the base value
  secded_decode u_decode (
    .word          (s4_word),
    .data          (s4_data),
    .corrected     (s4_corrected),
    .uncorrectable (s4_uncorrectable)
  );

  always_comb begin
    s4_newest = '0;
    for (int ahead = AHEAD; ahead >= 1; ahead--) begin
      if (s4_match[ahead]) begin
        s4_newest = '0;
        s4_newest[ahead] = 1'b1;
      end
    end
  end

  assign s4_preset = stage_command[4] && command_preset;

  // The operation one ahead is now in S5. If it is a read-and-clear, its sum register
  // holds the value read rather than the zero it writes, so nothing is selected then.
  always_comb begin
    s4_select = '0;
    if (!s4_preset) begin
      s4_select[0] = s4_newest[1] && !(stage_command[5] && command_clear);
      for (int ahead = 2; ahead <= AHEAD; ahead++) begin
        s4_select[ahead-1] = s4_newest[ahead];
      end
      s4_select[READ_SOURCE] = s4_read && !s4_uncorrectable;
    end
  end

  always_ff @(posedge clk) begin
    s5_select <= s4_select;
    s5_data <= s4_data;
    if (!stage_command[4]) begin
      s5_add_packets <= PACKETS_WIDTH'(1);
      s5_add_bytes <= BYTES_WIDTH'(s4_length);
    end else if (command_preset) begin
      s5_add_packets <= command_packets;
      s5_add_bytes <= command_bytes;
    end else begin
      s5_add_packets <= '0;
      s5_add_bytes <= '0;
    end
  end

  // ECC status counts only when the macro word is the value used
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ecc_corrected <= 1'b0;
      ecc_uncorrectable <= 1'b0;
    end else begin
      ecc_corrected <= s4_read && s4_corrected;
      ecc_uncorrectable <= s4_read && s4_uncorrectable;
    end
  end

  assign ecc_entry = stage_entry[5];

  // S5: forward select and saturating add, a one-cycle loop through s6_sum
  // Sources in order: S6, S7, history 0 to 2, macro word
  assign s5_base = ({DATA_WIDTH{s5_select[0]}} & s6_sum)
                   | ({DATA_WIDTH{s5_select[1]}} & write_word[DATA_WIDTH-1:0])
                   | ({DATA_WIDTH{s5_select[2]}} & history[0])
                   | ({DATA_WIDTH{s5_select[3]}} & history[1])
                   | ({DATA_WIDTH{s5_select[4]}} & history[2])
                   | ({DATA_WIDTH{s5_select[READ_SOURCE]}} & s5_data);

  saturating_add #(
    .WIDTH (PACKETS_WIDTH)
  ) u_packets_add (
    .base      (s5_base[PACKETS_WIDTH-1:0]),
    .increment (s5_add_packets),
    .sum       (s5_packets)
  );

  saturating_add #(
    .WIDTH (BYTES_WIDTH)
  ) u_bytes_add (
    .base      (s5_base[DATA_WIDTH-1:PACKETS_WIDTH]),
    .increment (s5_add_bytes),
    .sum       (s5_bytes)
  );

  always_ff @(posedge clk) begin
    s6_sum <= {s5_bytes, s5_packets};
  end

  // S6: encode what is written, zero for a read-and-clear
  assign s6_data = stage_command[6] && command_clear ? '0 : s6_sum;

  secded_encode u_encode (
    .data (s6_data),
    .word (s6_word)
  );

  assign write_valid = stage_valid[6];
  assign write_copy = stage_copy[6];
  assign write_entry = stage_entry[6];

  // S7 word and the written-word history, shifted every cycle. The select was fixed by the
  // S2 compares, so the history keeps values only.
  always_ff @(posedge clk) begin
    write_word <= s6_word;
    history[0] <= write_word[DATA_WIDTH-1:0];
    history[1] <= history[0];
    history[2] <= history[1];
  end

  // Command result
  assign response_valid = stage_valid[6] && stage_command[6];
  assign response_data = command_preset ? '0 : s6_sum;

  // Operations still to write each copy, for the scanner
  always_comb begin
    copy_busy = '0;
    if (s2_valid) begin
      copy_busy[s2_copy] = 1'b1;
    end
    for (int stage = 3; stage <= 7; stage++) begin
      if (stage_valid[stage]) begin
        copy_busy[stage_copy[stage]] = 1'b1;
      end
    end
  end

endmodule
