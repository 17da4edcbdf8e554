// Filtered coarse rows and the upsampler jobs. u_coarse_rows holds two rings
// of rows: level-1 rows (F1, then R1 in place, six samples a word) in words 0
// to 191 and level-2 rows (F2 with its anchor, four a word) in words 192 to
// 255. The R1 engine walks the level-1 samples in raster order and makes R1
// from F1 and the two F2 rows around it; the R0 side pairs each F0 result
// with its anchors and its R1 support. Both keep a window of three columns
// for each of the two support rows, so each support sample is read once.
module cnr_coarse_store (
  input  logic                              clk,
  input  logic                              rst_n,
  input  cnr_pipeline_pkg::geometry_t [1:0] geometry,

  // Filter results
  input  logic                              result_valid,
  input  logic [1:0]                        result_level,
  input  logic [9:0]                        result_u,
  input  logic [9:0]                        result_v,

  // Level-0 job context from the window
  input  logic                              context_push,
  input  logic [3:0][9:0]                   context_anchor,
  input  logic [9:0]                        context_fine,

  // Anchors from the luma delay
  input  logic                              anchor1_valid,
  input  logic [9:0]                        anchor1_luma,
  output logic                              anchor1_pop,
  input  logic [9:0]                        anchor2_luma,
  output logic                              anchor2_pop,

  // Upsampler
  output logic                              up_valid,
  output logic                              up_level,
  output logic                              up_parity,
  output logic                              up_row_odd,
  output logic                              up_col_odd,
  output logic [9:0]                        up_fine_luma,
  output logic [9:0]                        up_fine_u,
  output logic [9:0]                        up_fine_v,
  output logic [3:0][9:0]                   up_support_luma,
  output logic [3:0][9:0]                   up_support_u,
  output logic [3:0][9:0]                   up_support_v,
  output logic [1:0]                        up_tag,
  input  logic                              up_result_valid,
  input  logic [9:0]                        up_result_u,
  input  logic [9:0]                        up_result_v,
  input  logic [1:0]                        up_result_tag,

  // R0 to the chroma buffer
  output logic                              r0_valid,
  output logic [9:0]                        r0_u,
  output logic [9:0]                        r0_v,
  output logic                              r0_row_last,

  // Progress and space for the scheduler
  output logic [4:0]                        level1_rows_done,
  output logic [7:0]                        level1_columns_done,
  output logic                              level1_space,
  output logic                              level2_space,
  output logic                              context_space
);

  localparam logic [7:0] LEVEL1_WORDS = 8'(cnr_pipeline_pkg::LEVEL1_REGION_WORDS);
  localparam logic [7:0] LEVEL2_BASE = 8'(cnr_pipeline_pkg::LEVEL1_REGION_WORDS);
  localparam logic [5:0] LEVEL2_WORDS_LAST = 6'(cnr_pipeline_pkg::LEVEL2_REGION_WORDS - 1);

  // Ring arithmetic of the level-1 region
  function automatic logic [7:0] level1_add(input logic [7:0] base, input logic [7:0] words);
    logic [8:0] sum;
    sum = 9'(base) + 9'(words);
    return sum >= 9'(LEVEL1_WORDS) ? 8'(sum - 9'(LEVEL1_WORDS)) : 8'(sum);
  endfunction

  function automatic logic [7:0] level1_distance(input logic [7:0] ahead, input logic [7:0] behind);
    return ahead >= behind ? ahead - behind : ahead + LEVEL1_WORDS - behind;
  endfunction

  // Geometry helpers
  function automatic logic [7:0] columns1(input logic parity);
    return 8'(geometry[parity].width_div8) << 1;
  endfunction

  function automatic logic [6:0] columns2(input logic parity);
    return geometry[parity].width_div8;
  endfunction

  function automatic logic [10:0] rows1(input logic parity);
    return 11'(geometry[parity].height_div8) << 1;
  endfunction

  function automatic logic [7:0] words1(input logic parity);
    return 8'(cnr_pipeline_pkg::third_words(geometry[parity].width_div8));
  endfunction

  function automatic logic [5:0] words2(input logic parity);
    return 6'(cnr_pipeline_pkg::quarter_words(geometry[parity].width_div8));
  endfunction

  // ---------------------------------------------------------------------
  // Port of u_coarse_rows: writes of F1, F2 and R1, then the R0 side's
  // reads, then the R1 engine's
  // ---------------------------------------------------------------------

  logic         f1_write;
  logic [7:0]   f1_address;
  logic [5:0][19:0] f1_staging;
  logic         f2_write;
  logic [7:0]   f2_address;
  logic [3:0][29:0] f2_staging;
  logic         r1_write;
  logic [7:0]   r1_address;
  logic [5:0][19:0] r1_staging;
  logic         fetch_read;
  logic [7:0]   fetch_address;
  logic         engine_read;
  logic [7:0]   engine_address;
  logic         fetch_grant;
  logic         engine_grant;
  logic         rows_enable;
  logic         rows_write;
  logic [7:0]   rows_address;
  logic [127:0] rows_write_data;
  logic [127:0] rows_read_data;
  logic [127:0] read_register;

  assign fetch_grant = !f1_write && !f2_write && !r1_write;
  assign engine_grant = fetch_grant && !fetch_read;

  always_comb begin
    rows_enable = f1_write || f2_write || r1_write || fetch_read || engine_read;
    rows_write = f1_write || f2_write || r1_write;
    rows_write_data = {8'd0, f1_staging};
    if (f1_write) begin
      rows_address = f1_address;
    end else if (f2_write) begin
      rows_address = f2_address;
      rows_write_data = {8'd0, f2_staging};
    end else if (r1_write) begin
      rows_address = r1_address;
      rows_write_data = {8'd0, r1_staging};
    end else if (fetch_read) begin
      rows_address = fetch_address;
    end else begin
      rows_address = engine_address;
    end
  end

  cnr_sram_256x128 u_coarse_rows (
    .clk        (clk),
    .enable     (rows_enable),
    .write      (rows_write),
    .address    (rows_address),
    .write_data (rows_write_data),
    .read_data  (rows_read_data)
  );

  // Read data registered, with the reader and the sample it wanted
  logic       fetch_pending;
  logic       engine_pending;
  logic       fetch_captured;
  logic       engine_captured;
  logic [2:0] fetch_pending_slot;
  logic [2:0] engine_pending_slot;
  logic [2:0] fetch_granted_slot;
  logic [2:0] engine_granted_slot;
  logic [2:0] fetch_slot;
  logic [2:0] engine_slot;
  logic [2:0] fetch_pending_target;
  logic [2:0] engine_pending_target;
  logic [2:0] fetch_granted_target;
  logic [2:0] engine_granted_target;
  logic [2:0] fetch_target;
  logic [2:0] engine_target;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_pending <= 1'b0;
      engine_pending <= 1'b0;
      fetch_captured <= 1'b0;
      engine_captured <= 1'b0;
    end else begin
      fetch_pending <= fetch_read && fetch_grant;
      engine_pending <= engine_read && engine_grant;
      fetch_captured <= fetch_pending;
      engine_captured <= engine_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_pending || engine_pending) begin
      read_register <= rows_read_data;
    end
    fetch_granted_slot <= fetch_pending_slot;
    fetch_granted_target <= fetch_pending_target;
    engine_granted_slot <= engine_pending_slot;
    engine_granted_target <= engine_pending_target;
    fetch_slot <= fetch_granted_slot;
    fetch_target <= fetch_granted_target;
    engine_slot <= engine_granted_slot;
    engine_target <= engine_granted_target;
  end

  logic [19:0] fetched_level1;
  logic [29:0] fetched_level2;

  assign fetched_level1 = read_register[20 * fetch_slot +: 20];
  assign fetched_level2 = read_register[30 * engine_slot[1:0] +: 30];

  // ---------------------------------------------------------------------
  // F1 and F2 writers
  // ---------------------------------------------------------------------

  logic        f1_parity;
  logic [10:0] f1_row;
  logic [7:0]  f1_column;
  logic [2:0]  f1_index;
  logic [7:0]  f1_row_base;
  logic [7:0]  f1_word;
  logic [4:0]  f1_rows_done;
  logic [7:0]  f1_columns_done;
  logic [7:0]  f1_pending_columns;
  logic        f1_pending_row_end;
  logic        f1_result;
  logic        f1_last;

  assign f1_result = result_valid && result_level == 2'd1;
  assign f1_last = f1_column == columns1(f1_parity) - 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f1_parity <= 1'b0;
      f1_row <= '0;
      f1_column <= '0;
      f1_index <= '0;
      f1_row_base <= '0;
      f1_word <= '0;
      f1_write <= 1'b0;
      f1_rows_done <= '0;
      f1_columns_done <= '0;
    end else begin
      if (f1_write) begin
        f1_write <= 1'b0;
        f1_columns_done <= f1_pending_columns;
        if (f1_pending_row_end) begin
          f1_rows_done <= f1_rows_done + 5'd1;
          f1_columns_done <= '0;
        end
      end
      if (f1_result) begin
        f1_index <= (f1_index == 3'd5 || f1_last) ? 3'd0 : f1_index + 3'd1;
        f1_column <= f1_last ? 8'd0 : f1_column + 8'd1;
        if (f1_index == 3'd5 || f1_last) begin
          f1_write <= 1'b1;
          f1_address <= level1_add(f1_row_base, f1_word);
          f1_pending_columns <= f1_column + 8'd1;
          f1_pending_row_end <= f1_last;
          f1_word <= f1_last ? 8'd0 : f1_word + 8'd1;
        end
        if (f1_last) begin
          f1_row_base <= level1_add(f1_row_base, words1(f1_parity));
          f1_row <= f1_row + 11'd1;
          if (f1_row == rows1(f1_parity) - 11'd1) begin
            f1_row <= '0;
            f1_parity <= !f1_parity;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (f1_result) begin
      f1_staging[f1_index] <= {result_v, result_u};
    end
  end

  logic        f2_parity;
  logic [9:0]  f2_row;
  logic [6:0]  f2_column;
  logic [1:0]  f2_index;
  logic [5:0]  f2_row_base;
  logic [5:0]  f2_word;
  logic [4:0]  f2_rows_done;
  logic [6:0]  f2_columns_done;
  logic [6:0]  f2_pending_columns;
  logic        f2_pending_row_end;
  logic        f2_result;
  logic        f2_last;

  assign f2_result = result_valid && result_level == 2'd2;
  assign f2_last = f2_column == columns2(f2_parity) - 7'd1;
  assign anchor2_pop = f2_result;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f2_parity <= 1'b0;
      f2_row <= '0;
      f2_column <= '0;
      f2_index <= '0;
      f2_row_base <= '0;
      f2_word <= '0;
      f2_write <= 1'b0;
      f2_rows_done <= '0;
      f2_columns_done <= '0;
    end else begin
      if (f2_write && !f1_write) begin
        f2_write <= 1'b0;
        f2_columns_done <= f2_pending_columns;
        if (f2_pending_row_end) begin
          f2_rows_done <= f2_rows_done + 5'd1;
          f2_columns_done <= '0;
        end
      end
      if (f2_result) begin
        f2_index <= f2_last ? 2'd0 : f2_index + 2'd1;
        f2_column <= f2_last ? 7'd0 : f2_column + 7'd1;
        if (f2_index == 2'd3 || f2_last) begin
          f2_write <= 1'b1;
          f2_address <= LEVEL2_BASE + 8'(f2_row_base + f2_word);
          f2_pending_columns <= f2_column + 7'd1;
          f2_pending_row_end <= f2_last;
          f2_word <= f2_last ? 6'd0 : f2_word + 6'd1;
        end
        if (f2_last) begin
          f2_row_base <= f2_row_base + words2(f2_parity);
          f2_row <= f2_row + 10'd1;
          if (f2_row == geometry[f2_parity].height_div8 - 10'd1) begin
            f2_row <= '0;
            f2_parity <= !f2_parity;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (f2_result) begin
      f2_staging[f2_index] <= {anchor2_luma, result_v, result_u};
    end
  end

  // ---------------------------------------------------------------------
  // R1 engine
  // ---------------------------------------------------------------------

  // Each support row keeps the columns (i-1, i, i+1) of fine column j, i =
  // j >> 1: an even j takes the first two, an odd j the last two. The third
  // column is loaded as soon as an odd j has moved the window on. Reads:
  // 0 and 1 column 0 of the above and own rows into the first two, 2 and 3
  // the third column, 4 the F1 sample.
  logic        engine_parity;
  logic [10:0] engine_row;
  logic [7:0]  engine_column;
  logic [6:0]  engine_third;
  logic [7:0]  engine_row_base;
  logic [5:0]  engine_above_base;
  logic [5:0]  engine_own_base;
  logic [4:0]  engine_level2_row;
  logic [4:0]  engine_level1_row;
  logic [2:0][29:0] engine_above;
  logic [2:0][29:0] engine_own;
  logic [19:0] engine_fine;
  logic [4:0]  engine_needs;
  logic [4:0]  engine_outstanding;
  logic [4:0]  engine_next;
  logic        engine_ready;
  logic        engine_issue;
  logic        engine_last;
  logic [6:0]  engine_last_column;
  logic [6:0]  engine_read_column;
  logic [4:0]  level2_rows_ahead;
  logic [4:0]  level1_rows_ahead;
  logic        engine_level2_written;
  logic        engine_level1_written;
  logic [4:0]  engine_wanted;
  logic        r0_issue;

  assign engine_last_column = columns2(engine_parity) - 7'd1;
  assign engine_last = engine_column == columns1(engine_parity) - 8'd1;
  assign engine_next = engine_needs & (~engine_needs + 5'd1);
  assign engine_read_column = (engine_next[0] || engine_next[1]) ? 7'd0 : engine_third;
  assign level2_rows_ahead = f2_rows_done - engine_level2_row;
  assign engine_level2_written = (level2_rows_ahead != 5'd0 && !level2_rows_ahead[4])
                                 || (level2_rows_ahead == 5'd0 && f2_columns_done > engine_read_column);
  assign level1_rows_ahead = f1_rows_done - engine_level1_row;
  assign engine_level1_written = (level1_rows_ahead != 5'd0 && !level1_rows_ahead[4])
                                 || (level1_rows_ahead == 5'd0 && f1_columns_done > engine_column);

  always_comb begin
    engine_read = engine_next[4] ? engine_level1_written
                                 : (engine_next != 5'd0 && engine_level2_written);
    engine_pending_slot = {1'b0, engine_read_column[1:0]};
    engine_pending_target = 3'd4;
    engine_address = level1_add(engine_row_base, 8'(engine_column / 8'd6));
    for (int t = 3; t >= 0; t--) begin
      if (engine_next[t]) begin
        engine_pending_target = 3'(t);
        engine_address = LEVEL2_BASE + 8'(6'(t[0] ? engine_own_base : engine_above_base)
                                          + 6'(engine_read_column >> 2));
      end
    end
    if (engine_next[4]) begin
      engine_pending_slot = 3'(engine_column % 8'd6);
    end
  end

  // An even column needs the first two columns and F1, an odd one all
  assign engine_wanted = engine_column[0] ? 5'b11111 : 5'b10011;
  assign engine_ready = ((engine_needs | engine_outstanding) & engine_wanted) == 5'd0
                        && anchor1_valid;
  assign engine_issue = engine_ready && !r0_issue;
  assign anchor1_pop = engine_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_parity <= 1'b0;
      engine_row <= '0;
      engine_column <= '0;
      engine_third <= 7'd1;
      engine_row_base <= '0;
      engine_above_base <= '0;
      engine_own_base <= '0;
      engine_level2_row <= '0;
      engine_level1_row <= '0;
      engine_needs <= 5'b11111;
      engine_outstanding <= '0;
    end else begin
      if (engine_read && engine_grant) begin
        engine_needs <= engine_needs & ~engine_next;
        engine_outstanding <= engine_outstanding | engine_next;
      end
      if (engine_captured) begin
        engine_outstanding[engine_target] <= 1'b0;
      end
      if (engine_issue) begin
        engine_column <= engine_column + 8'd1;
        engine_needs <= 5'b10000;
        if (engine_column[0]) begin
          engine_needs <= 5'b11100;
          engine_third <= 7'(engine_column >> 1) + 7'd2 > engine_last_column
                          ? engine_last_column : 7'(engine_column >> 1) + 7'd2;
        end
        if (engine_last) begin
          engine_column <= '0;
          engine_third <= 7'd1;
          engine_needs <= 5'b11111;
          engine_row <= engine_row + 11'd1;
          engine_level1_row <= engine_level1_row + 5'd1;
          engine_row_base <= level1_add(engine_row_base, words1(engine_parity));
          if (engine_row[0]) begin
            engine_above_base <= engine_own_base;
            engine_own_base <= engine_own_base + words2(engine_parity);
            engine_level2_row <= engine_level2_row + 5'd1;
          end
          if (engine_row == rows1(engine_parity) - 11'd1) begin
            engine_row <= '0;
            engine_parity <= !engine_parity;
            engine_above_base <= engine_own_base + words2(engine_parity);
            engine_own_base <= engine_own_base + words2(engine_parity);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (engine_issue && engine_column[0]) begin
      engine_above[1:0] <= engine_above[2:1];
      engine_own[1:0] <= engine_own[2:1];
    end
    if (engine_captured) begin
      case (engine_target)
        3'd0: begin
          engine_above[0] <= fetched_level2;
          engine_above[1] <= fetched_level2;
        end
        3'd1: begin
          engine_own[0] <= fetched_level2;
          engine_own[1] <= fetched_level2;
        end
        3'd2: engine_above[2] <= fetched_level2;
        3'd3: engine_own[2] <= fetched_level2;
        default: engine_fine <= read_register[20 * engine_slot +: 20];
      endcase
    end
  end

  // ---------------------------------------------------------------------
  // R0 side: F0 results, job contexts and the R1 support
  // ---------------------------------------------------------------------

  logic        f0_empty;
  logic        f0_full;
  logic [19:0] f0_head;
  logic [3:0]  f0_count;
  logic        context_empty;
  logic        context_full;
  logic [49:0] context_head;
  logic [3:0]  context_count;

  cnr_fifo #(.WIDTH(20), .DEPTH(8)) u_f0_results (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (result_valid && result_level == 2'd0),
    .push_data ({result_v, result_u}),
    .pop       (r0_issue),
    .empty     (f0_empty),
    .full      (f0_full),
    .head      (f0_head),
    .count     (f0_count)
  );

  cnr_fifo #(.WIDTH(50), .DEPTH(8)) u_contexts (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (context_push),
    .push_data ({context_anchor, context_fine}),
    .pop       (r0_issue),
    .empty     (context_empty),
    .full      (context_full),
    .head      (context_head),
    .count     (context_count)
  );

  // Level-0 jobs wait while the contexts could overflow
  assign context_space = context_count < 4'd6;

  // Support fetcher, following the level-0 jobs in order, with the same
  // window as the R1 engine: reads 0 and 1 column 0, 2 and 3 the third column
  logic        fetch_parity;
  logic [11:0] fetch_row;
  logic [7:0]  fetch_column;
  logic [7:0]  fetch_third;
  logic [7:0]  fetch_above_base;
  logic [7:0]  fetch_own_base;
  logic [2:0][19:0] fetch_above;
  logic [2:0][19:0] fetch_own;
  logic [3:0]  fetch_needs;
  logic [3:0]  fetch_outstanding;
  logic [3:0]  fetch_next;
  logic [3:0]  fetch_wanted;
  logic [7:0]  fetch_last_column;
  logic [7:0]  fetch_read_column;
  logic        fetch_row_last;

  assign fetch_last_column = columns1(fetch_parity) - 8'd1;
  assign fetch_row_last = fetch_column == (8'(geometry[fetch_parity].width_div8) << 2) - 8'd1;
  assign fetch_next = fetch_needs & (~fetch_needs + 4'd1);
  assign fetch_read_column = (fetch_next[0] || fetch_next[1]) ? 8'd0 : fetch_third;

  always_comb begin
    fetch_read = !context_empty && fetch_needs != 4'd0;
    fetch_address = level1_add((fetch_next[0] || fetch_next[2]) ? fetch_above_base : fetch_own_base,
                               8'(fetch_read_column / 8'd6));
    fetch_pending_slot = 3'(fetch_read_column % 8'd6);
    fetch_pending_target = 3'd0;
    for (int t = 3; t >= 0; t--) begin
      if (fetch_next[t]) begin
        fetch_pending_target = 3'(t);
      end
    end
  end

  // R0 jobs at least two cycles apart, so that an R0 word whose write waits
  // one cycle behind a raw write is not overwritten
  logic r0_recent;

  assign fetch_wanted = fetch_column[0] ? 4'b1111 : 4'b0011;
  assign r0_issue = !f0_empty && !context_empty && !r0_recent
                    && ((fetch_needs | fetch_outstanding) & fetch_wanted) == 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r0_recent <= 1'b0;
      fetch_parity <= 1'b0;
      fetch_row <= '0;
      fetch_column <= '0;
      fetch_third <= 8'd1;
      fetch_above_base <= '0;
      fetch_own_base <= '0;
      fetch_needs <= 4'b1111;
      fetch_outstanding <= '0;
    end else begin
      r0_recent <= r0_issue;
      if (fetch_read && fetch_grant) begin
        fetch_needs <= fetch_needs & ~fetch_next;
        fetch_outstanding <= fetch_outstanding | fetch_next;
      end
      if (fetch_captured) begin
        fetch_outstanding[fetch_target[1:0]] <= 1'b0;
      end
      if (r0_issue) begin
        fetch_column <= fetch_column + 8'd1;
        if (fetch_column[0]) begin
          fetch_needs <= 4'b1100;
          fetch_third <= (fetch_column >> 1) + 8'd2 > fetch_last_column
                         ? fetch_last_column : (fetch_column >> 1) + 8'd2;
        end
        if (fetch_row_last) begin
          fetch_column <= '0;
          fetch_third <= 8'd1;
          fetch_needs <= 4'b1111;
          fetch_row <= fetch_row + 12'd1;
          // Rows 2i and 2i+1 share level-1 rows i-1 and i
          if (fetch_row[0]) begin
            fetch_above_base <= fetch_own_base;
            fetch_own_base <= level1_add(fetch_own_base, words1(fetch_parity));
          end
          if (fetch_row == (12'(geometry[fetch_parity].height_div8) << 2) - 12'd1) begin
            fetch_row <= '0;
            fetch_parity <= !fetch_parity;
            fetch_above_base <= level1_add(fetch_own_base, words1(fetch_parity));
            fetch_own_base <= level1_add(fetch_own_base, words1(fetch_parity));
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (r0_issue && fetch_column[0]) begin
      fetch_above[1:0] <= fetch_above[2:1];
      fetch_own[1:0] <= fetch_own[2:1];
    end
    if (fetch_captured) begin
      case (fetch_target[1:0])
        2'd0: begin
          fetch_above[0] <= fetched_level1;
          fetch_above[1] <= fetched_level1;
        end
        2'd1: begin
          fetch_own[0] <= fetched_level1;
          fetch_own[1] <= fetched_level1;
        end
        2'd2: fetch_above[2] <= fetched_level1;
        default: fetch_own[2] <= fetched_level1;
      endcase
    end
  end

  // Ring space: a level-1 row is free once level 0 has passed it, a
  // level-2 row once the R1 engine has
  logic [7:0] level1_used;
  logic [5:0] level2_used;

  assign level1_used = level1_distance(f1_row_base, fetch_above_base) + f1_word;
  assign level2_used = f2_row_base + f2_word - engine_above_base;
  assign level1_space = level1_used + 8'd3 < LEVEL1_WORDS;
  assign level2_space = level2_used < LEVEL2_WORDS_LAST - 6'd2;

  // ---------------------------------------------------------------------
  // Upsampler jobs: R0 first, R1 in the other cycles
  // ---------------------------------------------------------------------

  logic [1:0][29:0] level2_pair_above;
  logic [1:0][29:0] level2_pair_own;

  always_comb begin
    if (engine_column[0]) begin
      level2_pair_above = {engine_above[2], engine_above[1]};
      level2_pair_own = {engine_own[2], engine_own[1]};
    end else begin
      level2_pair_above = {engine_above[1], engine_above[0]};
      level2_pair_own = {engine_own[1], engine_own[0]};
    end
  end

  always_comb begin
    up_valid = r0_issue || engine_issue;
    up_level = !r0_issue;
    if (r0_issue) begin
      up_parity = fetch_parity;
      up_row_odd = fetch_row[0];
      up_col_odd = fetch_column[0];
      up_fine_luma = context_head[9:0];
      up_fine_u = f0_head[9:0];
      up_fine_v = f0_head[19:10];
      up_support_luma = context_head[49:10];
      if (fetch_column[0]) begin
        up_support_u = {fetch_own[2][9:0], fetch_own[1][9:0], fetch_above[2][9:0], fetch_above[1][9:0]};
        up_support_v = {fetch_own[2][19:10], fetch_own[1][19:10], fetch_above[2][19:10], fetch_above[1][19:10]};
      end else begin
        up_support_u = {fetch_own[1][9:0], fetch_own[0][9:0], fetch_above[1][9:0], fetch_above[0][9:0]};
        up_support_v = {fetch_own[1][19:10], fetch_own[0][19:10], fetch_above[1][19:10], fetch_above[0][19:10]};
      end
      up_tag = {fetch_row_last, 1'b0};
    end else begin
      up_parity = engine_parity;
      up_row_odd = engine_row[0];
      up_col_odd = engine_column[0];
      up_fine_luma = anchor1_luma;
      up_fine_u = engine_fine[9:0];
      up_fine_v = engine_fine[19:10];
      up_support_luma = {level2_pair_own[1][29:20], level2_pair_own[0][29:20],
                         level2_pair_above[1][29:20], level2_pair_above[0][29:20]};
      up_support_u = {level2_pair_own[1][9:0], level2_pair_own[0][9:0],
                      level2_pair_above[1][9:0], level2_pair_above[0][9:0]};
      up_support_v = {level2_pair_own[1][19:10], level2_pair_own[0][19:10],
                      level2_pair_above[1][19:10], level2_pair_above[0][19:10]};
      up_tag = {engine_last, 1'b1};
    end
  end

  // R1 results are written in place of their F1 word
  logic [2:0]  r1_index;
  logic [7:0]  r1_row_base;
  logic [7:0]  r1_word;
  logic        r1_parity;
  logic [10:0] r1_row;
  logic [7:0]  r1_pending_columns;
  logic        r1_pending_row_end;
  logic        r1_result;
  logic        r1_result_last;

  assign r1_result = up_result_valid && up_result_tag[0];
  assign r1_result_last = up_result_tag[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r1_index <= '0;
      r1_row_base <= '0;
      r1_word <= '0;
      r1_parity <= 1'b0;
      r1_row <= '0;
      r1_write <= 1'b0;
      level1_rows_done <= '0;
      level1_columns_done <= '0;
    end else begin
      if (r1_write && !f1_write && !f2_write) begin
        r1_write <= 1'b0;
        level1_columns_done <= r1_pending_columns;
        if (r1_pending_row_end) begin
          level1_rows_done <= level1_rows_done + 5'd1;
          level1_columns_done <= '0;
        end
      end
      if (r1_result) begin
        r1_index <= (r1_index == 3'd5 || r1_result_last) ? 3'd0 : r1_index + 3'd1;
        if (r1_index == 3'd5 || r1_result_last) begin
          r1_write <= 1'b1;
          r1_address <= level1_add(r1_row_base, r1_word);
          r1_pending_columns <= 8'(r1_word) * 8'd6 + 8'(r1_index) + 8'd1;
          r1_pending_row_end <= r1_result_last;
          r1_word <= r1_result_last ? 8'd0 : r1_word + 8'd1;
        end
        if (r1_result_last) begin
          r1_row_base <= level1_add(r1_row_base, words1(r1_parity));
          r1_row <= r1_row + 11'd1;
          if (r1_row == rows1(r1_parity) - 11'd1) begin
            r1_row <= '0;
            r1_parity <= !r1_parity;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (r1_result) begin
      r1_staging[r1_index] <= {up_result_v, up_result_u};
    end
  end

  assign r0_valid = up_result_valid && !up_result_tag[0];
  assign r0_u = up_result_u;
  assign r0_v = up_result_v;
  assign r0_row_last = up_result_tag[1];

endmodule
