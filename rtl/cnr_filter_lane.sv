// One tap lane of the level filter. A tap goes from its luma and chroma
// distance to the centre through the noise-scaled table index, the exp table
// and the spatial weight to its weight, and leaves as that weight and the
// carry-save products weight * (2 * U + 1) and weight * (2 * V + 1), six
// cycles after the tap is presented.
module cnr_filter_lane (
  input  logic                 clk,
  input  logic [29:0]          tap,
  input  logic [29:0]          centre,
  input  logic [7:0]           scale,
  input  logic [63:0][7:0]     exp_weight,
  input  logic [7:0]           spatial_weight,
  output logic [15:0]          weight,
  output logic [26:0]          u_sum,
  output logic [26:0]          u_carry,
  output logic [26:0]          v_sum,
  output logic [26:0]          v_carry
);

  localparam int unsigned PRODUCT_BITS = 27;
  localparam int unsigned FACTOR_BITS = 11;

  logic [11:0]      distance;
  logic [5:0]       index;
  logic [7:0]       exp_value;
  logic [7:0]       spatial_value;
  logic [15:0]      weight_value;
  logic [4:0][19:0] chroma;

  // Differences to the centre
  // Each absolute difference is kept as its ones' complement with the sign
  // apart, and the sign is added back in the distance sum. The centre drives
  // every lane, so the differences get a cycle of their own.
  logic [2:0][9:0] magnitude;
  logic [2:0]      negative;

  always_ff @(posedge clk) begin
    for (int channel = 0; channel < 3; channel++) begin
      logic [10:0] difference;
      difference = {1'b0, tap[10*channel +: 10]} - {1'b0, centre[10*channel +: 10]};
      magnitude[channel] <= difference[9:0] ^ {10{difference[10]}};
      negative[channel] <= difference[10];
    end
  end

  // Distance
  logic [5:0][11:0] distance_rows;
  logic [11:0]      distance_sum;
  logic [11:0]      distance_carry;

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      distance_rows[channel] = 12'(magnitude[channel]);
      distance_rows[3+channel] = 12'(negative[channel]);
    end
  end

  cnr_filter_compressor #(
    .ROWS(6),
    .WIDTH(12)
  ) u_distance (
    .operands(distance_rows),
    .sum(distance_sum),
    .carry(distance_carry)
  );

  always_ff @(posedge clk) begin
    distance <= distance_sum + distance_carry;
  end

  // Scaled table index
  logic [7:0][19:0] scaled_rows;
  logic [19:0]      scaled_sum;
  logic [19:0]      scaled_carry;
  logic [19:0]      scaled_distance;
  logic [13:0]      index_unclipped;

  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      scaled_rows[bit_index] = scale[bit_index] ? 20'(distance) << bit_index : '0;
    end
  end

  cnr_filter_compressor #(
    .ROWS(8),
    .WIDTH(20)
  ) u_scaled (
    .operands(scaled_rows),
    .sum(scaled_sum),
    .carry(scaled_carry)
  );

  assign scaled_distance = scaled_sum + scaled_carry;
  assign index_unclipped = scaled_distance[19:6];

  always_ff @(posedge clk) begin
    index <= index_unclipped > 14'd63 ? 6'd63 : index_unclipped[5:0];
  end

  // Table lookup
  always_ff @(posedge clk) begin
    exp_value <= exp_weight[index];
    spatial_value <= spatial_weight;
  end

  // Tap weight
  logic [7:0][15:0] weight_rows;
  logic [15:0]      weight_sum;
  logic [15:0]      weight_carry;

  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      weight_rows[bit_index] = exp_value[bit_index] ? 16'(spatial_value) << bit_index : '0;
    end
  end

  cnr_filter_compressor #(
    .ROWS(8),
    .WIDTH(16)
  ) u_weight (
    .operands(weight_rows),
    .sum(weight_sum),
    .carry(weight_carry)
  );

  always_ff @(posedge clk) begin
    weight_value <= weight_sum + weight_carry;
  end

  // Chroma waits for its weight
  always_ff @(posedge clk) begin
    chroma[0] <= tap[29:10];
    for (int stage = 1; stage < 5; stage++) begin
      chroma[stage] <= chroma[stage-1];
    end
  end

  // Carry-save chroma products
  logic [FACTOR_BITS-1:0]                     u_factor;
  logic [FACTOR_BITS-1:0]                     v_factor;
  logic [FACTOR_BITS-1:0][PRODUCT_BITS-1:0]   u_rows;
  logic [FACTOR_BITS-1:0][PRODUCT_BITS-1:0]   v_rows;
  logic [PRODUCT_BITS-1:0]                    u_sum_next;
  logic [PRODUCT_BITS-1:0]                    u_carry_next;
  logic [PRODUCT_BITS-1:0]                    v_sum_next;
  logic [PRODUCT_BITS-1:0]                    v_carry_next;

  assign u_factor = {chroma[4][9:0], 1'b1};
  assign v_factor = {chroma[4][19:10], 1'b1};

  always_comb begin
    for (int bit_index = 0; bit_index < FACTOR_BITS; bit_index++) begin
      u_rows[bit_index] = u_factor[bit_index] ? PRODUCT_BITS'(weight_value) << bit_index : '0;
      v_rows[bit_index] = v_factor[bit_index] ? PRODUCT_BITS'(weight_value) << bit_index : '0;
    end
  end

  cnr_filter_compressor #(
    .ROWS(FACTOR_BITS),
    .WIDTH(PRODUCT_BITS)
  ) u_u_product (
    .operands(u_rows),
    .sum(u_sum_next),
    .carry(u_carry_next)
  );

  cnr_filter_compressor #(
    .ROWS(FACTOR_BITS),
    .WIDTH(PRODUCT_BITS)
  ) u_v_product (
    .operands(v_rows),
    .sum(v_sum_next),
    .carry(v_carry_next)
  );

  always_ff @(posedge clk) begin
    weight <= weight_value;
    u_sum <= u_sum_next;
    u_carry <= u_carry_next;
    v_sum <= v_sum_next;
    v_carry <= v_carry_next;
  end

endmodule
