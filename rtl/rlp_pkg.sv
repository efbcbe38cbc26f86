// ============================================================================
// rlp_pkg.sv: shared sizes and formats
// ============================================================================

package rlp_pkg;

  // sizing
  localparam int WRITERS        = 12;
  localparam int SLICES         = 4;
  localparam int RING_SLOTS     = 8;
  localparam int SLICE_FIFO     = 8;
  localparam int MERGE_BUFFER   = 8;

  // formats
  localparam int VALUE_BITS     = 64;
  localparam int LENGTH_BITS    = 16;
  localparam int RUN_BITS       = VALUE_BITS + LENGTH_BITS;
  localparam int WORD_BITS      = 256;
  localparam int CODE_BITS      = 16;
  localparam int CODE_LIMIT     = 21504;
  localparam int ENTRIES        = 21;
  localparam int TABLE_WORDS    = 1024;

  // page word header
  localparam int HEADER_RUNS    = 240;
  localparam int HEADER_FLUSH   = 242;
  localparam int HEADER_INDEX   = 243;

endpackage
