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

  // Level-0 job context from the window, the cycle after context_next
  input  logic                              context_next,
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
  output logic [6:0]                        level1_rows_done,
  output logic [7:0]                        level1_columns_done,
  output logic                              level1_space,
  output logic                              level2_space,
  output logic                              context_space
);

  localparam logic [7:0] LEVEL1_WORDS = 8'(cnr_pipeline_pkg::LEVEL1_REGION_WORDS);
  localparam logic [1:0] LEVEL2_PAGE = 2'(cnr_pipeline_pkg::LEVEL1_REGION_WORDS >> 6);

  // Ring arithmetic of the level-1 region
  function automatic logic [7:0] level1_add(input logic [7:0] base, input logic [7:0] words);
    logic [8:0] sum;
    sum = 9'(base) + 9'(words);
    return sum >= 9'(LEVEL1_WORDS) ? 8'(sum - 9'(LEVEL1_WORDS)) : 8'(sum);
  endfunction

  function automatic logic [7:0] level1_next(input logic [7:0] word);
    return word == LEVEL1_WORDS - 8'd1 ? 8'd0 : word + 8'd1;
  endfunction

  function automatic logic [2:0] slot_next(input logic [2:0] slot);
    return slot == 3'd5 ? 3'd0 : slot + 3'd1;
  endfunction

  // ---------------------------------------------------------------------
  // Geometry of both table copies, registered. A copy changes only at the
  // start of a frame of its parity, long before its first coarse result.
  // Each walker compares its position with the geometry of its frame in a
  // registered flag; a walker changes frame at least two cycles before it
  // next uses one.
  // ---------------------------------------------------------------------

  logic        f1_parity;
  logic        f2_parity;
  logic        engine_parity;
  logic        fetch_parity;

  cnr_pipeline_pkg::geometry_t [1:0] frame_geometry;
  logic [1:0][7:0]                   level1_row_words;
  logic [1:0][5:0]                   level2_row_words;

  // The copy is kept apart from the other modules' copies
  (* keep *) always_ff @(posedge clk) begin
    frame_geometry <= geometry;
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      level1_row_words[p] <= 8'(cnr_pipeline_pkg::third_words(frame_geometry[p].width_div8));
      level2_row_words[p] <= 6'(cnr_pipeline_pkg::quarter_words(frame_geometry[p].width_div8));
    end
  end

  // Columns and rows of a level in the frame of a walker
  function automatic logic [8:0] columns_of(input logic parity, input int unsigned level);
    return 9'(frame_geometry[parity].width_div8) << (2 - level);
  endfunction

  function automatic logic [11:0] rows_of(input logic parity, input int unsigned level);
    return 12'(frame_geometry[parity].height_div8) << (2 - level);
  endfunction

  // ---------------------------------------------------------------------
  // Port of u_coarse_rows: writes of F1, F2 and R1, then the R0 side's
  // reads, then the R1 engine's. The write of each cycle is chosen a cycle
  // ahead, so the write selects are registers.
  // ---------------------------------------------------------------------

  logic             f1_write;
  logic [7:0]       f1_address;
  logic [5:0][19:0] f1_staging;
  logic             f2_write;
  logic             f2_waiting;
  logic [5:0]       f2_address;
  logic [3:0][29:0] f2_staging;
  logic             r1_write;
  logic             r1_waiting;
  logic [7:0]       r1_address;
  logic [5:0][19:0] r1_staging;
  logic             fetch_read;
  logic [3:0]       fetch_next;
  logic [7:0]       fetch_address;
  logic [2:0]       fetch_slot;
  logic             engine_read;
  logic [4:0]       engine_next;
  logic [7:0]       engine_address;
  logic [2:0]       engine_slot;
  logic             any_write;
  logic             fetch_grant;
  logic             engine_grant;
  logic             rows_enable;
  logic             rows_write;
  logic [7:0]       rows_address;
  logic [127:0]     rows_write_data;
  logic [127:0]     rows_read_data;

  assign fetch_grant = fetch_read && !any_write;
  assign engine_grant = engine_read && !any_write && !fetch_read;

  always_comb begin
    rows_enable = any_write || fetch_read || engine_read;
    rows_write = any_write;
    rows_write_data = ({128{f1_write}} & {8'd0, f1_staging})
                      | ({128{f2_write}} & {8'd0, f2_staging})
                      | ({128{r1_write}} & {8'd0, r1_staging});
    if (any_write) begin
      rows_address = ({8{f1_write}} & f1_address)
                     | ({8{f2_write}} & {LEVEL2_PAGE, f2_address})
                     | ({8{r1_write}} & r1_address);
    end else if (fetch_read) begin
      rows_address = fetch_address;
    end else begin
      rows_address = engine_address;
    end
  end

  // Writes waiting, and the one of the next cycle: F1 first, then F2
  logic f1_complete;
  logic f2_complete;
  logic r1_complete;
  logic f2_waiting_next;
  logic r1_waiting_next;

  assign f2_waiting_next = (f2_waiting && !f2_write) || f2_complete;
  assign r1_waiting_next = (r1_waiting && !r1_write) || r1_complete;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      any_write <= 1'b0;
      f1_write <= 1'b0;
      f2_write <= 1'b0;
      r1_write <= 1'b0;
      f2_waiting <= 1'b0;
      r1_waiting <= 1'b0;
    end else begin
      any_write <= f1_complete || f2_waiting_next || r1_waiting_next;
      f1_write <= f1_complete;
      f2_write <= f2_waiting_next && !f1_complete;
      r1_write <= r1_waiting_next && !f1_complete && !f2_waiting_next;
      f2_waiting <= f2_waiting_next;
      r1_waiting <= r1_waiting_next;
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

  // The read word is taken apart straight from the macro, in the cycle
  // after the read, with the reader and the sample it wanted
  logic [3:0] fetch_capture;
  logic [4:0] engine_capture;
  logic [2:0] fetch_data_slot;
  logic [2:0] engine_data_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_capture <= '0;
      engine_capture <= '0;
    end else begin
      fetch_capture <= fetch_grant ? fetch_next : 4'd0;
      engine_capture <= engine_grant ? engine_next : 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    fetch_data_slot <= fetch_slot;
    engine_data_slot <= engine_slot;
  end

  logic [19:0] fetched_level1;
  logic [19:0] fetched_fine;
  logic [29:0] fetched_level2;

  assign fetched_level1 = rows_read_data[20 * fetch_data_slot +: 20];
  assign fetched_fine = rows_read_data[20 * engine_data_slot +: 20];
  assign fetched_level2 = rows_read_data[30 * engine_data_slot[1:0] +: 30];

  // ---------------------------------------------------------------------
  // F1 and F2 writers. Rows follow each other in their ring without gaps,
  // so each writer's address only counts on.
  // ---------------------------------------------------------------------

  logic [10:0] f1_row;
  logic [7:0]  f1_column;
  logic [2:0]  f1_index;
  logic [7:0]  f1_next_address;
  logic [6:0]  f1_rows_done;
  logic [7:0]  f1_columns_done;
  logic [7:0]  f1_pending_columns;
  logic        f1_pending_row_end;
  logic        f1_result;
  logic        f1_last;
  logic        f1_word_end;
  logic        f1_frame_last;

  // f1_last and f1_word_end are registered: the next result ends its row,
  // or its word
  always_ff @(posedge clk) begin
    f1_frame_last <= 12'(f1_row) + 12'd1 == rows_of(f1_parity, 1);
  end

  assign f1_result = result_valid && result_level == 2'd1;
  assign f1_complete = f1_result && f1_word_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f1_parity <= 1'b0;
      f1_row <= '0;
      f1_column <= '0;
      f1_index <= '0;
      f1_last <= 1'b0;
      f1_word_end <= 1'b0;
      f1_next_address <= '0;
      f1_rows_done <= '0;
      f1_columns_done <= '0;
    end else begin
      if (f1_write) begin
        f1_columns_done <= f1_pending_columns;
        if (f1_pending_row_end) begin
          f1_rows_done <= f1_rows_done + 7'd1;
          f1_columns_done <= '0;
        end
      end
      if (f1_result) begin
        f1_index <= f1_word_end ? 3'd0 : f1_index + 3'd1;
        f1_column <= f1_last ? 8'd0 : f1_column + 8'd1;
        f1_last <= !f1_last && 9'(f1_column) + 9'd2 == columns_of(f1_parity, 1);
        f1_word_end <= (!f1_word_end && f1_index == 3'd4)
                       || (!f1_last && 9'(f1_column) + 9'd2 == columns_of(f1_parity, 1));
        if (f1_complete) begin
          f1_next_address <= level1_next(f1_next_address);
        end
        if (f1_last) begin
          f1_row <= f1_row + 11'd1;
          if (f1_frame_last) begin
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
    if (f1_complete) begin
      f1_address <= f1_next_address;
      f1_pending_columns <= f1_column + 8'd1;
      f1_pending_row_end <= f1_last;
    end
  end

  logic [9:0]  f2_row;
  logic [6:0]  f2_column;
  logic [1:0]  f2_index;
  logic [5:0]  f2_next_address;
  logic [6:0]  f2_rows_done;
  logic [6:0]  f2_columns_done;
  logic [6:0]  f2_pending_columns;
  logic        f2_pending_row_end;
  logic        f2_result;
  logic        f2_last;
  logic        f2_word_end;
  logic        f2_frame_last;

  always_ff @(posedge clk) begin
    f2_frame_last <= 12'(f2_row) + 12'd1 == rows_of(f2_parity, 2);
  end

  assign f2_result = result_valid && result_level == 2'd2;
  assign f2_complete = f2_result && f2_word_end;
  assign anchor2_pop = f2_result;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f2_parity <= 1'b0;
      f2_row <= '0;
      f2_column <= '0;
      f2_index <= '0;
      f2_last <= 1'b0;
      f2_word_end <= 1'b0;
      f2_next_address <= '0;
      f2_rows_done <= '0;
      f2_columns_done <= '0;
    end else begin
      if (f2_write) begin
        f2_columns_done <= f2_pending_columns;
        if (f2_pending_row_end) begin
          f2_rows_done <= f2_rows_done + 7'd1;
          f2_columns_done <= '0;
        end
      end
      if (f2_result) begin
        f2_index <= f2_last ? 2'd0 : f2_index + 2'd1;
        f2_column <= f2_last ? 7'd0 : f2_column + 7'd1;
        f2_last <= !f2_last && 9'(f2_column) + 9'd2 == columns_of(f2_parity, 2);
        f2_word_end <= (!f2_word_end && f2_index == 2'd2)
                       || (!f2_last && 9'(f2_column) + 9'd2 == columns_of(f2_parity, 2));
        if (f2_complete) begin
          f2_next_address <= f2_next_address + 6'd1;
        end
        if (f2_last) begin
          f2_row <= f2_row + 10'd1;
          if (f2_frame_last) begin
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
    if (f2_complete) begin
      f2_address <= f2_next_address;
      f2_pending_columns <= f2_column + 7'd1;
      f2_pending_row_end <= f2_last;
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
  logic             engine_go;
  logic             engine_next_go;
  logic             engine_shift;
  logic             engine_row_step;
  logic [10:0]      engine_row;
  logic [7:0]       engine_column;
  logic [2:0]       engine_fine_slot;
  logic [7:0]       engine_fine_address;
  logic [6:0]       engine_third;
  logic             engine_third_last;
  logic [5:0]       engine_above_base;
  logic [5:0]       engine_own_base;
  logic [5:0]       engine_next_own_base;
  logic [5:0]       engine_above_third;
  logic [5:0]       engine_own_third;
  logic [6:0]       engine_level2_row;
  logic [6:0]       engine_level1_row;
  logic [2:0][29:0] engine_above;
  logic [2:0][29:0] engine_own;
  logic [19:0]      engine_fine;
  logic [4:0]       engine_needs;
  logic [4:0]       engine_outstanding;
  logic [4:0]       engine_wanted;
  logic             engine_ready;
  logic             engine_last;
  logic             engine_frame_last;
  logic             level1_written;
  logic             level2_first_written;
  logic             level2_third_written;

  assign engine_next = engine_needs & (~engine_needs + 5'd1);

  // Position after this cycle's R1 job
  logic [7:0] engine_column_next;
  logic [6:0] engine_third_next;
  logic [6:0] engine_level1_row_next;
  logic [6:0] engine_level2_row_next;

  always_comb begin
    engine_column_next = engine_column;
    engine_third_next = engine_third;
    engine_level1_row_next = engine_level1_row;
    engine_level2_row_next = engine_level2_row;
    if (engine_go) begin
      engine_column_next = engine_column + 8'd1;
      if (engine_column[0] && !engine_third_last) begin
        engine_third_next = engine_third + 7'd1;
      end
      if (engine_last) begin
        engine_column_next = '0;
        engine_third_next = 7'd1;
        engine_level1_row_next = engine_level1_row + 7'd1;
        if (engine_row[0]) begin
          engine_level2_row_next = engine_level2_row + 7'd1;
        end
      end
    end
  end

  // Readiness of the reads at the position of the next cycle, registered
  logic [6:0] level1_rows_ahead;
  logic [6:0] level2_rows_ahead;

  assign level1_rows_ahead = f1_rows_done - engine_level1_row_next;
  assign level2_rows_ahead = f2_rows_done - engine_level2_row_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_last <= 1'b0;
    end else begin
      engine_last <= 9'(engine_column_next) + 9'd1 == columns_of(engine_parity, 1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level1_written <= 1'b0;
      level2_first_written <= 1'b0;
      level2_third_written <= 1'b0;
    end else begin
      level1_written <= (level1_rows_ahead != 7'd0 && !level1_rows_ahead[6])
                        || (level1_rows_ahead == 7'd0 && f1_columns_done > engine_column_next);
      level2_first_written <= (level2_rows_ahead != 7'd0 && !level2_rows_ahead[6])
                              || (level2_rows_ahead == 7'd0 && f2_columns_done != 7'd0);
      level2_third_written <= (level2_rows_ahead != 7'd0 && !level2_rows_ahead[6])
                              || (level2_rows_ahead == 7'd0 && f2_columns_done > engine_third_next);
    end
  end

  always_comb begin
    engine_read = engine_next[4] ? level1_written
                : (engine_next[0] || engine_next[1]) ? level2_first_written
                : engine_next != 5'd0 && level2_third_written;
    engine_slot = {1'b0, engine_third[1:0]};
    engine_address = {LEVEL2_PAGE, engine_own_third};
    if (engine_next[0]) begin
      engine_slot = 3'd0;
      engine_address = {LEVEL2_PAGE, engine_above_base};
    end else if (engine_next[1]) begin
      engine_slot = 3'd0;
      engine_address = {LEVEL2_PAGE, engine_own_base};
    end else if (engine_next[2]) begin
      engine_address = {LEVEL2_PAGE, engine_above_third};
    end else if (engine_next[4]) begin
      engine_slot = engine_fine_slot;
      engine_address = engine_fine_address;
    end
  end

  // An even column needs the first two columns and F1, an odd one all
  assign engine_wanted = engine_column[0] ? 5'b11111 : 5'b10011;
  assign engine_ready = ((engine_needs | engine_outstanding) & engine_wanted) == 5'd0
                        && anchor1_valid;
  assign anchor1_pop = engine_go;

  // The third column stops at the last column; it moves at most every
  // second job, so a flag one cycle old is enough
  always_ff @(posedge clk) begin
    engine_next_own_base <= engine_own_base + level2_row_words[engine_parity];
    engine_third_last <= 9'(engine_third) + 9'd1 == columns_of(engine_parity, 2);
    engine_frame_last <= 12'(engine_row) + 12'd1 == rows_of(engine_parity, 1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_parity <= 1'b0;
      engine_row <= '0;
      engine_column <= '0;
      engine_fine_slot <= '0;
      engine_fine_address <= '0;
      engine_third <= 7'd1;
      engine_above_base <= '0;
      engine_own_base <= '0;
      engine_above_third <= '0;
      engine_own_third <= '0;
      engine_level2_row <= '0;
      engine_level1_row <= '0;
      engine_needs <= 5'b11111;
      engine_outstanding <= '0;
    end else begin
      if (engine_grant) begin
        engine_needs <= engine_needs & ~engine_next;
      end
      engine_outstanding <= (engine_grant ? engine_outstanding | engine_next : engine_outstanding)
                            & ~engine_capture;
      engine_column <= engine_column_next;
      engine_third <= engine_third_next;
      engine_level1_row <= engine_level1_row_next;
      engine_level2_row <= engine_level2_row_next;
      if (engine_go) begin
        engine_fine_slot <= slot_next(engine_fine_slot);
        if (engine_fine_slot == 3'd5) begin
          engine_fine_address <= level1_next(engine_fine_address);
        end
        engine_needs <= 5'b10000;
        if (engine_column[0]) begin
          engine_needs <= 5'b11100;
          if (!engine_third_last && engine_third[1:0] == 2'd3) begin
            engine_above_third <= engine_above_third + 6'd1;
            engine_own_third <= engine_own_third + 6'd1;
          end
        end
      end
      if (engine_row_step) begin
        engine_fine_slot <= '0;
        engine_fine_address <= level1_next(engine_fine_address);
        engine_needs <= 5'b11111;
        engine_row <= engine_row + 11'd1;
        engine_above_third <= engine_above_base;
        engine_own_third <= engine_own_base;
        if (engine_row[0]) begin
          engine_above_base <= engine_own_base;
          engine_own_base <= engine_next_own_base;
          engine_above_third <= engine_own_base;
          engine_own_third <= engine_next_own_base;
        end
        if (engine_frame_last) begin
          engine_row <= '0;
          engine_parity <= !engine_parity;
          engine_above_base <= engine_next_own_base;
          engine_own_base <= engine_next_own_base;
          engine_above_third <= engine_next_own_base;
          engine_own_third <= engine_next_own_base;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (engine_shift) begin
      engine_above[1:0] <= engine_above[2:1];
      engine_own[1:0] <= engine_own[2:1];
    end
    if (engine_capture[0]) begin
      engine_above[0] <= fetched_level2;
      engine_above[1] <= fetched_level2;
    end
    if (engine_capture[1]) begin
      engine_own[0] <= fetched_level2;
      engine_own[1] <= fetched_level2;
    end
    if (engine_capture[2]) begin
      engine_above[2] <= fetched_level2;
    end
    if (engine_capture[3]) begin
      engine_own[2] <= fetched_level2;
    end
    if (engine_capture[4]) begin
      engine_fine <= fetched_fine;
    end
  end

  // ---------------------------------------------------------------------
  // R0 side: F0 results, job contexts and the R1 support
  // ---------------------------------------------------------------------

  // Level-0 jobs in flight: each entry takes the job's context when the job
  // leaves the window and its F0 result later. The head is always entry 0,
  // so the R0 job reads its fields without a select; a level-0 job waits
  // while all entries are taken. There are entries for a job every SLOT
  // cycles over the filter latency and five cycles more.
  localparam int unsigned SLOT = (25 + cnr_pkg::LANES - 1) / cnr_pkg::LANES;
  localparam int unsigned CONTEXTS = (cnr_pkg::FILTER_LATENCY + 5 + SLOT - 1) / SLOT;
  localparam int unsigned COUNT_BITS = $clog2(CONTEXTS + 1);

  typedef struct packed {
    logic [19:0]     result;
    logic [3:0][9:0] anchor;
    logic [9:0]      fine;
  } context_t;

  logic                        r0_go;
  logic                        r0_next;
  logic                        fetch_shift;
  logic                        fetch_row_step;
  logic                        fetch_column_step;
  logic                        fetch_third_step;
  logic [CONTEXTS-1:0]         context_pop;
  context_t [CONTEXTS-1:0]     contexts;
  logic [COUNT_BITS-1:0]       context_count;
  logic [COUNT_BITS-1:0]       result_count;
  logic [COUNT_BITS-1:0]       context_index;
  logic [COUNT_BITS-1:0]       result_index;
  logic                        result_push;
  logic                        context_push;
  logic                        context_empty;

  assign result_push = result_valid && result_level == 2'd0;
  assign context_index = context_count - COUNT_BITS'(r0_go);
  assign result_index = result_count - COUNT_BITS'(r0_go);
  assign context_empty = context_count == '0;
  assign context_space = context_count != COUNT_BITS'(CONTEXTS);

  // Entries that a push and a result of this cycle go to, one-hot and
  // registered, with this cycle's R0 job already taken out
  logic [CONTEXTS:0] context_slot;
  logic [CONTEXTS:0] result_slot;

  function automatic logic [CONTEXTS:0] slot_move(input logic [CONTEXTS:0] slot,
                                                 input logic push,
                                                 input logic pop);
    if (push && !pop) begin
      return slot << 1;
    end
    if (pop && !push) begin
      return slot >> 1;
    end
    return slot;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_slot <= (CONTEXTS + 1)'(1);
    end else begin
      result_slot <= slot_move(result_slot, result_push, r0_next);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_slot <= (CONTEXTS + 1)'(1);
      context_push <= 1'b0;
    end else begin
      context_slot <= slot_move(context_slot, context_push, r0_next);
      context_push <= context_next;
    end
  end

  // The context of a job comes in the cycle after context_next, so the
  // entry it goes to is known a cycle ahead; three copies of the write
  // enables each take a third of an entry
  logic [2:0][CONTEXTS-1:0] context_write;

  for (genvar g = 0; g < 3; g++) begin : g_context_write
    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        context_write[g] <= '0;
      end else begin
        context_write[g] <= context_next ? CONTEXTS'(slot_move(context_slot, context_push, r0_next)) : '0;
      end
    end
  end

  // Copies of the pop for the shift of the entries
  for (genvar k = 0; k < CONTEXTS; k++) begin : g_context_pop
    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        context_pop[k] <= 1'b0;
      end else begin
        context_pop[k] <= r0_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < CONTEXTS; k++) begin
      if (context_pop[k] && k + 1 < CONTEXTS) begin
        contexts[k] <= contexts[(k + 1) % CONTEXTS];
      end
      if (context_write[0][k]) begin
        contexts[k].anchor[1:0] <= context_anchor[1:0];
      end
      if (context_write[1][k]) begin
        contexts[k].anchor[3:2] <= context_anchor[3:2];
      end
      if (context_write[2][k]) begin
        contexts[k].fine <= context_fine;
      end
      if (result_push && result_slot[k]) begin
        contexts[k].result <= {result_v, result_u};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_count <= '0;
      result_count <= '0;
    end else begin
      context_count <= context_index + COUNT_BITS'(context_push);
      result_count <= result_index + COUNT_BITS'(result_push);
    end
  end

  // Support fetcher, following the level-0 jobs in order, with the same
  // window as the R1 engine: reads 0 and 1 column 0, 2 and 3 the third column
  logic [11:0]      fetch_row;
  logic [7:0]       fetch_column;
  logic [7:0]       fetch_third;
  logic             fetch_third_last;
  logic [2:0]       fetch_third_slot;
  logic [7:0]       fetch_above_base;
  logic [7:0]       fetch_own_base;
  logic [7:0]       fetch_next_own_base;
  logic [7:0]       fetch_above_third;
  logic [7:0]       fetch_own_third;
  logic [2:0][19:0] fetch_above;
  logic [2:0][19:0] fetch_own;
  logic [3:0]       fetch_needs;
  logic [3:0]       fetch_outstanding;
  logic [3:0]       fetch_wanted;
  logic             fetch_row_last;
  logic             fetch_frame_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_row_last <= 1'b0;
    end else if (r0_go) begin
      fetch_row_last <= !fetch_row_last && 9'(fetch_column) + 9'd2 == columns_of(fetch_parity, 0);
    end
  end

  assign fetch_next = fetch_needs & (~fetch_needs + 4'd1);
  assign fetch_read = !context_empty && fetch_needs != 4'd0;

  always_comb begin
    fetch_slot = fetch_third_slot;
    fetch_address = fetch_own_third;
    if (fetch_next[0]) begin
      fetch_slot = 3'd0;
      fetch_address = fetch_above_base;
    end else if (fetch_next[1]) begin
      fetch_slot = 3'd0;
      fetch_address = fetch_own_base;
    end else if (fetch_next[2]) begin
      fetch_address = fetch_above_third;
    end
  end

  // R0 jobs at least two cycles apart, so that an R0 word whose write waits
  // one cycle behind a raw write is not overwritten. The decision is
  // registered; its conditions hold into the next cycle, because only the
  // R0 job itself consumes them.
  assign fetch_wanted = fetch_column[0] ? 4'b1111 : 4'b0011;

  logic r0_ready;

  assign r0_ready = result_count != '0
                    && ((fetch_needs | fetch_outstanding) & fetch_wanted) == 4'd0;

  assign r0_next = r0_ready && !r0_go;
  assign engine_next_go = engine_ready && !engine_go && !r0_next;

  // The R0 decision has a copy of its own for the upsampler job select, and
  // the windows' shift enables and the walkers' column, third-column and
  // row steps are registered beside the decisions
  logic up_from_r0;

  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      r0_go <= 1'b0;
    end else begin
      r0_go <= r0_next;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_from_r0 <= 1'b0;
    end else begin
      up_from_r0 <= r0_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_go <= 1'b0;
      fetch_shift <= 1'b0;
      engine_shift <= 1'b0;
      fetch_row_step <= 1'b0;
      fetch_column_step <= 1'b0;
      fetch_third_step <= 1'b0;
      engine_row_step <= 1'b0;
    end else begin
      engine_go <= engine_next_go;
      fetch_shift <= r0_next && fetch_column[0];
      engine_shift <= engine_next_go && engine_column[0];
      fetch_row_step <= r0_next && fetch_row_last;
      fetch_column_step <= r0_next && !fetch_row_last;
      fetch_third_step <= r0_next && !fetch_row_last && fetch_column[0] && !fetch_third_last;
      engine_row_step <= engine_next_go && 9'(engine_column) + 9'd1 == columns_of(engine_parity, 1);
    end
  end

  // The third-column addresses of the next row, ready before its first job
  logic [7:0] fetch_row_above_third;
  logic [7:0] fetch_row_own_third;

  always_ff @(posedge clk) begin
    fetch_next_own_base <= level1_add(fetch_own_base, level1_row_words[fetch_parity]);
    fetch_third_last <= 9'(fetch_third) + 9'd1 == columns_of(fetch_parity, 1);
    fetch_frame_last <= fetch_row + 12'd1 == rows_of(fetch_parity, 0);
    if (fetch_frame_last) begin
      fetch_row_above_third <= fetch_next_own_base;
      fetch_row_own_third <= fetch_next_own_base;
    end else if (fetch_row[0]) begin
      fetch_row_above_third <= fetch_own_base;
      fetch_row_own_third <= fetch_next_own_base;
    end else begin
      fetch_row_above_third <= fetch_above_base;
      fetch_row_own_third <= fetch_own_base;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_parity <= 1'b0;
      fetch_row <= '0;
      fetch_column <= '0;
      fetch_third <= 8'd1;
      fetch_third_slot <= 3'd1;
      fetch_above_base <= '0;
      fetch_own_base <= '0;
      fetch_above_third <= '0;
      fetch_own_third <= '0;
      fetch_needs <= 4'b1111;
      fetch_outstanding <= '0;
    end else begin
      if (fetch_grant) begin
        fetch_needs <= fetch_needs & ~fetch_next;
      end
      fetch_outstanding <= (fetch_grant ? fetch_outstanding | fetch_next : fetch_outstanding)
                           & ~fetch_capture;
      if (fetch_column_step) begin
        fetch_column <= fetch_column + 8'd1;
        if (fetch_column[0]) begin
          fetch_needs <= 4'b1100;
        end
      end
      if (fetch_third_step) begin
        fetch_third <= fetch_third + 8'd1;
        fetch_third_slot <= slot_next(fetch_third_slot);
        if (fetch_third_slot == 3'd5) begin
          fetch_above_third <= level1_next(fetch_above_third);
          fetch_own_third <= level1_next(fetch_own_third);
        end
      end
      if (fetch_row_step) begin
        fetch_column <= '0;
        fetch_third <= 8'd1;
        fetch_third_slot <= 3'd1;
        fetch_needs <= 4'b1111;
        fetch_row <= fetch_row + 12'd1;
        fetch_above_third <= fetch_row_above_third;
        fetch_own_third <= fetch_row_own_third;
        // Rows 2i and 2i+1 share level-1 rows i-1 and i
        if (fetch_row[0]) begin
          fetch_above_base <= fetch_own_base;
          fetch_own_base <= fetch_next_own_base;
        end
        if (fetch_frame_last) begin
          fetch_row <= '0;
          fetch_parity <= !fetch_parity;
          fetch_above_base <= fetch_next_own_base;
          fetch_own_base <= fetch_next_own_base;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_shift) begin
      fetch_above[1:0] <= fetch_above[2:1];
      fetch_own[1:0] <= fetch_own[2:1];
    end
    if (fetch_capture[0]) begin
      fetch_above[0] <= fetched_level1;
      fetch_above[1] <= fetched_level1;
    end
    if (fetch_capture[1]) begin
      fetch_own[0] <= fetched_level1;
      fetch_own[1] <= fetched_level1;
    end
    if (fetch_capture[2]) begin
      fetch_above[2] <= fetched_level1;
    end
    if (fetch_capture[3]) begin
      fetch_own[2] <= fetched_level1;
    end
  end

  // Ring space: a level-1 row is free once level 0 has passed it, a
  // level-2 row once the R1 engine has. Both flags are registered, so the
  // level-1 margin has one word more for the write they may miss.
  logic [7:0] level1_used;
  logic [5:0] level2_used;

  assign level1_used = f1_next_address >= fetch_above_base
                       ? f1_next_address - fetch_above_base
                       : f1_next_address + LEVEL1_WORDS - fetch_above_base;
  assign level2_used = f2_next_address - engine_above_base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level1_space <= 1'b1;
      level2_space <= 1'b1;
    end else begin
      level1_space <= level1_used + 8'd4 < LEVEL1_WORDS;
      level2_space <= level2_used < 6'(cnr_pipeline_pkg::LEVEL2_REGION_WORDS - 4);
    end
  end

  // ---------------------------------------------------------------------
  // Upsampler jobs: R0 first, R1 in the other cycles
  // ---------------------------------------------------------------------

  logic [1:0][29:0] level2_pair_above;
  logic [1:0][29:0] level2_pair_own;

  always_comb begin
    if (engine_shift) begin
      level2_pair_above = {engine_above[2], engine_above[1]};
      level2_pair_own = {engine_own[2], engine_own[1]};
    end else begin
      level2_pair_above = {engine_above[1], engine_above[0]};
      level2_pair_own = {engine_own[1], engine_own[0]};
    end
  end

  always_comb begin
    up_valid = up_from_r0 || engine_go;
    up_level = !up_from_r0;
    if (up_from_r0) begin
      up_parity = fetch_parity;
      up_row_odd = fetch_row[0];
      up_col_odd = fetch_column[0];
      up_fine_luma = contexts[0].fine;
      up_fine_u = contexts[0].result[9:0];
      up_fine_v = contexts[0].result[19:10];
      up_support_luma = contexts[0].anchor;
      if (fetch_shift) begin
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
  logic        r1_index_full;
  logic [7:0]  r1_column;
  logic [7:0]  r1_next_address;
  logic [7:0]  r1_pending_columns;
  logic        r1_pending_row_end;
  logic        r1_result;
  logic        r1_result_last;

  assign r1_result = up_result_valid && up_result_tag[0];
  assign r1_result_last = up_result_tag[1];
  assign r1_complete = r1_result && (r1_index_full || r1_result_last);

  // The progress of R1 given to the scheduler counts this cycle's write,
  // because the scheduler registers its readiness
  logic [6:0] level1_rows_written;
  logic [7:0] level1_columns_written;

  always_comb begin
    level1_rows_done = level1_rows_written;
    level1_columns_done = level1_columns_written;
    if (r1_write) begin
      level1_columns_done = r1_pending_columns;
      if (r1_pending_row_end) begin
        level1_rows_done = level1_rows_written + 7'd1;
        level1_columns_done = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r1_index <= '0;
      r1_index_full <= 1'b0;
      r1_column <= '0;
      r1_next_address <= '0;
      level1_rows_written <= '0;
      level1_columns_written <= '0;
    end else begin
      level1_rows_written <= level1_rows_done;
      level1_columns_written <= level1_columns_done;
      if (r1_result) begin
        r1_index <= r1_complete ? 3'd0 : r1_index + 3'd1;
        r1_index_full <= !r1_complete && r1_index == 3'd4;
        r1_column <= r1_result_last ? 8'd0 : r1_column + 8'd1;
        if (r1_complete) begin
          r1_next_address <= level1_next(r1_next_address);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (r1_result) begin
      r1_staging[r1_index] <= {up_result_v, up_result_u};
    end
    if (r1_complete) begin
      r1_address <= r1_next_address;
      r1_pending_columns <= r1_column + 8'd1;
      r1_pending_row_end <= r1_result_last;
    end
  end

  assign r0_valid = up_result_valid && !up_result_tag[0];
  assign r0_u = up_result_u;
  assign r0_v = up_result_v;
  assign r0_row_last = up_result_tag[1];

endmodule
