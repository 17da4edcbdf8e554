// Joint bilateral upsampling of a coarse level into one fine sample, and the
// blend with the fine sample's filtered chroma. Each of the four support
// samples is weighted by its spatial weight and by the exp table at its luma
// distance to the fine sample, two dividers form the weighted means, and the
// blend moves the filtered chroma towards them. A job is taken in any cycle.
module cnr_upsampler #(
  parameter int unsigned TAG_BITS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 job_valid,
  input  logic                 job_level,
  input  logic                 job_parity,
  input  logic                 job_row_odd,
  input  logic                 job_col_odd,
  input  logic [9:0]           fine_luma,
  input  logic [9:0]           fine_u,
  input  logic [9:0]           fine_v,
  input  logic [3:0][9:0]      support_luma,
  input  logic [3:0][9:0]      support_u,
  input  logic [3:0][9:0]      support_v,
  input  logic [TAG_BITS-1:0]  job_tag,
  input  cnr_pkg::cnr_tables_t tables_even,
  input  cnr_pkg::cnr_tables_t tables_odd,
  output logic                 result_valid,
  output logic [9:0]           result_u,
  output logic [9:0]           result_v,
  output logic [TAG_BITS-1:0]  result_tag
);

  localparam int unsigned SUPPORT = 4;

  // Stages of a job, the cycle after the capture is 1
  localparam int unsigned FACTOR_STAGE = 2;
  localparam int unsigned LOOKUP_STAGE = 3;
  localparam int unsigned TOTAL_STAGE = 5;
  localparam int unsigned DIVIDER_STAGES = 5;
  localparam int unsigned BLEND_STAGE = TOTAL_STAGE + 1 + DIVIDER_STAGES;
  localparam int unsigned LATENCY = BLEND_STAGE + 2;

  localparam int unsigned PRODUCT_BITS = 23;
  localparam int unsigned FACTOR_BITS = 11;
  localparam int unsigned WEIGHT_SUM_BITS = 12;
  localparam int unsigned BLEND_BITS = 18;
  localparam int unsigned BETA_BITS = 9;

  // Job pipeline, index k holds the job in its cycle k
  logic [LATENCY-1:1]                valid_delay;
  logic [LATENCY-1:1][TAG_BITS-1:0]  tag_delay;
  logic [BLEND_STAGE:1]              level_delay;
  logic [BLEND_STAGE:1]              parity_delay;
  logic [BLEND_STAGE:1][19:0]        fine_chroma_delay;
  logic [FACTOR_STAGE:1][3:0][19:0]  support_chroma_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[LATENCY-2:1], job_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_delay <= {tag_delay[LATENCY-2:1], job_tag};
    level_delay <= {level_delay[BLEND_STAGE-1:1], job_level};
    parity_delay <= {parity_delay[BLEND_STAGE-1:1], job_parity};
    fine_chroma_delay <= {fine_chroma_delay[BLEND_STAGE-1:1], fine_v, fine_u};
    for (int i = 0; i < SUPPORT; i++) begin
      support_chroma_delay[1][i] <= {support_v[i], support_u[i]};
    end
    support_chroma_delay[FACTOR_STAGE:2] <= support_chroma_delay[FACTOR_STAGE-1:1];
  end

  // Luma capture
  logic [9:0]           fine_luma_captured;
  logic [3:0][9:0]      support_luma_captured;
  logic                 row_odd;
  logic                 col_odd;

  always_ff @(posedge clk) begin
    fine_luma_captured <= fine_luma;
    support_luma_captured <= support_luma;
    row_odd <= job_row_odd;
    col_odd <= job_col_odd;
  end

  // Luma distance, scale and spatial weights
  logic [1:0][7:0]      up_scale;
  logic [3:0][9:0]      luma_distance;
  logic [7:0]           scale;
  logic [3:0][3:0]      spatial;
  logic [3:0][3:0]      spatial_next;
  logic [2:0]           above_weight;
  logic [2:0]           own_weight;
  logic [1:0]           left_weight;
  logic [1:0]           right_weight;

  assign up_scale = parity_delay[1] ? tables_odd.up_scale : tables_even.up_scale;
  assign above_weight = row_odd ? 3'd0 : 3'd1;
  assign own_weight = row_odd ? 3'd4 : 3'd3;
  assign left_weight = col_odd ? 2'd3 : 2'd1;
  assign right_weight = col_odd ? 2'd1 : 2'd3;
  assign spatial_next[0] = above_weight * left_weight;
  assign spatial_next[1] = above_weight * right_weight;
  assign spatial_next[2] = own_weight * left_weight;
  assign spatial_next[3] = own_weight * right_weight;

  always_ff @(posedge clk) begin
    for (int i = 0; i < SUPPORT; i++) begin
      luma_distance[i] <= fine_luma_captured >= support_luma_captured[i]
                        ? fine_luma_captured - support_luma_captured[i]
                        : support_luma_captured[i] - fine_luma_captured;
    end
    scale <= up_scale[level_delay[1]];
    spatial <= spatial_next;
  end

  // Scaled table index
  logic [3:0][5:0] index;
  logic [3:0][3:0] spatial_at_lookup;

  for (genvar i = 0; i < SUPPORT; i++) begin : g_index
    logic [7:0][17:0] rows;
    logic [17:0]      sum;
    logic [17:0]      carry;
    logic [17:0]      scaled_distance;

    always_comb begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        rows[bit_index] = scale[bit_index] ? 18'(luma_distance[i]) << bit_index : '0;
      end
    end

    cnr_filter_compressor #(
      .ROWS(8),
      .WIDTH(18)
    ) u_scaled (
      .operands(rows),
      .sum(sum),
      .carry(carry)
    );

    assign scaled_distance = sum + carry;

    always_ff @(posedge clk) begin
      index[i] <= scaled_distance[17:6] > 12'd63 ? 6'd63 : scaled_distance[11:6];
    end
  end

  always_ff @(posedge clk) begin
    spatial_at_lookup <= spatial;
  end

  // Spatial weight times (2 * chroma + 1), ahead of the range weight
  logic [1:0][3:0][FACTOR_BITS+3:0] spatial_factor;
  logic [1:0][3:0][FACTOR_BITS+3:0] spatial_factor_at_product;
  logic [3:0][3:0]                  spatial_at_product;

  for (genvar channel = 0; channel < 2; channel++) begin : g_factor_channel
    for (genvar i = 0; i < SUPPORT; i++) begin : g_factor
      logic [FACTOR_BITS-1:0]             factor;
      logic [3:0][FACTOR_BITS+3:0]        rows;
      logic [FACTOR_BITS+3:0]             sum;
      logic [FACTOR_BITS+3:0]             carry;

      assign factor = {support_chroma_delay[FACTOR_STAGE][i][10*channel +: 10], 1'b1};

      always_comb begin
        for (int bit_index = 0; bit_index < 4; bit_index++) begin
          rows[bit_index] = spatial[i][bit_index] ? (FACTOR_BITS+4)'(factor) << bit_index : '0;
        end
      end

      cnr_filter_compressor #(
        .ROWS(4),
        .WIDTH(FACTOR_BITS + 4)
      ) u_factor (
        .operands(rows),
        .sum(sum),
        .carry(carry)
      );

      always_ff @(posedge clk) begin
        spatial_factor[channel][i] <= sum + carry;
      end
    end
  end

  // Table lookup
  logic [cnr_pkg::EXP_ENTRIES-1:0][7:0] exp_weight;
  logic [3:0][7:0]                      exp_value;

  assign exp_weight = parity_delay[LOOKUP_STAGE] ? tables_odd.exp_weight : tables_even.exp_weight;

  always_ff @(posedge clk) begin
    for (int i = 0; i < SUPPORT; i++) begin
      exp_value[i] <= exp_weight[index[i]];
    end
    spatial_factor_at_product <= spatial_factor;
    spatial_at_product <= spatial_at_lookup;
  end

  // Weight sum and carry-save products of the range weight
  logic [15:0][WEIGHT_SUM_BITS-1:0]  weight_rows;
  logic [WEIGHT_SUM_BITS-1:0]        weight_rows_sum;
  logic [WEIGHT_SUM_BITS-1:0]        weight_rows_carry;
  logic [WEIGHT_SUM_BITS-1:0]        weight_sum;
  logic [1:0][3:0][PRODUCT_BITS-1:0] product_sum;
  logic [1:0][3:0][PRODUCT_BITS-1:0] product_carry;

  for (genvar i = 0; i < SUPPORT; i++) begin : g_weight_rows
    always_comb begin
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        weight_rows[4*i+bit_index] = spatial_at_product[i][bit_index] ? WEIGHT_SUM_BITS'(exp_value[i]) << bit_index : '0;
      end
    end
  end

  cnr_filter_compressor #(
    .ROWS(16),
    .WIDTH(WEIGHT_SUM_BITS)
  ) u_weight (
    .operands(weight_rows),
    .sum(weight_rows_sum),
    .carry(weight_rows_carry)
  );

  always_ff @(posedge clk) begin
    weight_sum <= weight_rows_sum + weight_rows_carry;
  end

  for (genvar channel = 0; channel < 2; channel++) begin : g_product_channel
    for (genvar i = 0; i < SUPPORT; i++) begin : g_product
      logic [7:0][PRODUCT_BITS-1:0] rows;
      logic [PRODUCT_BITS-1:0]      sum;
      logic [PRODUCT_BITS-1:0]      carry;

      always_comb begin
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
          rows[bit_index] = exp_value[i][bit_index] ? PRODUCT_BITS'(spatial_factor_at_product[channel][i]) << bit_index : '0;
        end
      end

      cnr_filter_compressor #(
        .ROWS(8),
        .WIDTH(PRODUCT_BITS)
      ) u_product (
        .operands(rows),
        .sum(sum),
        .carry(carry)
      );

      always_ff @(posedge clk) begin
        product_sum[channel][i] <= sum;
        product_carry[channel][i] <= carry;
      end
    end
  end

  // Totals and divider inputs
  // The products sum to 2 * usum + wsum, so halving it and dividing by wsum
  // gives the mean rounded half up. A zero weight sum divides the filtered
  // sample by one, giving F_L.
  logic                         weight_zero;
  logic [WEIGHT_SUM_BITS-1:0]   divisor;
  logic [1:0][PRODUCT_BITS-2:0] dividend;
  logic [1:0][9:0]              upsampled;

  assign weight_zero = weight_sum == '0;

  always_ff @(posedge clk) begin
    divisor <= weight_zero ? WEIGHT_SUM_BITS'(1) : weight_sum;
  end

  for (genvar channel = 0; channel < 2; channel++) begin : g_divider
    logic [7:0][PRODUCT_BITS-1:0] rows;
    logic [PRODUCT_BITS-1:0]      sum;
    logic [PRODUCT_BITS-1:0]      carry;
    logic [PRODUCT_BITS-1:0]      total;

    always_comb begin
      for (int i = 0; i < SUPPORT; i++) begin
        rows[2*i] = product_sum[channel][i];
        rows[2*i+1] = product_carry[channel][i];
      end
    end

    cnr_filter_compressor #(
      .ROWS(8),
      .WIDTH(PRODUCT_BITS)
    ) u_total (
      .operands(rows),
      .sum(sum),
      .carry(carry)
    );

    assign total = sum + carry;

    always_ff @(posedge clk) begin
      dividend[channel] <= weight_zero ? (PRODUCT_BITS-1)'(fine_chroma_delay[TOTAL_STAGE][10*channel +: 10])
                                       : total[PRODUCT_BITS-1:1];
    end

    cnr_divider #(
      .DIVIDEND_BITS(PRODUCT_BITS - 1),
      .DIVISOR_BITS(WEIGHT_SUM_BITS),
      .QUOTIENT_BITS(10),
      .STEP_BITS(2)
    ) u_divider (
      .clk(clk),
      .dividend(dividend[channel]),
      .divisor(divisor),
      .quotient(upsampled[channel])
    );
  end

  // Blend as (F * (256 - beta) + Up * beta + 128) >> 8, which equals
  // F + ((d * beta + 128) >>> 8) for beta up to 256
  logic [1:0][BETA_BITS-1:0]    blend_beta;
  logic [BETA_BITS-1:0]         beta;
  logic [BETA_BITS-1:0]         beta_complement;
  logic [1:0][BLEND_BITS-1:0]   blend_sum;
  logic [1:0][BLEND_BITS-1:0]   blend_carry;
  logic [1:0][9:0]              blended;

  assign blend_beta = parity_delay[BLEND_STAGE-1] ? tables_odd.blend_beta : tables_even.blend_beta;

  always_ff @(posedge clk) begin
    beta <= blend_beta[level_delay[BLEND_STAGE-1]];
    beta_complement <= BETA_BITS'(256) - blend_beta[level_delay[BLEND_STAGE-1]];
  end

  for (genvar channel = 0; channel < 2; channel++) begin : g_blend
    logic [9:0]                                fine;
    logic [2*BETA_BITS:0][BLEND_BITS-1:0]      rows;
    logic [BLEND_BITS-1:0]                     sum;
    logic [BLEND_BITS-1:0]                     carry;

    assign fine = fine_chroma_delay[BLEND_STAGE][10*channel +: 10];

    always_comb begin
      for (int bit_index = 0; bit_index < BETA_BITS; bit_index++) begin
        rows[bit_index] = beta_complement[bit_index] ? BLEND_BITS'(fine) << bit_index : '0;
        rows[BETA_BITS+bit_index] = beta[bit_index] ? BLEND_BITS'(upsampled[channel]) << bit_index : '0;
      end
      rows[2*BETA_BITS] = BLEND_BITS'(128);
    end

    cnr_filter_compressor #(
      .ROWS(2 * BETA_BITS + 1),
      .WIDTH(BLEND_BITS)
    ) u_blend (
      .operands(rows),
      .sum(sum),
      .carry(carry)
    );

    always_ff @(posedge clk) begin
      blend_sum[channel] <= sum;
      blend_carry[channel] <= carry;
    end

    logic [BLEND_BITS-1:0] total;

    assign total = blend_sum[channel] + blend_carry[channel];

    always_ff @(posedge clk) begin
      blended[channel] <= total[BLEND_BITS-1:8];
    end
  end

  // Result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= valid_delay[LATENCY-1];
    end
  end

  always_ff @(posedge clk) begin
    result_tag <= tag_delay[LATENCY-1];
  end

  assign result_u = blended[0];
  assign result_v = blended[1];

endmodule
