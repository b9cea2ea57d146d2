package sdu_pkg;

  // sizing
  localparam int SQ_ENTRIES = 33;
  localparam int SQ_INDEX_WIDTH = $clog2(SQ_ENTRIES);
  localparam int LB_ENTRIES = 32;
  localparam int LB_INDEX_WIDTH = 5;
  localparam int PENDING_ENTRIES = 40;
  localparam int PENDING_INDEX_WIDTH = 6;
  localparam int EPOCHS = 8;
  localparam int EPOCH_WIDTH = 3;
  localparam int SLICES = 4;

  // addresses
  localparam int PA_WIDTH = 46;
  localparam int LINE_WIDTH = 40;
  localparam int WORD_ADDR_WIDTH = 43;
  localparam int L2_ID_WIDTH = EPOCH_WIDTH + PENDING_INDEX_WIDTH;

  // queues and credits
  localparam int COMMIT_DEPTH = 16;
  localparam int SLICE_FIFO_DEPTH = 8;
  localparam int REQUEST_FIFO_DEPTH = 4;
  localparam int PROBE_LANES = 2;
  localparam int PROBE_CREDITS = 4;

  // limit defaults and legal ranges
  localparam int LIMIT_EPOCHS_MIN = 2;
  localparam int LIMIT_EPOCHS_MAX = 8;
  localparam int LIMIT_PENDING_MIN = 1;
  localparam int LIMIT_PENDING_MAX = 36;
  localparam int LIMIT_SQ_MIN = 1;
  localparam int LIMIT_SQ_MAX = SQ_ENTRIES;

  // pending-line entries kept for released epochs
  localparam int PENDING_RESERVE = 4;

  // scan chains at the top pins
  localparam int SCAN_CHAINS = 7;

endpackage
