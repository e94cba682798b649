package rtu_pkg;

  // Sizing
  localparam int MULTIPLIERS_PER_TILE = 3;
  localparam int TILES = 8;
  localparam int BANKS = 4;
  localparam int SLOTS = 256;

  // Link widths
  localparam int SLOT_W = 8;
  localparam int LEVEL_W = 2;
  localparam int MATRIX_W = 384;
  localparam int RAY_W = 192;
  localparam int ERR_W = 64;
  localparam int WORD_W = 256;
  localparam int ADDR_W = 6;
  localparam int COORD_W = 3;

  // Tile pipeline: input registers to output registers, in edges
  localparam int TILE_LATENCY = 8;

  // Scan chains: each tile brings its own, the top adds its own per clock
  localparam int TILE_SCAN_CHAINS = 4;
  localparam int TOP_CLK_SCAN_CHAINS = 3;
  localparam int TOP_PCLK_SCAN_CHAINS = 1;
  localparam int SCAN_CHAINS = TILES * TILE_SCAN_CHAINS + TOP_CLK_SCAN_CHAINS + TOP_PCLK_SCAN_CHAINS;

  // APB
  localparam int APB_ADDR_W = 12;
  localparam int APB_DATA_W = 32;

endpackage
