// each level uses only part of the package
/* verilator lint_off UNUSEDPARAM */
package mlse_pkg;

  // sizes
  localparam int ENGINES = 4;
  localparam int TILES = 8;
  localparam int TILE_CHAINS = 40;
  localparam int TOP_CHAINS = 20;
  localparam int LANES = 32;
  localparam int SAMPLE_BITS = 6;
  localparam int BEAT_BITS = LANES * SAMPLE_BITS;
  localparam int TXB_BITS = 512;
  localparam int TXB_HALF = TXB_BITS / 2;

  // block framing
  localparam int BLOCK = 80;
  localparam int WARMUP = 8;
  localparam int DECIDED = 64;
  localparam int TAIL = BLOCK - WARMUP - DECIDED;
  localparam int SURVIVOR = DECIDED + TAIL;
  localparam int DECISION_BITS = 2 * DECIDED;

  // beat phases and buffer segments
  localparam int PHASES = 5;
  localparam int PHASE_BITS = 3;
  localparam int SEGMENT_SAMPLES = LANES / 2;
  localparam int SEGMENTS = BLOCK / SEGMENT_SAMPLES;

  // tables
  localparam int TABLE_ENTRIES = 20;
  localparam int TABLE_ADDR_BITS = 5;
  localparam int TABLE_BITS = 8;
  localparam int TAP_BITS = 8;

  // results
  localparam int LAGS = 4;
  localparam int SUM_BITS = 16;
  localparam int ENERGY_BITS = 18;

  // mode codes, 3 acts as full
  localparam logic [1:0] MODE_DFE = 2'd0;
  localparam logic [1:0] MODE_REDUCED = 2'd1;
  localparam logic [1:0] MODE_FULL = 2'd2;

endpackage
/* verilator lint_on UNUSEDPARAM */
