// Joint bilateral upsampling of a coarse level into one fine sample, and the
// blend with the fine sample's filtered chroma. Each of the four support
// samples is weighted by its spatial weight and by the exp table at its luma
// distance to the fine sample, two dividers form the weighted means one
// quotient bit a stage, and the blend moves the filtered chroma towards them.
// A job is taken in any cycle.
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
  localparam int unsigned SCALE_STAGE = 2;
  localparam int unsigned LOOKUP_STAGE = 4;
  localparam int unsigned FACTOR_STAGE = 5;
  localparam int unsigned ZERO_STAGE = 6;
  localparam int unsigned TOTAL_STAGE = 7;
  localparam int unsigned DIVIDER_STAGES = 10;
  localparam int unsigned BLEND_STAGE = TOTAL_STAGE + 1 + DIVIDER_STAGES;
  localparam int unsigned LATENCY = BLEND_STAGE + 2;

  localparam int unsigned EXP_ENTRIES = cnr_pkg::EXP_ENTRIES;
  localparam int unsigned TABLE_PARTS = 8;
  localparam int unsigned PRODUCT_BITS = 23;
  localparam int unsigned FACTOR_BITS = 11;
  localparam int unsigned SPATIAL_FACTOR_BITS = FACTOR_BITS + 4;
  localparam int unsigned WEIGHT_SUM_BITS = 12;
  localparam int unsigned BLEND_BITS = 18;
  localparam int unsigned BETA_BITS = 9;

  // Job pipeline, index k holds the job in its cycle k
  logic [LATENCY-1:1]                          valid_delay;
  logic [LATENCY-1:1][TAG_BITS-1:0]            tag_delay;
  logic [BLEND_STAGE-2:1]                      level_delay;
  logic [BLEND_STAGE-2:1]                      parity_delay;
  logic [BLEND_STAGE:1][19:0]                  fine_chroma_delay;
  logic [FACTOR_STAGE-2:1][SUPPORT-1:0][19:0]  support_chroma_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[LATENCY-2:1], job_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_delay <= {tag_delay[LATENCY-2:1], job_tag};
    level_delay <= {level_delay[BLEND_STAGE-3:1], job_level};
    parity_delay <= {parity_delay[BLEND_STAGE-3:1], job_parity};
    fine_chroma_delay <= {fine_chroma_delay[BLEND_STAGE-1:1], fine_v, fine_u};
    for (int i = 0; i < SUPPORT; i++) begin
      support_chroma_delay[1][i] <= {support_v[i], support_u[i]};
    end
    support_chroma_delay[FACTOR_STAGE-2:2] <= support_chroma_delay[FACTOR_STAGE-3:1];
  end

  // Luma capture
  logic [9:0]      fine_luma_captured;
  logic [3:0][9:0] support_luma_captured;
  logic            row_odd;
  logic            col_odd;

  always_ff @(posedge clk) begin
    fine_luma_captured <= fine_luma;
    support_luma_captured <= support_luma;
    row_odd <= job_row_odd;
    col_odd <= job_col_odd;
  end

  // Luma distance, scale and spatial weights
  // Each support gets its own copy of the scale. The spatial weights are 0,
  // 1, 3, 4, 9 or 12, so bits 0 and 2 are never both set, nor bits 1 and 3.
  logic [1:0][7:0]                           up_scale;
  logic [3:0][9:0]                           luma_distance;
  logic [3:0][7:0]                           scale;
  logic [FACTOR_STAGE:SCALE_STAGE][3:0][3:0] spatial;
  logic [3:0][3:0]                           spatial_next;
  logic [2:0]                                above_weight;
  logic [2:0]                                own_weight;
  logic [1:0]                                left_weight;
  logic [1:0]                                right_weight;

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
    spatial[SCALE_STAGE] <= spatial_next;
    spatial[FACTOR_STAGE:SCALE_STAGE+1] <= spatial[FACTOR_STAGE-1:SCALE_STAGE];
  end

  for (genvar i = 0; i < SUPPORT; i++) begin : g_scale
    (* keep *) always_ff @(posedge clk) begin
      scale[i] <= up_scale[level_delay[1]];
    end
  end

  // Scaled distance and table index
  // Only bits 6 and up of the product make the index, so the carry-save rows
  // keep those bits and the carry out of the bits below. Two copies of the
  // index each look up half of the weight bits.
  logic [3:0][1:0][5:0] index;

  for (genvar i = 0; i < SUPPORT; i++) begin : g_index
    logic [7:0][17:0] rows;
    logic [17:0]      sum;
    logic [17:0]      carry;
    logic [6:0]       low;
    logic [17:6]      scaled_sum;
    logic [17:6]      scaled_carry;
    logic             scaled_carry_in;
    logic [17:6]      scaled_distance;

    always_comb begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        rows[bit_index] = scale[i][bit_index] ? 18'(luma_distance[i]) << bit_index : '0;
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

    assign low = 7'(sum[5:0]) + 7'(carry[5:0]);

    always_ff @(posedge clk) begin
      scaled_sum <= sum[17:6];
      scaled_carry <= carry[17:6];
      scaled_carry_in <= low[6];
    end

    assign scaled_distance = scaled_sum + scaled_carry + 12'(scaled_carry_in);

    for (genvar half = 0; half < 2; half++) begin : g_copy
      (* keep *) always_ff @(posedge clk) begin
        index[i][half] <= |scaled_distance[17:12] ? 6'd63 : scaled_distance[11:6];
      end
    end
  end

  // Exp table of the job at the lookup stage, each part chosen by its own
  // copy of the parity
  localparam int unsigned PART_ENTRIES = EXP_ENTRIES / TABLE_PARTS;

  logic [TABLE_PARTS-1:0]      lookup_parity;
  logic [EXP_ENTRIES-1:0][7:0] exp_table;

  for (genvar part = 0; part < TABLE_PARTS; part++) begin : g_exp_table
    (* keep *) always_ff @(posedge clk) begin
      lookup_parity[part] <= parity_delay[LOOKUP_STAGE-1];
    end

    assign exp_table[PART_ENTRIES*part +: PART_ENTRIES] = lookup_parity[part]
                                                        ? tables_odd.exp_weight[PART_ENTRIES*part +: PART_ENTRIES]
                                                        : tables_even.exp_weight[PART_ENTRIES*part +: PART_ENTRIES];
  end

  // Table lookup
  logic [3:0][7:0] exp_value;

  always_ff @(posedge clk) begin
    for (int i = 0; i < SUPPORT; i++) begin
      for (int half = 0; half < 2; half++) begin
        exp_value[i][4*half +: 4] <= exp_table[index[i][half]][4*half +: 4];
      end
    end
  end

  // Spatial weight times (2 * chroma + 1), ahead of the range weight, as
  // the sum of two shifted copies of the factor, added in two halves on two
  // cycles
  localparam int unsigned FACTOR_SPLIT = 8;

  logic [1:0][3:0][SPATIAL_FACTOR_BITS-1:0] spatial_factor;

  for (genvar channel = 0; channel < 2; channel++) begin : g_factor_channel
    for (genvar i = 0; i < SUPPORT; i++) begin : g_factor
      logic [FACTOR_BITS-1:0]                    factor;
      logic [3:0]                                weight;
      logic [SPATIAL_FACTOR_BITS-1:0]            even_row;
      logic [SPATIAL_FACTOR_BITS-1:0]            odd_row;
      logic [FACTOR_SPLIT:0]                     low;
      logic [SPATIAL_FACTOR_BITS-1:FACTOR_SPLIT] even_high;
      logic [SPATIAL_FACTOR_BITS-1:FACTOR_SPLIT] odd_high;

      assign factor = {support_chroma_delay[FACTOR_STAGE-2][i][10*channel +: 10], 1'b1};

      // Own copy of the spatial weight for the row selects
      (* keep *) always_ff @(posedge clk) begin
        weight <= spatial[FACTOR_STAGE-3][i];
      end

      assign even_row = weight[0] ? SPATIAL_FACTOR_BITS'(factor)
                      : weight[2] ? SPATIAL_FACTOR_BITS'(factor) << 2 : '0;
      assign odd_row = weight[1] ? SPATIAL_FACTOR_BITS'(factor) << 1
                     : weight[3] ? SPATIAL_FACTOR_BITS'(factor) << 3 : '0;

      always_ff @(posedge clk) begin
        low <= (FACTOR_SPLIT+1)'(even_row[FACTOR_SPLIT-1:0]) + (FACTOR_SPLIT+1)'(odd_row[FACTOR_SPLIT-1:0]);
        even_high <= even_row[SPATIAL_FACTOR_BITS-1:FACTOR_SPLIT];
        odd_high <= odd_row[SPATIAL_FACTOR_BITS-1:FACTOR_SPLIT];
      end

      always_ff @(posedge clk) begin
        spatial_factor[channel][i][FACTOR_SPLIT-1:0] <= low[FACTOR_SPLIT-1:0];
        spatial_factor[channel][i][SPATIAL_FACTOR_BITS-1:FACTOR_SPLIT] <= even_high + odd_high
          + (SPATIAL_FACTOR_BITS-FACTOR_SPLIT)'(low[FACTOR_SPLIT]);
      end
    end
  end

  // Carry-save weight and products of the range weight
  // Each support adds two rows of the weight, and the eight rows are
  // reduced to four here and to two in the next cycle.
  logic [7:0][WEIGHT_SUM_BITS-1:0]   weight_rows;
  logic [3:0][WEIGHT_SUM_BITS-1:0]   weight_partial;
  logic [1:0][3:0][PRODUCT_BITS-1:0] product_sum;
  logic [1:0][3:0][PRODUCT_BITS-1:0] product_carry;
  logic                              weight_zero_next;

  for (genvar i = 0; i < SUPPORT; i++) begin : g_weight_rows
    logic [3:0] weight;

    assign weight = spatial[FACTOR_STAGE][i];
    assign weight_rows[2*i] = weight[0] ? WEIGHT_SUM_BITS'(exp_value[i])
                            : weight[2] ? WEIGHT_SUM_BITS'(exp_value[i]) << 2 : '0;
    assign weight_rows[2*i+1] = weight[1] ? WEIGHT_SUM_BITS'(exp_value[i]) << 1
                              : weight[3] ? WEIGHT_SUM_BITS'(exp_value[i]) << 3 : '0;
  end

  always_comb begin
    weight_zero_next = 1'b1;
    for (int i = 0; i < SUPPORT; i++) begin
      if (|exp_value[i] && |spatial[FACTOR_STAGE][i]) begin
        weight_zero_next = 1'b0;
      end
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_weight_half
    logic [WEIGHT_SUM_BITS-1:0] sum;
    logic [WEIGHT_SUM_BITS-1:0] carry;

    cnr_filter_compressor #(
      .ROWS(4),
      .WIDTH(WEIGHT_SUM_BITS)
    ) u_weight (
      .operands(weight_rows[4*half +: 4]),
      .sum(sum),
      .carry(carry)
    );

    always_ff @(posedge clk) begin
      weight_partial[2*half] <= sum;
      weight_partial[2*half+1] <= carry;
    end
  end

  for (genvar channel = 0; channel < 2; channel++) begin : g_product_channel
    for (genvar i = 0; i < SUPPORT; i++) begin : g_product
      logic [7:0][PRODUCT_BITS-1:0] rows;
      logic [PRODUCT_BITS-1:0]      sum;
      logic [PRODUCT_BITS-1:0]      carry;

      always_comb begin
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
          rows[bit_index] = exp_value[i][bit_index] ? PRODUCT_BITS'(spatial_factor[channel][i]) << bit_index : '0;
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

  // Totals
  // A zero weight sum means every weight and product is zero, so the fine
  // sample and a divisor of one are ORed into the zero totals, which divides
  // F_L by one. Each product total leaves its tree with its low bits added.
  localparam int unsigned TOTAL_SPLIT = 6;

  logic                       weight_zero;
  logic                       no_weight;
  logic [WEIGHT_SUM_BITS-1:0] weight_total;
  logic [1:0][9:0]            fine_sample;
  logic [WEIGHT_SUM_BITS-1:0] weight_sum;
  logic [WEIGHT_SUM_BITS-1:0] weight_carry;

  cnr_filter_compressor #(
    .ROWS(4),
    .WIDTH(WEIGHT_SUM_BITS)
  ) u_weight_total (
    .operands(weight_partial),
    .sum(weight_sum),
    .carry(weight_carry)
  );

  always_ff @(posedge clk) begin
    weight_zero <= weight_zero_next;
    no_weight <= weight_zero;
    weight_total <= weight_sum + weight_carry;
    fine_sample <= weight_zero ? fine_chroma_delay[ZERO_STAGE] : '0;
  end

  // Divider inputs
  // The products sum to 2 * usum + wsum, so halving it and dividing by wsum
  // gives the mean rounded half up.
  logic [WEIGHT_SUM_BITS-1:0]   divisor;
  logic [1:0][PRODUCT_BITS-2:0] dividend;
  logic [1:0][9:0]              upsampled;

  always_ff @(posedge clk) begin
    divisor <= weight_total | WEIGHT_SUM_BITS'(no_weight);
  end

  for (genvar channel = 0; channel < 2; channel++) begin : g_divider
    logic [7:0][PRODUCT_BITS-1:0]          rows;
    logic [PRODUCT_BITS-1:0]               sum;
    logic [PRODUCT_BITS-1:0]               carry;
    logic [TOTAL_SPLIT:0]                  low_next;
    logic [TOTAL_SPLIT:0]                  low;
    logic [PRODUCT_BITS-1:TOTAL_SPLIT]     high_sum;
    logic [PRODUCT_BITS-1:TOTAL_SPLIT]     high_carry;
    logic [PRODUCT_BITS-1:TOTAL_SPLIT]     high;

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

    assign low_next = (TOTAL_SPLIT+1)'(sum[TOTAL_SPLIT-1:0]) + (TOTAL_SPLIT+1)'(carry[TOTAL_SPLIT-1:0]);

    always_ff @(posedge clk) begin
      low <= low_next;
      high_sum <= sum[PRODUCT_BITS-1:TOTAL_SPLIT];
      high_carry <= carry[PRODUCT_BITS-1:TOTAL_SPLIT];
    end

    assign high = high_sum + high_carry + (PRODUCT_BITS-TOTAL_SPLIT)'(low[TOTAL_SPLIT]);

    always_ff @(posedge clk) begin
      dividend[channel] <= {high, low[TOTAL_SPLIT-1:1]} | (PRODUCT_BITS-1)'(fine_sample[channel]);
    end

    cnr_divider #(
      .DIVIDEND_BITS(PRODUCT_BITS - 1),
      .DIVISOR_BITS(WEIGHT_SUM_BITS),
      .QUOTIENT_BITS(10)
    ) u_divider (
      .clk(clk),
      .dividend(dividend[channel]),
      .divisor(divisor),
      .quotient(upsampled[channel])
    );
  end

  // Blend as (F * (256 - beta) + Up * beta + 128) >> 8, which equals
  // F + ((d * beta + 128) >>> 8) for beta up to 256
  logic [1:0][BETA_BITS-1:0] blend_beta;
  logic [BETA_BITS-1:0]      beta_next;
  logic [BETA_BITS-1:0]      beta;
  logic [BETA_BITS-1:0]      beta_complement;
  logic [1:0][9:0]           blended;

  assign blend_beta = parity_delay[BLEND_STAGE-2] ? tables_odd.blend_beta : tables_even.blend_beta;

  always_ff @(posedge clk) begin
    beta_next <= blend_beta[level_delay[BLEND_STAGE-2]];
    beta <= beta_next;
    beta_complement <= BETA_BITS'(256) - beta_next;
  end

  for (genvar channel = 0; channel < 2; channel++) begin : g_blend
    logic [9:0]                           fine;
    logic [2*BETA_BITS:0][BLEND_BITS-1:0] rows;
    logic [3:0][BLEND_BITS-1:0]           partial;
    logic [3:0][BLEND_BITS-1:0]           partial_next;
    logic [BLEND_BITS-1:0]                sum;
    logic [BLEND_BITS-1:0]                carry;
    logic [BLEND_BITS-1:0]                total;

    assign fine = fine_chroma_delay[BLEND_STAGE][10*channel +: 10];

    always_comb begin
      for (int bit_index = 0; bit_index < BETA_BITS; bit_index++) begin
        rows[bit_index] = beta_complement[bit_index] ? BLEND_BITS'(fine) << bit_index : '0;
        rows[BETA_BITS+bit_index] = beta[bit_index] ? BLEND_BITS'(upsampled[channel]) << bit_index : '0;
      end
      rows[2*BETA_BITS] = BLEND_BITS'(128);
    end

    // Two trees of about half the rows, so that four rows are left
    cnr_filter_compressor #(
      .ROWS(BETA_BITS),
      .WIDTH(BLEND_BITS)
    ) u_fine (
      .operands(rows[BETA_BITS-1:0]),
      .sum(partial_next[0]),
      .carry(partial_next[1])
    );

    cnr_filter_compressor #(
      .ROWS(BETA_BITS + 1),
      .WIDTH(BLEND_BITS)
    ) u_upsampled (
      .operands(rows[2*BETA_BITS:BETA_BITS]),
      .sum(partial_next[2]),
      .carry(partial_next[3])
    );

    always_ff @(posedge clk) begin
      partial <= partial_next;
    end

    cnr_filter_compressor #(
      .ROWS(4),
      .WIDTH(BLEND_BITS)
    ) u_blend (
      .operands(partial),
      .sum(sum),
      .carry(carry)
    );

    assign total = sum + carry;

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
