package cnr_pkg;

  // Range weight and upsampler scale shift
  localparam int unsigned RANGE_SHIFT = 6;

  // Pixel and table widths
  localparam int unsigned PIXEL_BITS = 10;
  localparam int unsigned EXP_ENTRIES = 64;
  localparam int unsigned NOISE_BINS = 16;
  localparam int unsigned LEVELS = 3;
  localparam int unsigned SPATIAL_TAPS = 6;

  // Level filter and upsampler sizing
  localparam int unsigned LANES = 9;
  localparam int unsigned FILTER_LATENCY = 20 + (25 + LANES - 1) / LANES;
  localparam int unsigned UPSAMPLER_LATENCY = 20;

  // One complete set of filter and geometry tables
  typedef struct packed {
    logic [9:0]                        height_div8;
    logic [6:0]                        width_div8;
    logic [1:0][8:0]                   blend_beta;
    logic [1:0][7:0]                   up_scale;
    logic [SPATIAL_TAPS-1:0][7:0]      spatial_weight;
    logic [LEVELS-1:0][NOISE_BINS-1:0][7:0] noise_scale;
    logic [EXP_ENTRIES-1:0][7:0]       exp_weight;
  } cnr_tables_t;

endpackage
