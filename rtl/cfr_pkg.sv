package cfr_pkg;

  // butterfly and multiplier operand width, accepted range 16 to 20
  localparam int BUTTERFLY_WIDTH = 16;

  localparam int POINTS = 2048;
  localparam int SAMPLE_WIDTH = 16;
  localparam int EXPONENT_WIDTH = 10;
  localparam int ANTENNAS = 8;

  localparam int CLIP_LATENCY = 12;
  localparam int PLAYOUT_READ_LATENCY = 2;

endpackage
