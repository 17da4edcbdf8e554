package cnr_defaults_pkg;

  import cnr_pkg::*;

  // floor(255 * 2^(-i/8) + 0.5), entry 63 first
  localparam logic [8*EXP_ENTRIES-1:0] EXP_WEIGHT_RESET = {
    8'd1, 8'd1, 8'd1, 8'd1, 8'd2, 8'd2, 8'd2, 8'd2,
    8'd2, 8'd2, 8'd3, 8'd3, 8'd3, 8'd3, 8'd4, 8'd4,
    8'd4, 8'd5, 8'd5, 8'd6, 8'd6, 8'd7, 8'd7, 8'd8,
    8'd9, 8'd9, 8'd10, 8'd11, 8'd12, 8'd13, 8'd15, 8'd16,
    8'd17, 8'd19, 8'd21, 8'd23, 8'd25, 8'd27, 8'd29, 8'd32,
    8'd35, 8'd38, 8'd41, 8'd45, 8'd49, 8'd54, 8'd58, 8'd64,
    8'd70, 8'd76, 8'd83, 8'd90, 8'd98, 8'd107, 8'd117, 8'd128,
    8'd139, 8'd152, 8'd165, 8'd180, 8'd197, 8'd214, 8'd234, 8'd255
  };

  // Unit noise scale in every bin of every level
  localparam logic [8*LEVELS*NOISE_BINS-1:0] NOISE_SCALE_RESET = {(LEVELS * NOISE_BINS){8'd64}};

  // Offset classes 5 down to 0
  localparam logic [8*SPATIAL_TAPS-1:0] SPATIAL_WEIGHT_RESET = {8'd43, 8'd84, 8'd105, 8'd164, 8'd204, 8'd255};

  localparam logic [15:0] UP_SCALE_RESET = {8'd64, 8'd64};
  localparam logic [17:0] BLEND_BETA_RESET = {9'd128, 9'd128};
  localparam logic [6:0] WIDTH_DIV8_RESET = 7'd64;
  localparam logic [9:0] HEIGHT_DIV8_RESET = 10'd4;

  // Table set after a reset of either domain
  function automatic cnr_tables_t reset_tables();
    cnr_tables_t tables;
    tables.exp_weight = EXP_WEIGHT_RESET;
    tables.noise_scale = NOISE_SCALE_RESET;
    tables.spatial_weight = SPATIAL_WEIGHT_RESET;
    tables.up_scale = UP_SCALE_RESET;
    tables.blend_beta = BLEND_BETA_RESET;
    tables.width_div8 = WIDTH_DIV8_RESET;
    tables.height_div8 = HEIGHT_DIV8_RESET;
    return tables;
  endfunction

  localparam cnr_tables_t RESET_TABLES = reset_tables();

endpackage
