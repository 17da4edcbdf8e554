// One tap lane of the level filter. A tap goes from its luma and chroma
// distance to the centre through the noise-scaled table index and the exp
// table, and leaves six cycles after it is presented as the carry-save
// weight exp * spatial and the carry-save products exp * spatial * (2 * U + 1)
// and exp * spatial * (2 * V + 1). The spatial factors spatial * (2 * chroma
// + 1) are formed while the index is, so that the range weight only needs
// one multiply after its lookup. The scale comes two cycles after the tap,
// the spatial weight three and the exp table four.
module cnr_filter_lane (
  input  logic             clk,
  input  logic [29:0]      tap,
  input  logic [29:0]      centre,
  input  logic [7:0]       scale,
  input  logic [63:0][7:0] exp_weight,
  input  logic [7:0]       spatial_weight,
  output logic             nonzero,
  output logic [15:0]      weight_sum,
  output logic [15:0]      weight_carry,
  output logic [26:0]      u_sum,
  output logic [26:0]      u_carry,
  output logic [26:0]      v_sum,
  output logic [26:0]      v_carry
);

  localparam int unsigned PRODUCT_BITS = 27;
  localparam int unsigned FACTOR_BITS = 11;
  localparam int unsigned SPATIAL_FACTOR_BITS = 19;

  // Differences to the centre
  // Each absolute difference is kept as its ones' complement with the sign
  // apart, and the sign is added back in the distance sum.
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
  logic [11:0]      distance;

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

  // Scaled distance
  // Only bits 6 and up of the product make the index, so the carry-save
  // rows keep those bits and the carry out of the bits below.
  logic [7:0][19:0] scaled_rows;
  logic [19:0]      scaled_sum_next;
  logic [19:0]      scaled_carry_next;
  logic [6:0]       scaled_low;
  logic [19:6]      scaled_sum;
  logic [19:6]      scaled_carry;
  logic             scaled_carry_in;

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
    .sum(scaled_sum_next),
    .carry(scaled_carry_next)
  );

  assign scaled_low = 7'(scaled_sum_next[5:0]) + 7'(scaled_carry_next[5:0]);

  always_ff @(posedge clk) begin
    scaled_sum <= scaled_sum_next[19:6];
    scaled_carry <= scaled_carry_next[19:6];
    scaled_carry_in <= scaled_low[6];
  end

  // Table index, clamped to the last entry
  // Two copies of the index each look up half of the weight bits.
  logic [19:6]     scaled_distance;
  logic [1:0][5:0] index;

  assign scaled_distance = scaled_sum + scaled_carry + 14'(scaled_carry_in);

  for (genvar half = 0; half < 2; half++) begin : g_index
    (* keep *) always_ff @(posedge clk) begin
      index[half] <= |scaled_distance[19:12] ? 6'd63 : scaled_distance[11:6];
    end
  end

  // Table lookup
  logic [7:0] exp_value;

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      exp_value[4*half +: 4] <= exp_weight[index[half]][4*half +: 4];
    end
  end

  // Chroma waits for its spatial weight
  logic [2:0][19:0] chroma;

  always_ff @(posedge clk) begin
    chroma[0] <= tap[29:10];
    chroma[1] <= chroma[0];
    chroma[2] <= chroma[1];
  end

  // Spatial factors in carry-save form, then added
  logic [1:0][SPATIAL_FACTOR_BITS-1:0] factor_sum;
  logic [1:0][SPATIAL_FACTOR_BITS-1:0] factor_carry;
  logic [1:0][SPATIAL_FACTOR_BITS-1:0] spatial_factor;
  logic [7:0]                          spatial_delayed;
  logic [7:0]                          spatial_value;

  for (genvar channel = 0; channel < 2; channel++) begin : g_factor
    logic [FACTOR_BITS-1:0]              factor;
    logic [7:0][SPATIAL_FACTOR_BITS-1:0] rows;
    logic [SPATIAL_FACTOR_BITS-1:0]      sum;
    logic [SPATIAL_FACTOR_BITS-1:0]      carry;

    assign factor = {chroma[2][10*channel +: 10], 1'b1};

    always_comb begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        rows[bit_index] = spatial_weight[bit_index] ? SPATIAL_FACTOR_BITS'(factor) << bit_index : '0;
      end
    end

    cnr_filter_compressor #(
      .ROWS(8),
      .WIDTH(SPATIAL_FACTOR_BITS)
    ) u_factor (
      .operands(rows),
      .sum(sum),
      .carry(carry)
    );

    always_ff @(posedge clk) begin
      factor_sum[channel] <= sum;
      factor_carry[channel] <= carry;
      spatial_factor[channel] <= factor_sum[channel] + factor_carry[channel];
    end
  end

  always_ff @(posedge clk) begin
    spatial_delayed <= spatial_weight;
    spatial_value <= spatial_delayed;
  end

  // Carry-save weight and products of the range weight
  logic [7:0][15:0] weight_rows;
  logic [15:0]      weight_sum_next;
  logic [15:0]      weight_carry_next;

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
    .sum(weight_sum_next),
    .carry(weight_carry_next)
  );

  logic [1:0][PRODUCT_BITS-1:0] product_sum_next;
  logic [1:0][PRODUCT_BITS-1:0] product_carry_next;

  for (genvar channel = 0; channel < 2; channel++) begin : g_product
    logic [7:0][PRODUCT_BITS-1:0] rows;

    always_comb begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        rows[bit_index] = exp_value[bit_index] ? PRODUCT_BITS'(spatial_factor[channel]) << bit_index : '0;
      end
    end

    cnr_filter_compressor #(
      .ROWS(8),
      .WIDTH(PRODUCT_BITS)
    ) u_product (
      .operands(rows),
      .sum(product_sum_next[channel]),
      .carry(product_carry_next[channel])
    );
  end

  always_ff @(posedge clk) begin
    nonzero <= |exp_value && |spatial_value;
    weight_sum <= weight_sum_next;
    weight_carry <= weight_carry_next;
    u_sum <= product_sum_next[0];
    u_carry <= product_carry_next[0];
    v_sum <= product_sum_next[1];
    v_carry <= product_carry_next[1];
  end

endmodule
