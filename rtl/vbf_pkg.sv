package vbf_pkg;

  // sizing
  localparam int FRAC_BITS = 3;

  // array and slab
  localparam int CHANNELS = 64;
  localparam int SLICES = 4;
  localparam int SLICE_CHANNELS = 16;
  localparam int LANES = 4;
  localparam int SAMPLE_BITS = 12;
  localparam int SAMPLES = 1025;
  localparam int VOXELS = 8192;
  localparam int GRID_X = 32;
  localparam int GRID_Y = 16;
  localparam int GRID_Z = 16;

  // fixed-point widths, in units of 2**-FRAC_BITS samples
  localparam int COORD_BITS = 18;
  localparam int MAG_BITS = 11 + FRAC_BITS;
  localparam int ROOT_BITS = MAG_BITS + 1;
  localparam int ROOT_STAGES = (ROOT_BITS + 1) / 2;
  localparam int DELAY_BITS = 18;
  localparam int INDEX_BITS = 19;

  // schedule, in core cycles after the issue register (cycle 0)
  localparam int STAGE_SHIFT = ROOT_STAGES - 7;
  localparam int DELAY_CYCLE = 11 + STAGE_SHIFT;
  localparam int SUM_CYCLE = 20 + STAGE_SHIFT;
  localparam int ADDER_CYCLE = 22 + STAGE_SHIFT;

  // acquisition, in core cycles after the window opens
  localparam int FIRST_ISSUE_CYCLE = 4104;

  // sums
  localparam int WEIGHTED_BITS = SAMPLE_BITS + FRAC_BITS;
  localparam int SLICE_SUM_BITS = WEIGHTED_BITS + 4;
  localparam int TOTAL_SUM_BITS = WEIGHTED_BITS + 6;
  localparam int ACCUM_BITS = 32;

  // host link
  localparam int HOST_BITS = 16;
  localparam int IN_FIFO_DEPTH = 8;
  localparam int OUT_FIFO_DEPTH = 32;
  localparam int RESPONSE_DEPTH = 4;

  // scan chains
  localparam int SLICE_CHAINS = 8;
  localparam int TOP_CORE_CHAINS = 8;
  localparam int TOP_HOST_CHAINS = 2;
  localparam int TOP_CHAINS = SLICES * SLICE_CHAINS + TOP_CORE_CHAINS + TOP_HOST_CHAINS;

endpackage
