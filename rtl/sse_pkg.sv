// =============================================================================
// sse_pkg.sv : slice sizes, field widths and read tag layout
// =============================================================================

package sse_pkg;

  // ---------------------------------------------------------------------------
  // Engines and banks
  // ---------------------------------------------------------------------------
  localparam int ENGINES       = 6;
  localparam int ENGINE_BITS   = (ENGINES > 8) ? 4 : 3;
  localparam int BANKS         = 8;
  localparam int BANK_BITS     = 3;
  localparam int ROWS          = 256;
  localparam int ROW_BITS      = 8;
  localparam int BUFFER_WORDS  = BANKS * ROWS;

  // ---------------------------------------------------------------------------
  // Samples, words and counters
  // ---------------------------------------------------------------------------
  localparam int SAMPLE_BITS   = 16;
  localparam int DATA_BITS     = 64;
  localparam int COUNT_BITS    = 20;
  localparam int RELATIVE_BITS = 17;
  localparam int INDEX_BITS    = 9;
  localparam int WINDOW_BITS   = 4;
  localparam int MASK_BITS     = 8;
  localparam int PHASE_BITS    = 24;

  // ---------------------------------------------------------------------------
  // Engine results
  // ---------------------------------------------------------------------------
  localparam int ACC_BITS      = 27;
  localparam int POWER_BITS    = 25;
  localparam int METRIC_BITS   = 16;
  localparam int LAG_BITS      = 16;
  localparam int STAT_BITS     = 16;

  // ---------------------------------------------------------------------------
  // Read tag {gen, engine, word index, first, last}
  // ---------------------------------------------------------------------------
  localparam int TAG_BITS      = 16;
  localparam int TAG_GEN       = 15;
  localparam int TAG_ENGINE_HI = 14;
  localparam int TAG_ENGINE_LO = 11;
  localparam int TAG_INDEX_HI  = 10;
  localparam int TAG_INDEX_LO  = 2;
  localparam int TAG_FIRST     = 1;
  localparam int TAG_LAST      = 0;

  // ---------------------------------------------------------------------------
  // Configuration register addresses
  // ---------------------------------------------------------------------------
  localparam logic [2:0] CFG_NCO_LOW   = 3'd0;
  localparam logic [2:0] CFG_NCO_HIGH  = 3'd1;
  localparam logic [2:0] CFG_CONTROL   = 3'd2;
  localparam logic [2:0] CFG_THRESHOLD = 3'd3;

endpackage
