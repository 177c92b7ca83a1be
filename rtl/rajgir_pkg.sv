package rajgir_pkg;

  // sizing
  localparam int SLOTS = 20;
  localparam int TILES = 8;
  localparam int CHAINS = 2 * TILES;
  localparam int SLOT_BITS = $clog2(SLOTS + 1);

  // chain input and spill queue
  localparam int FEED_DEPTH = 6;
  localparam int QUEUE_WORDS = 64;
  localparam int QHIGH = 32;

  // A queue and restart
  localparam int AQ_WORDS = 256;
  localparam int RESTART_LIMIT = 128;

  // B-row buffer banks
  localparam int SEGMENTS = 32;
  localparam int SEGMENT_ENTRIES = 16;
  localparam int SEGMENT_WORDS = 8;

  // scan
  localparam int TILE_SCAN = 7;
  localparam int ENGINE_SCAN = 24;
  localparam int SCAN_WIDTH = TILES * TILE_SCAN + ENGINE_SCAN;

  // C beat
  localparam int C_LANES = 10;

  // A beat types
  localparam logic [1:0] A_NONZERO = 2'd0;
  localparam logic [1:0] A_EMPTY = 2'd1;
  localparam logic [1:0] A_END = 2'd2;
  localparam logic [1:0] A_RESERVED = 2'd3;

  // feed word kinds, where END with entries is a DATA word that also closes its row
  localparam logic [1:0] FEED_DATA = 2'd0;
  localparam logic [1:0] FEED_START = 2'd1;
  localparam logic [1:0] FEED_END = 2'd2;

  // row status
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_FAULT = 2'd1;
  localparam logic [1:0] STATUS_OVERFLOW = 2'd2;

  // error record kinds
  localparam logic [1:0] RECORD_FAULT = 2'd1;
  localparam logic [1:0] RECORD_OVERFLOW = 2'd2;

endpackage
