package engine_pkg;

  // tile and step
  localparam int LANES = 8;
  localparam int TILE_COLUMNS = 1024;
  localparam int COLUMN_VOXELS = 16;
  localparam int STEP_VOXELS = TILE_COLUMNS * COLUMN_VOXELS;
  localparam int COLUMN_CYCLES = 16;

  // word widths
  localparam int M17_WIDTH = 18;
  localparam int W16_WIDTH = 17;
  localparam int U_Q_WIDTH = 33;
  localparam int V18_WIDTH = 39;
  localparam int SAMPLE_WIDTH = 16;
  localparam int CONTRIB_WIDTH = 24;
  localparam int ACC_WIDTH = 32;
  localparam int ACC_ADDR_WIDTH = 14;

  // window memory
  localparam int WINDOW_COLUMNS = 64;
  localparam int WINDOW_ROWS = 32;

  // latencies in core cycles
  localparam int COLUMN_MATH_LATENCY = 20;
  localparam int COORD_LATENCY = 24;
  localparam int GATHER_LATENCY = 12;
  localparam int LANE_LATENCY = COORD_LATENCY + GATHER_LATENCY;
  localparam int ACC_READ_LATENCY = 8;

endpackage
