package sova_pkg;

  // Engine pairs per tile, set from trial synthesis
  localparam int PAIRS = 4;

  localparam int TILES = 8;
  localparam int SYMBOLS = 80;
  localparam int CHUNKS = 5;
  localparam int SLOTS = 32;

  // Window and collector schedule, cycles after the tile sees win_start
  localparam int COL_READ_DELAY = 86;

  // Legal COPIES for this PAIRS: PAIRS x COPIES of at least 15
  localparam int COPIES_MIN = (15 + PAIRS - 1) / PAIRS;
  localparam int COPIES_MAX = 8;

endpackage
