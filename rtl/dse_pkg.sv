// Cornerstone-DSE package

package dse_pkg;

  // Page geometry
  localparam int DATA_W = 256;
  localparam int BEATS_PER_PAGE = 128;
  localparam int BEAT_W = 7;
  localparam int ROWS_PER_PAGE = 64;
  localparam int ROW_W = 6;
  localparam int COLUMNS = 16;
  localparam int COLUMN_W = 4;

  // Ingest tags
  localparam int SEQ_W = 16;
  localparam int STRIPE_W = 16;
  localparam int DIE_W = 4;
  localparam int NUM_DIES = 16;
  localparam int CRC_W = 32;
  localparam int TUSER_W = 68;
  localparam int TUSER_SEQ_LSB = 0;
  localparam int TUSER_STRIPE_LSB = 16;
  localparam int TUSER_DIE_LSB = 32;
  localparam int TUSER_CRC_LSB = 36;

  // Lanes and slots
  localparam int NUM_LANES = 4;
  localparam int LANE_W = 2;
  localparam int SLOTS_PER_LANE = 6;
  localparam int SLOT_W = 3;
  localparam int LANE_BANKS = 3;

  // Rebuild accumulators
  localparam int NUM_ACC = 4;
  localparam int ACC_W = 2;
  localparam int COPY_CREDITS = 8;

  // Merge window
  localparam int MERGE_DEPTH = 64;
  localparam int MERGE_W = 6;

  // Filter settings
  localparam int NUM_PREDICATES = 8;
  localparam int OP_W = 3;
  localparam int TRUTH_BITS = 1 << NUM_PREDICATES;
  localparam int TRUTH_WORDS = (TRUTH_BITS + 31) / 32;
  localparam int CFG_ADDR_W = 8;
  localparam int CFG_TRUTH_BASE = 64;

  // Predicate operators
  localparam logic [OP_W-1:0] OP_EQ = 3'd0;
  localparam logic [OP_W-1:0] OP_NE = 3'd1;
  localparam logic [OP_W-1:0] OP_LT = 3'd2;
  localparam logic [OP_W-1:0] OP_LE = 3'd3;
  localparam logic [OP_W-1:0] OP_GT = 3'd4;
  localparam logic [OP_W-1:0] OP_GE = 3'd5;
  localparam logic [OP_W-1:0] OP_TRUE = 3'd6;
  localparam logic [OP_W-1:0] OP_FALSE = 3'd7;

  // Result stream tags
  localparam int RESULT_USER_W = 24;

  // Scan chains
  localparam int PART_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 6;
  localparam int TOP_CORE_CHAINS = 4;

  // SRAM geometry
  localparam int SRAM_WORDS = 256;
  localparam int SRAM_ADDR_W = 8;
  localparam int SRAM_BITS = 64;

endpackage
