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

  // Tile datapath widths
  localparam int METRIC_BITS = 9;
  localparam int BRANCH_BITS = 6;
  localparam int DECISION_BITS = 20;

  // Window read kinds, carried in wrq_tag[2:1]
  localparam logic [1:0] READ_FORWARD_CHUNK1 = 2'd0;
  localparam logic [1:0] READ_BOTH_WORD1 = 2'd1;
  localparam logic [1:0] READ_BACKWARD_CHUNK2 = 2'd2;
  localparam logic [1:0] READ_BACKWARD_CHUNK1 = 2'd3;

endpackage
