// Edge-stopping 5x5 filter of one sample of any level. The 25 taps pass
// through LANES tap lanes in SLOT groups on consecutive cycles, each group's
// weights and products are reduced by carry-save trees and accumulated, and
// two dividers form the rounded weighted means of U and V, one quotient bit a
// stage. A job is taken at most every SLOT cycles and its result leaves
// LATENCY cycles later.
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
  localparam int unsigned SPATIAL_STAGE = 4;
  localparam int unsigned LOOKUP_STAGE = 5;
  localparam int unsigned LANE_STAGE = 7;
  localparam int unsigned REDUCE_STAGE = LANE_STAGE + 1;
  localparam int unsigned TOTAL_STAGE = REDUCE_STAGE + SLOT;
  localparam int unsigned DIVIDER_STAGES = 10;
  localparam int unsigned LATENCY = TOTAL_STAGE + 2 + DIVIDER_STAGES;

  localparam int unsigned EXP_ENTRIES = cnr_pkg::EXP_ENTRIES;
  localparam int unsigned SPATIAL_TAPS = cnr_pkg::SPATIAL_TAPS;
  localparam int unsigned NOISE_BINS = cnr_pkg::NOISE_BINS;
  localparam int unsigned LEVELS = cnr_pkg::LEVELS;
  localparam int unsigned CENTRE_COPIES = (LANES + 2) / 3;
  localparam int unsigned TABLE_PARTS = 8;

  localparam int unsigned PRODUCT_BITS = 27;
  localparam int unsigned PRODUCT_SUM_BITS = 32;
  localparam int unsigned WEIGHT_SUM_BITS = 21;
  localparam int unsigned DIVIDEND_SPLIT = 16;
  localparam int unsigned DIVISOR_SPLIT = 11;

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
  logic [29:0]                    group_taps [SLOT][LANES];
  logic [CENTRE_COPIES-1:0][29:0] centre_copy;
  logic [3:0]                     centre_bin;
  logic                           parity;
  logic [3:0][2*LEVELS-1:0]       row_select;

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

  // Every three lanes share a copy of the centre
  for (genvar copy = 0; copy < CENTRE_COPIES; copy++) begin : g_centre
    (* keep *) always_ff @(posedge clk) begin
      if (job_valid) begin
        centre_copy[copy] <= job_window[CENTRE_TAP];
      end
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (job_valid) begin
      centre_bin <= job_window[CENTRE_TAP][9:6];
    end
  end

  always_ff @(posedge clk) begin
    if (job_valid) begin
      parity <= job_parity;
    end
  end

  // One-hot choice of the noise scale row by table copy and level, in four
  // copies that each select four bins
  for (genvar part = 0; part < 4; part++) begin : g_row_select
    (* keep *) always_ff @(posedge clk) begin
      if (job_valid) begin
        row_select[part] <= (2 * LEVELS)'(1) << (job_parity ? 3'(LEVELS) + 3'(job_level) : 3'(job_level));
      end
    end
  end

  // Group sequence
  logic [1:0]                 tap_group;
  logic [REDUCE_STAGE:2][1:0] group_delay;
  logic [LOOKUP_STAGE-1:2]    parity_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_group <= 2'(SLOT - 1);
    end else if (job_valid) begin
      tap_group <= '0;
    end else if (tap_group != 2'(SLOT - 1)) begin
      tap_group <= tap_group + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    group_delay <= {group_delay[REDUCE_STAGE-1:2], tap_group};
    parity_delay <= {parity_delay[LOOKUP_STAGE-2:2], parity};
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

  // Noise scale of the centre luma
  // The row of the job's level and table copy is registered first, then
  // each lane takes its own copy of the scale from it.
  logic [2*LEVELS-1:0][NOISE_BINS-1:0][7:0] noise_rows;
  logic [NOISE_BINS-1:0][7:0]               noise_row;
  logic [LANES-1:0][7:0]                    lane_scale;

  assign noise_rows = {tables_odd.noise_scale, tables_even.noise_scale};

  always_ff @(posedge clk) begin
    for (int bin = 0; bin < NOISE_BINS; bin++) begin
      noise_row[bin] <= '0;
      for (int row = 0; row < 2 * LEVELS; row++) begin
        if (row_select[bin / 4][row]) begin
          noise_row[bin] <= noise_rows[row][bin];
        end
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_scale
    (* keep *) always_ff @(posedge clk) begin
      if (job_age[SCALE_STAGE-1]) begin
        lane_scale[lane] <= noise_row[centre_bin];
      end
    end
  end

  // Spatial weight of each lane's tap
  logic [SPATIAL_TAPS-1:0][7:0] spatial_table;
  logic [LANES-1:0][7:0]        lane_spatial;

  assign spatial_table = parity_delay[SPATIAL_STAGE-1] ? tables_odd.spatial_weight : tables_even.spatial_weight;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_spatial
    always_ff @(posedge clk) begin
      lane_spatial[lane] <= '0;
      for (int group = 0; group < SLOT; group++) begin
        if (group_delay[SPATIAL_STAGE-1] == 2'(group) && spatial_class(group * LANES + lane) < SPATIAL_TAPS) begin
          lane_spatial[lane] <= spatial_table[spatial_class(group * LANES + lane)];
        end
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

  // Tap lanes
  logic [LANES-1:0]                   lane_nonzero;
  logic [LANES-1:0][15:0]             lane_weight_sum;
  logic [LANES-1:0][15:0]             lane_weight_carry;
  logic [LANES-1:0][PRODUCT_BITS-1:0] lane_u_sum;
  logic [LANES-1:0][PRODUCT_BITS-1:0] lane_u_carry;
  logic [LANES-1:0][PRODUCT_BITS-1:0] lane_v_sum;
  logic [LANES-1:0][PRODUCT_BITS-1:0] lane_v_carry;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    cnr_filter_lane u_lane (
      .clk(clk),
      .tap(group_taps[0][lane]),
      .centre(centre_copy[lane / 3]),
      .scale(lane_scale[lane]),
      .exp_weight(exp_table),
      .spatial_weight(lane_spatial[lane]),
      .nonzero(lane_nonzero[lane]),
      .weight_sum(lane_weight_sum[lane]),
      .weight_carry(lane_weight_carry[lane]),
      .u_sum(lane_u_sum[lane]),
      .u_carry(lane_u_carry[lane]),
      .v_sum(lane_v_sum[lane]),
      .v_carry(lane_v_carry[lane])
    );
  end

  // Lane rows reduced to four per sum
  // The sum rows and the carry rows of the lanes are reduced apart, so each
  // tree has LANES rows.
  logic                                  reduced_nonzero;
  logic [3:0][WEIGHT_SUM_BITS-1:0]       reduced_weight;
  logic [1:0][3:0][PRODUCT_SUM_BITS-1:0] reduced_product;

  for (genvar half = 0; half < 2; half++) begin : g_reduce
    logic [LANES-1:0][WEIGHT_SUM_BITS-1:0]  weight_rows;
    logic [LANES-1:0][PRODUCT_SUM_BITS-1:0] u_rows;
    logic [LANES-1:0][PRODUCT_SUM_BITS-1:0] v_rows;
    logic [WEIGHT_SUM_BITS-1:0]             weight_sum;
    logic [WEIGHT_SUM_BITS-1:0]             weight_carry;
    logic [1:0][PRODUCT_SUM_BITS-1:0]       product_sum;
    logic [1:0][PRODUCT_SUM_BITS-1:0]       product_carry;

    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        weight_rows[lane] = WEIGHT_SUM_BITS'(half == 0 ? lane_weight_sum[lane] : lane_weight_carry[lane]);
        u_rows[lane] = PRODUCT_SUM_BITS'(half == 0 ? lane_u_sum[lane] : lane_u_carry[lane]);
        v_rows[lane] = PRODUCT_SUM_BITS'(half == 0 ? lane_v_sum[lane] : lane_v_carry[lane]);
      end
    end

    cnr_filter_compressor #(
      .ROWS(LANES),
      .WIDTH(WEIGHT_SUM_BITS)
    ) u_weight_tree (
      .operands(weight_rows),
      .sum(weight_sum),
      .carry(weight_carry)
    );

    cnr_filter_compressor #(
      .ROWS(LANES),
      .WIDTH(PRODUCT_SUM_BITS)
    ) u_u_tree (
      .operands(u_rows),
      .sum(product_sum[0]),
      .carry(product_carry[0])
    );

    cnr_filter_compressor #(
      .ROWS(LANES),
      .WIDTH(PRODUCT_SUM_BITS)
    ) u_v_tree (
      .operands(v_rows),
      .sum(product_sum[1]),
      .carry(product_carry[1])
    );

    always_ff @(posedge clk) begin
      reduced_weight[2*half] <= weight_sum;
      reduced_weight[2*half+1] <= weight_carry;
      for (int channel = 0; channel < 2; channel++) begin
        reduced_product[channel][2*half] <= product_sum[channel];
        reduced_product[channel][2*half+1] <= product_carry[channel];
      end
    end
  end

  always_ff @(posedge clk) begin
    reduced_nonzero <= |lane_nonzero;
  end

  // Running totals
  // The totals stay in carry-save form while the groups of a job come in,
  // so the loop holds no carry-propagate add. Each total row clears on a
  // job's first group by its own copy of the flag. The totals are read only
  // in the cycle after a job's last group, so they run on between jobs.
  logic [2:0][1:0]                  first_group;
  logic                             any_weight;
  logic [WEIGHT_SUM_BITS-1:0]       weight_total_sum;
  logic [WEIGHT_SUM_BITS-1:0]       weight_total_carry;
  logic [1:0][PRODUCT_SUM_BITS-1:0] product_total_sum;
  logic [1:0][PRODUCT_SUM_BITS-1:0] product_total_carry;

  for (genvar copy = 0; copy < 6; copy++) begin : g_first_group
    (* keep *) always_ff @(posedge clk) begin
      first_group[copy / 2][copy % 2] <= group_delay[REDUCE_STAGE-1] == '0;
    end
  end

  // Totals of the weight, then of U and V
  for (genvar t = 0; t < 3; t++) begin : g_total
    localparam int unsigned WIDTH = t == 0 ? WEIGHT_SUM_BITS : PRODUCT_SUM_BITS;

    logic [3:0][WIDTH-1:0] reduced;
    logic [5:0][WIDTH-1:0] rows;
    logic [WIDTH-1:0]      total_sum;
    logic [WIDTH-1:0]      total_carry;
    logic [WIDTH-1:0]      next_sum;
    logic [WIDTH-1:0]      next_carry;

    if (t == 0) begin : g_weight
      assign reduced = reduced_weight;
    end else begin : g_product
      assign reduced = reduced_product[t-1];
    end

    always_comb begin
      rows[3:0] = reduced;
      rows[4] = first_group[t][0] ? '0 : total_sum;
      rows[5] = first_group[t][1] ? '0 : total_carry;
    end

    cnr_filter_compressor #(
      .ROWS(6),
      .WIDTH(WIDTH)
    ) u_tree (
      .operands(rows),
      .sum(next_sum),
      .carry(next_carry)
    );

    always_ff @(posedge clk) begin
      total_sum <= next_sum;
      total_carry <= next_carry;
    end
  end

  assign weight_total_sum = g_total[0].total_sum;
  assign weight_total_carry = g_total[0].total_carry;

  for (genvar channel = 0; channel < 2; channel++) begin : g_product_total
    assign product_total_sum[channel] = g_total[channel+1].total_sum;
    assign product_total_carry[channel] = g_total[channel+1].total_carry;
  end

  always_ff @(posedge clk) begin
    any_weight <= reduced_nonzero || (!first_group[0][0] && any_weight);
  end

  // Divider inputs
  // The lanes summed weight * (2 * chroma + 1), which is 2 * usum + wsum, so
  // half of it divided by wsum is already the mean rounded half up. A zero
  // weight sum divides the centre sample by one. Every weight and product is
  // zero then, so the centre and the one are ORed into the zero totals. Each
  // total is added in two halves on two cycles.
  logic [WEIGHT_SUM_BITS-1:0]       divisor;
  logic [1:0][PRODUCT_SUM_BITS-2:0] dividend;
  logic [1:0][9:0]                  quotient;

  logic [DIVISOR_SPLIT:0]                 weight_low;
  logic [WEIGHT_SUM_BITS-1:DIVISOR_SPLIT] weight_high_sum;
  logic [WEIGHT_SUM_BITS-1:DIVISOR_SPLIT] weight_high_carry;
  logic                                   no_weight;
  logic [1:0][9:0]                        centre_sample;

  always_ff @(posedge clk) begin
    weight_low <= (DIVISOR_SPLIT+1)'(weight_total_sum[DIVISOR_SPLIT-1:0])
                + (DIVISOR_SPLIT+1)'(weight_total_carry[DIVISOR_SPLIT-1:0]);
    weight_high_sum <= weight_total_sum[WEIGHT_SUM_BITS-1:DIVISOR_SPLIT];
    weight_high_carry <= weight_total_carry[WEIGHT_SUM_BITS-1:DIVISOR_SPLIT];
    no_weight <= !any_weight;
    centre_sample <= any_weight ? '0 : centre_chroma[CENTRE_HOPS];
  end

  always_ff @(posedge clk) begin
    divisor[DIVISOR_SPLIT-1:0] <= weight_low[DIVISOR_SPLIT-1:0] | DIVISOR_SPLIT'(no_weight);
    divisor[WEIGHT_SUM_BITS-1:DIVISOR_SPLIT] <= weight_high_sum + weight_high_carry
                                              + (WEIGHT_SUM_BITS-DIVISOR_SPLIT)'(weight_low[DIVISOR_SPLIT]);
  end

  for (genvar channel = 0; channel < 2; channel++) begin : g_divider
    logic [DIVIDEND_SPLIT:0]                  low;
    logic [PRODUCT_SUM_BITS-1:DIVIDEND_SPLIT] high_sum;
    logic [PRODUCT_SUM_BITS-1:DIVIDEND_SPLIT] high_carry;

    always_ff @(posedge clk) begin
      low <= (DIVIDEND_SPLIT+1)'(product_total_sum[channel][DIVIDEND_SPLIT-1:0])
           + (DIVIDEND_SPLIT+1)'(product_total_carry[channel][DIVIDEND_SPLIT-1:0]);
      high_sum <= product_total_sum[channel][PRODUCT_SUM_BITS-1:DIVIDEND_SPLIT];
      high_carry <= product_total_carry[channel][PRODUCT_SUM_BITS-1:DIVIDEND_SPLIT];
    end

    always_ff @(posedge clk) begin
      dividend[channel][DIVIDEND_SPLIT-2:0] <= low[DIVIDEND_SPLIT-1:1] | (DIVIDEND_SPLIT-1)'(centre_sample[channel]);
      dividend[channel][PRODUCT_SUM_BITS-2:DIVIDEND_SPLIT-1] <= high_sum + high_carry
                                                              + (PRODUCT_SUM_BITS-DIVIDEND_SPLIT)'(low[DIVIDEND_SPLIT]);
    end

    cnr_divider #(
      .DIVIDEND_BITS(PRODUCT_SUM_BITS - 1),
      .DIVISOR_BITS(WEIGHT_SUM_BITS),
      .QUOTIENT_BITS(10)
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
