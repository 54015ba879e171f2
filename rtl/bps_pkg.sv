// SAGITTA-BPS shared sizes and types
package bps_pkg;

  // Test phases, one hardened tile each
  localparam int PHASES = 16;
  localparam int PHASE_BITS = 4;

  // Lanes and sample format
  localparam int LANES = 8;
  localparam int SAMPLE_BITS = 7;
  localparam int SYMBOL_BITS = 2 * SAMPLE_BITS;
  localparam int BLOCK_BITS = LANES * SYMBOL_BITS;

  // Distance and window metric
  localparam int DISTANCE_BITS = 10;
  localparam int METRIC_BITS = 15;
  localparam logic [METRIC_BITS-1:0] METRIC_NONE = '1;

  // LLR output
  localparam int LLR_BITS = 6;
  localparam int LLRS_PER_SYMBOL = 4;
  localparam int LLR_BLOCK_BITS = LANES * LLRS_PER_SYMBOL * LLR_BITS;

  // Scan chains of the main domain
  localparam int SCAN_CHAINS = 16;

  // Configuration ring
  localparam int RING_BITS = 8;
  localparam int WEIGHT_BITS = 4;
  localparam int WEIGHTS = 16;
  localparam int SHIFT_BITS = 4;
  localparam int STATUS_COUNT_BITS = 16;

  // Configuration after reset, weight entry 0 in the low nibble
  localparam logic [WEIGHTS*WEIGHT_BITS-1:0] DEFAULT_WEIGHTS = 64'hffee_ddcc_ba98_7642;
  localparam logic [SHIFT_BITS-1:0] DEFAULT_GAP_SHIFT = 4'd6;

endpackage
