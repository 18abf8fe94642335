package adp_pkg;

  // sizing
  // TAPS is set for each configuration by its design file's ADP_TAPS: 20 for
  // the block, 16 for the derivative. Without the define it is 20.
`ifdef ADP_TAPS
  localparam int TAPS = `ADP_TAPS;
`else
  localparam int TAPS = 20;
`endif
  localparam int SCAN_CHAINS = 24;

  // sample formats
  localparam int X_W = 7;
  localparam int Y_W = 8;
  localparam int LLR_W = 6;
  localparam int COEF_W = 10;
  localparam int EW_W = 10;
  localparam int PROD_W = 12;
  localparam int SUM_W = 23;
  localparam int GRAD_W = 28;

  // adaptation window
  localparam int WINDOW = 2048;
  localparam int L_DRAIN = 48;
  localparam int CONTEXTS = 32;
  localparam int TARGET_TAPS = 5;

  // coefficient set
  localparam int SET_COEFS = 2 * TAPS + TARGET_TAPS;
  localparam int BEATS = (SET_COEFS + 4) / 5;
  localparam int COEFS_PER_WORD = 25;
  localparam int ZONES = 64;

  // datapath latencies and depths, in clk cycles and registers
  localparam int X_FWD = 2;
  localparam int DET_LATENCY = 104;
  localparam int EQ_LAG_MAX = 15;
  localparam int ERR_PIPE = 5;
  localparam int X_SKEW = ERR_PIPE;
  localparam int X_HOLD = EQ_LAG_MAX + X_SKEW - 1;
  localparam int DELAY_WORDS = DET_LATENCY - 2;
  localparam int R_TREE = 2;

endpackage
