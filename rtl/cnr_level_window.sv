// The two window memories and the 5x5 windows of the level filter. Each of
// the two streams (level 0, and levels 1 and 2 together) has a column machine
// and five column registers; a registered shift from the scheduler moves one
// column in, and a job takes its 25 taps from the registers, mirrored at the
// left and right edges by the choice of column. The coarse stream inserts
// level-1 and level-2 rows from the waiting words, and averages each odd
// level-1 row with the row above it into the next level-2 row.
module cnr_level_window #(
  parameter int unsigned SHIFT_COPIES = 10
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // Level-0 stream
  input  logic                    level0_request_valid,
  input  logic [7:0]              level0_request_column,
  input  logic                    level0_request_insert,
  input  logic [3:0]              level0_request_mirror,
  output logic                    level0_request_accept,
  input  logic                    level0_insert_valid,
  input  logic [9:0]              level0_insert_luma,
  input  logic [9:0]              level0_insert_u,
  input  logic [9:0]              level0_insert_v,
  input  logic [8:0]              level0_insert_row_base,
  output logic                    level0_insert_pop,
  output logic [8:0]              level0_row_base,
  output logic                    level0_column_valid,
  output logic                    level0_next_column_valid,
  input  logic [SHIFT_COPIES-1:0] level0_shift,
  input  logic                    level0_shift_column,

  // Coarse stream
  input  logic                    coarse_request_valid,
  input  logic [7:0]              coarse_request_column,
  input  logic [5:0]              coarse_request_quad,
  input  logic                    coarse_request_level2,
  input  logic                    coarse_request_insert,
  input  logic [3:0]              coarse_request_mirror,
  input  logic                    coarse_request_generate,
  input  logic                    coarse_request_last,
  input  logic                    coarse_request_reload,
  input  logic [5:0]              coarse_request_next_quad,
  input  logic                    coarse_request_next_level2,
  output logic                    coarse_request_accept,
  output logic                    coarse_column_valid,
  output logic                    coarse_next_column_valid,
  input  logic [SHIFT_COPIES-1:0] coarse_shift,
  input  logic                    coarse_shift_column,
  input  logic                    level2_row_start,
  input  logic [5:0]              level2_row_quads,

  // Waiting words; area_next is the decimator's access of the next cycle
  input  logic                    area_next,
  input  logic                    area_enable,
  input  logic                    area_write,
  input  logic [5:0]              area_address,
  input  logic [127:0]            area_write_data,
  output logic [127:0]            area_read_data,
  input  logic                    level1_row_start,
  input  logic [5:0]              level1_quads_written,
  output logic [5:0]              level1_quads_read,
  output logic [5:0]              level2_quads_reserved,
  output logic [5:0]              level2_quads_read,

  // Job of the shift
  input  logic                    job_fire,
  input  logic                    level0_job_fired,
  input  logic [1:0]              job_level,
  input  logic                    job_parity,
  input  logic [4:0][4:0]         level0_pick,
  input  logic [4:0][4:0]         coarse_pick,
  input  logic [4:0]              job_anchor,
  output logic                    job_valid,
  output logic [1:0]              job_level_out,
  output logic                    job_parity_out,
  output logic [24:0][29:0]       job_window,
  output logic [3:0][9:0]         job_anchor_luma,
  output logic [9:0]              job_fine_luma
);

  // ---------------------------------------------------------------------
  // Level-0 stream
  // ---------------------------------------------------------------------

  logic               level0_enable;
  logic               level0_write;
  logic [7:0]         level0_address;
  logic [127:0]       level0_write_data;
  logic [127:0]       level0_read_data;
  logic [4:0][29:0]   level0_column;

  cnr_window_column u_level0_column (
    .clk              (clk),
    .rst_n            (rst_n),
    .request_valid    (level0_request_valid),
    .request_address  (level0_request_column),
    .request_insert   (level0_request_insert),
    .request_mirror   (level0_request_mirror),
    .request_generate (1'b0),
    .request_last     (1'b0),
    .request_accept   (level0_request_accept),
    .insert_valid     (level0_insert_valid),
    .insert_sample    ({level0_insert_v, level0_insert_u, level0_insert_luma}),
    .insert_take      (level0_insert_pop),
    .port_free        (1'b1),
    .port_enable      (level0_enable),
    .port_write       (level0_write),
    .port_address     (level0_address),
    .port_write_data  (level0_write_data),
    .port_read_data   (level0_read_data),
    .shift            (level0_shift[9] && level0_shift_column),
    .column_valid     (level0_column_valid),
    .next_column_valid (level0_next_column_valid),
    .column           (level0_column),
    .written_left     (),
    .written_right    (),
    .written_above    (),
    .written_insert   (),
    .written_last     (),
    .written_address  ()
  );

  cnr_sram_256x128 u_level0_window (
    .clk        (clk),
    .enable     (level0_enable),
    .write      (level0_write),
    .address    (level0_address),
    .write_data (level0_write_data),
    .read_data  (level0_read_data)
  );

  // Row slot of the row being inserted, for the chroma buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level0_row_base <= '0;
    end else if (level0_insert_pop) begin
      level0_row_base <= level0_insert_row_base;
    end
  end

  // ---------------------------------------------------------------------
  // Coarse stream
  // ---------------------------------------------------------------------

  logic               coarse_enable;
  logic               coarse_write;
  logic [7:0]         coarse_address;
  logic [127:0]       coarse_write_data;
  logic [127:0]       coarse_read_data;
  logic               column_enable;
  logic               column_write;
  logic [7:0]         column_address;
  logic [127:0]       column_write_data;
  logic [4:0][29:0]   coarse_column;
  logic               column_port_free;
  logic               level2_left;
  logic               level2_right;
  logic [29:0]        written_above;
  logic [29:0]        written_insert;
  logic               written_last;
  logic [7:0]         written_address;

  // Waiting quad of the inserted row
  logic [5:0]         level2_quads_written;
  logic               quad_valid;
  logic               quad_level2;
  logic [5:0]         quad_index;
  logic [3:0][29:0]   quad;
  logic               quad_match;
  logic               quad_needed;
  logic               quad_available;
  logic               quad_read;
  logic               quad_pending;
  logic               quad_pending_level2;
  logic [5:0]         request_quad;

  assign request_quad = coarse_request_quad;
  assign quad_needed = coarse_request_valid && coarse_request_insert && !quad_match && !quad_pending;

  // Level-2 quads made from odd level-1 rows. Their words are reserved from
  // the start of the odd level-1 pass, because a late pass would otherwise
  // write a quad over pair sums that the decimator has stored meanwhile.
  logic               level2_write;
  logic [3:0][29:0]   level2_quad;
  logic [5:0]         level2_address;

  // Port: decimator, level-2 quad, quad read, then the column machine
  assign quad_read = quad_needed && quad_available && !area_enable && !level2_write;
  assign column_port_free = !area_enable && !level2_write && !quad_read;

  cnr_window_column u_coarse_column (
    .clk              (clk),
    .rst_n            (rst_n),
    .request_valid    (coarse_request_valid),
    .request_address  (coarse_request_column),
    .request_insert   (coarse_request_insert),
    .request_mirror   (coarse_request_mirror),
    .request_generate (coarse_request_generate),
    .request_last     (coarse_request_last),
    .request_accept   (coarse_request_accept),
    .insert_valid     (quad_match),
    .insert_sample    (quad[coarse_request_column[1:0]]),
    .insert_take      (),
    .port_free        (column_port_free),
    .port_enable      (column_enable),
    .port_write       (column_write),
    .port_address     (column_address),
    .port_write_data  (column_write_data),
    .port_read_data   (coarse_read_data),
    .shift            (coarse_shift[9] && coarse_shift_column),
    .column_valid     (coarse_column_valid),
    .next_column_valid (coarse_next_column_valid),
    .column           (coarse_column),
    .written_left     (level2_left),
    .written_right    (level2_right),
    .written_above    (written_above),
    .written_insert   (written_insert),
    .written_last     (written_last),
    .written_address  (written_address)
  );

  // The write data do not depend on the quad read, which writes nothing.
  // The decimator's are zero when it does not write, and the other selects
  // are registered from its access of the next cycle.
  logic level2_write_next;
  logic data_from_level2;
  logic data_from_column;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_from_level2 <= 1'b0;
      data_from_column <= 1'b1;
    end else begin
      data_from_level2 <= !area_next && level2_write_next;
      data_from_column <= !area_next && !level2_write_next;
    end
  end

  always_comb begin
    coarse_enable = area_enable || level2_write || quad_read || column_enable;
    if (area_enable) begin
      coarse_write = area_write;
      coarse_address = 8'(cnr_pipeline_pkg::WAITING_BASE) + 8'(area_address);
    end else if (level2_write) begin
      coarse_write = 1'b1;
      coarse_address = 8'(cnr_pipeline_pkg::WAITING_BASE) + 8'(level2_address);
    end else if (quad_read) begin
      coarse_write = 1'b0;
      coarse_address = 8'(cnr_pipeline_pkg::WAITING_BASE) + 8'(request_quad);
    end else begin
      coarse_write = column_write;
      coarse_address = column_address;
    end
    coarse_write_data = area_write_data
                        | ({128{data_from_level2}} & {8'd0, level2_quad})
                        | ({128{data_from_column}} & column_write_data);
  end

  cnr_sram_256x128 u_coarse_window (
    .clk        (clk),
    .enable     (coarse_enable),
    .write      (coarse_write),
    .address    (coarse_address),
    .write_data (coarse_write_data),
    .read_data  (coarse_read_data)
  );

  assign area_read_data = coarse_read_data;

  // Whether the quad register holds the request's quad is registered: it
  // is worked out from the quad and the request of the next cycle
  logic       quad_valid_next;
  logic       quad_level2_next;
  logic [5:0] quad_index_next;
  logic [5:0] match_quad;
  logic       match_level2;

  always_comb begin
    quad_valid_next = quad_valid;
    if (quad_read) begin
      quad_valid_next = 1'b0;
    end
    if (quad_pending) begin
      quad_valid_next = 1'b1;
    end
    if (level1_row_start && !quad_level2) begin
      quad_valid_next = 1'b0;
    end
    if (level2_row_start && quad_level2) begin
      quad_valid_next = 1'b0;
    end
    quad_level2_next = quad_pending ? quad_pending_level2 : quad_level2;
    quad_index_next = quad_read ? request_quad : quad_index;
    match_quad = coarse_request_reload ? coarse_request_next_quad : request_quad;
    match_level2 = coarse_request_reload ? coarse_request_next_level2 : coarse_request_level2;
  end

  // Whether the request's quad has been written is registered too, from
  // the request of the next cycle and this cycle's counts. A count only
  // grows within a row, and none is taken in the cycle of its row start.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad_match <= 1'b0;
      quad_available <= 1'b0;
    end else begin
      quad_match <= quad_valid_next && quad_level2_next == match_level2 && quad_index_next == match_quad;
      quad_available <= match_level2 ? !level2_row_start && match_quad < level2_quads_written
                                     : !level1_row_start && match_quad < level1_quads_written;
    end
  end

  // Quad register and the read counts that free the waiting words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad_valid <= 1'b0;
      level1_quads_read <= '0;
      level2_quads_read <= '0;
    end else begin
      if (quad_read) begin
        quad_valid <= 1'b0;
        quad_pending_level2 <= coarse_request_level2;
        quad_index <= request_quad;
        if (coarse_request_level2) begin
          level2_quads_read <= level2_quads_read + 6'd1;
        end else begin
          level1_quads_read <= level1_quads_read + 6'd1;
        end
      end
      if (quad_pending) begin
        quad_valid <= 1'b1;
        quad_level2 <= quad_pending_level2;
      end
      if (level1_row_start) begin
        level1_quads_read <= '0;
        if (!quad_level2) begin
          quad_valid <= 1'b0;
        end
      end
      if (level2_row_start) begin
        level2_quads_read <= '0;
        if (quad_level2) begin
          quad_valid <= 1'b0;
        end
      end
    end
  end

  // The quad capture has a copy of quad_pending of its own
  logic quad_capture;

  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad_pending <= 1'b0;
      quad_capture <= 1'b0;
    end else begin
      quad_pending <= quad_read;
      quad_capture <= quad_read;
    end
  end

  always_ff @(posedge clk) begin
    if (quad_capture) begin
      quad <= coarse_read_data[119:0];
    end
  end

  // Level-2 averages of each pair of columns of an odd level-1 row, taken
  // as the columns are written back: each column's two rows are summed in
  // the cycle after its write-back, and the pair averaged in the next
  function automatic logic [32:0] column_sums(input logic [29:0] above, input logic [29:0] insert);
    return {11'(above[29:20]) + 11'(insert[29:20]),
            11'(above[19:10]) + 11'(insert[19:10]),
            11'(above[9:0]) + 11'(insert[9:0])};
  endfunction

  function automatic logic [9:0] mean4(input logic [10:0] left, input logic [10:0] right);
    logic [11:0] total;
    total = 12'(left) + 12'(right) + 12'd2;
    return total[11:2];
  endfunction

  logic [32:0] left_sums;
  logic [32:0] right_sums;
  logic        level2_average;
  logic [1:0]  average_index;
  logic [5:0]  average_address;
  logic        average_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level2_average <= 1'b0;
    end else begin
      level2_average <= level2_right;
    end
  end

  always_ff @(posedge clk) begin
    if (level2_left) begin
      left_sums <= column_sums(written_above, written_insert);
    end
    if (level2_right) begin
      right_sums <= column_sums(written_above, written_insert);
      average_index <= written_address[2:1];
      average_address <= 6'(written_address[7:3]);
      average_last <= written_last;
    end
    if (level2_average) begin
      level2_quad[average_index] <= {mean4(left_sums[32:22], right_sums[32:22]),
                                     mean4(left_sums[21:11], right_sums[21:11]),
                                     mean4(left_sums[10:0], right_sums[10:0])};
      level2_address <= average_address;
    end
  end

  // A level-2 quad waits while the decimator uses the port
  assign level2_write_next = (level2_average && (average_index == 2'd3 || average_last))
                             || (level2_write && area_enable);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level2_write <= 1'b0;
      level2_quads_written <= '0;
      level2_quads_reserved <= '0;
    end else begin
      if (level2_row_start) begin
        level2_quads_reserved <= level2_row_quads;
      end
      level2_write <= level2_write_next;
      if (level2_write && !area_enable) begin
        level2_quads_written <= level2_quads_written + 6'd1;
      end
      if (level2_row_start) begin
        level2_quads_written <= '0;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Window registers and the job
  // ---------------------------------------------------------------------

  logic [4:0][4:0][29:0] level0_window;
  logic [4:0][4:0][29:0] coarse_window;

  // Window columns 0 to 3 and each row of column 4 have their own copy of
  // the shift. A tail step shifts in whatever the head buffer holds: the
  // mirror of its jobs, and the first two steps of the next pass, never let
  // that column reach a job.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (level0_shift[k]) begin
        level0_window[k] <= level0_window[k+1];
      end
      if (coarse_shift[k]) begin
        coarse_window[k] <= coarse_window[k+1];
      end
    end
    for (int r = 0; r < 5; r++) begin
      if (level0_shift[4+r]) begin
        level0_window[4][r] <= level0_column[r];
      end
      if (coarse_shift[4+r]) begin
        coarse_window[4][r] <= coarse_column[r];
      end
    end
  end

  // The job goes to the filter in the cycle of its shift, so its taps are
  // taken from window columns 1 to 4 and the column being shifted in, as
  // the scheduler's one-hot choices say. Only these choices occur.
  localparam logic [4:0][4:0] CHOICES = {5'b10101, 5'b01010, 5'b00100, 5'b01010, 5'b10101};

  logic [4:0][4:0][29:0] level0_source;
  logic [4:0][4:0][29:0] coarse_source;

  assign level0_source = {level0_column, level0_window[4:1]};
  assign coarse_source = {coarse_column, coarse_window[4:1]};

  always_comb begin
    for (int dy = 0; dy < 5; dy++) begin
      for (int dx = 0; dx < 5; dx++) begin
        job_window[5 * dy + dx] = '0;
        for (int source = 0; source < 5; source++) begin
          if (CHOICES[dx][source]) begin
            job_window[5 * dy + dx] = job_window[5 * dy + dx]
                                      | ({30{level0_pick[dx][source]}} & level0_source[source][dy])
                                      | ({30{coarse_pick[dx][source]}} & coarse_source[source][dy]);
          end
        end
      end
    end
  end

  assign job_valid = job_fire;
  assign job_level_out = job_level;
  assign job_parity_out = job_parity;

  // The level-0 anchors go to the coarse store a cycle later, from the
  // shifted window; the stream's next shift comes two cycles after its job
  // at the earliest
  logic [4:0] job_pending_anchor;

  always_ff @(posedge clk) begin
    if (level0_job_fired) begin
      job_pending_anchor <= job_anchor;
    end
  end

  // Level-0 anchors, taken from unmirrored positions. Anchor bit 0: centre
  // row even, 1 row 0, 2 column even, 3 column 0, 4 column N-1.
  logic [2:0] above_row;
  logic [2:0] own_row;
  logic [2:0] left_column;
  logic [2:0] right_column;

  always_comb begin
    above_row = 3'd2;
    own_row = 3'd2;
    if (job_pending_anchor[0]) begin
      above_row = job_pending_anchor[1] ? 3'd3 : 3'd1;
      own_row = 3'd3;
    end
    if (job_pending_anchor[2]) begin
      left_column = job_pending_anchor[3] ? 3'd2 : 3'd0;
      right_column = 3'd2;
    end else begin
      left_column = 3'd1;
      right_column = job_pending_anchor[4] ? 3'd1 : 3'd3;
    end
    job_anchor_luma[0] = level0_window[left_column][above_row][9:0];
    job_anchor_luma[1] = level0_window[right_column][above_row][9:0];
    job_anchor_luma[2] = level0_window[left_column][own_row][9:0];
    job_anchor_luma[3] = level0_window[right_column][own_row][9:0];
    job_fine_luma = level0_window[2][2][9:0];
  end

endmodule
