// Edge-stopping 5x5 filter of one sample of any level. The 25 taps pass
// through LANES tap lanes in SLOT groups on consecutive cycles, each group's
// weights and products are reduced by a carry-save tree and accumulated, and
// two dividers form the rounded weighted means of U and V. A job is taken at
// most every SLOT cycles and its result leaves LATENCY cycles later.
module cnr_level_filter #(
  parameter int unsigned LANES = cnr_pkg::LANES,
  parameter int unsigned TAG_BITS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 job_valid,
  input  logic [1:0]           job_level,
  input  logic                 job_parity,
  input  logic [24:0][29:0]    job_window,
  input  logic [TAG_BITS-1:0]  job_tag,
  input  cnr_pkg::cnr_tables_t tables_even,
  input  cnr_pkg::cnr_tables_t tables_odd,
  output logic                 result_valid,
  output logic [9:0]           result_u,
  output logic [9:0]           result_v,
  output logic [TAG_BITS-1:0]  result_tag
);

  localparam int unsigned TAPS = 25;
  localparam int unsigned CENTRE_TAP = 12;
  localparam int unsigned SLOT = (TAPS + LANES - 1) / LANES;

  // Stages of a job, the cycle after the window capture is 1
  localparam int unsigned SCALE_STAGE = 3;
  localparam int unsigned LOOKUP_STAGE = 4;
  localparam int unsigned ACCUMULATE_STAGE = 7;
  localparam int unsigned TOTAL_STAGE = ACCUMULATE_STAGE + SLOT;
  localparam int unsigned DIVIDER_STAGES = 5;
  localparam int unsigned LATENCY = TOTAL_STAGE + 1 + DIVIDER_STAGES;

  localparam int unsigned EXP_ENTRIES = cnr_pkg::EXP_ENTRIES;
  localparam int unsigned SPATIAL_TAPS = cnr_pkg::SPATIAL_TAPS;
  localparam int unsigned LEVELS = cnr_pkg::LEVELS;
  localparam int unsigned NOISE_BINS = cnr_pkg::NOISE_BINS;

  localparam int unsigned PRODUCT_BITS = 27;
  localparam int unsigned PRODUCT_SUM_BITS = 32;
  localparam int unsigned WEIGHT_SUM_BITS = 21;

  // Side data hops one register every SLOT cycles
  localparam int unsigned CENTRE_HOPS = (TOTAL_STAGE - 1) / SLOT;
  localparam int unsigned TAG_HOPS = (LATENCY - 2) / SLOT;

  // Spatial weight class of a tap, SPATIAL_TAPS for a lane without a tap
  function automatic int unsigned spatial_class(int unsigned tap);
    int unsigned row_offset;
    int unsigned column_offset;
    int unsigned near;
    int unsigned far;
    if (tap >= TAPS) begin
      return SPATIAL_TAPS;
    end
    row_offset = tap / 5 >= 2 ? tap / 5 - 2 : 2 - tap / 5;
    column_offset = tap % 5 >= 2 ? tap % 5 - 2 : 2 - tap % 5;
    near = row_offset < column_offset ? row_offset : column_offset;
    far = row_offset < column_offset ? column_offset : row_offset;
    return far == 0 ? 0 : far == 1 ? 1 + near : 3 + near;
  endfunction

  // Window capture and group shift
  logic [29:0]                      group_taps [SLOT][LANES];
  logic [29:0]                      centre;
  logic [1:0]                       level;
  logic                             parity;

  // Slots of the last group without a tap are never written, and their
  // lanes get a zero spatial weight.
  for (genvar group = 0; group < SLOT; group++) begin : g_capture
    for (genvar lane = 0; lane < LANES; lane++) begin : g_tap
      localparam int unsigned TAP = group * LANES + lane;

      if (TAP < TAPS && TAP + LANES < TAPS) begin : g_shift
        always_ff @(posedge clk) begin
          group_taps[group][lane] <= job_valid ? job_window[TAP] : group_taps[group+1][lane];
        end
      end else if (TAP < TAPS) begin : g_load
        always_ff @(posedge clk) begin
          if (job_valid) begin
            group_taps[group][lane] <= job_window[TAP];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_valid) begin
      centre <= job_window[CENTRE_TAP];
      level <= job_level;
      parity <= job_parity;
    end
  end

  // Group sequence
  logic                           tap_active;
  logic [1:0]                     tap_group;
  logic [ACCUMULATE_STAGE:2]      active_delay;
  logic [ACCUMULATE_STAGE:2][1:0] group_delay;
  logic [LOOKUP_STAGE:2]          parity_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_active <= 1'b0;
      tap_group <= '0;
    end else if (job_valid) begin
      tap_active <= 1'b1;
      tap_group <= '0;
    end else if (tap_group == 2'(SLOT - 1)) begin
      tap_active <= 1'b0;
    end else begin
      tap_group <= tap_group + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_delay <= '0;
    end else begin
      active_delay <= {active_delay[ACCUMULATE_STAGE-1:2], tap_active};
    end
  end

  always_ff @(posedge clk) begin
    group_delay <= {group_delay[ACCUMULATE_STAGE-1:2], tap_group};
    parity_delay <= {parity_delay[LOOKUP_STAGE-1:2], parity};
  end

  // Noise scale of the centre luma
  logic [LEVELS*NOISE_BINS-1:0][7:0] noise_scale;
  logic [7:0]                        scale;

  assign noise_scale = parity ? tables_odd.noise_scale : tables_even.noise_scale;

  always_ff @(posedge clk) begin
    if (active_delay[SCALE_STAGE-1] && group_delay[SCALE_STAGE-1] == '0) begin
      scale <= noise_scale[{level, centre[9:6]}];
    end
  end

  // Tables of the group at the lookup stage
  logic [EXP_ENTRIES-1:0][7:0]  lookup_exp_weight;
  logic [SPATIAL_TAPS-1:0][7:0] lookup_spatial_weight;

  assign lookup_exp_weight = parity_delay[LOOKUP_STAGE] ? tables_odd.exp_weight : tables_even.exp_weight;
  assign lookup_spatial_weight = parity_delay[LOOKUP_STAGE] ? tables_odd.spatial_weight : tables_even.spatial_weight;

  // Tap lanes
  logic [LANES-1:0][15:0]             lane_weight;
  logic [LANES-1:0][PRODUCT_BITS-1:0] lane_u_sum;
  logic [LANES-1:0][PRODUCT_BITS-1:0] lane_u_carry;
  logic [LANES-1:0][PRODUCT_BITS-1:0] lane_v_sum;
  logic [LANES-1:0][PRODUCT_BITS-1:0] lane_v_carry;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [7:0] spatial_weight;

    always_comb begin
      spatial_weight = '0;
      for (int group = 0; group < SLOT; group++) begin
        if (group_delay[LOOKUP_STAGE] == 2'(group) && spatial_class(group * LANES + lane) < SPATIAL_TAPS) begin
          spatial_weight = lookup_spatial_weight[spatial_class(group * LANES + lane)];
        end
      end
    end

    cnr_filter_lane u_lane (
      .clk(clk),
      .tap(group_taps[0][lane]),
      .centre(centre),
      .scale(scale),
      .exp_weight(lookup_exp_weight),
      .spatial_weight(spatial_weight),
      .weight(lane_weight[lane]),
      .u_sum(lane_u_sum[lane]),
      .u_carry(lane_u_carry[lane]),
      .v_sum(lane_v_sum[lane]),
      .v_carry(lane_v_carry[lane])
    );
  end

  // Group trees with the running totals
  // The totals stay in carry-save form while the groups of a job come in,
  // so the loop holds no carry-propagate add.
  logic                                  first_group;
  logic [WEIGHT_SUM_BITS-1:0]            weight_total_sum;
  logic [WEIGHT_SUM_BITS-1:0]            weight_total_carry;
  logic [1:0][PRODUCT_SUM_BITS-1:0]      product_total_sum;
  logic [1:0][PRODUCT_SUM_BITS-1:0]      product_total_carry;
  logic                                  any_weight;
  logic [LANES+1:0][WEIGHT_SUM_BITS-1:0] weight_rows;
  logic [WEIGHT_SUM_BITS-1:0]            weight_next_sum;
  logic [WEIGHT_SUM_BITS-1:0]            weight_next_carry;

  assign first_group = group_delay[ACCUMULATE_STAGE] == '0;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      weight_rows[lane] = WEIGHT_SUM_BITS'(lane_weight[lane]);
    end
    weight_rows[LANES] = first_group ? '0 : weight_total_sum;
    weight_rows[LANES+1] = first_group ? '0 : weight_total_carry;
  end

  cnr_filter_compressor #(
    .ROWS(LANES + 2),
    .WIDTH(WEIGHT_SUM_BITS)
  ) u_weight_tree (
    .operands(weight_rows),
    .sum(weight_next_sum),
    .carry(weight_next_carry)
  );

  for (genvar channel = 0; channel < 2; channel++) begin : g_product_tree
    logic [2*LANES+1:0][PRODUCT_SUM_BITS-1:0] rows;
    logic [PRODUCT_SUM_BITS-1:0]              next_sum;
    logic [PRODUCT_SUM_BITS-1:0]              next_carry;

    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        rows[2*lane] = PRODUCT_SUM_BITS'(channel == 0 ? lane_u_sum[lane] : lane_v_sum[lane]);
        rows[2*lane+1] = PRODUCT_SUM_BITS'(channel == 0 ? lane_u_carry[lane] : lane_v_carry[lane]);
      end
      rows[2*LANES] = first_group ? '0 : product_total_sum[channel];
      rows[2*LANES+1] = first_group ? '0 : product_total_carry[channel];
    end

    cnr_filter_compressor #(
      .ROWS(2 * LANES + 2),
      .WIDTH(PRODUCT_SUM_BITS)
    ) u_tree (
      .operands(rows),
      .sum(next_sum),
      .carry(next_carry)
    );

    always_ff @(posedge clk) begin
      if (active_delay[ACCUMULATE_STAGE]) begin
        product_total_sum[channel] <= next_sum;
        product_total_carry[channel] <= next_carry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (active_delay[ACCUMULATE_STAGE]) begin
      weight_total_sum <= weight_next_sum;
      weight_total_carry <= weight_next_carry;
      any_weight <= |lane_weight || (!first_group && any_weight);
    end
  end

  // Side data of each job
  logic [LATENCY-1:1]              valid_delay;
  logic [LATENCY-1:0]              job_age;
  logic [CENTRE_HOPS:0][19:0]      centre_chroma;
  logic [TAG_HOPS:0][TAG_BITS-1:0] tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= job_age[LATENCY-2:0];
    end
  end

  assign job_age = {valid_delay, job_valid};

  // A job holds each hop register for SLOT cycles before the next job can
  // overwrite it, so side data moves on only once every SLOT cycles.
  always_ff @(posedge clk) begin
    if (job_valid) begin
      centre_chroma[0] <= job_window[CENTRE_TAP][29:10];
      tag[0] <= job_tag;
    end
    for (int hop = 1; hop <= CENTRE_HOPS; hop++) begin
      if (job_age[hop * SLOT]) begin
        centre_chroma[hop] <= centre_chroma[hop-1];
      end
    end
    for (int hop = 1; hop <= TAG_HOPS; hop++) begin
      if (job_age[hop * SLOT]) begin
        tag[hop] <= tag[hop-1];
      end
    end
  end

  // Division
  // The lanes summed weight * (2 * chroma + 1), which is 2 * usum + wsum, so
  // half of it divided by wsum is already the mean rounded half up. A zero
  // weight sum divides the centre sample by one.
  logic [1:0][PRODUCT_SUM_BITS-2:0] dividend;
  logic [WEIGHT_SUM_BITS-1:0]       divisor;
  logic [1:0][PRODUCT_SUM_BITS-1:0] product_total;
  logic [WEIGHT_SUM_BITS-1:0]       weight_total;
  logic [1:0][9:0]                  quotient;

  assign weight_total = weight_total_sum + weight_total_carry;

  always_ff @(posedge clk) begin
    divisor <= any_weight ? weight_total : WEIGHT_SUM_BITS'(1);
  end

  for (genvar channel = 0; channel < 2; channel++) begin : g_divider
    assign product_total[channel] = product_total_sum[channel] + product_total_carry[channel];

    always_ff @(posedge clk) begin
      dividend[channel] <= any_weight ? product_total[channel][PRODUCT_SUM_BITS-1:1]
                                      : (PRODUCT_SUM_BITS-1)'(centre_chroma[CENTRE_HOPS][10*channel +: 10]);
    end

    cnr_divider #(
      .DIVIDEND_BITS(PRODUCT_SUM_BITS - 1),
      .DIVISOR_BITS(WEIGHT_SUM_BITS),
      .QUOTIENT_BITS(10),
      .STEP_BITS(2)
    ) u_divider (
      .clk(clk),
      .dividend(dividend[channel]),
      .divisor(divisor),
      .quotient(quotient[channel])
    );
  end

  assign result_u = quotient[0];
  assign result_v = quotient[1];

  // Result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= job_age[LATENCY-1];
    end
  end

  always_ff @(posedge clk) begin
    if (job_age[LATENCY-1]) begin
      result_tag <= tag[TAG_HOPS];
    end
  end

endmodule
