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
  localparam int unsigned DIVIDER_STAGES = 5;
  localparam int unsigned LATENCY = 7 + SLOT + DIVIDER_STAGES;

  // Lane stages up to the group tree, the cycle after the window capture is 1
  localparam int unsigned LOOKUP_STAGE = 3;
  localparam int unsigned ACCUMULATE_STAGE = 7;

  localparam int unsigned EXP_ENTRIES = cnr_pkg::EXP_ENTRIES;
  localparam int unsigned SPATIAL_TAPS = cnr_pkg::SPATIAL_TAPS;
  localparam int unsigned LEVELS = cnr_pkg::LEVELS;
  localparam int unsigned NOISE_BINS = cnr_pkg::NOISE_BINS;

  localparam int unsigned PRODUCT_BITS = 27;
  localparam int unsigned GROUP_PRODUCT_BITS = 31;
  localparam int unsigned PRODUCT_SUM_BITS = 32;
  localparam int unsigned GROUP_WEIGHT_BITS = 20;
  localparam int unsigned WEIGHT_SUM_BITS = 21;

  // Side data hops one register every SLOT cycles
  localparam int unsigned DIVIDE_CYCLE = ACCUMULATE_STAGE + SLOT;
  localparam int unsigned CENTRE_HOPS = (DIVIDE_CYCLE - 1) / SLOT;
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
  logic [SLOT-1:0][LANES-1:0][29:0] group_taps;
  logic [29:0]                      centre;
  logic [1:0]                       level;
  logic                             parity;

  always_ff @(posedge clk) begin
    if (job_valid) begin
      for (int group = 0; group < SLOT; group++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          group_taps[group][lane] <= group * LANES + lane < TAPS ? job_window[group * LANES + lane] : '0;
        end
      end
      centre <= job_window[CENTRE_TAP];
      level <= job_level;
      parity <= job_parity;
    end else begin
      for (int group = 0; group + 1 < SLOT; group++) begin
        group_taps[group] <= group_taps[group+1];
      end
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
  logic [LEVELS-1:0][NOISE_BINS-1:0][7:0] noise_scale;
  logic [7:0]                             scale;

  assign noise_scale = parity ? tables_odd.noise_scale : tables_even.noise_scale;

  always_ff @(posedge clk) begin
    if (tap_active && tap_group == '0) begin
      scale <= noise_scale[level][centre[9:6]];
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

  // Group trees
  logic [LANES-1:0][GROUP_WEIGHT_BITS-1:0]      weight_rows;
  logic [2*LANES-1:0][GROUP_PRODUCT_BITS-1:0]   u_rows;
  logic [2*LANES-1:0][GROUP_PRODUCT_BITS-1:0]   v_rows;
  logic [GROUP_WEIGHT_BITS-1:0]                 weight_tree_sum;
  logic [GROUP_WEIGHT_BITS-1:0]                 weight_tree_carry;
  logic [GROUP_PRODUCT_BITS-1:0]                u_tree_sum;
  logic [GROUP_PRODUCT_BITS-1:0]                u_tree_carry;
  logic [GROUP_PRODUCT_BITS-1:0]                v_tree_sum;
  logic [GROUP_PRODUCT_BITS-1:0]                v_tree_carry;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      weight_rows[lane] = GROUP_WEIGHT_BITS'(lane_weight[lane]);
      u_rows[2*lane] = GROUP_PRODUCT_BITS'(lane_u_sum[lane]);
      u_rows[2*lane+1] = GROUP_PRODUCT_BITS'(lane_u_carry[lane]);
      v_rows[2*lane] = GROUP_PRODUCT_BITS'(lane_v_sum[lane]);
      v_rows[2*lane+1] = GROUP_PRODUCT_BITS'(lane_v_carry[lane]);
    end
  end

  cnr_filter_compressor #(
    .ROWS(LANES),
    .WIDTH(GROUP_WEIGHT_BITS)
  ) u_weight_tree (
    .operands(weight_rows),
    .sum(weight_tree_sum),
    .carry(weight_tree_carry)
  );

  cnr_filter_compressor #(
    .ROWS(2 * LANES),
    .WIDTH(GROUP_PRODUCT_BITS)
  ) u_u_tree (
    .operands(u_rows),
    .sum(u_tree_sum),
    .carry(u_tree_carry)
  );

  cnr_filter_compressor #(
    .ROWS(2 * LANES),
    .WIDTH(GROUP_PRODUCT_BITS)
  ) u_v_tree (
    .operands(v_rows),
    .sum(v_tree_sum),
    .carry(v_tree_carry)
  );

  logic [GROUP_WEIGHT_BITS-1:0]  group_weight_sum;
  logic [GROUP_WEIGHT_BITS-1:0]  group_weight_carry;
  logic [GROUP_PRODUCT_BITS-1:0] group_u_sum;
  logic [GROUP_PRODUCT_BITS-1:0] group_u_carry;
  logic [GROUP_PRODUCT_BITS-1:0] group_v_sum;
  logic [GROUP_PRODUCT_BITS-1:0] group_v_carry;

  always_ff @(posedge clk) begin
    group_weight_sum <= weight_tree_sum;
    group_weight_carry <= weight_tree_carry;
    group_u_sum <= u_tree_sum;
    group_u_carry <= u_tree_carry;
    group_v_sum <= v_tree_sum;
    group_v_carry <= v_tree_carry;
  end

  // Accumulation of the groups
  logic                        first_group;
  logic [WEIGHT_SUM_BITS-1:0]  weight_total;
  logic [PRODUCT_SUM_BITS-1:0] u_total;
  logic [PRODUCT_SUM_BITS-1:0] v_total;
  logic [WEIGHT_SUM_BITS-1:0]  weight_base;
  logic [PRODUCT_SUM_BITS-1:0] u_base;
  logic [PRODUCT_SUM_BITS-1:0] v_base;
  logic [2:0][WEIGHT_SUM_BITS-1:0]  weight_terms;
  logic [2:0][PRODUCT_SUM_BITS-1:0] u_terms;
  logic [2:0][PRODUCT_SUM_BITS-1:0] v_terms;
  logic [WEIGHT_SUM_BITS-1:0]  weight_next_sum;
  logic [WEIGHT_SUM_BITS-1:0]  weight_next_carry;
  logic [PRODUCT_SUM_BITS-1:0] u_next_sum;
  logic [PRODUCT_SUM_BITS-1:0] u_next_carry;
  logic [PRODUCT_SUM_BITS-1:0] v_next_sum;
  logic [PRODUCT_SUM_BITS-1:0] v_next_carry;

  assign first_group = group_delay[ACCUMULATE_STAGE] == '0;
  assign weight_base = first_group ? '0 : weight_total;
  assign u_base = first_group ? '0 : u_total;
  assign v_base = first_group ? '0 : v_total;
  assign weight_terms = {weight_base, WEIGHT_SUM_BITS'(group_weight_sum), WEIGHT_SUM_BITS'(group_weight_carry)};
  assign u_terms = {u_base, PRODUCT_SUM_BITS'(group_u_sum), PRODUCT_SUM_BITS'(group_u_carry)};
  assign v_terms = {v_base, PRODUCT_SUM_BITS'(group_v_sum), PRODUCT_SUM_BITS'(group_v_carry)};

  cnr_filter_compressor #(
    .ROWS(3),
    .WIDTH(WEIGHT_SUM_BITS)
  ) u_weight_accumulator (
    .operands(weight_terms),
    .sum(weight_next_sum),
    .carry(weight_next_carry)
  );

  cnr_filter_compressor #(
    .ROWS(3),
    .WIDTH(PRODUCT_SUM_BITS)
  ) u_u_accumulator (
    .operands(u_terms),
    .sum(u_next_sum),
    .carry(u_next_carry)
  );

  cnr_filter_compressor #(
    .ROWS(3),
    .WIDTH(PRODUCT_SUM_BITS)
  ) u_v_accumulator (
    .operands(v_terms),
    .sum(v_next_sum),
    .carry(v_next_carry)
  );

  always_ff @(posedge clk) begin
    if (active_delay[ACCUMULATE_STAGE]) begin
      weight_total <= weight_next_sum + weight_next_carry;
      u_total <= u_next_sum + u_next_carry;
      v_total <= v_next_sum + v_next_carry;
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
  logic                        weight_zero;
  logic [PRODUCT_SUM_BITS-2:0] u_dividend;
  logic [PRODUCT_SUM_BITS-2:0] v_dividend;
  logic [WEIGHT_SUM_BITS-1:0]  divisor;

  assign weight_zero = weight_total == '0;
  assign u_dividend = weight_zero ? (PRODUCT_SUM_BITS-1)'(centre_chroma[CENTRE_HOPS][9:0]) : u_total[PRODUCT_SUM_BITS-1:1];
  assign v_dividend = weight_zero ? (PRODUCT_SUM_BITS-1)'(centre_chroma[CENTRE_HOPS][19:10]) : v_total[PRODUCT_SUM_BITS-1:1];
  assign divisor = weight_zero ? WEIGHT_SUM_BITS'(1) : weight_total;

  cnr_divider #(
    .DIVIDEND_BITS(PRODUCT_SUM_BITS - 1),
    .DIVISOR_BITS(WEIGHT_SUM_BITS),
    .QUOTIENT_BITS(10),
    .STEP_BITS(2)
  ) u_u_divider (
    .clk(clk),
    .dividend(u_dividend),
    .divisor(divisor),
    .quotient(result_u)
  );

  cnr_divider #(
    .DIVIDEND_BITS(PRODUCT_SUM_BITS - 1),
    .DIVISOR_BITS(WEIGHT_SUM_BITS),
    .QUOTIENT_BITS(10),
    .STEP_BITS(2)
  ) u_v_divider (
    .clk(clk),
    .dividend(v_dividend),
    .divisor(divisor),
    .quotient(result_v)
  );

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
