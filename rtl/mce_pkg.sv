// Shared sizes of the engine and its tiles.
package mce_pkg;

  // SIZING
`ifdef MCE_LANES
  localparam int LANES = `MCE_LANES;
`else
  localparam int LANES = 4;
`endif
  localparam int HALVES = 8 / LANES;
  localparam int COUNT_BITS = $clog2(LANES + 1);   // accepted moves of one command
  localparam int TILES = 4;
  localparam int SLOTS = 4;
  localparam int REPLICAS = 16;
  localparam int BANKS = 16;

  // SCHEDULE
  localparam int HAZARD_GAP = 8;

  // RESET STATES
  localparam logic [31:0] LANE_SEED_BASE = 32'h9E37_79B9;
  localparam logic [31:0] XCHG_SEED_RESET = 32'h2545_F491;

endpackage
