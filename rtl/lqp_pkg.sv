// Shared sizes and record layouts
package lqp_pkg;

  // Sizing; LQP_OPEN_WARPS lets a test build try the other sizes
`ifdef LQP_OPEN_WARPS
  localparam int OPEN_WARPS = `LQP_OPEN_WARPS;
`else
  localparam int OPEN_WARPS = 2;
`endif
  localparam int SLICE_CHAINS = 29;
  localparam int TOP_CLK_CHAINS = 21;
  localparam int TOP_PCLK_CHAINS = 1;
  localparam int TOP_CHAINS = 4 * SLICE_CHAINS + TOP_CLK_CHAINS + TOP_PCLK_CHAINS;

  // Fine-quad record, as on rast_data and fq_data
  localparam int FQ_VALID = 0;
  localparam int FQ_TILE_FIRST = 1;
  localparam int FQ_TILE_LAST = 2;
  localparam int FQ_DRAW = 3;
  localparam int FQ_RATE = 6;
  localparam int FQ_PRIM = 10;
  localparam int FQ_TILE_X = 20;
  localparam int FQ_TILE_Y = 27;
  localparam int FQ_QX = 34;
  localparam int FQ_QY = 38;
  localparam int FQ_COVER = 42;
  localparam int FQ_SAMPLES = 58;

  // Dispatch beat
  localparam int DB_FIRST = 0;
  localparam int DB_WARP = 1;
  localparam int DB_LANES = 7;
  localparam int DB_QX = 11;
  localparam int DB_QY = 15;
  localparam int DB_PRIM = 19;
  localparam int DB_HEADER = 59;

  // Warp return
  localparam int WR_WARP = 0;
  localparam int WR_LANES = 6;
  localparam int WR_DISCARD = 38;

  // Sample select beat
  localparam int SS_LAST = 0;
  localparam int SS_WARP = 1;
  localparam int SS_DRAW = 7;
  localparam int SS_TILE_X = 10;
  localparam int SS_TILE_Y = 17;
  localparam int SS_QX = 24;
  localparam int SS_QY = 28;
  localparam int SS_SAMPLES = 32;
  localparam int SS_LANE = 48;

  // Combiner op codes
  localparam logic [2:0] OP_KEEP = 3'd0;
  localparam logic [2:0] OP_REPLACE = 3'd1;
  localparam logic [2:0] OP_MIN = 3'd2;
  localparam logic [2:0] OP_MAX = 3'd3;
  localparam logic [2:0] OP_MUL = 3'd4;

endpackage
