package engine_pkg;

  // each unit uses only part of this list
  /* verilator lint_off UNUSEDPARAM */

  // tile and step
  localparam int LANES = 8;
  localparam int TILE_COLUMNS = 1024;
  localparam int COLUMN_VOXELS = 16;
  localparam int STEP_VOXELS = TILE_COLUMNS * COLUMN_VOXELS;

  // word widths
  localparam int TERM_WIDTH = 23;
  localparam int M22_WIDTH = 23;
  localparam int W16_WIDTH = 17;
  localparam int U_Q_WIDTH = 33;
  localparam int V23_WIDTH = 44;
  localparam int CONTRIB_WIDTH = 24;
  localparam int ACC_WIDTH = 32;
  localparam int ACC_ADDR_WIDTH = 14;

  // window memory
  localparam int WINDOW_COLUMNS = 64;
  localparam int WINDOW_ROWS = 32;

  // latencies in core cycles
  localparam int COLUMN_CYCLES = 16;
  localparam int COLUMN_MATH_LATENCY = 50;
  localparam int COORD_LATENCY = 51;
  localparam int GATHER_LATENCY = 21;
  localparam int LANE_LATENCY = COORD_LATENCY + GATHER_LATENCY;
  localparam int ACC_READ_LATENCY = 8;
  localparam int ACC_LOOP_LATENCY = 6;

  /* verilator lint_on UNUSEDPARAM */

endpackage
