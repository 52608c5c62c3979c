package rmu_pkg;

  // entries per tile, set from the first synthesis (runs/sizing.rst)
  localparam int ENTRIES = 36;

  localparam int TILES = 8;
  localparam int SOURCES = TILES + 1;
  localparam int CONTAINERS = 32;
  localparam int KEYS = 2 * TILES;
  localparam int KEY_WIDTH = 32;
  localparam int ACTION_WIDTH = 20;
  localparam int ENTRY_WIDTH = 6;
  localparam int SOURCE_WIDTH = 4;
  localparam int PRIORITY_WIDTH = 4;
  localparam int CFG_ADDR_WIDTH = 10;

endpackage
