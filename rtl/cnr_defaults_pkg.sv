package cnr_defaults_pkg;

  import cnr_pkg::*;

  // Reset values of exp_weight, floor(255 * 2^(-i/8) + 0.5)
  localparam logic [7:0] EXP_WEIGHT_RESET [EXP_ENTRIES] = '{
    8'd255, 8'd234, 8'd214, 8'd197, 8'd180, 8'd165, 8'd152, 8'd139,
    8'd128, 8'd117, 8'd107, 8'd98,  8'd90,  8'd83,  8'd76,  8'd70,
    8'd64,  8'd58,  8'd54,  8'd49,  8'd45,  8'd41,  8'd38,  8'd35,
    8'd32,  8'd29,  8'd27,  8'd25,  8'd23,  8'd21,  8'd19,  8'd17,
    8'd16,  8'd15,  8'd13,  8'd12,  8'd11,  8'd10,  8'd9,   8'd9,
    8'd8,   8'd7,   8'd7,   8'd6,   8'd6,   8'd5,   8'd5,   8'd4,
    8'd4,   8'd4,   8'd3,   8'd3,   8'd3,   8'd3,   8'd2,   8'd2,
    8'd2,   8'd2,   8'd2,   8'd2,   8'd1,   8'd1,   8'd1,   8'd1
  };

  localparam logic [7:0] SPATIAL_WEIGHT_RESET [SPATIAL_TAPS] = '{
    8'd255, 8'd204, 8'd164, 8'd105, 8'd84, 8'd43
  };

  // Table set after a reset of either domain
  function automatic cnr_tables_t reset_tables();
    cnr_tables_t tables;
    for (int i = 0; i < EXP_ENTRIES; i++) begin
      tables.exp_weight[i] = EXP_WEIGHT_RESET[i];
    end
    for (int level = 0; level < LEVELS; level++) begin
      for (int bin = 0; bin < NOISE_BINS; bin++) begin
        tables.noise_scale[level][bin] = 8'd64;
      end
    end
    for (int k = 0; k < SPATIAL_TAPS; k++) begin
      tables.spatial_weight[k] = SPATIAL_WEIGHT_RESET[k];
    end
    tables.up_scale[0] = 8'd64;
    tables.up_scale[1] = 8'd64;
    tables.blend_beta[0] = 9'd128;
    tables.blend_beta[1] = 9'd128;
    tables.width_div8 = 7'd64;
    tables.height_div8 = 10'd4;
    return tables;
  endfunction

  localparam cnr_tables_t RESET_TABLES = reset_tables();

endpackage
