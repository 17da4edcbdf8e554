// Pass sequencer of one window stream. A pass inserts one row into the
// stream's column words and issues the jobs of the centre row two rows
// above. The head pass and the next one are kept with their sizes, and two
// walkers go through them: one makes the column requests, which run ahead,
// the other the steps, whose attributes wait in registers until the
// scheduler fires them. The last two jobs of a pass (the tail) fire without a column. The
// bottom two rows of a frame are kept as records and ride on the first two
// passes of the next frame, or go alone when the input has been idle. The
// coarse stream (COARSE = 1) runs level-1 rows and, after each odd one, the
// level-2 row made from it.
module cnr_stream_sequencer #(
  parameter bit COARSE = 1'b0
) (
  input  logic                              clk,
  input  logic                              rst_n,
  // Geometry of both table copies, registered by the scheduler. A copy
  // changes at the start of a frame of its parity, before any pass of that
  // frame is made.
  input  cnr_pipeline_pkg::geometry_t [1:0] geometry,
  input  logic                              input_frame_seen,
  input  logic                              input_frame_parity,
  input  logic                              input_idle,
  input  logic [1:0]                        level1_rows_started,
  input  logic                              level1_row_start,

  // Column requests, registered; a request stays until the cycle after its accept
  output logic                              request_valid,
  output logic [7:0]                        request_column,
  output logic [5:0]                        request_quad,
  output logic                              request_level2,
  output logic                              request_insert,
  output logic [3:0]                        request_mirror,
  output logic                              request_generate,
  output logic                              request_last,
  output logic                              request_reload,
  output logic [5:0]                        request_next_quad,
  output logic                              request_next_level2,
  input  logic                              request_accept,
  output logic                              level2_row_start,
  output logic [5:0]                        level2_row_quads,
  output logic                              level1_row_done,
  output logic                              level2_row_done,

  // Step at the head, registered; fire (two copies) is the scheduler's
  // registered decision to take the head, and while it is high the outputs
  // show the step after
  output logic                              step_valid,
  output logic                              step_column,
  output logic                              step_job,
  output logic [1:0]                        step_level,
  output logic                              step_parity,
  output logic [3:0]                        step_edge,
  output logic [4:0]                        step_anchor,
  output logic                              step_row_first,
  output logic                              step_standalone,
  output logic [8:0]                        step_slot,
  output logic                              step_support_ready,
  output logic [9:0]                        step_deadline,
  input  logic [6:0]                        level1_rows_done,
  input  logic [7:0]                        level1_columns_done,
  input  logic [1:0]                        fire,

  // Standalone bottom rows of level 0 need a chroma slot each
  output logic                              reserve_valid,
  output logic [6:0]                        reserve_width_div8,
  input  logic [8:0]                        reserve_base
);

  // Luma words ahead of a level-0 job's own word at which it is due
  localparam logic [9:0] DEADLINE_WORDS = 10'd498;

  typedef struct packed {
    logic        insert;
    logic        insert_parity;
    logic        insert_odd;
    logic        job;
    logic        job_parity;
    logic [11:0] job_row;
    logic        level2;
    logic        standalone;
    logic [8:0]  slot;
    logic [1:0]  sequence_number;
    logic [3:0]  mirror;
  } pass_t;

  typedef struct packed {
    logic [8:0]  insert_columns;
    logic [8:0]  job_columns;
    logic [8:0]  steps;
    logic [8:0]  total;
    logic [5:0]  level2_quads;
  } pass_sizes_t;

  typedef struct packed {
    logic        column;
    logic        job;
    logic        level2;
    logic [3:0]  edge_flags;
    logic        centre_even;
    logic [7:0]  support_column;
    logic [4:0]  column_words;
    logic        tag;
  } step_t;

  typedef struct packed {
    logic        parity;
    logic [6:0]  support_row;
    logic        row_zero;
    logic        row_even;
  } pass_info_t;

  // Columns and rows of a level
  function automatic logic [8:0] level_columns(input logic [6:0] width_div8,
                                               input logic level2);
    if (!COARSE) begin
      return 9'(width_div8) << 2;
    end
    return level2 ? 9'(width_div8) : 9'(width_div8) << 1;
  endfunction

  function automatic logic [11:0] level_rows(input logic [9:0] height_div8,
                                             input logic level2);
    if (!COARSE) begin
      return 12'(height_div8) << 2;
    end
    return level2 ? 12'(height_div8) : 12'(height_div8) << 1;
  endfunction

  // Words of a row pair in the luma delay (level 0) and quads of a level-2
  // row (coarse), for each parity
  logic [1:0][5:0] pair_words;
  logic [1:0][5:0] row_quads;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      pair_words[p] <= cnr_pipeline_pkg::luma_pair_words(geometry[p].width_div8);
      row_quads[p] <= 6'(cnr_pipeline_pkg::quarter_words(geometry[p].width_div8));
    end
  end

  // ---------------------------------------------------------------------
  // Pass generator
  // ---------------------------------------------------------------------

  logic        next_parity;
  logic [11:0] next_row;
  logic        next_level2;
  logic [1:0]  next_sequence;
  logic [3:0]  record_valid;
  logic        record_parity;
  logic [3:0]  dispatch;
  pass_t       created;
  logic        frame_started;
  logic        at_frame_start;
  logic [11:0] next_rows;
  logic [1:0]  record_index;
  logic [11:0] record_rows;
  logic [11:0] level0_record_rows;
  logic [11:0] level2_record_rows;
  logic [8:0]  created_insert_columns;
  logic [8:0]  created_job_columns;
  logic [8:0]  created_steps;

  // Whether the next row is the frame's last, registered: the generator
  // changes only with a pass, and passes are at least three cycles apart
  logic next_row_last;

  always_ff @(posedge clk) begin
    next_row_last <= (!COARSE || next_level2) && next_row == next_rows - 12'd1;
  end

  assign frame_started = input_frame_seen && input_frame_parity == next_parity;
  assign at_frame_start = next_row == 12'd0 && !next_level2;
  assign next_rows = level_rows(geometry[next_parity].height_div8, next_level2);
  assign record_rows = level_rows(geometry[record_parity].height_div8, next_level2);
  assign level0_record_rows = level_rows(geometry[record_parity].height_div8, 1'b0);
  assign level2_record_rows = level_rows(geometry[record_parity].height_div8, 1'b1);

  // Records: 0 and 1 the level-1 (or level-0) rows N-2 and N-1, 2 and 3 the
  // level-2 rows N-2 and N-1. Only the first two rows and the records of a
  // frame meet its edges, so the vertical mirror is known from the case.
  always_comb begin
    record_index = {next_level2, next_row[0]};
    created = '0;
    created.insert = 1'b1;
    created.insert_parity = next_parity;
    created.insert_odd = next_row[0];
    created.level2 = next_level2;
    created.sequence_number = next_sequence;
    if (next_row >= 12'd2) begin
      created.job = 1'b1;
      created.job_parity = next_parity;
      created.job_row = next_row - 12'd2;
      created.mirror = {2'b00, next_row == 12'd3, next_row == 12'd2};
    end else if (record_valid[record_index]) begin
      created.job = 1'b1;
      created.job_parity = record_parity;
      created.job_row = record_rows - 12'd2 + 12'(next_row[0]);
      created.mirror = {next_row[0], !next_row[0], 2'b00};
    end
    if (dispatch != 4'd0) begin
      created.insert = 1'b0;
      created.job = 1'b1;
      created.job_parity = record_parity;
      created.standalone = 1'b1;
      if (dispatch[0] || dispatch[1]) begin
        created.level2 = 1'b0;
        created.job_row = level0_record_rows - 12'd2 + 12'(!dispatch[0]);
        created.mirror = {!dispatch[0], dispatch[0], 2'b00};
      end else begin
        created.level2 = 1'b1;
        created.job_row = level2_record_rows - 12'd2 + 12'(!dispatch[2]);
        created.mirror = {!dispatch[2], dispatch[2], 2'b00};
      end
    end
  end

  // The generator's next pass is registered in two steps, its fields first
  // and then its sizes: a pass takes as many column steps as the wider of
  // its rows, and its tail jobs follow them. The pass is ready once the
  // generator has not changed for two cycles; what that rests on can only
  // become more true until the head takes the pass.
  logic  frame_wait;
  logic  dispatch_start;
  logic  dispatch_return;
  logic [3:0] dispatch_returned;
  logic  take_pass;
  logic  generator_change;
  logic  generator_changed;
  logic  created_ready;
  pass_t created_pass;

  assign frame_wait = at_frame_start && !frame_started;
  assign dispatch_start = frame_wait && input_idle && dispatch == 4'd0 && record_valid != 4'd0;
  assign generator_change = take_pass || dispatch_start || dispatch_return;

  // Coarse records still waiting to go alone when the next frame starts ride
  // on its passes again, because their standalone jobs can wait long for
  // level-1 space while level 0 trails the output, and the decimator needs
  // the new frame's level-1 row 0 read before the end of its luma row 3.
  // Every pass of a level shifts that level's column words, so a level goes
  // back only with both of its records. The request walker does not go on to
  // a pass that may go back, and the take waits a cycle for the return.
  assign dispatch_returned = {{2{dispatch[3:2] == 2'b11}}, {2{dispatch[1:0] == 2'b11}}};
  assign dispatch_return = COARSE && frame_started && dispatch_returned != 4'd0 && !take_pass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      generator_changed <= 1'b1;
      created_ready <= 1'b0;
    end else begin
      generator_changed <= generator_change;
      created_ready <= !generator_change && !generator_changed && (dispatch != 4'd0 || !frame_wait);
    end
  end

  pass_sizes_t created_sizes;

  always_ff @(posedge clk) begin
    created_pass <= created;
    created_sizes.insert_columns <= created_insert_columns;
    created_sizes.job_columns <= created_job_columns;
    created_sizes.steps <= created_steps;
    created_sizes.total <= !created_pass.job ? created_insert_columns
                           : created_job_columns + 9'd2 > created_insert_columns ? created_job_columns + 9'd2
                           : created_insert_columns;
    created_sizes.level2_quads <= row_quads[created_pass.insert_parity];
  end

  always_comb begin
    created_insert_columns = created_pass.insert
                             ? level_columns(geometry[created_pass.insert_parity].width_div8,
                                             created_pass.level2)
                             : 9'd0;
    created_job_columns = created_pass.job
                          ? level_columns(geometry[created_pass.job_parity].width_div8,
                                          created_pass.level2)
                          : 9'd0;
    created_steps = created_insert_columns > created_job_columns ? created_insert_columns
                                                                 : created_job_columns;
  end

  // Both level-0 records are reserved with the decision, because their takes
  // can come after the next frame has started
  logic [4:0] reserve_words;
  logic       records_made;

  assign reserve_valid = !COARSE && dispatch_start;

  // The width takes the new record parity at the last row's take, not a cycle
  // later. With the input already idle the decision follows that take at
  // once, and cnr_delay steps by the width a cycle after the decision.
  assign records_made = take_pass && dispatch == 4'd0 && next_row_last;

  always_ff @(posedge clk) begin
    reserve_width_div8 <= geometry[records_made ? next_parity : record_parity].width_div8;
    reserve_words <= cnr_pipeline_pkg::third_words(reserve_width_div8);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_parity <= 1'b0;
      next_row <= '0;
      next_level2 <= 1'b0;
      next_sequence <= '0;
      record_valid <= '0;
      record_parity <= 1'b0;
      dispatch <= '0;
    end else begin
      // Idle input before the next frame: the records go alone
      if (dispatch_start) begin
        dispatch <= record_valid;
        record_valid <= '0;
      end
      if (dispatch_return) begin
        dispatch <= dispatch & ~dispatch_returned;
        record_valid <= dispatch_returned;
      end
      if (take_pass) begin
        if (dispatch != 4'd0) begin
          dispatch <= dispatch & (dispatch - 4'd1);
        end else begin
          if (next_row < 12'd2) begin
            record_valid[record_index] <= 1'b0;
          end
          if (!next_level2) begin
            next_sequence <= next_sequence + 2'd1;
          end
          if (COARSE && !next_level2 && next_row[0]) begin
            next_level2 <= 1'b1;
            next_row <= next_row >> 1;
          end else if (COARSE && next_level2) begin
            next_level2 <= 1'b0;
            next_row <= (next_row << 1) + 12'd2;
          end else begin
            next_row <= next_row + 12'd1;
          end
          // The last row of the frame leaves its records
          if (next_row_last) begin
            record_valid <= COARSE ? 4'b1111 : 4'b0011;
            record_parity <= next_parity;
            next_parity <= !next_parity;
            next_row <= '0;
            next_level2 <= 1'b0;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // The head pass and the generator's next one. The request walker leaves
  // the head when it has requested every column and may go on to the next
  // pass, the step walker when it has made every step, and the head goes
  // when both have left it, taking the next pass if it is ready. Pops and
  // takes are decided a cycle ahead.
  // ---------------------------------------------------------------------

  pass_t       head;
  pass_sizes_t head_sizes;
  logic        head_valid;
  logic       head_pop;
  logic       request_on_second;
  logic [8:0] request_index;
  logic [8:0] step_index;
  logic       requests_done;
  logic       steps_done;
  logic       pop_decision;
  logic       take_decision;

  assign requests_done = request_on_second || request_index == head_sizes.steps;
  assign steps_done = step_index == head_sizes.total;
  assign pop_decision = !head_pop && head_valid && requests_done && steps_done;
  assign take_decision = !take_pass && !dispatch_return && created_ready && (!head_valid || pop_decision);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_pop <= 1'b0;
      take_pass <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      head_pop <= pop_decision;
      take_pass <= take_decision;
      if (head_pop) begin
        head_valid <= 1'b0;
      end
      if (take_pass) begin
        head_valid <= 1'b1;
      end
    end
  end

  // Chroma slot of a standalone row: row N-2 at the reserved base, row N-1
  // in the slot after it
  always_ff @(posedge clk) begin
    if (take_pass) begin
      head <= created_pass;
      head.slot <= dispatch[0] ? reserve_base : reserve_base + 9'(reserve_words);
      head_sizes <= created_sizes;
    end
  end

  // ---------------------------------------------------------------------
  // Request walker
  // ---------------------------------------------------------------------

  // The next request is made from registers in the cycle before it is
  // loaded. Loads come at most every second cycle, so after a load, a move
  // to the second pass or a pop the next one waits a cycle for fresh fields.
  pass_t      requester;
  logic       requester_valid;
  logic       request_ready;
  logic       request_taken;
  logic       request_loaded;
  logic       request_hold_valid;
  logic       request_fresh;
  logic       request_move;
  logic [7:0] coming_column;
  logic [5:0] coming_quad;
  logic       coming_level2;
  logic       coming_insert;
  logic       coming_generate;
  logic       coming_last;
  logic [3:0] coming_mirror;
  logic [1:0] coming_sequence_number;
  logic       coming_needs_row;
  logic [5:0] coming_quads;
  logic [1:0] request_sequence;
  logic       request_needs_row;
  logic       created_returnable;

  pass_sizes_t requester_sizes;

  assign requester = request_on_second ? created_pass : head;
  assign requester_sizes = request_on_second ? created_sizes : head_sizes;
  assign requester_valid = request_on_second ? created_ready : head_valid;

  // A standalone pass is made from the lowest pending record
  assign created_returnable = dispatch[1:0] == 2'b11 || (dispatch[1:0] == 2'b00 && dispatch[3:2] == 2'b11);
  assign request_move = !request_on_second && head_valid && request_index == head_sizes.steps
                        && created_ready && !head_pop && !(COARSE && created_returnable);
  assign request_loaded = request_ready && request_fresh && (!request_hold_valid || request_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_taken <= 1'b0;
      request_ready <= 1'b0;
      request_fresh <= 1'b0;
    end else begin
      request_taken <= request_accept;
      request_ready <= requester_valid && request_index < requester_sizes.steps;
      request_fresh <= !request_loaded && !request_move && !head_pop;
    end
  end

  always_ff @(posedge clk) begin
    coming_column <= COARSE && requester.level2
                   ? 8'(cnr_pipeline_pkg::LEVEL2_COLUMN_BASE) + 8'(request_index)
                   : 8'(request_index);
    coming_quad <= requester.level2 ? 6'(request_index[5:2]) : 6'(request_index[6:2]);
    coming_level2 <= requester.level2;
    coming_insert <= requester.insert && request_index < requester_sizes.insert_columns;
    coming_generate <= COARSE && !requester.level2 && requester.insert && requester.insert_odd
                     && request_index < requester_sizes.insert_columns;
    coming_last <= request_index == requester_sizes.insert_columns - 9'd1;
    coming_mirror <= requester.job ? requester.mirror : 4'd0;
    coming_sequence_number <= requester.sequence_number;
    coming_needs_row <= COARSE && !requester.level2 && requester.insert;
    coming_quads <= requester_sizes.level2_quads;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_hold_valid <= 1'b0;
      request_on_second <= 1'b0;
      request_index <= '0;
    end else begin
      if (request_taken) begin
        request_hold_valid <= 1'b0;
      end
      if (request_loaded) begin
        request_hold_valid <= 1'b1;
        request_index <= request_index + 9'd1;
      end
      if (request_move) begin
        request_on_second <= 1'b1;
        request_index <= '0;
      end
      if (head_pop) begin
        request_on_second <= 1'b0;
        if (!request_on_second) begin
          request_index <= '0;
        end
      end
    end
  end

  // Request fields; a level-1 row can be inserted once the decimator has
  // started it
  always_ff @(posedge clk) begin
    if (request_loaded) begin
      request_column <= coming_column;
      request_quad <= coming_quad;
      request_level2 <= coming_level2;
      request_insert <= coming_insert;
      request_generate <= coming_generate;
      request_last <= coming_last;
      request_mirror <= coming_mirror;
      request_sequence <= coming_sequence_number;
      request_needs_row <= coming_needs_row;
      level2_row_quads <= coming_quads;
    end
  end

  // What the request will be in the next cycle, for the window's quad match
  assign request_reload = request_loaded;
  assign request_next_quad = coming_quad;
  assign request_next_level2 = coming_level2;

  // Whether the request's level-1 row has started, registered from the
  // request and the row count of the next cycle
  logic request_row_started;
  logic next_needs_row;
  logic [1:0] next_request_sequence;

  assign next_needs_row = request_loaded ? coming_needs_row : request_needs_row;
  assign next_request_sequence = request_loaded ? coming_sequence_number : request_sequence;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_row_started <= 1'b0;
    end else begin
      request_row_started <= !next_needs_row
                             || level1_rows_started + 2'(level1_row_start) != next_request_sequence;
    end
  end

  assign request_valid = request_hold_valid && !request_taken && request_row_started;

  // Row events, the cycle after the accept
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level2_row_start <= 1'b0;
      level1_row_done <= 1'b0;
      level2_row_done <= 1'b0;
    end else begin
      level2_row_start <= COARSE && request_accept && request_generate && request_column == 8'd0;
      level1_row_done <= COARSE && request_accept && request_insert && !request_level2 && request_last;
      level2_row_done <= COARSE && request_accept && request_insert && request_level2 && request_last;
    end
  end

  // ---------------------------------------------------------------------
  // Step walker. The values that a step takes from its pass wait in a
  // table of two, one for each of the last two passes, and each step keeps
  // a tag of its pass. Level-0 jobs also need the luma word of their row
  // pair and the level-1 row of their support, which change only from one
  // pass to the next, so the walker moves them on in the cycle after a
  // pass's first step.
  // ---------------------------------------------------------------------

  logic        last_job_parity;
  logic [6:0]  level1_frame_base;
  logic [9:0]  job_row_word;
  logic        job_row_seen;
  logic [7:0]  pass_support_last;
  logic [9:0]  pass_row_deadline;
  logic [8:0]  pass_edge_right;
  logic [8:0]  pass_edge_inner;
  logic        pass_tag;
  logic [14:0] column_fraction;
  logic        new_frame;
  logic [6:0]  frame_base_next;
  logic [9:0]  row_word_next;
  logic        pass_start;
  logic        pass_started;

  assign new_frame = head.job_parity != last_job_parity;
  assign frame_base_next = new_frame
                           ? level1_frame_base + 7'(geometry[last_job_parity].height_div8 << 1)
                           : level1_frame_base;
  assign row_word_next = job_row_seen
                         ? job_row_word + 10'(pair_words[last_job_parity])
                         : 10'd0;

  // Step of the head pass at step_index
  step_t      made;
  logic       step_ready;
  logic       step_push;
  logic [8:0] centre;

  assign centre = step_index - 9'd2;
  assign pass_start = step_push && step_index == 9'd0;

  // Whether the head pass has a step left, registered from the state of
  // the next cycle
  logic [8:0] step_index_next;
  logic [8:0] head_total_next;

  always_comb begin
    step_index_next = step_index;
    if (head_pop) begin
      step_index_next = '0;
    end else if (step_push) begin
      step_index_next = step_index + 9'd1;
    end
    head_total_next = take_pass ? created_sizes.total : head_sizes.total;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_ready <= 1'b0;
    end else begin
      step_ready <= (take_pass || (head_valid && !head_pop)) && step_index_next != head_total_next;
    end
  end

  always_comb begin
    made.column = step_index < head_sizes.steps;
    made.job = head.job && step_index >= 9'd2 && step_index < head_sizes.job_columns + 9'd2;
    made.level2 = head.level2;
    made.edge_flags = {centre == pass_edge_right, centre == pass_edge_inner, centre == 9'd1, centre == 9'd0};
    made.centre_even = !centre[0];
    made.support_column = 8'((step_index + 9'd1) >> 1) >= pass_support_last
                          ? pass_support_last : 8'((step_index + 9'd1) >> 1);
    made.column_words = column_fraction[14:10];
    made.tag = step_index == 9'd0 ? !pass_tag : pass_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_index <= '0;
      pass_started <= 1'b0;
      pass_tag <= 1'b0;
      last_job_parity <= 1'b0;
      level1_frame_base <= '0;
      job_row_word <= '0;
      job_row_seen <= 1'b0;
    end else begin
      step_index <= step_index_next;
      if (pass_start) begin
        pass_tag <= !pass_tag;
      end
      pass_started <= pass_start;
      if (!COARSE && pass_started && head.job) begin
        last_job_parity <= head.job_parity;
        level1_frame_base <= frame_base_next;
        job_row_word <= row_word_next;
        job_row_seen <= 1'b1;
      end
    end
  end

  // Pass values, written while the head pass has not started, into the
  // entry of the table that no waiting step uses, and kept from its first
  // step on; the jobs start at its third
  pass_info_t [1:0] pass_info;
  logic             step_index_zero;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_index_zero <= 1'b1;
    end else begin
      step_index_zero <= step_index_next == 9'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (step_index_zero) begin
      pass_row_deadline <= row_word_next + DEADLINE_WORDS;
      pass_support_last <= (8'(geometry[head.job_parity].width_div8) << 1) - 8'd1;
      pass_edge_right <= head_sizes.job_columns - 9'd1;
      pass_edge_inner <= head_sizes.job_columns - 9'd2;
    end
    for (int t = 0; t < 2; t++) begin
      if (step_index_zero && pass_tag != 1'(t)) begin
        pass_info[t].parity <= head.job_parity;
        pass_info[t].support_row <= frame_base_next + 7'(head.job_row >> 1);
        pass_info[t].row_zero <= head.job_row == 12'd0;
        pass_info[t].row_even <= !head.job_row[0];
      end
    end
    if (step_push) begin
      column_fraction <= step_index < 9'd2 ? 15'd0 : column_fraction + 15'd82;
    end
  end

  // Two steps wait in a ring of two entries: the head, which the scheduler
  // sees, and the one after it
  step_t [1:0] waiting;
  logic [1:0]  waiting_valid;
  logic [1:0]  waiting_ready;
  logic        read_pointer;
  logic        write_pointer;

  assign step_push = step_ready && (!waiting_valid[write_pointer] || fire[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_valid <= '0;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
    end else begin
      if (fire[1]) begin
        waiting_valid[read_pointer] <= 1'b0;
        read_pointer <= !read_pointer;
      end
      if (step_push) begin
        waiting_valid[write_pointer] <= 1'b1;
        write_pointer <= !write_pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (step_push && write_pointer == 1'(k)) begin
        waiting[k] <= made;
      end
    end
  end

  // Support of a level-0 job: R1 written up to one column beyond it. The
  // flags are registered, so a step just written counts as not ready for a
  // cycle.
  function automatic logic support_written(input logic [6:0] support_row,
                                           input logic [7:0] support_column);
    logic [6:0] rows_ahead;
    rows_ahead = level1_rows_done - support_row;
    return (rows_ahead != 7'd0 && !rows_ahead[6])
           || (rows_ahead == 7'd0 && level1_columns_done > support_column);
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_ready <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        waiting_ready[k] <= !(step_push && write_pointer == 1'(k))
                            && support_written(pass_info[waiting[k].tag].support_row,
                                               waiting[k].support_column);
      end
    end
  end

  // While the head's fire is on its way, the scheduler sees the step after
  // it. The deadline is the head step's, from the luma word of the pass
  // being walked, which differs only for the last two steps of a pass. The
  // chroma slot is needed only for a pass's first job, which fires while its
  // pass is still the head.
  step_t      head_step;
  step_t      candidate;
  pass_info_t candidate_pass;
  logic       candidate_valid;
  logic       candidate_ready;

  assign head_step = waiting[read_pointer];
  assign candidate = fire[0] ? waiting[!read_pointer] : waiting[read_pointer];
  assign candidate_valid = fire[0] ? waiting_valid[!read_pointer] : waiting_valid[read_pointer];
  assign candidate_ready = fire[0] ? waiting_ready[!read_pointer] : waiting_ready[read_pointer];
  assign candidate_pass = pass_info[candidate.tag];

  always_ff @(posedge clk) begin
    step_deadline <= pass_row_deadline + 10'(head_step.column_words);
  end

  assign step_valid = candidate_valid;
  assign step_column = candidate.column;
  assign step_job = candidate.job;
  assign step_level = COARSE ? (candidate.level2 ? 2'd2 : 2'd1) : 2'd0;
  assign step_parity = candidate_pass.parity;
  assign step_edge = candidate.edge_flags;
  assign step_anchor = {candidate.edge_flags[3], candidate.edge_flags[0], candidate.centre_even,
                        candidate_pass.row_zero, candidate_pass.row_even};
  assign step_row_first = candidate.edge_flags[0];
  assign step_standalone = head.standalone;
  assign step_slot = head.slot;
  assign step_support_ready = !COARSE && candidate_ready;

endmodule
