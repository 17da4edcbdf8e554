// One tap lane of the level filter. A tap goes from its luma and chroma
// distance to the centre through the noise-scaled table index, the exp table
// and the spatial weight to its weight, and leaves as that weight and the
// carry-save products weight * (2 * U + 1) and weight * (2 * V + 1), five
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

  function automatic logic [9:0] absolute_difference(logic [9:0] a, logic [9:0] b);
    return a >= b ? a - b : b - a;
  endfunction

  logic [11:0]      distance;
  logic [5:0]       index;
  logic [7:0]       exp_value;
  logic [7:0]       spatial_value;
  logic [15:0]      weight_value;
  logic [3:0][19:0] chroma;

  // Distance to the centre
  always_ff @(posedge clk) begin
    distance <= 12'(absolute_difference(tap[9:0], centre[9:0]))
              + 12'(absolute_difference(tap[19:10], centre[19:10]))
              + 12'(absolute_difference(tap[29:20], centre[29:20]));
  end

  // Scaled table index
  logic [19:0] scaled_distance;
  logic [13:0] index_unclipped;

  assign scaled_distance = distance * scale;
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
  always_ff @(posedge clk) begin
    weight_value <= spatial_value * exp_value;
  end

  // Chroma waits for its weight
  always_ff @(posedge clk) begin
    chroma[0] <= tap[29:10];
    for (int stage = 1; stage < 4; stage++) begin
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

  assign u_factor = {chroma[3][9:0], 1'b1};
  assign v_factor = {chroma[3][19:10], 1'b1};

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
