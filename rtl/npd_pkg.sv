// Sizes, stage edges and the coefficient set map of calicut_npd
package npd_pkg;

  // network and trellis sizes
  localparam int HIDDEN = 8;
  localparam int HIDDEN_MAX = 8;
  localparam int OUTPUTS = 8;
  localparam int TAPS = 5;
  localparam int DECISIONS = 4;
  localparam int STATES = 8;
  localparam int BRANCHES = 16;
  localparam int SURVIVOR_DEPTH = 24;

  // field widths
  localparam int SAMPLE_BITS = 8;
  localparam int WEIGHT_BITS = 6;
  localparam int BIAS_BITS = 10;
  localparam int SHIFT_BITS = 4;
  localparam int TARGET_BITS = 8;
  localparam int SUM_BITS = 16;
  localparam int HIDDEN_BITS = 6;
  localparam int PREDICTION_BITS = 8;
  localparam int IDEAL_BITS = 11;
  localparam int ERROR_BITS = 11;
  localparam int METRIC_BITS = 8;
  localparam int PATH_METRIC_BITS = 11;

  // Edge at which each stage register of sample k is written, counted
  // from the cycle in which sample k is on the pins.
  localparam int EDGE_INPUT = 1;
  localparam int EDGE_WINDOW = 3;
  localparam int EDGE_HIDDEN_ROWS = 4;
  localparam int EDGE_HIDDEN_SUM = 5;
  localparam int EDGE_HIDDEN_OUT = 6;
  localparam int EDGE_OUTPUT_ROWS = 7;
  localparam int EDGE_OUTPUT_SUM = 8;
  localparam int EDGE_PREDICTION = 9;
  localparam int EDGE_ERROR = 10;
  localparam int EDGE_METRIC = 11;
  localparam int EDGE_ACS = 12;
  localparam int EDGE_DECISION = 39;
  localparam int LATENCY = 39;
  localparam int LOOP_CYCLES = 12;

  // Set load, counted from the cycle in which hz_load is on the pins
  localparam int LOAD_READ_EVEN_EDGE = 8;
  localparam int LOAD_READ_ODD_EDGE = 9;
  localparam int LOAD_WRITE_EDGE = 10;
  localparam int LOAD_IDEAL_EDGE = 11;
  localparam int LOAD_GUARD_CYCLES = 16;

  // SRAMs
  localparam int SRAMS = 4;
  localparam int SRAM_WORDS = 256;
  localparam int SRAM_ADDR_BITS = 8;
  localparam int SRAM_BITS = 128;

  // Set map. The north vector is {SRAM 1 odd, SRAM 1 even, SRAM 0 odd,
  // SRAM 0 even}, the south vector the same for SRAMs 3 and 2.
  localparam int NORTH_SAMPLE_WEIGHT = 0;
  localparam int NORTH_DECISION_WEIGHT = 240;
  localparam int NORTH_HIDDEN_BIAS = 432;
  localparam int SOUTH_OUTPUT_WEIGHT = 0;
  localparam int SOUTH_OUTPUT_BIAS = 384;
  localparam int SOUTH_HIDDEN_SHIFT = 464;
  localparam int SOUTH_OUTPUT_SHIFT = 468;
  localparam int SOUTH_TARGET = 472;

  // scan
  localparam int SCAN_CHAINS = 16;

endpackage
