// Shared sizes and pipeline latencies of the attention backward engine.
package atb_pkg;

  // SIZES
  localparam int LANES = 16;                  // lanes per tile, two groups of eight
  localparam int TILES = 8;
  localparam int TILE_SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS = 12;
  localparam int SCAN_CHAINS = TILES * TILE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // LATENCIES IN CYCLES
  localparam int DS_UNIT_LATENCY = 7;         // score, dP, LSE, D in; dS out
  localparam int ROTATE_LATENCY = 4;          // x, y, c, s in; x', y' out
  localparam int PSUM_ADD_LATENCY = 2;        // partial sum and update in; sum out
  localparam int TILE_COPY_DELAY = 4;         // bc_last presented to drain registers loaded
  localparam int TILE_DRAIN_LATENCY = 3;      // dr_req to dr_valid

endpackage
