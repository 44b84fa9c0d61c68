package stats_pkg;

  // Input queue entries per pipeline and bank (4 to 16)
  localparam int QUEUE_DEPTH = 16;

  // Engine shape
  localparam int NUM_PIPES = 4;
  localparam int NUM_SLICES = 4;
  localparam int NUM_BANKS = 2;

  // Update fields
  localparam int ID_WIDTH = 8;
  localparam int CLASS_WIDTH = 3;
  localparam int LENGTH_WIDTH = 14;

  // Counter index: slice [1:0], bank [2], entry [10:3]
  localparam int INDEX_WIDTH = 11;
  localparam int ENTRY_WIDTH = 8;

  // Counter pair and its SEC-DED word
  localparam int PACKETS_WIDTH = 24;
  localparam int BYTES_WIDTH = 32;
  localparam int DATA_WIDTH = PACKETS_WIDTH + BYTES_WIDTH;
  localparam int CHECK_WIDTH = 7;
  localparam int WORD_WIDTH = 64;

  // Export records
  localparam int RECORD_WIDTH = 128;
  localparam int SLICE_RECORD_WIDTH = 124;
  localparam int REC_CREDITS = 2;
  localparam int EXPORT_FIFO_DEPTH = 128;

  // Profile table word
  localparam int PROFILE_WIDTH = 32;
  localparam int BASE_WIDTH = 11;
  localparam int ENABLE_WIDTH = 8;

  // Reset stretch, in cycles of the reset's own clock
  localparam int RESET_STRETCH = 16;

  // Scan chains
  localparam int SLICE_CHAINS = 4;
  localparam int SCAN_CHAINS = 21;

endpackage
